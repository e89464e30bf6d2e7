// Header parse of Ethernet, VLAN, eCPRI and O-RAN U-plane fields, and the section tracker.
module fhr_relay_parse (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  // stage 2
  input  logic                 s2_advance,
  input  logic [1:0][65:0]     s2_block,
  input  logic [1:0]           s2_fdata,
  input  logic [1:0]           s2_fstart,
  input  logic [1:0][10:0]     s2_idx,
  output logic [15:0]          eaxc_id,        // eAxC ID of the pair holding frame block 2
  // stage 3
  input  logic                 s3_valid,
  input  logic [1:0]           s3_fstart,
  input  logic                 s3_end,
  input  logic                 s3_cut,
  input  logic [127:0]         s3_view,
  input  logic [4:0]           s3_length,
  output logic                 s3_header,      // frame block 2 is in this pair
  output logic                 s3_iq,          // eCPRI IQ data frame
  output logic                 s3_vlan,
  output logic                 s3_slot,        // block of the pair holding frame block 2
  output logic [15:0]          s3_eaxc_id,
  // stage 4, local extract segments of the pair
  output logic                 s4_valid,
  output logic [127:0]         s4_view,
  output logic                 s4_tail,        // bytes [s4_tail_low, s4_tail_high) continue a section
  output logic                 s4_tail_sop,    // and begin its PRB data
  output logic [4:0]           s4_tail_low,
  output logic [4:0]           s4_tail_high,
  output logic                 s4_head,        // bytes [s4_head_low, s4_head_high) begin a new section
  output logic [4:0]           s4_head_low,
  output logic [4:0]           s4_head_high,
  output logic [9:0]           s4_start_prb,   // of the section that begins in this pair
  output logic [7:0]           s4_num_prb
);

  // FRAME BLOCK 1
  logic [1:0] tag_vlan;
  logic [1:0] plain_ecpri;
  logic       ctx_vlan;
  logic       ctx_plain;

  for (genvar j = 0; j < 2; j++) begin : g_block1
    logic [63:0] bytes;

    assign bytes          = s2_block[j][65:2];
    assign tag_vlan[j]    = bytes[47:32] == 16'h0081;
    assign plain_ecpri[j] = bytes[47:32] == 16'hFEAE && bytes[55:52] == 4'd1 && !bytes[48] &&
                            bytes[63:56] == 8'h00;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ctx_vlan  <= 1'b0;
      ctx_plain <= 1'b0;
    end else if (s2_advance) begin
      if (s2_fdata[1] && s2_idx[1] == 11'd1) begin
        ctx_vlan  <= tag_vlan[1];
        ctx_plain <= plain_ecpri[1];
      end else if (s2_fdata[0] && s2_idx[0] == 11'd1) begin
        ctx_vlan  <= tag_vlan[0];
        ctx_plain <= plain_ecpri[0];
      end else if (s2_fstart[0] || s2_fstart[1]) begin
        ctx_vlan  <= 1'b0;
        ctx_plain <= 1'b0;
      end
    end
  end

  // FRAME BLOCK 2
  logic            slot;
  logic            found;
  logic            vlan;
  logic            plain;
  logic [7:0][7:0] field;
  logic            iq;
  logic [15:0]     payload_size;

  assign slot  = !(s2_fdata[0] && s2_idx[0] == 11'd2);
  assign found = s2_advance && ((s2_fdata[0] && s2_idx[0] == 11'd2) || (s2_fdata[1] && s2_idx[1] == 11'd2));
  assign vlan  = (slot && s2_fdata[0] && s2_idx[0] == 11'd1) ? tag_vlan[0] : ctx_vlan;
  assign plain = (slot && s2_fdata[0] && s2_idx[0] == 11'd1) ? plain_ecpri[0] : ctx_plain;
  assign field = slot ? s2_block[1][65:2] : s2_block[0][65:2];

  always_comb begin
    if (vlan) begin
      iq           = {field[0], field[1]} == 16'hAEFE && field[2][7:4] == 4'd1 && !field[2][0] &&
                     field[3] == 8'h00;
      payload_size = {field[4], field[5]};
      eaxc_id      = {field[6], field[7]};
    end else begin
      iq           = plain;
      payload_size = {field[0], field[1]};
      eaxc_id      = {field[2], field[3]};
    end
  end

  // Section positions are kept relative to the first byte of the current pair.
  logic [13:0] header_init;
  logic [16:0] end_offset;

  assign header_init = 14'd10 + (vlan ? 14'd4 : 14'd0) + (slot ? 14'd8 : 14'd0);
  assign end_offset  = 17'd2 + (vlan ? 17'd4 : 17'd0) + (slot ? 17'd8 : 17'd0) - 17'd16;

  // Payload end inside this pair
  logic [4:0] end_low;

  assign end_low = 5'(payload_size[3:0]) + {1'b0, slot, vlan, 2'b10};

  logic [15:0] s3_payload_size;
  logic [16:0] s3_end_offset;
  logic [13:0] s3_header_init;
  logic [13:0] s3_header_next;
  logic        s3_header_first;
  logic        s3_end_here;
  logic [3:0]  s3_end_pos;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s3_header <= 1'b0;
    end else begin
      s3_header <= found;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_iq           <= iq;
    s3_vlan         <= vlan;
    s3_slot         <= slot;
    s3_eaxc_id      <= eaxc_id;
    s3_payload_size <= payload_size;
    s3_end_offset   <= end_offset;
    s3_header_init  <= header_init;
    s3_header_next  <= header_init - 14'd16;
    s3_header_first <= header_init < 14'd16;
    s3_end_here     <= payload_size[15:4] == '0 && !end_low[4];
    s3_end_pos      <= end_low[3:0];
  end

  // SECTION TRACKER
  logic [127:0]     rotated [4];
  logic             active;
  logic [13:0]      to_header;
  logic [13:0]      to_end;
  logic             end_near;       // to_end below 16
  logic             in_data;
  logic             sop_pending;
  logic [2:0]       skip;
  logic [3:0]       header_pos;
  logic [7:0]       captured [3];
  logic             num_wait;
  logic [1:0]       corr_stage;
  logic [7:0]       corr_prbs;      // numPrbu, 0 standing for 106
  logic [7:0]       prbs;
  logic [13:0]      corr;
  logic [13:0]      corr_step;      // corr - 16

  logic             active_now;
  logic             end_seen;       // payload end in this pair or an earlier one
  logic [4:0]       end_pos;
  logic             header_here;
  logic [3:0]       h;
  logic [4:0]       e;
  logic [4:0]       tail_high;
  logic [4:0]       head_low;
  logic             tail;
  logic             head;
  logic [7:0]       header_bytes [3];
  logic             num_take;
  logic [3:0]       num_pos;
  logic [7:0]       num_byte;
  logic [127:0]     num_source;
  logic             num_more;       // numPrbu other than 1
  logic [13:0]      step;
  logic [13:0]      advanced;
  logic [16:0]      end_sum;
  logic             frame_over;

  // View rotated by 0 to 3 bytes, so a header byte is picked by the header position alone

  for (genvar r = 0; r < 4; r++) begin : g_rotate
    logic [255:0] doubled;

    assign doubled    = {s3_view, s3_view} >> (8 * r);
    assign rotated[r] = doubled[127:0];
  end

  assign active_now  = s3_header ? s3_iq : active;
  assign h           = s3_header ? s3_header_init[3:0] : to_header[3:0];
  assign end_seen    = s3_header ? s3_end_here : end_near;
  assign end_pos     = s3_header ? {1'b0, s3_end_pos} : to_end[4:0];
  assign header_here = s3_valid && active_now && !(end_seen && 5'(h) >= end_pos) &&
                       (s3_header ? s3_header_first : (corr_stage == 2'd0 && !num_wait && to_header[13:4] == '0));
  assign e           = (end_seen && end_pos < s3_length) ? end_pos : s3_length;
  assign head_low    = 5'(h) + 5'd6;
  assign tail_high   = (header_here && 5'(h) < e) ? 5'(h) : e;
  assign tail        = s3_valid && active_now && !s3_header && in_data && (!header_here || h != 4'd0) &&
                       e > 5'(skip);
  assign head        = header_here && head_low < e;
  assign frame_over  = s3_end || s3_cut || s3_fstart[0] || s3_fstart[1];

  // Section header bytes 1 to 3 (startPrbu and numPrbu), possibly split over two pairs
  for (genvar m = 0; m < 3; m++) begin : g_header_byte
    logic [127:0] source;

    assign source = rotated[m + 1];

    always_comb begin
      if (header_here) begin
        header_bytes[m] = source[{h, 3'b000} +: 8];
      end else if (5'(header_pos) + 5'(m + 1) < 5'd16) begin
        header_bytes[m] = captured[m];
      end else begin
        header_bytes[m] = source[{header_pos, 3'b000} +: 8];
      end
    end

    always_ff @(posedge clk_core) begin
      if (header_here) begin
        captured[m] <= source[{h, 3'b000} +: 8];
      end
    end
  end

  assign num_take = (header_here && h <= 4'd12) || (s3_valid && num_wait);
  assign num_pos    = num_wait ? header_pos : h;
  assign num_source = rotated[3];
  assign num_byte = num_source[{num_pos, 3'b000} +: 8];
  assign num_more = num_byte != 8'd1;

  // Pair advance and the pending correction, added without waiting for the header decision
  always_comb begin
    if (corr_stage == 2'd2) begin
      step = (s3_valid && active_now) ? corr_step : corr;
    end else begin
      step = -14'd16;
    end
  end

  assign advanced = to_header + step;
  assign end_sum  = 17'(s3_payload_size) + s3_end_offset;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active      <= 1'b0;
      to_header   <= '0;
      to_end      <= '0;
      end_near    <= 1'b0;
      in_data     <= 1'b0;
      sop_pending <= 1'b0;
      skip        <= '0;
      header_pos  <= '0;
      num_wait    <= 1'b0;
      corr_stage  <= '0;
    end else begin
      // next header, first taken as one PRB on and corrected two cycles later
      if (s3_valid && active_now) begin
        if (header_here) begin
          to_header <= 14'(h) + 14'd18;
        end else if (s3_header) begin
          to_header <= s3_header_next;
        end else begin
          to_header <= advanced;
        end
      end else if (corr_stage == 2'd2) begin
        to_header <= advanced;
      end

      // Payload end from the next pair on
      if (s3_valid && s3_header) begin
        to_end   <= s3_end_here ? 14'd0 : (end_sum[16:14] != 3'd0) ? 14'h3FFF : end_sum[13:0];
        end_near <= s3_end_here || end_sum[16:4] == '0;
      end else if (s3_valid && active_now) begin
        to_end   <= end_near ? 14'd0 : to_end - 14'd16;
        end_near <= end_near || to_end[13:5] == '0;
      end

      if (s3_valid && s3_header) begin
        corr_stage <= (num_take && num_more) ? 2'd1 : 2'd0;
      end else if (corr_stage == 2'd1) begin
        corr_stage <= 2'd2;
      end else if (corr_stage == 2'd2) begin
        corr_stage <= 2'd0;
      end else if (num_take && num_more) begin
        corr_stage <= 2'd1;
      end

      if (header_here && h > 4'd12) begin
        num_wait <= 1'b1;
      end else if (s3_valid) begin
        num_wait <= 1'b0;
      end

      if (s3_valid) begin
        if (header_here) begin
          in_data     <= 1'b1;
          sop_pending <= head_low >= 5'd16;
          skip        <= (head_low > 5'd16) ? 3'(head_low - 5'd16) : 3'd0;
          header_pos  <= h;
        end else if (active_now) begin
          sop_pending <= 1'b0;
          skip        <= '0;
        end
        if (s3_header) begin
          in_data <= header_here;
        end
        active <= active_now && !frame_over;
        if (frame_over) begin
          in_data     <= 1'b0;
          sop_pending <= 1'b0;
          num_wait    <= 1'b0;
        end
      end
    end
  end

  // Correction 28 * (numPrbu - 1), written as 4 * (8n - n - 7), and the same less one pair
  assign prbs = (corr_prbs == 8'd0) ? 8'd106 : corr_prbs;

  always_ff @(posedge clk_core) begin
    if (num_take) begin
      corr_prbs <= num_byte;
    end
    corr      <= ({3'b000, prbs, 3'b000} - {6'd0, prbs} - 14'd7) << 2;
    corr_step <= ({3'b000, prbs, 3'b000} - {6'd0, prbs} - 14'd11) << 2;
  end

  // STAGE 4
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s4_view      <= s3_view;
    s4_tail      <= tail;
    s4_tail_sop  <= sop_pending;
    s4_tail_low  <= 5'(skip);
    s4_tail_high <= tail_high;
    s4_head      <= head;
    s4_head_low  <= head_low;
    s4_head_high <= e;
    s4_start_prb <= {header_bytes[0][1:0], header_bytes[1]};
    s4_num_prb   <= header_bytes[2];
  end

endmodule
