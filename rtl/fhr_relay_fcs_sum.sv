// Running CRC-32 over the frame bytes of each pair, with the partial last pair closed in two steps.
module fhr_relay_fcs_sum (
  input  logic         clk_core,
  input  logic         core_rst_n,
  // stage 3
  input  logic         s3_valid,
  input  logic         s3_first,
  input  logic         s3_end,
  input  logic [4:0]   s3_cover,
  input  logic [127:0] s3_word,      // covered bytes at the top of the word, zeros below
  // stage 4
  input  logic [31:0]  s4_extra,     // further term of this pair
  // stage 6
  output logic [31:0]  s6_crc        // register value after the last covered byte, valid with the end pair
);

  // DATA TERM
  logic [31:0] data_term;

  fhr_relay_crc #(.BYTES(16)) u_data (
    .crc_in  (32'd0),
    .data    (s3_word),
    .crc_out (data_term)
  );

  logic        s4_valid;
  logic        s4_first;
  logic        s4_end;
  logic [4:0]  s4_cover;
  logic [31:0] s4_data;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && (s3_cover != 5'd0 || s3_end);
    end
  end

  always_ff @(posedge clk_core) begin
    s4_first <= s3_first;
    s4_end   <= s3_end;
    s4_cover <= s3_cover;
    s4_data  <= data_term;
  end

  // RUNNING CRC
  // The covered bytes sit at the top of the word, so the zeros below them add nothing and only the
  // register term depends on the count: A^16 for a full pair, A^8 or A^16 of the initial value for
  // the first pair, A^cover for the last pair, of the initial value when it is also the first.
  localparam logic [31:0] ONES = 32'hFFFF_FFFF;

  logic [31:0] running;
  logic [31:0] extra;
  logic [31:0] state;
  logic [31:0] advance_16;
  logic [31:0] start_8;
  logic [31:0] start_16;
  logic [31:0] start_4;
  logic [31:0] start_12;
  logic [31:0] advance_4;
  logic [31:0] advance_8;
  logic [31:0] advance_12;
  logic [31:0] register_term;
  logic [31:0] coarse;

  // The extra term of a pair is added one cycle late, which is the same by linearity and keeps the
  // lookup result out of the register loop.
  assign state = running ^ extra;

  fhr_relay_crc #(.BYTES(16)) u_advance_16 (.crc_in(state), .data(128'd0), .crc_out(advance_16));
  fhr_relay_crc #(.BYTES(8))  u_start_8    (.crc_in(ONES),  .data(64'd0),  .crc_out(start_8));
  fhr_relay_crc #(.BYTES(16)) u_start_16   (.crc_in(ONES),  .data(128'd0), .crc_out(start_16));
  fhr_relay_crc #(.BYTES(4))  u_start_4    (.crc_in(ONES),  .data(32'd0),  .crc_out(start_4));
  fhr_relay_crc #(.BYTES(12)) u_start_12   (.crc_in(ONES),  .data(96'd0),  .crc_out(start_12));
  fhr_relay_crc #(.BYTES(4))  u_advance_4  (.crc_in(state), .data(32'd0),  .crc_out(advance_4));
  fhr_relay_crc #(.BYTES(8))  u_advance_8  (.crc_in(state), .data(64'd0),  .crc_out(advance_8));
  fhr_relay_crc #(.BYTES(12)) u_advance_12 (.crc_in(state), .data(96'd0),  .crc_out(advance_12));

  always_comb begin
    if (s4_first) begin
      register_term = s4_cover[4] ? start_16 : start_8;
    end else begin
      register_term = advance_16;
    end
    case ({s4_first, s4_cover[3:2]})
      3'd0:    coarse = state;
      3'd1:    coarse = advance_4;
      3'd2:    coarse = advance_8;
      3'd3:    coarse = advance_12;
      3'd4:    coarse = ONES;
      3'd5:    coarse = start_4;
      3'd6:    coarse = start_8;
      default: coarse = start_12;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      running <= ONES;
      extra   <= '0;
    end else begin
      if (s4_valid && !s4_end) begin
        running <= register_term ^ s4_data;
      end else begin
        running <= state;
      end
      extra <= s4_extra;
    end
  end

  // LAST PAIR
  // The extra term of the last pair is still in the extra register here, so it is added to the result.
  logic [31:0] s5_coarse;
  logic [31:0] s5_data;
  logic [1:0]  s5_fine;
  logic [31:0] advance_1;
  logic [31:0] advance_2;
  logic [31:0] advance_3;
  logic [31:0] fine;

  always_ff @(posedge clk_core) begin
    s5_coarse <= coarse;
    s5_data   <= s4_data;
    s5_fine   <= s4_cover[1:0];
  end

  fhr_relay_crc #(.BYTES(1)) u_advance_1 (.crc_in(s5_coarse), .data(8'd0),  .crc_out(advance_1));
  fhr_relay_crc #(.BYTES(2)) u_advance_2 (.crc_in(s5_coarse), .data(16'd0), .crc_out(advance_2));
  fhr_relay_crc #(.BYTES(3)) u_advance_3 (.crc_in(s5_coarse), .data(24'd0), .crc_out(advance_3));

  always_comb begin
    case (s5_fine)
      2'd0:    fine = s5_coarse;
      2'd1:    fine = advance_1;
      2'd2:    fine = advance_2;
      default: fine = advance_3;
    endcase
  end

  always_ff @(posedge clk_core) begin
    s6_crc <= fine ^ s5_data ^ extra;
  end

endmodule
