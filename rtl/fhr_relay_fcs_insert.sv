// FCS compare, insertion of the regenerated FCS and the error blocks, and the relay output register.
module fhr_relay_fcs_insert (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  // stage 3
  input  logic                 s3_valid,
  input  logic [13:0]          s3_rows,
  input  logic [1:0]           s3_fdata,
  input  logic [1:0]           s3_fterm,
  input  logic [1:0]           s3_error,
  input  logic                 s3_cut,
  input  logic [1:0]           s3_idle,
  input  logic                 s3_open,
  input  logic                 s3_end,
  input  logic                 s3_runt,
  input  logic [1:0][7:0][2:0] s3_fcs_select,
  input  logic [31:0]          s3_rx_fcs,
  // stage 4
  input  logic                 s4_frame_local,
  // stage 5
  input  logic [1:0][65:0]     s5_block,
  // stage 6
  input  logic [31:0]          s6_check_crc,
  input  logic [31:0]          s6_regen_crc,
  output logic                 s6_frame_done,   // a frame ended or was cut in this pair
  output logic                 s6_frame_bad,
  // stage 7
  output logic [1:0][65:0]     rel_data,
  output logic                 rel_valid,
  output logic [1:0]           rel_idle,
  output logic                 rel_in_frame,
  output logic [13:0]          rel_rows_to_marker,
  output logic                 ev_frame,
  output logic                 ev_fcs_error,
  output logic                 ev_frame_local,
  output logic                 ev_frame_cut
);

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // PIPELINE TO STAGE 6
  logic [2:0]                 valid;
  logic [2:0][13:0]           rows;
  logic [2:0][1:0]            fdata;
  logic [2:0][1:0]            fterm;
  logic [2:0][1:0]            error;
  logic [2:0]                 cut;
  logic [2:0][1:0]            idle;
  logic [2:0]                 open;
  logic [2:0]                 pair_end;
  logic [2:0]                 runt;
  logic [2:0][1:0][7:0][2:0]  fcs_select;
  logic [2:0][31:0]           rx_fcs;
  logic [1:0]                 frame_local;
  logic [1:0][65:0]           s6_block;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], s3_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    rows        <= {rows[1:0], s3_rows};
    fdata       <= {fdata[1:0], s3_fdata};
    fterm       <= {fterm[1:0], s3_fterm};
    error       <= {error[1:0], s3_error};
    cut         <= {cut[1:0], s3_cut};
    idle        <= {idle[1:0], s3_idle};
    open        <= {open[1:0], s3_open};
    pair_end    <= {pair_end[1:0], s3_end};
    runt        <= {runt[1:0], s3_runt};
    fcs_select  <= {fcs_select[1:0], s3_fcs_select};
    rx_fcs      <= {rx_fcs[1:0], s3_rx_fcs};
    frame_local <= {frame_local[0], s4_frame_local};
    s6_block    <= s5_block;
  end

  // FCS
  logic             good;
  logic             bad;
  logic [31:0]      fcs_now;
  logic [31:0]      fcs_held;
  logic             bad_held;
  logic [31:0]      fcs;
  logic             fcs_bad;

  assign good    = (s6_check_crc ^ rx_fcs[2]) == 32'hFFFF_FFFF;
  assign bad     = !good || runt[2];
  assign fcs_now = bad ? s6_regen_crc : ~s6_regen_crc;

  // A terminate with under four data bytes arrives one pair after the end of the CRC
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fcs_held <= '0;
      bad_held <= 1'b0;
    end else if (valid[2] && pair_end[2]) begin
      fcs_held <= fcs_now;
      bad_held <= bad;
    end
  end

  assign fcs       = pair_end[2] ? fcs_now : fcs_held;
  assign fcs_bad   = pair_end[2] ? bad : bad_held;

  // OUTPUT BLOCKS
  logic [1:0][65:0]      block;
  logic [1:0][7:0][2:0]  select;
  logic [1:0]            frame_block;

  assign select      = fcs_select[2];
  assign frame_block = fdata[2] | fterm[2];

  for (genvar j = 0; j < 2; j++) begin : g_block
    logic [65:0] inserted;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign inserted[2 + 8 * b +: 8] = (frame_block[j] && select[j][b][2]) ? fcs[{select[j][b][1:0], 3'b000} +: 8] :
                                                                              s6_block[j][2 + 8 * b +: 8];
    end

    assign inserted[1:0] = s6_block[j][1:0];
    assign block[j]      = (error[2][j] || (fterm[2][j] && fcs_bad)) ? ERROR_BLOCK : inserted;
  end

  assign s6_frame_done = valid[2] && (pair_end[2] || cut[2]);
  assign s6_frame_bad  = cut[2] || bad;

  // STAGE 7
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rel_valid      <= 1'b0;
      rel_idle       <= '0;
      rel_in_frame   <= 1'b0;
      ev_frame       <= 1'b0;
      ev_fcs_error   <= 1'b0;
      ev_frame_local <= 1'b0;
      ev_frame_cut   <= 1'b0;
    end else begin
      rel_valid      <= valid[2];
      rel_idle       <= valid[2] ? idle[2] : 2'b00;
      rel_in_frame   <= valid[2] ? open[2] : rel_in_frame;
      ev_frame       <= s6_frame_done;
      ev_fcs_error   <= valid[2] && pair_end[2] && !cut[2] && bad;
      ev_frame_local <= s6_frame_done && frame_local[1];
      ev_frame_cut   <= valid[2] && cut[2];
    end
  end

  always_ff @(posedge clk_core) begin
    rel_data           <= block;
    rel_rows_to_marker <= rows[2];
  end

endmodule
