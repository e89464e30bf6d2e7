`timescale 1ns/1ps

module fhr_deskew_tb;

  localparam int LANES       = 20;
  localparam longint INTERVAL = 100;           // data blocks between markers
  localparam longint PERIOD  = INTERVAL + 1;   // line positions from one marker to the next
  localparam int BLOCK_PS    = 12800;
  localparam int STATUS_WAIT = 3;              // cycles of the partition's status synchronizer

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  logic [3:0][65:0] rxb_data;
  logic [3:0][4:0]  rxb_lane;
  logic [3:0]       rxb_mark;
  logic [3:0]       rxb_valid;
  logic [3:0][4:0]  rxs_am_lock;
  logic [3:0][24:0] rxs_lane_id;
  logic [1:0][65:0] agg_data;
  logic             agg_valid;
  logic [3:0]       agg_pair;
  logic [13:0]      agg_rows_to_marker;
  logic             aligned;
  logic             realign;

  fhr_deskew dut (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .rxb_data           (rxb_data),
    .rxb_lane           (rxb_lane),
    .rxb_mark           (rxb_mark),
    .rxb_valid          (rxb_valid),
    .rxs_am_lock        (rxs_am_lock),
    .rxs_lane_id        (rxs_lane_id),
    .cfg_am_interval    (14'(INTERVAL)),
    .agg_data           (agg_data),
    .agg_valid          (agg_valid),
    .agg_pair           (agg_pair),
    .agg_rows_to_marker (agg_rows_to_marker),
    .aligned            (aligned),
    .realign            (realign)
  );

  // LANE PLACEMENT AND SKEW

  int  lane_at [LANES];                        // logical lane of partition p slot s at 5p+s
  int  partition_of [LANES];
  int  slot_of [LANES];
  longint skew_ps [LANES];
  longint max_skew_ps;
  int  seed;

  initial begin
    int spare;
    int pick;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_skew_ps=%d", max_skew_ps)) begin
      max_skew_ps = 180000;
    end
    void'($urandom(seed));
    for (int i = 0; i < LANES; i++) begin
      lane_at[i] = i;
    end
    for (int i = LANES - 1; i > 0; i--) begin
      pick = int'($urandom_range(0, i));
      spare = lane_at[i];
      lane_at[i] = lane_at[pick];
      lane_at[pick] = spare;
    end

    // lanes 0 and 1 share partition 0, so one step reads both from one pair
    for (int i = 0; i < LANES; i++) begin
      if (lane_at[i] == 0) begin
        lane_at[i] = lane_at[0];
        lane_at[0] = 0;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (lane_at[i] == 1) begin
        lane_at[i] = lane_at[1];
        lane_at[1] = 1;
      end
    end

    for (int i = 0; i < LANES; i++) begin
      partition_of[lane_at[i]] = i / 5;
      slot_of[lane_at[i]] = i % 5;
    end
    for (int l = 0; l < LANES; l++) begin
      skew_ps[l] = longint'($urandom_range(0, 1000)) * max_skew_ps / 1000;
    end
    skew_ps[lane_at[7]] = max_skew_ps;
    skew_ps[lane_at[12]] = 0;
  end

  // LINE AND PARTITIONS
  // Each lane takes one line position every 12.8 ns after its skew. Position 0 of every
  // period is the marker, which the partition removes, and it flags the next block.

  longint now_ps;
  longint position [LANES];
  bit     locked [LANES];
  longint relock_after [LANES];              // relock at the first marker after this time
  bit     slip_pending [LANES];
  bit     repeat_pending [LANES];
  longint fifo_data [LANES][64];            // row * 2 + mark
  int     fifo_head [LANES];
  int     fifo_tail [LANES];
  int     arbiter_next [4];
  int     pick_lane;
  int     stall_left;
  bit     stall_done;
  longint pick_data;
  logic [3:0][4:0] status_pipe [STATUS_WAIT];

  function automatic logic [65:0] block_of(int lane, longint row);
    return {32'(row), 8'(lane), 24'hA5C3E1, 2'b10};
  endfunction

  function automatic longint row_of(longint line_position);
    return (line_position / PERIOD) * INTERVAL + (line_position % PERIOD) - 1;
  endfunction

  initial begin
    for (int l = 0; l < LANES; l++) begin
      position[l] = 0;
      locked[l] = 1'b0;
      relock_after[l] = longint'($urandom_range(0, 3000)) * 1000;
      slip_pending[l] = 1'b0;
      repeat_pending[l] = 1'b0;
      fifo_head[l] = 0;
      fifo_tail[l] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      arbiter_next[p] = 0;
    end
    stall_left = 0;
    stall_done = 1'b0;
  end

  // Partition 3 stops delivering, with lock held, once its first lane has recorded a marker in
  // the first acquisition. Its other lanes cannot record within the window, so the recording
  // must restart and align later on one marker set.
  int restarts;

  initial begin
    restarts = 0;
  end

  always @(posedge clk_core) begin
    if (stall_left > 0) begin
      stall_left--;
    end
    if (!stall_done && dut.recorded_any[3]) begin
      stall_done = 1'b1;
      stall_left = 700;
    end
    if (dut.u_align.state == 2'd1 && dut.u_align.window_expired) begin
      restarts++;
    end
  end

  always @(posedge clk_core) begin
    now_ps = longint'($time * 1000);

    for (int l = 0; l < LANES; l++) begin
      while (skew_ps[l] + position[l] * BLOCK_PS <= now_ps) begin
        if (position[l] % PERIOD == 0) begin
          if (!locked[l] && relock_after[l] >= 0 && now_ps >= relock_after[l]) begin
            locked[l] = 1'b1;
            relock_after[l] = -1;
          end
        end else if (locked[l]) begin
          if (slip_pending[l] && position[l] % PERIOD > 5) begin
            slip_pending[l] = 1'b0;
          end else begin
            if (repeat_pending[l] && position[l] % PERIOD > 5) begin
              repeat_pending[l] = 1'b0;
              fifo_data[l][fifo_tail[l] % 64] = row_of(position[l]) * 2;
              fifo_tail[l]++;
            end
            fifo_data[l][fifo_tail[l] % 64] = row_of(position[l]) * 2 + longint'(position[l] % PERIOD == 1);
            fifo_tail[l]++;
          end
        end
        position[l]++;
      end
    end

    // one block a cycle from each partition, round robin over its slots
    for (int p = 0; p < 4; p++) begin
      int chosen;
      chosen = -1;
      if (p == 3 && stall_left > 0) begin
        chosen = 5;
      end
      for (int i = 0; i < 5; i++) begin
        if (chosen < 0 && fifo_head[lane_at[5*p + (arbiter_next[p] + i) % 5]] != fifo_tail[lane_at[5*p + (arbiter_next[p] + i) % 5]]) begin
          chosen = (arbiter_next[p] + i) % 5;
        end
      end
      if (chosen < 0 || chosen == 5) begin
        rxb_valid[p] <= 1'b0;
      end else begin
        pick_lane = lane_at[5*p + chosen];
        pick_data = fifo_data[pick_lane][fifo_head[pick_lane] % 64];
        fifo_head[pick_lane]++;
        rxb_valid[p] <= 1'b1;
        rxb_data[p] <= block_of(pick_lane, pick_data / 2);
        rxb_mark[p] <= pick_data[0];
        rxb_lane[p] <= 5'(pick_lane);
        arbiter_next[p] = (chosen + 1) % 5;
      end
    end

    // lock status reaches the core a few cycles late
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 5; s++) begin
        status_pipe[0][p][s] = locked[lane_at[5*p + s]];
        rxs_lane_id[p][5*s +: 5] <= 5'(lane_at[5*p + s]);
      end
    end
    rxs_am_lock <= status_pipe[STATUS_WAIT-1];
    for (int i = STATUS_WAIT - 1; i > 0; i--) begin
      status_pipe[i] = status_pipe[i-1];
    end
  end

  // OUTPUT CHECK

  int     errors = 0;
  bit     expect_start;
  longint expect_row;
  int     expect_step;
  longint rows_out;
  int     realigns;
  int     alignments;
  bit     was_aligned;

  initial begin
    expect_start = 1'b1;
    rows_out = 0;
    realigns = 0;
    alignments = 0;
    was_aligned = 1'b0;
  end

  bit slip_window;
  int slip_errors;

  initial begin
    slip_window = 1'b0;
    slip_errors = 0;
  end

  // rows between a slip and the realignment it causes are wrong by design
  task automatic fail(string text);
    if (slip_window) begin
      slip_errors++;
      return;
    end
    errors++;
    if (errors < 10) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      if (agg_valid) begin
        longint row_first;
        longint row_second;
        row_first  = longint'(agg_data[0][65:34]);
        row_second = longint'(agg_data[1][65:34]);
        if (expect_start) begin
          if (agg_pair != 4'd0 || row_first % INTERVAL != 0) begin
            fail($sformatf("first pair after alignment: step %0d row %0d", agg_pair, row_first));
          end
          expect_start = 1'b0;
          expect_row = row_first;
          expect_step = 0;
        end
        if (!aligned || realign) begin
          fail("agg_valid while not aligned");
        end
        if (agg_pair != 4'(expect_step)) begin
          fail($sformatf("step %0d, expected %0d", agg_pair, expect_step));
        end
        if (agg_data[0] != block_of(2*expect_step, expect_row)) begin
          fail($sformatf("lane %0d row %0d: got lane %0d row %0d", 2*expect_step, expect_row,
                         agg_data[0][33:26], row_first));
        end
        if (agg_data[1] != block_of(2*expect_step + 1, expect_row)) begin
          fail($sformatf("lane %0d row %0d: got lane %0d row %0d", 2*expect_step + 1, expect_row,
                         agg_data[1][33:26], row_second));
        end
        if (agg_rows_to_marker != 14'(INTERVAL - 1 - expect_row % INTERVAL)) begin
          fail($sformatf("rows to marker %0d at row %0d", agg_rows_to_marker, expect_row));
        end
        if (expect_step == 9) begin
          expect_step = 0;
          expect_row++;
          rows_out++;
        end else begin
          expect_step++;
        end
      end

      // alignment changes apply from the next pair on
      if (realign) begin
        slip_window = 1'b0;
        realigns++;
        expect_start = 1'b1;
      end
      if (aligned && !was_aligned) begin
        alignments++;
        expect_start = 1'b1;
      end
      was_aligned = aligned;
    end
  end

  // LATENCY
  // From the cycle a block is offered on rxb to the cycle its pair is on agg, for the later of
  // the two blocks.

  longint offered [LANES][64];
  longint cycle;
  longint latency_min;
  longint latency_max;

  initial begin
    cycle = 0;
    latency_min = 1000000;
    latency_max = 0;
  end

  always @(posedge clk_core) begin
    cycle++;
    for (int p = 0; p < 4; p++) begin
      if (rxb_valid[p]) begin
        offered[rxb_lane[p]][rxb_data[p][65:34] % 64] = cycle;
      end
    end
    if (measuring && agg_valid) begin
      longint later;
      later = offered[2*agg_pair][agg_data[0][65:34] % 64];
      if (offered[2*agg_pair + 1][agg_data[1][65:34] % 64] > later) begin
        later = offered[2*agg_pair + 1][agg_data[1][65:34] % 64];
      end
      if (cycle - later < latency_min) begin
        latency_min = cycle - later;
      end
      if (cycle - later > latency_max) begin
        latency_max = cycle - later;
      end
    end
  end

  // PAIR RATE
  // A cycle counts when the queues hold both blocks of the next step, found from the placement.

  longint waiting_cycles;
  longint pairs_taken;
  longint blocks_out;
  bit     measuring;

  initial begin
    waiting_cycles = 0;
    pairs_taken = 0;
    blocks_out = 0;
    measuring = 1'b0;
  end

  always @(posedge clk_core) begin
    if (measuring && dut.reading) begin
      int first;
      int second;
      int count_first;
      int count_second;
      first  = partition_of[2*int'(dut.u_reorder.step)];
      second = partition_of[2*int'(dut.u_reorder.step) + 1];
      count_first  = queue_count(first);
      count_second = queue_count(second);
      if (first == second ? count_first >= 2 : (count_first >= 1 && count_second >= 1)) begin
        waiting_cycles++;
        if (dut.u_reorder.ready) begin
          pairs_taken++;
        end
      end
    end
    if (measuring && agg_valid) begin
      blocks_out += 2;
    end
  end

  function automatic int queue_count(int p);
    case (p)
      0: return int'(dut.g_pair[0].u_pair.count);
      1: return int'(dut.g_pair[1].u_pair.count);
      2: return int'(dut.g_pair[2].u_pair.count);
      default: return int'(dut.g_pair[3].u_pair.count);
    endcase
  endfunction

  // SEQUENCE

  task automatic wait_aligned(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!aligned && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (!aligned) begin
      fail($sformatf("no alignment %s", what));
    end else begin
      $display("%0t aligned %s after %0d cycles", $time, what, waited);
    end
  endtask

  task automatic wait_realign(int limit_cycles, string what);
    int waited;
    int realigns_before;
    realigns_before = realigns;
    waited = 0;
    while (realigns == realigns_before && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (realigns == realigns_before) begin
      slip_window = 1'b0;
      fail($sformatf("no realign after %s", what));
    end else begin
      $display("%0t realign after %s, %0d cycles", $time, what, waited);
    end
  endtask

  initial begin
    longint rows_before;
    int victim;
    rxb_valid = '0;
    rxs_am_lock = '0;
    for (int i = 0; i < STATUS_WAIT; i++) begin
      status_pipe[i] = '0;
    end

    repeat (8) @(posedge clk_core);
    core_rst_n = 1'b1;

    // first alignment, lanes locking on different marker sets, one partition stalled
    wait_aligned(20000, "at start");
    if (restarts == 0) begin
      fail("no restart at the end of the acquisition window");
    end
    measuring = 1'b1;
    repeat (12000) @(posedge clk_core);
    measuring = 1'b0;
    $display("FIGURE relay_blocks_per_kcycle %0d", waiting_cycles == 0 ? 0 : pairs_taken * 2000 / waiting_cycles);
    $display("end-to-end rate %0d blocks per 1000 cycles", blocks_out * 1000 / 12000);
    $display("latency from rxb to agg: %0d to %0d cycles", latency_min, latency_max);
    if (latency_min != 3) begin
      fail($sformatf("shortest latency %0d cycles, write-through takes 3", latency_min));
    end
    if (waiting_cycles == 0 || pairs_taken != waiting_cycles) begin
      fail($sformatf("pairs taken %0d in %0d waiting cycles", pairs_taken, waiting_cycles));
    end

    // lock loss on the most skewed lane, relock on a later marker set
    victim = lane_at[7];
    locked[victim] = 1'b0;
    relock_after[victim] = now_ps + 2500000;
    wait_realign(100, "lock loss");
    if (aligned) begin
      fail("aligned after lock loss");
    end
    wait_aligned(20000, "after relock");
    rows_before = rows_out;
    repeat (5000) @(posedge clk_core);
    if (rows_out - rows_before < 300) begin
      fail($sformatf("only %0d rows after relock", rows_out - rows_before));
    end

    // a slipped block without lock loss is found at the lane's next marker
    slip_pending[lane_at[3]] = 1'b1;
    slip_window = 1'b1;
    wait_realign(int'(PERIOD * 13 + 200), "slip");
    $display("%0d rows in error between the slip and the realignment", slip_errors);
    if (slip_errors > 2 * INTERVAL) begin
      fail("slipped lane read out of place for more than one marker interval");
    end
    wait_aligned(20000, "after slip");
    rows_before = rows_out;
    repeat (5000) @(posedge clk_core);
    if (rows_out - rows_before < 300) begin
      fail($sformatf("only %0d rows after slip", rows_out - rows_before));
    end

    // a repeated block is found at the lane's next marker, which then comes one block late
    slip_errors = 0;
    repeat_pending[lane_at[16]] = 1'b1;
    slip_window = 1'b1;
    wait_realign(int'(PERIOD * 13 + 200), "repeated block");
    if (slip_errors > 2 * INTERVAL) begin
      fail("repeated block read out for more than one marker interval");
    end
    wait_aligned(20000, "after repeated block");
    repeat (2000) @(posedge clk_core);

    // reset in mid-traffic
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk_core);
    if (aligned || agg_valid) begin
      fail("outputs active in reset");
    end
    core_rst_n = 1'b1;
    expect_start = 1'b1;
    wait_aligned(20000, "after reset");
    repeat (3000) @(posedge clk_core);

    $display("alignments %0d, realigns %0d, rows %0d", alignments, realigns, rows_out);
    if (errors == 0) begin
      $display("TEST PASS fhr_deskew_tb");
    end else begin
      $display("TEST FAIL fhr_deskew_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    if ($test$plusargs("trace")) begin
      repeat (40) begin
        #500;
        $display("%0t state %0d locked %0d lock %h present %h recorded %b/%b error %b window %0d", $time,
                 dut.u_align.state, dut.u_align.all_locked, dut.u_align.lock_q, dut.u_align.present_q,
                 dut.recorded_any, dut.recorded_all, dut.pair_error, dut.u_align.window_count);
      end
    end
  end

  initial begin
    #2000000;
    $display("TEST FAIL fhr_deskew_tb: watchdog");
    $finish;
  end

endmodule
