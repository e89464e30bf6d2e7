// Frame delineation on block types, one pair of look-ahead at the frame end, and the frame bytes for the CRC.
module fhr_relay_delineate (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 flush,          // alignment lost: nothing more will arrive for the open frame
  // stage 1
  input  logic                 s1_valid,
  input  logic [1:0][65:0]     s1_block,
  input  logic [13:0]          s1_rows,
  input  logic [1:0]           s1_data,
  input  logic [1:0]           s1_start,
  input  logic [1:0]           s1_term,
  input  logic [1:0][2:0]      s1_term_k,
  input  logic [1:0]           s1_idle,
  input  logic [1:0]           s1_ctrl,
  output logic                 frame_open,
  // stage 2, seen by the header parse and the lookup
  output logic                 s2_advance,
  output logic [1:0][65:0]     s2_block,
  output logic [1:0]           s2_fdata,
  output logic [1:0]           s2_fstart,
  output logic [1:0][10:0]     s2_idx,
  output logic [4:0]           s2_cover,       // bytes under the FCS in the pair
  // stage 3
  output logic                 s3_valid,
  output logic [1:0][65:0]     s3_block,
  output logic [13:0]          s3_rows,
  output logic [1:0]           s3_fdata,       // data block inside a frame
  output logic [1:0]           s3_fterm,       // terminate block of an open frame
  output logic [1:0]           s3_fstart,
  output logic [1:0]           s3_error,       // block leaves as an error block
  output logic                 s3_cut,         // a frame was cut short in this pair
  output logic [1:0]           s3_idle,
  output logic [1:0]           s3_block0,      // frame block 0 (DA, start of SA)
  output logic [1:0]           s3_block1,      // frame block 1 (rest of SA)
  output logic                 s3_open,        // frame open after this pair
  output logic                 s3_first,       // first frame bytes are in this pair
  output logic                 s3_end,         // last bytes under the FCS are in this pair
  output logic                 s3_runt,        // with s3_end: frame shorter than 64 bytes
  output logic [4:0]           s3_cover,       // bytes under the FCS in this pair
  output logic [127:0]         s3_word,        // those bytes, placed at the top of the word
  output logic [127:0]         s3_view,        // frame bytes of the pair from byte 0 up
  output logic [4:0]           s3_length,      // frame bytes in s3_view
  output logic [1:0][7:0][2:0] s3_fcs_select,  // {FCS byte here, FCS byte number} per payload byte
  output logic [31:0]          s3_rx_fcs
);

  // DELINEATION
  logic        open;
  logic [10:0] next_idx;
  logic        hold;
  logic        end_done;

  logic [1:0]       fdata;
  logic [1:0]       fterm;
  logic [1:0]       fstart;
  logic [1:0]       cut;
  logic [1:0]       error;
  logic [1:0]       idle;
  logic [1:0][10:0] idx;
  logic             open_mid;
  logic             open_after;
  logic [10:0]      idx_mid;
  logic [10:0]      idx_after;

  logic [10:0] idx_plus1;
  logic [10:0] idx_plus2;

  assign idx_plus1 = (next_idx == 11'h7FF) ? next_idx : next_idx + 11'd1;
  assign idx_plus2 = (next_idx >= 11'h7FE) ? 11'h7FF : next_idx + 11'd2;

  always_comb begin
    fdata[0]  = open && s1_data[0];
    fterm[0]  = open && s1_term[0];
    cut[0]    = open && !s1_data[0] && !s1_term[0];
    fstart[0] = !open && s1_start[0];
    idle[0]   = !open && s1_idle[0];
    error[0]  = cut[0] || (!open && !s1_start[0] && !s1_idle[0] && !s1_ctrl[0]);
    open_mid  = fdata[0] || fstart[0];
    idx[0]    = next_idx;
    idx_mid   = fstart[0] ? 11'd0 : (fdata[0] ? idx_plus1 : next_idx);

    fdata[1]   = open_mid && s1_data[1];
    fterm[1]   = open_mid && s1_term[1];
    cut[1]     = open_mid && !s1_data[1] && !s1_term[1];
    fstart[1]  = !open_mid && s1_start[1];
    idle[1]    = !open_mid && s1_idle[1];
    error[1]   = cut[1] || (!open_mid && !s1_start[1] && !s1_idle[1] && !s1_ctrl[1]);
    open_after = fdata[1] || fstart[1];
    idx[1]     = idx_mid;
    if (fstart[1]) begin
      idx_after = 11'd0;
    end else if (!fdata[1]) begin
      idx_after = idx_mid;
    end else if (fstart[0]) begin
      idx_after = 11'd1;
    end else begin
      idx_after = fdata[0] ? idx_plus2 : idx_plus1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      open     <= 1'b0;
      next_idx <= '0;
    end else if (s1_valid && !hold) begin
      open     <= open_after;
      next_idx <= idx_after;
    end
  end

  assign frame_open = open;

  // STAGE 2
  logic            s2_valid;
  logic [13:0]     s2_rows;
  logic [1:0]      s2_fterm;
  logic [1:0]      s2_cut;
  logic [1:0]      s2_error;
  logic [1:0]      s2_idle;
  logic [1:0][2:0] s2_term_k;
  logic            s2_open;
  logic            s2_need_next;

  // A pair that ends on a data block waits here until the next pair shows whether a terminate with
  // fewer than four data bytes follows, because the FCS would then start inside this pair. That
  // holds for a pair that opens with a start too, where the data block is the frame's block 0.
  assign hold       = s2_valid && s2_need_next && !s1_valid && !flush;
  assign s2_advance = s2_valid && !hold;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else if (!hold) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!hold) begin
      s2_block     <= s1_block;
      s2_rows      <= s1_rows;
      s2_fdata     <= fdata;
      s2_fterm     <= fterm;
      s2_fstart    <= fstart;
      s2_cut       <= cut;
      s2_error     <= error;
      s2_idle      <= idle;
      s2_idx       <= idx;
      s2_term_k    <= s1_term_k;
      s2_open      <= open_after;
      s2_need_next <= fdata[1];
    end
  end

  // FRAME END
  logic            next_short;
  logic [2:0]      next_k;
  logic [2:0][7:0] next_bytes;
  logic            short1;
  logic [4:0]      covered0;
  logic [4:0]      covered1;
  logic [4:0]      covered;
  logic            pair_end;
  logic            pair_first;
  logic            runt;

  assign next_short = s1_valid && s1_term[0] && !s1_term_k[0][2];
  assign next_k     = s1_term_k[0];
  assign next_bytes = s1_block[0][33:10];
  assign short1     = s2_fterm[1] && !s2_term_k[1][2];

  always_comb begin
    covered0 = 5'd0;
    if (s2_fdata[0]) begin
      covered0 = short1 ? 5'd4 + 5'(s2_term_k[1]) : 5'd8;
    end else if (s2_fterm[0] && s2_term_k[0][2]) begin
      covered0 = 5'(s2_term_k[0]) - 5'd4;
    end

    covered1 = 5'd0;
    if (s2_fdata[1]) begin
      covered1 = next_short ? 5'd4 + 5'(next_k) : 5'd8;
    end else if (s2_fterm[1] && s2_term_k[1][2]) begin
      covered1 = 5'(s2_term_k[1]) - 5'd4;
    end
  end

  assign covered  = covered0 + covered1;
  assign s2_cover = covered;

  // A terminate with under four data bytes closes the CRC one pair early, except for a frame too
  // short for that pair to have seen it.
  assign pair_end   = (s2_fdata[1] && next_short) || s2_fterm[1] ||
                      (s2_fterm[0] && (s2_term_k[0][2] || !end_done));
  assign pair_first = (s2_fdata[0] && s2_idx[0] == 11'd0) || (s2_fdata[1] && s2_idx[1] == 11'd0);

  // A frame with fewer than 8 data blocks ahead of its terminate is a runt. A terminate in
  // the next pair follows block s2_idx[1], so that index is compared against 7 rather than
  // incremented, which would wrap to 0 once the index saturates at 2,047.
  always_comb begin
    if (s2_fdata[1] && next_short) begin
      runt = s2_idx[1] < 11'd7;
    end else if (s2_fterm[1]) begin
      runt = s2_idx[1] < 11'd8;
    end else begin
      runt = s2_idx[0] < 11'd8;
    end
  end

  // A start in block 1 opens a frame after any end in this pair, while a start in block 0 opens the
  // frame that this pair may end, so the two starts clear on either side of the set.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      end_done <= 1'b0;
    end else if (s2_advance) begin
      if (s2_fstart[1]) begin
        end_done <= 1'b0;
      end else if (pair_end) begin
        end_done <= 1'b1;
      end else if (s2_fstart[0]) begin
        end_done <= 1'b0;
      end
    end
  end

  // FRAME BYTES
  logic [15:0][7:0] view;
  logic [4:0]       length;
  logic [4:0]       shift;
  logic [255:0]     shifted;
  logic [151:0]     fcs_window;

  always_comb begin
    view   = '0;
    length = 5'd0;
    if (s2_fdata[0]) begin
      view[7:0] = s2_block[0][65:2];
      length    = 5'd8;
      if (s2_fterm[1]) begin
        view[14:8] = s2_block[1][65:10];
        length     = 5'd8 + 5'(s2_term_k[1]);
      end else if (s2_fdata[1]) begin
        view[15:8] = s2_block[1][65:2];
        length     = 5'd16;
      end
    end else if (s2_fterm[0]) begin
      view[6:0] = s2_block[0][65:10];
      length    = 5'(s2_term_k[0]);
    end else if (s2_fdata[1]) begin
      view[7:0] = s2_block[1][65:2];
      length    = 5'd8;
    end else if (s2_fterm[1]) begin
      view[6:0] = s2_block[1][65:10];
      length    = 5'(s2_term_k[1]);
    end
  end

  assign shift      = 5'd16 - covered;
  assign shifted    = {128'd0, view} << {shift, 3'b000};
  assign fcs_window = {next_bytes, view};

  // FCS POSITIONS
  logic [1:0][7:0][2:0] fcs_select;

  for (genvar j = 0; j < 2; j++) begin : g_fcs
    logic       before_short;
    logic [2:0] k;

    assign before_short = (j == 0) ? short1 : next_short;
    assign k            = (j == 0) ? s2_term_k[1] : next_k;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      always_comb begin
        fcs_select[j][b] = 3'b000;
        if (s2_fdata[j] && before_short && b >= 4 + int'(k)) begin
          fcs_select[j][b] = {1'b1, 2'(b - 4 - int'(k))};
        end
        if (s2_fterm[j] && b >= 1 && b <= int'(s2_term_k[j]) && b + 3 >= int'(s2_term_k[j])) begin
          fcs_select[j][b] = {1'b1, 2'(b + 3 - int'(s2_term_k[j]))};
        end
      end
    end
  end

  // STAGE 3
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_advance;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_block      <= s2_block;
    s3_rows       <= s2_rows;
    s3_fdata      <= s2_fdata;
    s3_fterm      <= s2_fterm;
    s3_fstart     <= s2_fstart;
    s3_error      <= s2_error;
    s3_cut        <= s2_cut[0] || s2_cut[1];
    s3_idle       <= s2_idle;
    s3_block0     <= s2_fdata & {s2_idx[1] == 11'd0, s2_idx[0] == 11'd0};
    s3_block1     <= s2_fdata & {s2_idx[1] == 11'd1, s2_idx[0] == 11'd1};
    s3_open       <= s2_open;
    s3_first      <= pair_first;
    s3_end        <= pair_end;
    s3_runt       <= runt;
    s3_cover      <= covered;
    s3_word       <= shifted[127:0];
    s3_view       <= view;
    s3_length     <= length;
    s3_fcs_select <= fcs_select;
    s3_rx_fcs     <= fcs_window[{1'b0, covered[3:0], 3'b000} +: 32];
  end

endmodule
