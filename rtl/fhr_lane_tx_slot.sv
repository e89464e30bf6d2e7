// Transmit sequencing of one PCS lane slot, with start, FIFO reads and markers.
module fhr_lane_tx_slot
  import fhr_lane_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rephase,
  input  logic        started,
  input  logic [2:0]  start_age,     // cycles since start, held at 4
  input  logic [1:0]  cfg_lane_index,
  input  logic [13:0] cfg_am_interval,
  input  logic [65:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_read,
  output logic [15:0] word,
  output logic        underflow
);

  logic [4:0]  lane;
  logic [5:0]  stagger;
  logic [23:0] code;
  logic        load;
  logic [6:0]  fill;
  logic        live;                 // taking blocks from the FIFO
  logic        going;
  logic [13:0] count;                // data blocks since start or the last marker
  logic [7:0]  parity;
  logic        marker_due;
  logic [65:0] block;

  assign lane    = 5'(4 * SLOT) + 5'(cfg_lane_index);
  assign stagger = stagger_bits(lane);
  assign code    = marker_code(lane);

  // START
  // The first block is the first boundary at least stagger bits after the start word, so
  // every lane of every partition starts in the same round.
  assign going      = live || (started && 7'(start_age) * 7'd16 + fill >= 7'(stagger));
  assign marker_due = count == cfg_am_interval;

  // BLOCK SOURCE
  always_comb begin
    block     = IDLE_BLOCK;
    fifo_read = 1'b0;
    if (load && going) begin
      if (marker_due) begin
        block = marker_block(code, parity);
      end else if (!fifo_empty) begin
        block     = fifo_data;
        fifo_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live      <= 1'b0;
      count     <= '0;
      parity    <= '0;
      underflow <= 1'b0;
    end else begin
      underflow <= load && going && !marker_due && fifo_empty;
      if (load && going) begin
        live <= 1'b1;
        if (marker_due) begin
          count  <= '0;
          parity <= block_parity(block);
        end else begin
          count  <= count + 14'd1;
          parity <= parity ^ block_parity(block);
        end
      end
    end
  end

  fhr_lane_gearbox_tx u_gearbox (
    .clk     (clk),
    .rephase (rephase),
    .stagger (stagger),
    .block   (block),
    .load    (load),
    .fill    (fill),
    .word    (word)
  );

endmodule
