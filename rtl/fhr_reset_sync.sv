// Reset synchronizer: releases after two edges of its clock, asserts on its next edge or at once.
module fhr_reset_sync #(
  parameter bit ASSERT_AT_ONCE = 1'b0   // for a clock that can stop in reset
) (
  input  logic clk,
  input  logic rst_n,       // raw, asynchronous
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
    end
  end

  // The second stage samples the first one's clear, so the output falls on a clock edge and can
  // clear ordinary flops through their data. Only a domain whose clock can stop in reset takes
  // the output at once, and it then clears only its own flops.
  if (ASSERT_AT_ONCE) begin : g_at_once
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_n <= 1'b0;
      end else begin
        sync_n <= meta_n;
      end
    end
  end else begin : g_on_edge
    always_ff @(posedge clk) begin
      sync_n <= meta_n;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_sync_n = scan_mode ? rst_n : sync_n;

endmodule
