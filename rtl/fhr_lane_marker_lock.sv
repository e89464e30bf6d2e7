// Alignment marker lock, BIP check and marker removal on one PCS lane.
module fhr_lane_marker_lock
  import fhr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [65:0] block,
  input  logic        block_valid,
  input  logic        block_lock,
  input  logic [13:0] cfg_am_interval,
  output logic        fifo_write,
  output logic [71:0] fifo_data,     // {mark, lane, block}
  output logic        am_lock,
  output logic [4:0]  lane,
  output logic        bip_toggle     // inverts on every marker with a BIP mismatch
);

  logic        candidate;            // one marker seen, waiting for the second
  logic [13:0] count;                // data blocks since the last marker
  logic [1:0]  fails;                // failing markers in a row
  logic [7:0]  parity;
  logic        mark;                 // next written block follows a marker
  logic        missed;               // last block was a failing marker at the expected position

  // MARKER DECODE
  logic        is_marker;
  logic [4:0]  found_lane;
  logic        at_marker;
  logic        marker_good;
  logic        marker_moved;         // own marker away from the expected position
  logic        remove;

  always_comb begin
    logic [23:0] code;
    code       = '0;
    is_marker  = 1'b0;
    found_lane = '0;
    if (block[1:0] == 2'b01 && block[57:34] == ~block[25:2]) begin
      for (int l = 0; l < 20; l++) begin
        code = marker_code(5'(l));
        if (block[25:2] == {code[7:0], code[15:8], code[23:16]}) begin
          is_marker  = 1'b1;
          found_lane = 5'(l);
        end
      end
    end
  end

  assign at_marker    = (am_lock || candidate) && count == cfg_am_interval;
  assign marker_good  = is_marker && found_lane == lane;
  assign marker_moved = am_lock && !at_marker && marker_good;
  assign remove       = at_marker || marker_moved;

  // LOCK STATE
  // While locked, the block at the expected position is removed whatever it holds. The lane's own
  // marker elsewhere is removed too and restarts the count, so a dropped block marks the next
  // block early. A repeated block puts a data block at the expected position and the marker one
  // block later, and that data block is already gone, so the block after the marker is written
  // unmarked for the deskew to see the slip.
  always_ff @(posedge clk) begin
    if (reset || !block_lock) begin
      am_lock   <= 1'b0;
      candidate <= 1'b0;
      count     <= '0;
      fails     <= '0;
      parity    <= '0;
      mark      <= 1'b0;
      missed    <= 1'b0;
    end else if (block_valid) begin
      missed <= at_marker && am_lock && !marker_good;
      if (at_marker) begin
        count  <= '0;
        parity <= block_parity(block);
        mark   <= 1'b1;
        if (am_lock) begin
          if (marker_good) begin
            fails <= '0;
          end else if (fails == 2'd3) begin
            am_lock   <= 1'b0;
            candidate <= 1'b0;
          end else begin
            fails <= fails + 2'd1;
          end
        end else if (marker_good) begin
          am_lock   <= 1'b1;
          candidate <= 1'b0;
          fails     <= '0;
        end else begin
          candidate <= is_marker;
        end
      end else if (marker_moved) begin
        count  <= '0;
        parity <= block_parity(block);
        mark   <= !missed;
        fails  <= '0;
      end else if (!am_lock && !candidate) begin
        if (is_marker) begin
          candidate <= 1'b1;
          count     <= '0;
          parity    <= block_parity(block);
        end
      end else begin
        count  <= count + 14'd1;
        parity <= parity ^ block_parity(block);
        if (am_lock) begin
          mark <= 1'b0;
        end
      end
    end
  end

  // The lane number changes only while unlocked, and lock follows at least one interval
  // later, so the lane reaches clk_core well before the lock does.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane       <= '0;
      bip_toggle <= 1'b0;
    end else if (block_valid) begin
      if (is_marker && !am_lock && (!candidate || at_marker)) begin
        lane <= found_lane;
      end
      if (am_lock && marker_good && block[33:26] != parity) begin
        bip_toggle <= !bip_toggle;
      end
    end
  end

  // FIFO WRITE
  assign fifo_write = block_valid && am_lock && !remove;
  assign fifo_data  = {mark, lane, block};

endmodule
