`timescale 1ns/1ps

// LANE TRANSMIT RESET INTO CLK_CORE
// Each partition's tx_rst_n is the lane transmit reset, which fhr_tx_control makes from
// lane_reset_held_n and the synchronized tx_rst_n. The partition brings it into clk_core
// through reset synchronizers, so each pulse must last at least 4 tx_clk edges (one to clear
// the read side, then three clk_core edges to pass the cleared pointers), and its release must
// find the clk_core side still held: txb_ready low and every TX FIFO level 0.
module fhr_tb_lane_reset (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        txb_ready,
  input  logic [19:0] txb_level
);
  import fhr_tb_pkg::*;

  int held_edges = 0;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      held_edges++;
    end else begin
      if (held_edges > 0 && held_edges < 4)
        fail($sformatf("static: lane transmit reset released after %0d tx_clk edges (%m)", held_edges));
      held_edges = 0;
    end
  end

  always @(posedge tx_rst_n) begin
    if (txb_ready || txb_level != '0)
      fail($sformatf("static: lane transmit reset released with txb_ready %0b and txb_level %05h (%m)",
                     txb_ready, txb_level));
  end

endmodule

// The bind reaches inside the design, so only the project's own bench runs carry it
bind fhr_lane fhr_tb_lane_reset u_lane_reset (
  .tx_clk    (tx_clk),
  .tx_rst_n  (tx_rst_n),
  .txb_ready (txb_ready),
  .txb_level (txb_level)
);
