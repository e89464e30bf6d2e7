// Two-flop synchronizer for a single bit, one instance per bit of a Gray bus.
module fhr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset here: the crossing is cleared by holding the sending side in reset
  // until both stages have taken its reset value.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
