// Fronthaul relay and local extract: four lane partitions, deskew, relay pipeline and symbol grid.
module barbuda_fhr (
  // NORTH: CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        clk_reg,
  input  logic        reg_rst_n,

  // WEST: LANES
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst0_n,
  input  logic        rx_rst1_n,
  input  logic        rx_rst2_n,
  input  logic        rx_rst3_n,
  input  logic [79:0] rx_data0,
  input  logic [79:0] rx_data1,
  input  logic [79:0] rx_data2,
  input  logic [79:0] rx_data3,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [79:0] tx_data0,
  output logic [79:0] tx_data1,
  output logic [79:0] tx_data2,
  output logic [79:0] tx_data3,

  // NORTH: REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // EAST: GRID STREAMS
  output logic [31:0] m_axis0_tdata,
  output logic        m_axis0_tvalid,
  output logic        m_axis0_tlast,
  input  logic        m_axis0_tready,
  output logic [31:0] m_axis1_tdata,
  output logic        m_axis1_tvalid,
  output logic        m_axis1_tlast,
  input  logic        m_axis1_tready,
  output logic [31:0] m_axis2_tdata,
  output logic        m_axis2_tvalid,
  output logic        m_axis2_tlast,
  input  logic        m_axis2_tready,
  output logic [31:0] m_axis3_tdata,
  output logic        m_axis3_tvalid,
  output logic        m_axis3_tlast,
  input  logic        m_axis3_tready,

  // NORTH: SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  logic reg_rst_sync_n;

  fhr_reset_sync u_core_rst_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  fhr_reset_sync u_smp_rst_sync (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (smp_rst_sync_n)
  );

  fhr_reset_sync u_reg_rst_sync (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // CONSUMER RESETS SEEN BY THE REGISTER FILE
  // AM_INTERVAL and the window offsets cross unsynchronized into rx_clk, tx_clk and clk_smp, so
  // the register file changes them only while every consumer's reset port is asserted.
  logic [5:0] consumer_rst_n;
  logic [5:0] consumer_rst_at_core_n;
  logic       link_held;
  logic       timer_held;

  assign consumer_rst_n = {smp_rst_n, tx_rst_n, rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};

  for (genvar n = 0; n < 6; n++) begin : g_consumer_rst
    fhr_reset_sync u_sync (
      .clk        (clk_core),
      .rst_n      (consumer_rst_n[n]),
      .scan_mode  (scan_mode),
      .rst_sync_n (consumer_rst_at_core_n[n])
    );
  end

  assign link_held  = consumer_rst_at_core_n[4:0] == 5'b00000;
  assign timer_held = !consumer_rst_at_core_n[5];

  // Core reset to the partitions through two flops each, so that the reset
  // net inside the top and the four long branches west are timed as data.
  logic [3:0] lane_core_rst_stage_n;
  logic [3:0] lane_core_rst_n;
  logic       top_core_rst_n;

  always_ff @(posedge clk_core) begin
    lane_core_rst_stage_n <= {4{core_rst_sync_n}};
    lane_core_rst_n       <= lane_core_rst_stage_n;
    top_core_rst_n        <= core_rst_sync_n;
  end

  // TRANSMIT CONTROL (tx_clk)
  logic       tx_start_core;
  logic [3:0] txs_underflow;
  logic       lane_tx_rst_n;
  logic       lane_txb_start;
  logic       ev_tx_restart;

  fhr_tx_control u_tx_control (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .scan_mode      (scan_mode),
    .clk_core       (clk_core),
    .core_rst_n     (top_core_rst_n),
    .tx_start_core  (tx_start_core),
    .txs_underflow  (txs_underflow),
    .lane_tx_rst_n  (lane_tx_rst_n),
    .lane_txb_start (lane_txb_start),
    .ev_tx_restart  (ev_tx_restart)
  );

  // LANE PARTITIONS
  // Scan chains: lane N's rx_clk chain on bit N, clk_core chain on 4+N, tx_clk chain on 8+N
  logic [3:0]        lane_rx_clk;
  logic [3:0]        lane_rx_rst_n;
  logic [3:0][79:0]  lane_rx_data;
  logic [3:0][79:0]  lane_tx_data;
  logic [3:0][65:0]  rxb_data;
  logic [3:0][4:0]   rxb_lane;
  logic [3:0]        rxb_mark;
  logic [3:0]        rxb_valid;
  logic [3:0][65:0]  txb_data;
  logic [3:0][2:0]   txb_slot;
  logic [3:0]        txb_valid;
  logic [3:0][19:0]  txb_level;
  logic [3:0]        txb_ready;
  logic [3:0][4:0]   rxs_block_lock;
  logic [3:0][4:0]   rxs_am_lock;
  logic [3:0][24:0]  rxs_lane_id;
  logic [3:0][4:0]   rxs_bip_error;
  logic [13:0]       cfg_am_interval;

  assign lane_rx_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_rx_rst_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign lane_rx_data  = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign tx_data0      = lane_tx_data[0];
  assign tx_data1      = lane_tx_data[1];
  assign tx_data2      = lane_tx_data[2];
  assign tx_data3      = lane_tx_data[3];

  fhr_lane u_lane0 (
    .rx_clk          (lane_rx_clk[0]),
    .rx_rst_n        (lane_rx_rst_n[0]),
    .rx_data         (lane_rx_data[0]),
    .tx_data         (lane_tx_data[0]),
    .clk_core        (clk_core),
    .core_rst_n      (lane_core_rst_n[0]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (lane_tx_rst_n),
    .rxb_data        (rxb_data[0]),
    .rxb_lane        (rxb_lane[0]),
    .rxb_mark        (rxb_mark[0]),
    .rxb_valid       (rxb_valid[0]),
    .txb_data        (txb_data[0]),
    .txb_slot        (txb_slot[0]),
    .txb_valid       (txb_valid[0]),
    .txb_level       (txb_level[0]),
    .txb_ready       (txb_ready[0]),
    .txb_start       (lane_txb_start),
    .txs_underflow   (txs_underflow[0]),
    .rxs_block_lock  (rxs_block_lock[0]),
    .rxs_am_lock     (rxs_am_lock[0]),
    .rxs_lane_id     (rxs_lane_id[0]),
    .rxs_bip_error   (rxs_bip_error[0]),
    .cfg_am_interval (cfg_am_interval),
    .cfg_lane_index  (2'd0),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[8], scan_in[4], scan_in[0]}),
    .scan_out        ({scan_out[8], scan_out[4], scan_out[0]})
  );

  fhr_lane u_lane1 (
    .rx_clk          (lane_rx_clk[1]),
    .rx_rst_n        (lane_rx_rst_n[1]),
    .rx_data         (lane_rx_data[1]),
    .tx_data         (lane_tx_data[1]),
    .clk_core        (clk_core),
    .core_rst_n      (lane_core_rst_n[1]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (lane_tx_rst_n),
    .rxb_data        (rxb_data[1]),
    .rxb_lane        (rxb_lane[1]),
    .rxb_mark        (rxb_mark[1]),
    .rxb_valid       (rxb_valid[1]),
    .txb_data        (txb_data[1]),
    .txb_slot        (txb_slot[1]),
    .txb_valid       (txb_valid[1]),
    .txb_level       (txb_level[1]),
    .txb_ready       (txb_ready[1]),
    .txb_start       (lane_txb_start),
    .txs_underflow   (txs_underflow[1]),
    .rxs_block_lock  (rxs_block_lock[1]),
    .rxs_am_lock     (rxs_am_lock[1]),
    .rxs_lane_id     (rxs_lane_id[1]),
    .rxs_bip_error   (rxs_bip_error[1]),
    .cfg_am_interval (cfg_am_interval),
    .cfg_lane_index  (2'd1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[9], scan_in[5], scan_in[1]}),
    .scan_out        ({scan_out[9], scan_out[5], scan_out[1]})
  );

  fhr_lane u_lane2 (
    .rx_clk          (lane_rx_clk[2]),
    .rx_rst_n        (lane_rx_rst_n[2]),
    .rx_data         (lane_rx_data[2]),
    .tx_data         (lane_tx_data[2]),
    .clk_core        (clk_core),
    .core_rst_n      (lane_core_rst_n[2]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (lane_tx_rst_n),
    .rxb_data        (rxb_data[2]),
    .rxb_lane        (rxb_lane[2]),
    .rxb_mark        (rxb_mark[2]),
    .rxb_valid       (rxb_valid[2]),
    .txb_data        (txb_data[2]),
    .txb_slot        (txb_slot[2]),
    .txb_valid       (txb_valid[2]),
    .txb_level       (txb_level[2]),
    .txb_ready       (txb_ready[2]),
    .txb_start       (lane_txb_start),
    .txs_underflow   (txs_underflow[2]),
    .rxs_block_lock  (rxs_block_lock[2]),
    .rxs_am_lock     (rxs_am_lock[2]),
    .rxs_lane_id     (rxs_lane_id[2]),
    .rxs_bip_error   (rxs_bip_error[2]),
    .cfg_am_interval (cfg_am_interval),
    .cfg_lane_index  (2'd2),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[10], scan_in[6], scan_in[2]}),
    .scan_out        ({scan_out[10], scan_out[6], scan_out[2]})
  );

  fhr_lane u_lane3 (
    .rx_clk          (lane_rx_clk[3]),
    .rx_rst_n        (lane_rx_rst_n[3]),
    .rx_data         (lane_rx_data[3]),
    .tx_data         (lane_tx_data[3]),
    .clk_core        (clk_core),
    .core_rst_n      (lane_core_rst_n[3]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (lane_tx_rst_n),
    .rxb_data        (rxb_data[3]),
    .rxb_lane        (rxb_lane[3]),
    .rxb_mark        (rxb_mark[3]),
    .rxb_valid       (rxb_valid[3]),
    .txb_data        (txb_data[3]),
    .txb_slot        (txb_slot[3]),
    .txb_valid       (txb_valid[3]),
    .txb_level       (txb_level[3]),
    .txb_ready       (txb_ready[3]),
    .txb_start       (lane_txb_start),
    .txs_underflow   (txs_underflow[3]),
    .rxs_block_lock  (rxs_block_lock[3]),
    .rxs_am_lock     (rxs_am_lock[3]),
    .rxs_lane_id     (rxs_lane_id[3]),
    .rxs_bip_error   (rxs_bip_error[3]),
    .cfg_am_interval (cfg_am_interval),
    .cfg_lane_index  (2'd3),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[11], scan_in[7], scan_in[3]}),
    .scan_out        ({scan_out[11], scan_out[7], scan_out[3]})
  );

  // Top chains are stitched by the flow
  assign scan_out[15:12] = 4'b0000;

  // DESKEW, ALIGNMENT AND REORDER
  logic [1:0][65:0] agg_data;
  logic             agg_valid;
  logic [3:0]       agg_pair;
  logic [13:0]      agg_rows_to_marker;
  logic             aligned;
  logic             realign;
  logic             perf_pair_wait;
  logic             perf_pair_take;

  fhr_deskew u_deskew (
    .clk_core           (clk_core),
    .core_rst_n         (top_core_rst_n),
    .rxb_data           (rxb_data),
    .rxb_lane           (rxb_lane),
    .rxb_mark           (rxb_mark),
    .rxb_valid          (rxb_valid),
    .rxs_am_lock        (rxs_am_lock),
    .rxs_lane_id        (rxs_lane_id),
    .cfg_am_interval    (cfg_am_interval),
    .agg_data           (agg_data),
    .agg_valid          (agg_valid),
    .agg_pair           (agg_pair),
    .agg_rows_to_marker (agg_rows_to_marker),
    .aligned            (aligned),
    .realign            (realign),
    .perf_pair_wait     (perf_pair_wait),
    .perf_pair_take     (perf_pair_take)
  );

  // RELAY PIPELINE
  logic [47:0]       cfg_dest_mac;
  logic [47:0]       cfg_src_mac;
  logic [15:0]       eaxc_valid;
  logic [15:0][15:0] eaxc_match;
  logic [15:0]       eaxc_local;
  logic [15:0][1:0]  eaxc_antenna;
  logic [15:0][15:0] eaxc_forward;
  logic [1:0][65:0]  rel_data;
  logic              rel_valid;
  logic [1:0]        rel_idle;
  logic              rel_in_frame;
  logic [13:0]       rel_rows_to_marker;
  logic [127:0]      lx_data;
  logic [4:0]        lx_count;
  logic              lx_valid;
  logic              lx_sop;
  logic [4:0]        lx_split;
  logic [1:0]        lx_antenna;
  logic [9:0]        lx_start_prb;
  logic [7:0]        lx_num_prb;
  logic              lx_frame_end;
  logic              lx_frame_bad;
  logic              ev_frame;
  logic              ev_fcs_error;
  logic              ev_frame_local;
  logic              ev_frame_cut;

  fhr_relay u_relay (
    .clk_core           (clk_core),
    .core_rst_n         (top_core_rst_n),
    .agg_data           (agg_data),
    .agg_valid          (agg_valid),
    .agg_pair           (agg_pair),
    .agg_rows_to_marker (agg_rows_to_marker),
    .aligned            (aligned),
    .realign            (realign),
    .cfg_dest_mac       (cfg_dest_mac),
    .cfg_src_mac        (cfg_src_mac),
    .eaxc_valid         (eaxc_valid),
    .eaxc_match         (eaxc_match),
    .eaxc_local         (eaxc_local),
    .eaxc_antenna       (eaxc_antenna),
    .eaxc_forward       (eaxc_forward),
    .rel_data           (rel_data),
    .rel_valid          (rel_valid),
    .rel_idle           (rel_idle),
    .rel_in_frame       (rel_in_frame),
    .rel_rows_to_marker (rel_rows_to_marker),
    .lx_data            (lx_data),
    .lx_count           (lx_count),
    .lx_valid           (lx_valid),
    .lx_sop             (lx_sop),
    .lx_split           (lx_split),
    .lx_antenna         (lx_antenna),
    .lx_start_prb       (lx_start_prb),
    .lx_num_prb         (lx_num_prb),
    .lx_frame_end       (lx_frame_end),
    .lx_frame_bad       (lx_frame_bad),
    .ev_frame           (ev_frame),
    .ev_fcs_error       (ev_fcs_error),
    .ev_frame_local     (ev_frame_local),
    .ev_frame_cut       (ev_frame_cut)
  );

  // TRANSMIT PATH
  logic ev_idle_inserted;
  logic ev_idle_deleted;

  fhr_txpath u_txpath (
    .clk_core           (clk_core),
    .core_rst_n         (top_core_rst_n),
    .rel_data           (rel_data),
    .rel_valid          (rel_valid),
    .rel_idle           (rel_idle),
    .rel_in_frame       (rel_in_frame),
    .rel_rows_to_marker (rel_rows_to_marker),
    .txb_level          (txb_level),
    .txb_ready          (txb_ready),
    .txb_data           (txb_data),
    .txb_slot           (txb_slot),
    .txb_valid          (txb_valid),
    .tx_start_core      (tx_start_core),
    .ev_idle_inserted   (ev_idle_inserted),
    .ev_idle_deleted    (ev_idle_deleted)
  );

  // SYMBOL TIMER (clk_smp)
  logic [13:0] cfg_win_open;
  logic [13:0] cfg_win_close;
  logic        sym_strobe;
  logic        win_open;

  fhr_symbol_timer u_symbol_timer (
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_sync_n),
    .clk_core      (clk_core),
    .core_rst_n    (top_core_rst_n),
    .cfg_win_open  (cfg_win_open),
    .cfg_win_close (cfg_win_close),
    .sym_strobe    (sym_strobe),
    .win_open      (win_open)
  );

  // LOCAL EXTRACT AND GRID
  logic [3:0][31:0] m_axis_tdata;
  logic [3:0]       m_axis_tvalid;
  logic [3:0]       m_axis_tlast;
  logic [3:0]       m_axis_tready;
  logic             ev_section_late;
  logic             ev_write_dropped;
  logic             ev_symbol_muted;
  logic             grid_ready;
  logic             perf_prb_wait;
  logic             perf_prb_take;

  fhr_extract u_extract (
    .clk_core         (clk_core),
    .core_rst_n       (top_core_rst_n),
    .clk_smp          (clk_smp),
    .smp_rst_n        (smp_rst_sync_n),
    .scan_mode        (scan_mode),
    .lx_data          (lx_data),
    .lx_count         (lx_count),
    .lx_valid         (lx_valid),
    .lx_sop           (lx_sop),
    .lx_split         (lx_split),
    .lx_antenna       (lx_antenna),
    .lx_start_prb     (lx_start_prb),
    .lx_num_prb       (lx_num_prb),
    .lx_frame_end     (lx_frame_end),
    .lx_frame_bad     (lx_frame_bad),
    .sym_strobe       (sym_strobe),
    .win_open         (win_open),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .ev_section_late  (ev_section_late),
    .ev_write_dropped (ev_write_dropped),
    .ev_symbol_muted  (ev_symbol_muted),
    .grid_ready       (grid_ready),
    .perf_prb_wait    (perf_prb_wait),
    .perf_prb_take    (perf_prb_take)
  );

  assign m_axis0_tdata  = m_axis_tdata[0];
  assign m_axis0_tvalid = m_axis_tvalid[0];
  assign m_axis0_tlast  = m_axis_tlast[0];
  assign m_axis1_tdata  = m_axis_tdata[1];
  assign m_axis1_tvalid = m_axis_tvalid[1];
  assign m_axis1_tlast  = m_axis_tlast[1];
  assign m_axis2_tdata  = m_axis_tdata[2];
  assign m_axis2_tvalid = m_axis_tvalid[2];
  assign m_axis2_tlast  = m_axis_tlast[2];
  assign m_axis3_tdata  = m_axis_tdata[3];
  assign m_axis3_tvalid = m_axis_tvalid[3];
  assign m_axis3_tlast  = m_axis_tlast[3];
  assign m_axis_tready  = {m_axis3_tready, m_axis2_tready, m_axis1_tready, m_axis0_tready};

  // REGISTER PORT AND FILE
  fhr_regs u_regs (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_sync_n),
    .clk_core         (clk_core),
    .core_rst_n       (top_core_rst_n),
    .scan_mode        (scan_mode),
    .link_held        (link_held),
    .timer_held       (timer_held),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_am_interval  (cfg_am_interval),
    .cfg_dest_mac     (cfg_dest_mac),
    .cfg_src_mac      (cfg_src_mac),
    .cfg_win_open     (cfg_win_open),
    .cfg_win_close    (cfg_win_close),
    .eaxc_valid       (eaxc_valid),
    .eaxc_match       (eaxc_match),
    .eaxc_local       (eaxc_local),
    .eaxc_antenna     (eaxc_antenna),
    .eaxc_forward     (eaxc_forward),
    .aligned          (aligned),
    .tx_started       (tx_start_core),
    .grid_ready       (grid_ready),
    .rxs_block_lock   (rxs_block_lock),
    .rxs_am_lock      (rxs_am_lock),
    .rxs_bip_error    (rxs_bip_error),
    .ev_frame         (ev_frame),
    .ev_fcs_error     (ev_fcs_error),
    .ev_frame_local   (ev_frame_local),
    .ev_section_late  (ev_section_late),
    .ev_write_dropped (ev_write_dropped),
    .ev_idle_inserted (ev_idle_inserted),
    .ev_idle_deleted  (ev_idle_deleted),
    .ev_realign       (realign),
    .ev_tx_restart    (ev_tx_restart),
    .ev_frame_cut     (ev_frame_cut),
    .ev_symbol_muted  (ev_symbol_muted),
    .perf_pair_wait   (perf_pair_wait),
    .perf_pair_take   (perf_pair_take),
    .perf_prb_wait    (perf_prb_wait),
    .perf_prb_take    (perf_prb_take)
  );

endmodule
