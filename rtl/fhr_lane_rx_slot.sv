// Receive path of one PCS lane slot, from slot words to RX FIFO writes.
module fhr_lane_rx_slot (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] word,
  input  logic [13:0] cfg_am_interval,
  output logic        fifo_write,
  output logic [71:0] fifo_data,
  output logic        block_lock,
  output logic        am_lock,
  output logic [4:0]  lane,
  output logic        bip_toggle
);

  logic [65:0] block;
  logic        block_valid;
  logic        slip;

  fhr_lane_gearbox_rx u_gearbox (
    .clk         (clk),
    .reset       (reset),
    .word        (word),
    .slip        (slip),
    .block       (block),
    .block_valid (block_valid)
  );

  fhr_lane_block_lock u_block_lock (
    .clk    (clk),
    .reset  (reset),
    .header (block[1:0]),
    .valid  (block_valid),
    .locked (block_lock),
    .slip   (slip)
  );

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
