// Lane status carried from rx_clk into clk_core.
module fhr_lane_status (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rx_rst_sync_n,  // receive half reset as seen on rx_clk
  input  logic        scan_mode,
  input  logic [4:0]  block_lock,
  input  logic [4:0]  am_lock,
  input  logic [24:0] lane_id,
  input  logic [4:0]  bip_toggle,
  output logic [4:0]  rxs_block_lock,
  output logic [4:0]  rxs_am_lock,
  output logic [24:0] rxs_lane_id,
  output logic [4:0]  rxs_bip_error
);

  logic       rx_rst_core_n;
  logic [4:0] block_lock_seen;
  logic [4:0] am_lock_seen;
  logic [4:0] toggle_seen;
  logic [4:0] toggle_last;

  // LEVELS
  for (genvar b = 0; b < 5; b++) begin : g_lock_sync
    fhr_sync #(.WIDTH(1)) u_block_lock (
      .clk (clk_core),
      .d   (block_lock[b]),
      .q   (block_lock_seen[b])
    );

    fhr_sync #(.WIDTH(1)) u_am_lock (
      .clk (clk_core),
      .d   (am_lock[b]),
      .q   (am_lock_seen[b])
    );

    fhr_sync #(.WIDTH(1)) u_bip (
      .clk (clk_core),
      .d   (bip_toggle[b]),
      .q   (toggle_seen[b])
    );
  end

  for (genvar b = 0; b < 25; b++) begin : g_lane_sync
    fhr_sync #(.WIDTH(1)) u_lane (
      .clk (clk_core),
      .d   (lane_id[b]),
      .q   (rxs_lane_id[b])
    );
  end

  // BIP EVENTS
  // The receive reset clears the toggles, so no event is taken while it is asserted or
  // for the two edges after its release.
  fhr_reset_sync u_rx_reset (
    .clk        (clk_core),
    .rst_n      (rx_rst_sync_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_rst_core_n)
  );

  // The lock levels read 0 while the receive reset is seen here, because the lock flops clear
  // only on rx_clk edges and a recovered clock can be stopped for the whole reset.
  assign rxs_block_lock = rx_rst_core_n ? block_lock_seen : '0;
  assign rxs_am_lock    = rx_rst_core_n ? am_lock_seen : '0;

  always_ff @(posedge clk_core) begin
    toggle_last <= toggle_seen;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !rx_rst_core_n) begin
      rxs_bip_error <= '0;
    end else begin
      rxs_bip_error <= toggle_seen ^ toggle_last;
    end
  end

endmodule
