// Transmit reset and start for the four partitions, restarted after any underflow.
module fhr_tx_control #(
  parameter int HOLD_CYCLES = 8       // tx_clk cycles of lane reset for a restart
) (
  input  logic       tx_clk,
  input  logic       tx_rst_n,          // raw port
  input  logic       scan_mode,
  input  logic       clk_core,
  input  logic       core_rst_n,        // synchronous to clk_core
  input  logic       tx_start_core,     // clk_core level
  input  logic [3:0] txs_underflow,     // tx_clk pulses
  output logic       lane_tx_rst_n,
  output logic       lane_txb_start,
  output logic       ev_tx_restart      // clk_core pulse, restarts not caused by a reset
);

  // SYNCHRONIZERS
  logic tx_rst_sync_n;
  logic start_sync;

  fhr_reset_sync #(.ASSERT_AT_ONCE(1'b1)) u_tx_rst_sync (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tx_rst_sync_n)
  );

  fhr_sync #(.WIDTH(1)) u_start_sync (
    .clk (tx_clk),
    .d   (tx_start_core),
    .q   (start_sync)
  );

  // RESTART
  // A restart holds the lanes in reset for HOLD_CYCLES and then until the core has
  // dropped its start, so the first row is always written into empty FIFOs.
  logic       underflow;
  logic [3:0] hold_count;
  logic       restart_toggle;
  logic       lane_reset_held_n;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_sync_n) begin
      underflow      <= 1'b0;
      hold_count     <= 4'(HOLD_CYCLES);
      lane_reset_held_n <= 1'b0;
      lane_txb_start <= 1'b0;
      restart_toggle <= 1'b0;
    end else begin
      underflow <= |txs_underflow;
      if (lane_txb_start && (underflow || !start_sync)) begin
        hold_count     <= 4'(HOLD_CYCLES);
        lane_reset_held_n <= 1'b0;
        lane_txb_start <= 1'b0;
        restart_toggle <= !restart_toggle;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end else begin
        if (!start_sync) begin
          lane_reset_held_n <= 1'b1;
        end
        lane_txb_start <= lane_reset_held_n && start_sync;
      end
    end
  end

  // The lane reset follows the port reset at once, because its flop clears only on tx_clk
  // edges and tx_clk can be stopped while tx_rst_n is asserted.
  assign lane_tx_rst_n = lane_reset_held_n && tx_rst_sync_n;

  // RESTART EVENT TO CLK_CORE
  // The seen copy has no reset and follows the toggle, so a reset on either side
  // cannot make a phantom event. Events are masked while either reset is seen here
  // and for 31 cycles after, which covers a restart that a core reset causes (the
  // partitions clear their FIFOs, the slots underflow) however short the reset.
  logic       tx_rst_at_core_n;
  logic       restart_at_core;
  logic       restart_seen;
  logic [4:0] quiet_count;

  fhr_reset_sync u_tx_rst_at_core (
    .clk        (clk_core),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tx_rst_at_core_n)
  );

  fhr_sync #(.WIDTH(1)) u_restart_sync (
    .clk (clk_core),
    .d   (restart_toggle),
    .q   (restart_at_core)
  );

  always_ff @(posedge clk_core) begin
    restart_seen <= restart_at_core;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !tx_rst_at_core_n) begin
      quiet_count   <= 5'd31;
      ev_tx_restart <= 1'b0;
    end else begin
      if (quiet_count != 5'd0) begin
        quiet_count <= quiet_count - 5'd1;
      end
      ev_tx_restart <= (quiet_count == 5'd0) && (restart_at_core != restart_seen);
    end
  end

endmodule
