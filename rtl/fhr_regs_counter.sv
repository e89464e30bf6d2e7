// Saturating event counter, cleared by a register write.
module fhr_regs_counter #(
  parameter int WIDTH = 16,
  parameter int STEP  = 1
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        event_in,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(STEP);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= event_in ? WIDTH'(STEP) : '0;
    end else if (event_in) begin
      count <= sum[WIDTH] ? '1 : sum[WIDTH-1:0];
    end
  end

endmodule
