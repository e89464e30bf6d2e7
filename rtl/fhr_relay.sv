// Relay pipeline: descramble, delineation, FCS check, header parse, lookup, rewrite and FCS regeneration.
module fhr_relay (
  input  logic              clk_core,
  input  logic              core_rst_n,
  // aggregate stream
  input  logic [1:0][65:0]  agg_data,
  input  logic              agg_valid,
  input  logic [3:0]        agg_pair,
  input  logic [13:0]       agg_rows_to_marker,
  input  logic              aligned,
  input  logic              realign,
  // registers
  input  logic [47:0]       cfg_dest_mac,
  input  logic [47:0]       cfg_src_mac,
  input  logic [15:0]       eaxc_valid,
  input  logic [15:0][15:0] eaxc_match,
  input  logic [15:0]       eaxc_local,
  input  logic [15:0][1:0]  eaxc_antenna,
  input  logic [15:0][15:0] eaxc_forward,
  // relay stream
  output logic [1:0][65:0]  rel_data,
  output logic              rel_valid,
  output logic [1:0]        rel_idle,
  output logic              rel_in_frame,
  output logic [13:0]       rel_rows_to_marker,
  // local extract stream
  output logic [127:0]      lx_data,
  output logic [4:0]        lx_count,
  output logic              lx_valid,
  output logic              lx_sop,
  output logic [4:0]        lx_split,
  output logic [1:0]        lx_antenna,
  output logic [9:0]        lx_start_prb,
  output logic [7:0]        lx_num_prb,
  output logic              lx_frame_end,
  output logic              lx_frame_bad,
  // events
  output logic              ev_frame,
  output logic              ev_fcs_error,
  output logic              ev_frame_local,
  output logic              ev_frame_cut
);

  // ALIGNMENT LOSS
  // The pair position is not used, because the transmit path keeps its own lane count.
  logic flush;
  logic take;
  logic cut_pending;
  logic frame_open;
  logic inject;

  assign flush  = realign || !aligned;
  assign take   = agg_valid && !flush;
  assign inject = cut_pending && frame_open;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cut_pending <= 1'b0;
    end else begin
      cut_pending <= flush && !cut_pending && !inject;
    end
  end

  // DESCRAMBLE
  logic             s1_valid;
  logic [1:0][65:0] s1_block;
  logic [13:0]      s1_rows;
  logic [1:0]       s1_data;
  logic [1:0]       s1_start;
  logic [1:0]       s1_term;
  logic [1:0][2:0]  s1_term_k;
  logic [1:0]       s1_idle;
  logic [1:0]       s1_ctrl;

  fhr_relay_descramble u_descramble (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .agg_data           (agg_data),
    .take               (take),
    .inject             (inject),
    .agg_rows_to_marker (agg_rows_to_marker),
    .s1_valid           (s1_valid),
    .s1_block           (s1_block),
    .s1_rows            (s1_rows),
    .s1_data            (s1_data),
    .s1_start           (s1_start),
    .s1_term            (s1_term),
    .s1_term_k          (s1_term_k),
    .s1_idle            (s1_idle),
    .s1_ctrl            (s1_ctrl)
  );

  // DELINEATION
  logic                 s2_advance;
  logic [1:0][65:0]     s2_block;
  logic [1:0]           s2_fdata;
  logic [1:0]           s2_fstart;
  logic [1:0][10:0]     s2_idx;
  logic [4:0]           s2_cover;
  logic                 s3_valid;
  logic [1:0][65:0]     s3_block;
  logic [13:0]          s3_rows;
  logic [1:0]           s3_fdata;
  logic [1:0]           s3_fterm;
  logic [1:0]           s3_fstart;
  logic [1:0]           s3_error;
  logic                 s3_cut;
  logic [1:0]           s3_idle;
  logic [1:0]           s3_block0;
  logic [1:0]           s3_block1;
  logic                 s3_open;
  logic                 s3_first;
  logic                 s3_end;
  logic                 s3_runt;
  logic [4:0]           s3_cover;
  logic [127:0]         s3_word;
  logic [127:0]         s3_view;
  logic [4:0]           s3_length;
  logic [1:0][7:0][2:0] s3_fcs_select;
  logic [31:0]          s3_rx_fcs;

  fhr_relay_delineate u_delineate (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .flush         (flush),
    .s1_valid      (s1_valid),
    .s1_block      (s1_block),
    .s1_rows       (s1_rows),
    .s1_data       (s1_data),
    .s1_start      (s1_start),
    .s1_term       (s1_term),
    .s1_term_k     (s1_term_k),
    .s1_idle       (s1_idle),
    .s1_ctrl       (s1_ctrl),
    .frame_open    (frame_open),
    .s2_advance    (s2_advance),
    .s2_block      (s2_block),
    .s2_fdata      (s2_fdata),
    .s2_fstart     (s2_fstart),
    .s2_idx        (s2_idx),
    .s2_cover      (s2_cover),
    .s3_valid      (s3_valid),
    .s3_block      (s3_block),
    .s3_rows       (s3_rows),
    .s3_fdata      (s3_fdata),
    .s3_fterm      (s3_fterm),
    .s3_fstart     (s3_fstart),
    .s3_error      (s3_error),
    .s3_cut        (s3_cut),
    .s3_idle       (s3_idle),
    .s3_block0     (s3_block0),
    .s3_block1     (s3_block1),
    .s3_open       (s3_open),
    .s3_first      (s3_first),
    .s3_end        (s3_end),
    .s3_runt       (s3_runt),
    .s3_cover      (s3_cover),
    .s3_word       (s3_word),
    .s3_view       (s3_view),
    .s3_length     (s3_length),
    .s3_fcs_select (s3_fcs_select),
    .s3_rx_fcs     (s3_rx_fcs)
  );

  // HEADER PARSE
  logic [15:0]  eaxc_id;
  logic         s3_header;
  logic         s3_iq;
  logic         s3_vlan;
  logic         s3_slot;
  logic [15:0]  s3_eaxc_id;
  logic         s4_valid;
  logic [127:0] s4_view;
  logic         s4_tail;
  logic         s4_tail_sop;
  logic [4:0]   s4_tail_low;
  logic [4:0]   s4_tail_high;
  logic         s4_head;
  logic [4:0]   s4_head_low;
  logic [4:0]   s4_head_high;
  logic [9:0]   s4_start_prb;
  logic [7:0]   s4_num_prb;

  fhr_relay_parse u_parse (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .s2_advance   (s2_advance),
    .s2_block     (s2_block),
    .s2_fdata     (s2_fdata),
    .s2_fstart    (s2_fstart),
    .s2_idx       (s2_idx),
    .eaxc_id      (eaxc_id),
    .s3_valid     (s3_valid),
    .s3_fstart    (s3_fstart),
    .s3_end       (s3_end),
    .s3_cut       (s3_cut),
    .s3_view      (s3_view),
    .s3_length    (s3_length),
    .s3_header    (s3_header),
    .s3_iq        (s3_iq),
    .s3_vlan      (s3_vlan),
    .s3_slot      (s3_slot),
    .s3_eaxc_id   (s3_eaxc_id),
    .s4_valid     (s4_valid),
    .s4_view      (s4_view),
    .s4_tail      (s4_tail),
    .s4_tail_sop  (s4_tail_sop),
    .s4_tail_low  (s4_tail_low),
    .s4_tail_high (s4_tail_high),
    .s4_head      (s4_head),
    .s4_head_low  (s4_head_low),
    .s4_head_high (s4_head_high),
    .s4_start_prb (s4_start_prb),
    .s4_num_prb   (s4_num_prb)
  );

  // LOOKUP
  logic        s4_hit;
  logic [15:0] s4_forward;
  logic        s4_local;
  logic [1:0]  s4_antenna;

  fhr_relay_lookup u_lookup (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .eaxc_valid   (eaxc_valid),
    .eaxc_match   (eaxc_match),
    .eaxc_local   (eaxc_local),
    .eaxc_antenna (eaxc_antenna),
    .eaxc_forward (eaxc_forward),
    .eaxc_id      (eaxc_id),
    .s4_hit       (s4_hit),
    .s4_forward   (s4_forward),
    .s4_local     (s4_local),
    .s4_antenna   (s4_antenna)
  );

  // REWRITE
  logic [127:0]     rewrite_word;
  logic [31:0]      eaxc_crc;
  logic             s4_frame_local;
  logic [1:0]       s4_frame_antenna;
  logic [1:0][65:0] s5_block;

  fhr_relay_rewrite u_rewrite (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .cfg_dest_mac     (cfg_dest_mac),
    .cfg_src_mac      (cfg_src_mac),
    .s2_fdata         (s2_fdata),
    .s2_idx           (s2_idx),
    .s2_cover         (s2_cover),
    .s3_valid         (s3_valid),
    .s3_block         (s3_block),
    .s3_fstart        (s3_fstart),
    .s3_block0        (s3_block0),
    .s3_block1        (s3_block1),
    .s3_cover         (s3_cover),
    .s3_word          (s3_word),
    .s3_header        (s3_header),
    .s3_iq            (s3_iq),
    .s3_vlan          (s3_vlan),
    .s3_slot          (s3_slot),
    .s3_eaxc_id       (s3_eaxc_id),
    .rewrite_word     (rewrite_word),
    .s4_hit           (s4_hit),
    .s4_forward       (s4_forward),
    .s4_local         (s4_local),
    .s4_antenna       (s4_antenna),
    .eaxc_crc         (eaxc_crc),
    .s4_frame_local   (s4_frame_local),
    .s4_frame_antenna (s4_frame_antenna),
    .s5_block         (s5_block)
  );

  // FCS CHECK AND REGENERATION
  logic [31:0] s6_check_crc;
  logic [31:0] s6_regen_crc;

  fhr_relay_fcs_sum u_check (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .s3_valid   (s3_valid),
    .s3_first   (s3_first),
    .s3_end     (s3_end),
    .s3_cover   (s3_cover),
    .s3_word    (s3_word),
    .s4_extra   (32'd0),
    .s6_crc     (s6_check_crc)
  );

  fhr_relay_fcs_sum u_regen (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .s3_valid   (s3_valid),
    .s3_first   (s3_first),
    .s3_end     (s3_end),
    .s3_cover   (s3_cover),
    .s3_word    (rewrite_word),
    .s4_extra   (eaxc_crc),
    .s6_crc     (s6_regen_crc)
  );

  logic s6_frame_done;
  logic s6_frame_bad;

  fhr_relay_fcs_insert u_fcs_insert (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .s3_valid           (s3_valid),
    .s3_rows            (s3_rows),
    .s3_fdata           (s3_fdata),
    .s3_fterm           (s3_fterm),
    .s3_error           (s3_error),
    .s3_cut             (s3_cut),
    .s3_idle            (s3_idle),
    .s3_open            (s3_open),
    .s3_end             (s3_end),
    .s3_runt            (s3_runt),
    .s3_fcs_select      (s3_fcs_select),
    .s3_rx_fcs          (s3_rx_fcs),
    .s4_frame_local     (s4_frame_local),
    .s5_block           (s5_block),
    .s6_check_crc       (s6_check_crc),
    .s6_regen_crc       (s6_regen_crc),
    .s6_frame_done      (s6_frame_done),
    .s6_frame_bad       (s6_frame_bad),
    .rel_data           (rel_data),
    .rel_valid          (rel_valid),
    .rel_idle           (rel_idle),
    .rel_in_frame       (rel_in_frame),
    .rel_rows_to_marker (rel_rows_to_marker),
    .ev_frame           (ev_frame),
    .ev_fcs_error       (ev_fcs_error),
    .ev_frame_local     (ev_frame_local),
    .ev_frame_cut       (ev_frame_cut)
  );

  // LOCAL EXTRACT
  fhr_relay_extract u_extract (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .s4_valid         (s4_valid),
    .s4_view          (s4_view),
    .s4_tail          (s4_tail),
    .s4_tail_sop      (s4_tail_sop),
    .s4_tail_low      (s4_tail_low),
    .s4_tail_high     (s4_tail_high),
    .s4_head          (s4_head),
    .s4_head_low      (s4_head_low),
    .s4_head_high     (s4_head_high),
    .s4_start_prb     (s4_start_prb),
    .s4_num_prb       (s4_num_prb),
    .s4_frame_local   (s4_frame_local),
    .s4_frame_antenna (s4_frame_antenna),
    .s6_frame_done    (s6_frame_done),
    .s6_frame_bad     (s6_frame_bad),
    .lx_data          (lx_data),
    .lx_count         (lx_count),
    .lx_valid         (lx_valid),
    .lx_sop           (lx_sop),
    .lx_split         (lx_split),
    .lx_antenna       (lx_antenna),
    .lx_start_prb     (lx_start_prb),
    .lx_num_prb       (lx_num_prb),
    .lx_frame_end     (lx_frame_end),
    .lx_frame_bad     (lx_frame_bad)
  );

endmodule
