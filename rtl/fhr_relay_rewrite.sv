// Header rewrite: MAC addresses from the registers, eAxC ID from the matching table entry.
module fhr_relay_rewrite (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [47:0]      cfg_dest_mac,
  input  logic [47:0]      cfg_src_mac,
  // stage 2
  input  logic [1:0]       s2_fdata,
  input  logic [1:0][10:0] s2_idx,
  input  logic [4:0]       s2_cover,
  // stage 3
  input  logic             s3_valid,
  input  logic [1:0][65:0] s3_block,
  input  logic [1:0]       s3_fstart,
  input  logic [1:0]       s3_block0,
  input  logic [1:0]       s3_block1,
  input  logic [4:0]       s3_cover,
  input  logic [127:0]     s3_word,
  input  logic             s3_header,
  input  logic             s3_iq,
  input  logic             s3_vlan,
  input  logic             s3_slot,
  input  logic [15:0]      s3_eaxc_id,
  output logic [127:0]     rewrite_word,     // s3_word with the new MAC addresses
  // stage 4
  input  logic             s4_hit,
  input  logic [15:0]      s4_forward,
  input  logic             s4_local,
  input  logic [1:0]       s4_antenna,
  output logic [31:0]      eaxc_crc,         // CRC term of the eAxC change, added in the running CRC
  output logic             s4_frame_local,   // the pair belongs to a frame with a local entry
  output logic [1:0]       s4_frame_antenna,
  // stage 5
  output logic [1:0][65:0] s5_block
);

  // MAC ADDRESSES
  logic [63:0]      block0_bytes;     // frame bytes 0-7 in payload order
  logic [31:0]      block1_bytes;     // frame bytes 8-11
  logic [63:0]      s3_block0_bytes;
  logic [31:0]      s3_block1_bytes;
  logic [1:0][65:0] mac_block;

  assign block0_bytes = {cfg_src_mac[39:32], cfg_src_mac[47:40], cfg_dest_mac[7:0], cfg_dest_mac[15:8],
                         cfg_dest_mac[23:16], cfg_dest_mac[31:24], cfg_dest_mac[39:32], cfg_dest_mac[47:40]};
  assign block1_bytes = {cfg_src_mac[7:0], cfg_src_mac[15:8], cfg_src_mac[23:16], cfg_src_mac[31:24]};

  for (genvar j = 0; j < 2; j++) begin : g_mac
    always_comb begin
      mac_block[j] = s3_block[j];
      if (s3_block0[j]) begin
        mac_block[j][65:2] = s3_block0_bytes;
      end
      if (s3_block1[j]) begin
        mac_block[j][33:2] = s3_block1_bytes;
      end
    end
  end

  // MAC BYTES IN THE FCS WORD
  // The new bytes are placed in frame order and shifted as the delineation shifts the covered bytes
  // to the top of the word. In a pair that ends the CRC that shift is not a whole block.
  // The bytes sent are registered at the same edge as this word, so that a register write
  // between two edges cannot give the FCS other MAC bytes than the frame.
  logic [15:0][7:0] mac_view;
  logic [15:0]      mac_view_mask;
  logic [4:0]       shift;
  logic [255:0]     mac_shifted;
  logic [31:0]      mask_shifted;
  logic [127:0]     s3_mac_word;
  logic [15:0]      s3_mac_mask;

  always_comb begin
    mac_view      = '0;
    mac_view_mask = '0;
    if ((s2_fdata[0] && s2_idx[0] == 11'd0) || (s2_fdata[1] && s2_idx[1] == 11'd0)) begin
      mac_view[7:0]      = block0_bytes;
      mac_view_mask[7:0] = 8'hFF;
    end
    if (s2_fdata[0] && s2_idx[0] == 11'd1) begin
      mac_view[3:0]      = block1_bytes;
      mac_view_mask[3:0] = 4'hF;
    end
    if (s2_fdata[1] && s2_idx[1] == 11'd1) begin
      mac_view[11:8]      = block1_bytes;
      mac_view_mask[11:8] = 4'hF;
    end
  end

  assign shift        = 5'd16 - s2_cover;
  assign mac_shifted  = {128'd0, mac_view} << {shift, 3'b000};
  assign mask_shifted = {16'd0, mac_view_mask} << shift;

  always_ff @(posedge clk_core) begin
    s3_mac_word     <= mac_shifted[127:0];
    s3_mac_mask     <= mask_shifted[15:0];
    s3_block0_bytes <= block0_bytes;
    s3_block1_bytes <= block1_bytes;
  end

  for (genvar b = 0; b < 16; b++) begin : g_word
    assign rewrite_word[8 * b +: 8] = s3_mac_mask[b] ? s3_mac_word[8 * b +: 8] : s3_word[8 * b +: 8];
  end

  // STAGE 4
  logic [1:0][65:0] s4_block;
  logic             s4_header;
  logic             s4_iq;
  logic             s4_vlan;
  logic             s4_slot;
  logic [15:0]      s4_eaxc_id;
  logic [1:0]       s4_fstart;
  logic             s4_valid;
  logic [5:0]       id_byte;
  logic [15:0]      s4_id_at;         // word byte of the eAxC ID's first byte

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s4_valid  <= 1'b0;
      s4_header <= 1'b0;
    end else begin
      s4_valid  <= s3_valid;
      s4_header <= s3_valid && s3_header;
    end
  end

  always_ff @(posedge clk_core) begin
    s4_block   <= mac_block;
    s4_iq      <= s3_iq;
    s4_vlan    <= s3_vlan;
    s4_slot    <= s3_slot;
    s4_eaxc_id <= s3_eaxc_id;
    s4_fstart  <= s3_fstart;
    s4_id_at   <= 16'd1 << id_byte;
  end

  // The ID's word position, with the shift of a pair that ends the CRC
  assign id_byte = {2'b00, s3_slot, s3_vlan, 2'b10} + 6'd16 - {1'b0, s3_cover};

  // eAxC ID
  logic             change;
  logic [15:0]      difference;
  logic [127:0]     difference_word;
  logic [1:0][65:0] eaxc_block;
  logic             frame_local;
  logic [1:0]       frame_antenna;

  assign change     = s4_header && s4_iq && s4_hit;
  assign difference = change ? (s4_eaxc_id ^ s4_forward) : 16'd0;

  for (genvar b = 0; b < 16; b++) begin : g_difference
    if (b == 0) begin : g_first
      assign difference_word[7:0] = s4_id_at[0] ? difference[15:8] : 8'd0;
    end else begin : g_next
      assign difference_word[8 * b +: 8] = s4_id_at[b] ? difference[15:8] :
                                           s4_id_at[b - 1] ? difference[7:0] : 8'd0;
    end
  end

  fhr_relay_crc #(.BYTES(16)) u_eaxc_crc (
    .crc_in  (32'd0),
    .data    (difference_word),
    .crc_out (eaxc_crc)
  );

  for (genvar j = 0; j < 2; j++) begin : g_eaxc
    always_comb begin
      eaxc_block[j] = s4_block[j];
      if (change && s4_slot == 1'(j)) begin
        if (s4_vlan) begin
          eaxc_block[j][65:50] = {s4_forward[7:0], s4_forward[15:8]};
        end else begin
          eaxc_block[j][33:18] = {s4_forward[7:0], s4_forward[15:8]};
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_local   <= 1'b0;
      frame_antenna <= '0;
    end else if (s4_valid) begin
      if (s4_header) begin
        frame_local   <= s4_iq && s4_hit && s4_local;
        frame_antenna <= s4_antenna;
      end else if (s4_fstart[0] || s4_fstart[1]) begin
        frame_local <= 1'b0;
      end
    end
  end

  // A pair that begins with a start holds no byte of the previous frame
  always_comb begin
    if (s4_header) begin
      s4_frame_local = s4_iq && s4_hit && s4_local;
    end else if (s4_fstart[0]) begin
      s4_frame_local = 1'b0;
    end else begin
      s4_frame_local = frame_local;
    end
  end

  assign s4_frame_antenna = s4_header ? s4_antenna : frame_antenna;

  // STAGE 5
  always_ff @(posedge clk_core) begin
    s5_block <= eaxc_block;
  end

endmodule
