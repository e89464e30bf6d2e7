// Transmit gearbox from 66-bit blocks to 16-bit slot words.
module fhr_lane_gearbox_tx
  import fhr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rephase,       // hold a block boundary stagger bits into the next word
  input  logic [5:0]  stagger,
  input  logic [65:0] block,         // taken in a cycle with load high
  output logic        load,
  output logic [6:0]  fill,          // bits left of the current block at the start of this word
  output logic [15:0] word
);

  logic [80:0] store;                // bit 0 next on the line
  logic [80:0] merged;
  logic [80:0] tail;

  assign load   = fill < 7'd16;
  assign merged = load ? store | (81'(block) << fill[3:0]) : store;
  assign word   = merged[15:0];

  // Rest of an idle block in front of the first boundary
  always_comb begin
    tail = '0;
    for (int i = 0; i < 66; i++) begin
      if (i < 32'(stagger)) begin
        tail[i] = IDLE_BLOCK[66 - 32'(stagger) + i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rephase) begin
      store <= tail;
      fill  <= 7'(stagger);
    end else begin
      store <= merged >> 16;
      fill  <= load ? fill + 7'd50 : fill - 7'd16;
    end
  end

endmodule
