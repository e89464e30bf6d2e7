// Transmit path: idle rate adaptation, north-marker reserve, scrambler and lane distribution.
module fhr_txpath #(
  parameter int FILL_TARGET  = 43,    // line time held in the FIFOs, in blocks of 3.3 bits
  parameter int RESERVE_ROWS = 64     // rows before a north marker hole that hold the reserve
) (
  input  logic             clk_core,
  input  logic             core_rst_n,

  // RELAY STREAM
  input  logic [1:0][65:0] rel_data,
  input  logic             rel_valid,
  input  logic [1:0]       rel_idle,
  input  logic             rel_in_frame,
  input  logic [13:0]      rel_rows_to_marker,

  // PARTITIONS
  input  logic [3:0][19:0] txb_level,
  input  logic [3:0]       txb_ready,
  output logic [3:0][65:0] txb_data,
  output logic [3:0][2:0]  txb_slot,
  output logic [3:0]       txb_valid,
  output logic             tx_start_core,

  // EVENTS
  output logic             ev_idle_inserted,   // one pulse per inserted pair
  output logic             ev_idle_deleted     // one pulse per deleted block
);

  localparam int QUEUE_DEPTH = 16;
  localparam int HYSTERESIS  = 1;     // insert threshold below the target
  localparam int DELETE_ABOVE = 2;    // surplus over the target that deletes idles
  localparam int HISTORY     = 6;
  localparam int IDLE_RAISE  = 1;     // blocks of line time added while no relay pair arrives
  localparam int IDLE_QUIET  = 16;    // cycles without a relay pair that start the raise
  localparam int ROUND       = 20;
  localparam int ENTRY       = 135;
  localparam int HOLE_EXTRA  = 10;    // reserve blocks beyond the hole's row

  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b01};

  function automatic logic is_start(input logic [9:0] block);
    return (block[1:0] == 2'b01) && (block[9:2] == 8'h78);
  endfunction

  // Bit position of aggregate block n in the south stream, with the lane stagger
  function automatic int south_bit(input int n);
    return (n / ROUND) * 66 + ((n % ROUND) * 13) / 5;
  endfunction

  // Blocks that must be in flight ahead of a block for lane j, so that the reads
  // before it span the given number of blocks of line time
  function automatic logic [7*ROUND-1:0] need_table(input int blocks);
    logic [7*ROUND-1:0] table_out;
    int                    m;
    for (int j = 0; j < ROUND; j++) begin
      table_out[7*j +: 7] = '0;
      m = 8 * ROUND + j;
      for (int back = 0; back < 128; back++) begin
        if (20 * (south_bit(m) - south_bit(m - back)) < 66 * blocks) begin
          table_out[7*j +: 7] = table_out[7*j +: 7] + 7'd1;
        end
      end
    end
    return table_out;
  endfunction

  // Flat rather than packed by lane, which Icarus does not take in a parameter
  localparam logic [7*ROUND-1:0] NEED      = need_table(FILL_TARGET);
  localparam logic [7*ROUND-1:0] NEED_LOW  = need_table(FILL_TARGET - HYSTERESIS);
  localparam logic [7*ROUND-1:0] NEED_IDLE = need_table(FILL_TARGET - HYSTERESIS + IDLE_RAISE);

  // PARTITION READY
  logic ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= &txb_ready;
    end
  end

  // IDLE SUPPLY
  // On inserted idles alone the tightest read comes a core cycle closer to its write than with
  // the relay stream, so the insert threshold is raised while no relay pair arrives. The raise
  // ends with the first pair, and the deletions then take the extra block back.
  logic [4:0] quiet_cycles;
  logic       idle_supply;

  always_ff @(posedge clk_core) begin
    if (!ready || rel_valid) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 5'(IDLE_QUIET)) begin
      quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  assign idle_supply = (quiet_cycles == 5'(IDLE_QUIET)) && !rel_valid;

  // NORTH MARKER RESERVE
  // Both thresholds rise by the hole's row plus HOLE_EXTRA. A long frame leaves one gap in the
  // window, whose insert can stop at a peak of the estimate's stagger swing, so the extra blocks
  // are needed for F to leave the hole above the normal insert threshold.
  logic reserve;
  logic marker_row;
  logic reserve_next;
  logic target_change;

  assign reserve_next  = (rel_rows_to_marker < 14'(RESERVE_ROWS));
  assign target_change = rel_valid && ((reserve_next != reserve) || (marker_row && (rel_rows_to_marker != 14'd0)));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reserve    <= 1'b0;
      marker_row <= 1'b0;
    end else if (rel_valid) begin
      reserve    <= reserve_next;
      marker_row <= (rel_rows_to_marker == 14'd0);
    end
  end

  // FILL ESTIMATE
  // Sum of the 20 core-side levels plus the blocks already emitted that the levels
  // cannot show yet, plus the pairs waiting in the insertion queue.
  logic [3:0][19:0]     level;
  logic [3:0][1:0][4:0] level_pair;
  logic [3:0][3:0]      level_last;
  logic [3:0][6:0]      partition_fill;
  logic [8:0]           level_sum;
  logic [HISTORY-1:0][1:0] history;
  logic [3:0]           history_sum;
  logic [9:0]           fill_estimate;
  logic [4:0]           queue_count;
  logic [4:0]           lane_next;
  logic [1:0]           emit_count;
  logic [1:0]           a_count;

  always_ff @(posedge clk_core) begin
    level     <= txb_level;
    level_sum <= 9'(partition_fill[0]) + 9'(partition_fill[1]) + 9'(partition_fill[2]) + 9'(partition_fill[3]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_level
    always_ff @(posedge clk_core) begin
      level_pair[p][0]  <= 5'(level[p][3:0]) + 5'(level[p][7:4]);
      level_pair[p][1]  <= 5'(level[p][11:8]) + 5'(level[p][15:12]);
      level_last[p]     <= level[p][19:16];
      partition_fill[p] <= 7'(level_pair[p][0]) + 7'(level_pair[p][1]) + 7'(level_last[p]);
    end
  end

  // The latest emitted pair (a_count) is added here rather than through the history,
  // so the insert decision is blind to one cycle of its own output only.
  logic [9:0] fill_next;

  assign fill_next = 10'(level_sum) + 10'(history_sum) + 10'(a_count) + {4'd0, queue_count, 1'b0};

  always_ff @(posedge clk_core) begin
    if (!ready) begin
      history       <= '0;
      history_sum   <= '0;
      fill_estimate <= '0;
    end else begin
      history       <= {history[HISTORY-2:0], a_count};
      history_sum   <= history_sum + 4'(a_count) - 4'(history[HISTORY-1]);
      fill_estimate <= fill_next;
    end
  end

  // ADAPTER TARGETS
  // The end-of-row gap of the stagger makes the same block count worth more or less
  // line time, so the thresholds are looked up for the lane of the next input block.
  logic [5:0]  lane_sum;
  logic [4:0]  lane_input;
  logic [9:0]  target;
  logic [9:0]  target_low;
  logic [9:0]  target_last;
  logic        fill_low;
  logic [3:0]  window_count;
  logic signed [10:0] margin;
  logic signed [10:0] window_min;
  logic [5:0]  excess;
  logic [1:0]  deleted;

  assign lane_sum   = 6'(lane_next) + {queue_count, 1'b0};
  assign lane_input = (lane_sum >= 6'(2 * ROUND)) ? 5'(lane_sum - 6'(2 * ROUND)) :
                      (lane_sum >= 6'(ROUND))     ? 5'(lane_sum - 6'(ROUND)) : 5'(lane_sum);
  assign target     = 10'(NEED[7*lane_input +: 7]) + (reserve ? 10'(ROUND + HOLE_EXTRA) : 10'd0);
  assign target_low = 10'(idle_supply ? NEED_IDLE[7*lane_input +: 7] : NEED_LOW[7*lane_input +: 7]) +
                      (reserve ? 10'(ROUND + HOLE_EXTRA) : 10'd0);
  assign margin     = signed'(11'(fill_estimate)) - signed'(11'(target_last));

  // The blocks emitted in this cycle count towards the next decision, so an insert
  // stops on the pair that reaches the threshold. All three sums are compared ahead
  // of emit_count because it settles late in the cycle.
  logic [2:0] below;

  assign below[0] = (fill_next < target_low);
  assign below[1] = (fill_next + 10'd1 < target_low);
  assign below[2] = (fill_next + 10'd2 < target_low);

  always_ff @(posedge clk_core) begin
    if (!ready) begin
      fill_low <= 1'b0;
    end else begin
      fill_low <= below[emit_count];
    end
    target_last <= target;
  end

  // Excess is measured over a clean window: any deletion restarts it, so a
  // window never counts a level from before its own deletions. Every full window
  // replaces the excess, because a window that closes as the reserve falls can show
  // a surplus that the marker hole, still on its way to the levels, takes back.
  // Deletions stop one block above the target, since the window is shorter than the
  // relay stream's gap every 8 rows and can miss the low point that the gap brings.
  always_ff @(posedge clk_core) begin
    if (!tx_start_core || target_change) begin
      window_count <= '0;
      window_min   <= 11'sd1023;
      excess       <= '0;
    end else if (deleted != 2'd0) begin
      window_count <= '0;
      window_min   <= 11'sd1023;
      excess       <= excess - 6'(deleted);
    end else begin
      window_count <= window_count + 4'd1;
      if (window_count == 4'd15) begin
        window_min <= 11'sd1023;
        if (window_min > signed'(11'(DELETE_ABOVE))) begin
          excess <= (window_min > 11'sd64) ? 6'd63 : 6'(window_min - 11'sd1);
        end else begin
          excess <= '0;
        end
      end else if (margin < window_min) begin
        window_min <= margin;
      end
    end
  end

  // INSERTION QUEUE
  // Pairs that arrive while idles are being inserted wait here. A window with one frame boundary
  // must build the whole reserve in that one gap: from the insert threshold that is 30 blocks
  // and the stagger swing, about 18 pairs, of which 16 waiting pairs let about 20 be inserted at
  // 0.78 arriving pairs a cycle.
  logic [ENTRY-1:0] queue_entry [QUEUE_DEPTH];
  logic [3:0]       queue_write;
  logic [3:0]       queue_read;
  logic [ENTRY-1:0] queue_head;
  logic [ENTRY-1:0] input_entry;
  logic             queue_push;
  logic             queue_pop;

  assign input_entry = {rel_in_frame, rel_idle, rel_data[1], rel_data[0]};
  assign queue_head  = queue_entry[queue_read];

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_entry[queue_write] <= input_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!ready) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // ADAPT (stage 1)
  logic             waiting;        // drop input until a frame boundary
  logic             in_gap;         // the last pair left no frame open
  logic             joined;         // the pair ends a frame and starts the next
  logic             start_held;     // the held pair's start waits behind inserted idles
  logic             row_pending;
  logic             from_queue;
  logic             source_valid;
  logic [ENTRY-1:0] source;
  logic [1:0][65:0] source_data;
  logic [1:0]       source_idle;
  logic             source_in_frame;
  logic             insert;
  logic             take_pair;
  logic [1:0]       keep;
  logic             boundary;
  logic             drop_pair;
  logic             adapting;
  logic [1:0][65:0] a_data;
  logic [4:0]       a_lane;
  logic [4:0]       a_lane_second;
  logic             a_row_done;

  assign from_queue      = (queue_count != 5'd0);
  assign source          = from_queue ? queue_head : input_entry;
  assign source_valid    = from_queue || rel_valid;
  assign source_data[0]  = source[65:0];
  assign source_data[1]  = source[131:66];
  assign source_idle     = source[133:132];
  assign source_in_frame = source[134];

  // Waiting ends at the first pair after a gap, or at a start block inside the pair.
  // A pair dropped while waiting emits nothing, so it is taken even in an insert cycle
  // and never fills the queue.
  assign boundary  = in_gap || is_start(source_data[0][9:0]) || is_start(source_data[1][9:0]);
  assign drop_pair = waiting && !boundary;

  // A pair that ends one frame and starts the next is sent in two halves, the end with an idle
  // and then an idle with the start, so that the reserve can insert between frames that have
  // no idle block between them.
  assign joined = source_valid && !in_gap && !waiting && !start_held && (source_data[0][1:0] == 2'b01) &&
                  !is_start(source_data[0][9:0]) && is_start(source_data[1][9:0]);

  // Before the start only the first row is built, since nothing is read yet and the
  // FIFOs must keep room for the blocks that arrive while the start crosses to tx_clk.
  assign insert    = ready && fill_low && (in_gap || waiting || joined || start_held) &&
                     (tx_start_core || row_pending) &&
                     (!rel_valid || (queue_count != 5'(QUEUE_DEPTH)));
  assign take_pair = ready && source_valid && (!insert || drop_pair);
  assign adapting  = tx_start_core && !waiting;

  assign queue_push = ready && rel_valid && (from_queue || (insert && !drop_pair));
  assign queue_pop  = take_pair && from_queue;

  always_comb begin
    keep    = 2'b00;
    deleted = 2'd0;
    if (take_pair) begin
      if (waiting) begin
        if (in_gap || is_start(source_data[0][9:0])) begin
          keep = 2'b11;
        end else if (is_start(source_data[1][9:0])) begin
          keep = 2'b10;
        end
      end else if (start_held) begin
        keep = 2'b11;
      end else begin
        keep[0] = !(adapting && source_idle[0] && (excess != 6'd0));
        keep[1] = !(adapting && source_idle[1] && (excess > 6'(keep[0] ? 0 : 1)));
        deleted = 2'(!keep[0]) + 2'(!keep[1]);
      end
    end
  end

  assign emit_count = insert ? 2'd2 : 2'(keep[0]) + 2'(keep[1]);

  always_ff @(posedge clk_core) begin
    if (!ready) begin
      waiting     <= 1'b1;
      row_pending <= 1'b1;
      lane_next   <= '0;
      a_count     <= '0;
      a_row_done  <= 1'b0;
    end else begin
      if (take_pair) begin
        if (waiting && boundary) begin
          waiting <= 1'b0;
        end
      end
      a_count       <= emit_count;
      a_lane        <= lane_next;
      a_lane_second <= (lane_next == 5'd19) ? 5'd0 : lane_next + 5'd1;
      a_row_done    <= row_pending && (5'(lane_next) + 5'(emit_count) >= 5'(ROUND));
      if (row_pending && (5'(lane_next) + 5'(emit_count) >= 5'(ROUND))) begin
        row_pending <= 1'b0;
      end
      if (5'(lane_next) + 5'(emit_count) >= 5'(ROUND)) begin
        lane_next <= lane_next + 5'(emit_count) - 5'(ROUND);
      end else begin
        lane_next <= lane_next + 5'(emit_count);
      end
    end
  end

  // The frame state follows every pair taken, kept or dropped
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_gap <= 1'b0;
    end else if (!ready) begin
      if (rel_valid) begin
        in_gap <= !rel_in_frame;
      end
    end else if (take_pair) begin
      in_gap <= !source_in_frame;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!ready) begin
      start_held <= 1'b0;
    end else if (insert && joined) begin
      start_held <= 1'b1;
    end else if (take_pair) begin
      start_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (insert) begin
      a_data[0] <= joined ? source_data[0] : IDLE_BLOCK;
      a_data[1] <= IDLE_BLOCK;
    end else if (start_held) begin
      a_data[0] <= IDLE_BLOCK;
      a_data[1] <= source_data[1];
    end else begin
      a_data[0] <= keep[0] ? source_data[0] : source_data[1];
      a_data[1] <= source_data[1];
    end
  end

  // SCRAMBLE AND DISTRIBUTE (stage 2)
  // Lane L is written to partition L mod 4, slot L div 4
  logic [57:0]      scrambler;
  logic [185:0]     chain;
  logic [1:0][65:0] scrambled;
  logic             t_row_done;

  assign chain[57:0] = scrambler;

  for (genvar i = 0; i < 128; i++) begin : g_scramble
    assign chain[58 + i] = a_data[i / 64][2 + (i % 64)] ^ chain[i + 19] ^ chain[i];
  end

  assign scrambled[0] = {chain[121:58], a_data[0][1:0]};
  assign scrambled[1] = {chain[185:122], a_data[1][1:0]};

  always_ff @(posedge clk_core) begin
    if (!ready) begin
      scrambler <= '0;
    end else if (a_count == 2'd2) begin
      scrambler <= chain[185:128];
    end else if (a_count == 2'd1) begin
      scrambler <= chain[121:64];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_distribute
    always_ff @(posedge clk_core) begin
      if (!ready) begin
        txb_valid[p] <= 1'b0;
        txb_slot[p]  <= '0;
      end else if ((a_count != 2'd0) && (a_lane[1:0] == 2'(p))) begin
        txb_valid[p] <= 1'b1;
        txb_slot[p]  <= a_lane[4:2];
        txb_data[p]  <= scrambled[0];
      end else if ((a_count == 2'd2) && (a_lane_second[1:0] == 2'(p))) begin
        txb_valid[p] <= 1'b1;
        txb_slot[p]  <= a_lane_second[4:2];
        txb_data[p]  <= scrambled[1];
      end else begin
        txb_valid[p] <= 1'b0;
      end
    end
  end

  // START
  // The start rises a cycle after the last block of the first row reaches the
  // partitions, so the row is visible on tx_clk before the start is.
  always_ff @(posedge clk_core) begin
    if (!ready) begin
      t_row_done    <= 1'b0;
      tx_start_core <= 1'b0;
    end else begin
      t_row_done <= a_row_done;
      if (t_row_done) begin
        tx_start_core <= 1'b1;
      end
    end
  end

  // EVENTS
  logic [6:0] deleted_pending;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      deleted_pending  <= '0;
      ev_idle_inserted <= 1'b0;
      ev_idle_deleted  <= 1'b0;
    end else begin
      deleted_pending  <= deleted_pending + 7'(deleted) - 7'(deleted_pending != 7'd0);
      ev_idle_inserted <= insert;
      ev_idle_deleted  <= (deleted_pending != 7'd0);
    end
  end

endmodule
