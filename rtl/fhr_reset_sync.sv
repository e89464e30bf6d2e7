// Reset synchronizer: asserts at once, releases after two edges of its clock.
module fhr_reset_sync (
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
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_sync_n = scan_mode ? rst_n : sync_n;

endmodule
