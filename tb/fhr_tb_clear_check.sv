package fhr_tb_clear_pkg;
  int changes = 0;
  int misses = 0;
  int checkers = 0;
endpackage

// A clear that a domain's flops take through their data may change only at that domain's edges
module fhr_tb_clear_edge #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "clear"
) (
  input logic             clk,
  input logic             scan_mode,
  input logic [WIDTH-1:0] clear
);

  realtime last_edge = -1.0;
  realtime mode_change = -1.0;
  int      edges = 0;
  bit      reported = 1'b0;

  initial fhr_tb_clear_pkg::checkers++;

  always @(posedge clk) begin
    last_edge = $realtime;
    edges++;
  end

  // Scan mode passes the raw resets through
  always @(scan_mode) begin
    mode_change = $realtime;
  end

  // Changes before the clock's first edges are the power-up values settling
  always @(clear) begin
    if (edges >= 2 && !$isunknown(clear) && !scan_mode && $realtime != mode_change) begin
      fhr_tb_clear_pkg::changes++;
      if ($realtime != last_edge) begin
        fhr_tb_clear_pkg::misses++;
        if (!reported)
          $display("MISS  clear_edge %m: %s changed at %0.3f ns, off its clock's edges (last at %0.3f ns)",
                   NAME, $realtime, last_edge);
        reported = 1'b1;
      end
    end
  end

endmodule

module fhr_tb_clear_summary;
  final begin
    if (fhr_tb_clear_pkg::misses == 0 && fhr_tb_clear_pkg::changes > 0)
      $display("PASS  clear_edge: %0d changes of %0d watched clears, all on their own clock's edges",
               fhr_tb_clear_pkg::changes, fhr_tb_clear_pkg::checkers);
    else if (fhr_tb_clear_pkg::misses == 0)
      $display("MISS  clear_edge: none of %0d watched clears changed", fhr_tb_clear_pkg::checkers);
  end
endmodule

// WATCHED CLEARS
// Every reset view that clears flops through their data, in the domain that takes it
bind barbuda_fhr fhr_tb_clear_summary u_clear_summary ();
bind barbuda_fhr fhr_tb_clear_edge #(.NAME("core_rst_sync_n")) u_core_rst_edge (.clk(clk_core), .scan_mode(scan_mode), .clear(core_rst_sync_n));
bind barbuda_fhr fhr_tb_clear_edge #(.NAME("smp_rst_sync_n")) u_smp_rst_edge (.clk(clk_smp), .scan_mode(scan_mode), .clear(smp_rst_sync_n));
bind barbuda_fhr fhr_tb_clear_edge #(.NAME("reg_rst_sync_n")) u_reg_rst_edge (.clk(clk_reg), .scan_mode(scan_mode), .clear(reg_rst_sync_n));
bind barbuda_fhr fhr_tb_clear_edge #(.WIDTH(2), .NAME("link_held, timer_held")) u_held_edge (.clk(clk_core), .scan_mode(scan_mode), .clear({link_held, timer_held}));
bind fhr_regs fhr_tb_clear_edge #(.NAME("port_clear")) u_port_clear_edge (.clk(clk_reg), .scan_mode(scan_mode), .clear(port_clear));
bind fhr_regs fhr_tb_clear_edge #(.NAME("file_clear")) u_file_clear_edge (.clk(clk_core), .scan_mode(scan_mode), .clear(file_clear));
bind fhr_async_fifo fhr_tb_clear_edge #(.NAME("rd_rst_at_wr_n")) u_wr_side_edge (.clk(wr_clk), .scan_mode(scan_mode), .clear(rd_rst_at_wr_n));
bind fhr_async_fifo fhr_tb_clear_edge #(.NAME("wr_rst_at_rd_n")) u_rd_side_edge (.clk(rd_clk), .scan_mode(scan_mode), .clear(wr_rst_at_rd_n));
bind fhr_lane_status fhr_tb_clear_edge #(.WIDTH(11), .NAME("rx_rst_core_n, rxs_block_lock, rxs_am_lock")) u_lock_edge (.clk(clk_core), .scan_mode(scan_mode), .clear({rx_rst_core_n, rxs_block_lock, rxs_am_lock}));
bind fhr_lane fhr_tb_clear_edge #(.NAME("tx_rst_core_n")) u_tx_ready_edge (.clk(clk_core), .scan_mode(scan_mode), .clear(tx_rst_core_n));
bind fhr_tx_control fhr_tb_clear_edge #(.NAME("tx_rst_at_core_n")) u_restart_mask_edge (.clk(clk_core), .scan_mode(scan_mode), .clear(tx_rst_at_core_n));
bind fhr_extract fhr_tb_clear_edge #(.NAME("smp_in_reset")) u_smp_view_edge (.clk(clk_core), .scan_mode(scan_mode), .clear(smp_in_reset));
bind fhr_extract fhr_tb_clear_edge #(.NAME("core_in_reset")) u_core_view_edge (.clk(clk_smp), .scan_mode(scan_mode), .clear(core_in_reset));
