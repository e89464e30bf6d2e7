// Receive gearbox from 16-bit slot words to 66-bit blocks, with a one-bit slip.
module fhr_lane_gearbox_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] word,
  input  logic        slip,          // drops the oldest bit, never with block_valid
  output logic [65:0] block,
  output logic        block_valid
);

  logic [80:0] store;                // bit 0 oldest
  logic [6:0]  fill;
  logic [80:0] remain;
  logic [6:0]  remain_fill;
  logic [6:0]  next_fill;

  // A block leaves when 66 bits are held, then the next word lands above what is left
  always_comb begin
    remain      = store;
    remain_fill = fill;
    if (block_valid) begin
      remain      = store >> 66;
      remain_fill = fill - 7'd66;
    end else if (slip) begin
      remain      = store >> 1;
      remain_fill = fill - 7'd1;
    end
  end

  assign next_fill = remain_fill + 7'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      store       <= '0;
      fill        <= '0;
      block_valid <= 1'b0;
    end else begin
      store       <= remain | (81'(word) << remain_fill);
      fill        <= next_fill;
      block_valid <= (next_fill >= 7'd66);
    end
  end

  assign block = store[65:0];

endmodule
