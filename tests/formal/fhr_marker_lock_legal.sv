// Marker lock of one receive slot with the marker interval at a value the register port accepts.
module fhr_marker_lock_legal
  import fhr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [65:0] block,
  input  logic        block_valid,
  input  logic        block_lock,
  input  logic [13:0] cfg_am_interval,
  output logic        fifo_write,
  output logic [71:0] fifo_data,
  output logic        am_lock,
  output logic [4:0]  lane,
  output logic        bip_toggle
);

  // AM_INTERVAL must be at least 4, so 0 is never used. Any nonzero value may be taken, and it
  // may even change while the lane runs.
  always_comb assume (cfg_am_interval != 14'd0);

  fhr_lane_marker_lock u_marker_lock (
    .clk             (clk),
    .reset           (reset),
    .block           (block),
    .block_valid     (block_valid),
    .block_lock      (block_lock),
    .cfg_am_interval (cfg_am_interval),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .am_lock         (am_lock),
    .lane            (lane),
    .bip_toggle      (bip_toggle)
  );

endmodule
