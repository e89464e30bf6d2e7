// Relay traffic through fhr_txpath and fhr_tx_control into modelled transmit lanes.
`timescale 1ns/1ps
module fhr_txpath_tb #(
  parameter int FILL_TARGET = 43      // swept with -G to find the underflow threshold
);

  int errors = 0;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic tx_clk = 0;
  logic core_rst_raw_n = 0;
  logic tx_rst_raw_n = 0;
  logic core_rst_sync_n;
  logic core_rst_n;
  real  tx_half = 1.55145;

  always #0.5 clk_core = !clk_core;
  always #(tx_half) tx_clk = !tx_clk;

  fhr_reset_sync u_core_rst (
    .clk (clk_core), .rst_n (core_rst_raw_n), .scan_mode (1'b0), .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge clk_core) core_rst_n <= core_rst_sync_n;

  // DUT
  logic [1:0][65:0] rel_data = 0;
  logic             rel_valid = 0;
  logic [1:0]       rel_idle = 0;
  logic             rel_in_frame = 0;
  logic [13:0]      rel_rows_to_marker = 0;
  logic [3:0][19:0] txb_level;
  logic [3:0]       txb_ready;
  logic [3:0][65:0] txb_data;
  logic [3:0][2:0]  txb_slot;
  logic [3:0]       txb_valid;
  logic             tx_start_core;
  logic             ev_idle_inserted;
  logic             ev_idle_deleted;
  logic [3:0]       txs_underflow;
  logic             lane_tx_rst_n;
  logic             lane_txb_start;
  logic             ev_tx_restart;

  fhr_txpath #(.FILL_TARGET(FILL_TARGET)) dut (
    .clk_core, .core_rst_n,
    .rel_data, .rel_valid, .rel_idle, .rel_in_frame, .rel_rows_to_marker,
    .txb_level, .txb_ready, .txb_data, .txb_slot, .txb_valid,
    .tx_start_core, .ev_idle_inserted, .ev_idle_deleted
  );

  fhr_tx_control u_tx_control (
    .tx_clk, .tx_rst_n (tx_rst_raw_n), .scan_mode (1'b0),
    .clk_core, .core_rst_n,
    .tx_start_core, .txs_underflow,
    .lane_tx_rst_n, .lane_txb_start, .ev_tx_restart
  );

  // TRANSMIT LANES
  logic lanes_started;

  always_ff @(posedge tx_clk) lanes_started <= lane_tx_rst_n && lane_txb_start;

  // Each PCS lane has the partition's FIFO, reads one block every 66 bits after the
  // start with the stagger of floor(13 L / 5) bits, and skips a read for each marker.
  int         am_interval = 300;
  logic [3:0] lane_tx_at_core_n;
  logic [3:0] ready_stage;
  longint     sent_bits;
  logic       underflow_seen = 0;
  int         overflows = 0;

  // Circular stores per lane (queues of wide words in arrays are avoided for Verilator)
  logic [65:0] lane_block [20][256];
  realtime     lane_time [20][256];
  int          lane_write [20];
  int          lane_read [20];

  for (genvar p = 0; p < 4; p++) begin : g_partition
    fhr_reset_sync u_tx_at_core (
      .clk (clk_core), .rst_n (lane_tx_rst_n), .scan_mode (1'b0), .rst_sync_n (lane_tx_at_core_n[p])
    );

    always_ff @(posedge clk_core) ready_stage[p] <= lane_tx_at_core_n[p] && core_rst_n;
    assign txb_ready[p] = ready_stage[p];

    logic [4:0]  due;
    logic [4:0]  empty;
    logic [4:0]  take;
    logic [4:0]  lane_underflow;
    logic [65:0] write_data;
    logic [2:0]  write_slot;
    logic        write_valid;

    // The partition registers the block stream before its FIFOs
    always_ff @(posedge clk_core) begin
      write_valid <= core_rst_n && txb_valid[p];
      write_slot  <= txb_slot[p];
      write_data  <= txb_data[p];
    end

    for (genvar s = 0; s < 5; s++) begin : g_slot
      localparam int LANE = 4 * s + p;
      logic [65:0] head;
      logic        full;
      longint      next_bit;
      int          data_blocks;

      fhr_async_fifo #(.WIDTH(66), .DEPTH(6)) u_fifo (
        .scan_mode (1'b0),
        .wr_clk    (clk_core),
        .wr_rst_n  (core_rst_n),
        .wr_en     (write_valid && (write_slot == 3'(s))),
        .wr_data   (write_data),
        .wr_full   (full),
        .wr_level  (txb_level[p][4 * s +: 4]),
        .rd_clk    (tx_clk),
        .rd_rst_n  (lane_tx_rst_n),
        .rd_en     (take[s]),
        .rd_data   (head),
        .rd_empty  (empty[s]),
        .rd_level  ()
      );

      always @(posedge clk_core) begin
        if (write_valid && (write_slot == 3'(s)) && full && lane_tx_at_core_n[p]) begin
          $display("ERROR: lane %0d FIFO overflow at %0t", LANE, $realtime);
          overflows++;
          errors++;
        end
      end

      assign due[s]  = lanes_started && (next_bit < sent_bits + 16) && (data_blocks != am_interval);
      assign take[s] = due[s] && !empty[s];

      always @(posedge tx_clk) begin
        if (!lanes_started) begin
          next_bit    <= longint'((LANE * 13) / 5);
          data_blocks <= 0;
        end else if (next_bit < sent_bits + 16) begin
          next_bit <= next_bit + 66;
          if (data_blocks == am_interval) begin
            data_blocks <= 0;
          end else begin
            data_blocks <= data_blocks + 1;
            if (!empty[s]) begin
              lane_block[LANE][lane_write[LANE] % 256] = head;
              lane_time[LANE][lane_write[LANE] % 256] = $realtime;
              lane_write[LANE]++;
            end
          end
        end
      end

      assign lane_underflow[s] = due[s] && empty[s];
    end

    always_ff @(posedge tx_clk) txs_underflow[p] <= lane_tx_rst_n && (|lane_underflow);
  end

  always @(posedge tx_clk) begin
    if (!lanes_started) begin
      sent_bits <= 0;
    end else begin
      sent_bits <= sent_bits + 16;
    end
  end

  // RELAY STREAM MODEL
  // Frames carry their number, length and block index in every data block. Pairs are
  // sent at 25 pairs in 32 cycles, and one row of line time is removed at every
  // north marker.
  localparam logic [65:0] IDLE = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] START = {56'hD5_5555_5555_5555, 8'h78, 2'b01};
  localparam logic [65:0] TERMINATE = {56'd0, 8'h87, 2'b01};

  logic [65:0] source_block [$];
  bit          source_frame [$];
  realtime     start_time [int];
  int          next_frame = 0;
  int          frame_limit = 300;
  int          gap_limit = 12;
  bit          traffic_on = 0;
  bit          stall_in_frame = 0;
  int          credit = 0;
  int          pair_count = 0;
  int          hole_rows = 300;
  bit          joined_frames = 0;

  task automatic queue_frame();
    int length;
    int gap;
    length = $urandom_range(2, frame_limit);
    gap = $urandom_range(1, gap_limit);

    // An even frame with no gap after a start on an odd block puts every terminate first in
    // its pair and the next start second
    if (joined_frames) begin
      length = length & ~1;
      gap = 0;
      if (source_block.size() % 2 == 0) begin
        source_block.push_back(IDLE);
        source_frame.push_back(0);
      end
    end

    source_block.push_back(START);
    source_frame.push_back(1);
    for (int n = 0; n < length; n++) begin
      source_block.push_back({32'(next_frame), 16'(length), 16'(n), 2'b10});
      source_frame.push_back(1);
    end
    source_block.push_back(TERMINATE);
    source_frame.push_back(0);
    for (int n = 0; n < gap; n++) begin
      source_block.push_back(IDLE);
      source_frame.push_back(0);
    end
    next_frame++;
  endtask

  always @(posedge clk_core) begin
    rel_valid <= 0;
    credit = credit + 25;
    if (credit > 64) credit = 64;
    if (traffic_on && !stall_in_frame && credit >= 32) begin
      credit = credit - 32;
      while (source_block.size() < 4) queue_frame();
      for (int j = 0; j < 2; j++) begin
        rel_data[j] <= source_block[0];
        rel_idle[j] <= (source_block[0] == IDLE);
        if (source_block[0] == START) start_time[next_frame_of(j)] = $realtime;
        rel_in_frame <= source_frame[0];
        void'(source_block.pop_front());
        void'(source_frame.pop_front());
      end
      rel_valid <= 1;
      rel_rows_to_marker <= 14'(hole_rows - 1 - (pair_count / 10) % hole_rows);
      pair_count++;
      if (pair_count % (10 * hole_rows) == 0) credit = credit - 320;
    end
  end

  // Frame number of a start block about to leave: the first data block behind it
  function automatic int next_frame_of(input int j);
    return int'(source_block[1][65:34]);
  endfunction

  // SOUTH STREAM CHECK
  // Rows are rebuilt from the lanes, descrambled and parsed into frames.
  logic [57:0] descrambler = 0;
  int  row = 0;
  bit  in_frame = 0;
  int  frame_number = -1;
  int  frame_length = 0;
  int  frame_index = 0;
  int  last_frame = -1;
  bit  restarted = 1;
  int  frames_checked = 0;
  int  idles_seen = 0;
  realtime worst_latency = 0;
  int      latency_bin [int];

  function automatic logic [65:0] descramble(input logic [65:0] block);
    logic [63:0] plain;
    for (int i = 0; i < 64; i++) begin
      plain[i] = block[2 + i] ^ descrambler[57 - 38] ^ descrambler[0];
      descrambler = {block[2 + i], descrambler[57:1]};
    end
    return {plain, block[1:0]};
  endfunction

  task automatic check_block(input logic [65:0] block, input realtime read_time);
    if (block[1:0] == 2'b01 && block[9:2] == 8'h1E) begin
      idles_seen++;
      if (block[65:10] != 0) begin
        $display("ERROR: bad idle block %h", block);
        errors++;
      end
      if (in_frame) begin
        $display("ERROR: idle inside frame %0d", frame_number);
        errors++;
      end
    end else if (block == START) begin
      if (in_frame) begin
        $display("ERROR: start inside frame %0d", frame_number);
        errors++;
      end
      in_frame = 1;
      frame_number = -1;
      frame_index = 0;
    end else if (block == TERMINATE) begin
      if (!in_frame || frame_index != frame_length) begin
        $display("ERROR: terminate of frame %0d after %0d of %0d blocks", frame_number, frame_index,
                 frame_length);
        errors++;
      end
      in_frame = 0;
      frames_checked++;
    end else if (block[1:0] == 2'b10 && in_frame) begin
      if (frame_index == 0) begin
        frame_number = int'(block[65:34]);
        frame_length = int'(block[33:18]);
        if (!restarted && frame_number != last_frame + 1) begin
          $display("ERROR: frame %0d follows frame %0d", frame_number, last_frame);
          errors++;
        end
        restarted = 0;
        last_frame = frame_number;
        if (start_time.exists(frame_number)) begin
          latency_bin[int'((read_time - start_time[frame_number]) / 2.0)]++;
          if (read_time - start_time[frame_number] > worst_latency) begin
            worst_latency = read_time - start_time[frame_number];
          end
        end
      end
      if (int'(block[65:34]) != frame_number || int'(block[17:2]) != frame_index) begin
        $display("ERROR: frame %0d block %0d holds %h", frame_number, frame_index, block);
        errors++;
      end
      frame_index++;
    end else begin
      $display("ERROR: unexpected block %h", block);
      errors++;
    end
  endtask

  always @(negedge tx_clk) begin
    if (!lanes_started) begin
      for (int l = 0; l < 20; l++) begin
        lane_write[l] = 0;
        lane_read[l] = 0;
      end
      descrambler = 0;
      in_frame = 0;
      restarted = 1;
    end else begin
      bit complete;
      complete = 1;
      for (int l = 0; l < 20; l++) complete &= (lane_write[l] > lane_read[l]);
      if (complete) begin
        for (int l = 0; l < 20; l++) begin
          logic [65:0] plain;
          realtime     read_time;
          plain = descramble(lane_block[l][lane_read[l] % 256]);
          read_time = lane_time[l][lane_read[l] % 256];
          lane_read[l]++;
          check_block(plain, read_time);
        end
        row++;
      end
    end
  end

  // EVENT COUNTS
  int inserted = 0;
  int deleted = 0;
  int restarts = 0;
  int underflows = 0;

  always @(posedge clk_core) begin
    if (ev_idle_inserted) inserted += 2;
    if (ev_idle_deleted) deleted++;
    if (ev_tx_restart) restarts++;
  end

  always @(posedge tx_clk) begin
    if (|txs_underflow) underflows++;
  end

  // ADAPTER WINDOW
  // A full window without a deletion sets the excess from its own minimum margin less one
  // block, or clears it when the margin is 2 blocks or less, whatever earlier windows showed.
  bit window_closed = 0;
  int window_margin = 0;
  int window_expect = 0;
  int windows_cleared = 0;

  always @(posedge clk_core) begin
    if (window_closed && int'(dut.excess) != window_expect) begin
      $display("ERROR: excess %0d after a window with minimum margin %0d at %0t", dut.excess, window_margin,
               $realtime);
      errors++;
    end
    window_closed = dut.tx_start_core && !dut.target_change && dut.deleted == 2'd0 &&
                    dut.window_count == 4'd15;
    if (window_closed) begin
      window_margin = int'(dut.window_min);
      window_expect = (window_margin > 64) ? 63 : (window_margin > 2) ? window_margin - 1 : 0;
      if (window_expect == 0 && dut.excess != 6'd0) begin
        windows_cleared++;
      end
    end
  end

  // SCENARIOS
  task automatic expect_clean(input string name, input int frames_before);
    if (underflows != 0 || restarts != 0) begin
      $display("ERROR: %s: %0d underflows, %0d restarts", name, underflows, restarts);
      errors++;
    end
    if (frames_checked - frames_before < 20) begin
      $display("ERROR: %s: only %0d frames checked", name, frames_checked - frames_before);
      errors++;
    end
    $display("%s: %0d frames, %0d inserted, %0d deleted, worst start latency %0.1f ns", name,
             frames_checked - frames_before, inserted, deleted, worst_latency);
  endtask

  int frames_mark;

  initial begin
    #100;
    core_rst_raw_n = 1;
    tx_rst_raw_n = 1;

    // Start-up with no north traffic: the path starts on inserted idles and holds them
    #2000;
    if (!tx_start_core || !lane_txb_start || underflows != 0) begin
      $display("ERROR: idle start: start %b/%b, %0d underflows", tx_start_core, lane_txb_start, underflows);
      errors++;
    end
    if (row < 100) begin
      $display("ERROR: idle start: only %0d rows of idles", row);
      errors++;
    end

    // Traffic with north holes and south marker rounds every 300 rows
    frames_mark = frames_checked;
    traffic_on = 1;
    #40000;
    expect_clean("nominal", frames_mark);

    // South 100 ppm faster, then 100 ppm slower
    frames_mark = frames_checked;
    tx_half = 1.55145 * (1.0 - 100.0e-6);
    #30000;
    expect_clean("south +100 ppm", frames_mark);
    frames_mark = frames_checked;
    tx_half = 1.55145 * (1.0 + 100.0e-6);
    #30000;
    expect_clean("south -100 ppm", frames_mark);
    tx_half = 1.55145;

    // Long frames with minimal gaps, so that the reserve is built in one short gap
    frames_mark = frames_checked;
    frame_limit = 1000;
    gap_limit = 1;
    #40000;
    expect_clean("long frames", frames_mark);
    frame_limit = 300;
    gap_limit = 12;

    // Frames with no idle block between them, every boundary inside a pair
    frames_mark = frames_checked;
    joined_frames = 1;
    #40000;
    expect_clean("joined frames", frames_mark);
    joined_frames = 0;

    // Traffic stops between frames: idles are inserted without underflow
    frames_mark = frames_checked;
    wait (!rel_in_frame && rel_valid);
    traffic_on = 0;
    #3000;
    traffic_on = 1;
    #5000;
    expect_clean("traffic pause", frames_mark);

    // tx_rst_n alone in mid-traffic
    tx_rst_raw_n = 0;
    #(32 * 3.1029);
    tx_rst_raw_n = 1;
    #10000;
    if (restarts != 0 || !lane_txb_start) begin
      $display("ERROR: tx reset: %0d restarts counted, start %b", restarts, lane_txb_start);
      errors++;
    end
    underflows = 0;

    // A frame that stops mid-way underflows the lanes: one counted restart, and the
    // frame in flight is dropped when the stream resumes
    wait (rel_in_frame && rel_valid);
    stall_in_frame = 1;
    #2000;
    stall_in_frame = 0;
    #10000;
    if (restarts != 1 || !lane_txb_start) begin
      $display("ERROR: stalled frame: %0d restarts, start %b", restarts, lane_txb_start);
      errors++;
    end
    restarts = 0;
    underflows = 0;

    // core_rst_n alone in mid-traffic stops and restarts the lanes without a count
    core_rst_raw_n = 0;
    #64;
    core_rst_raw_n = 1;
    #10000;
    if (restarts != 0 || !lane_txb_start) begin
      $display("ERROR: core reset: %0d restarts, start %b", restarts, lane_txb_start);
      errors++;
    end
    underflows = 0;

    // A core reset shorter than the lanes take to see the start fall: the stop still
    // restarts the lanes, and is still not counted
    core_rst_raw_n = 0;
    #4;
    core_rst_raw_n = 1;
    #10000;
    if (restarts != 0 || !lane_txb_start) begin
      $display("ERROR: short core reset: %0d restarts, start %b", restarts, lane_txb_start);
      errors++;
    end
    underflows = 0;
    frames_mark = frames_checked;
    #10000;
    expect_clean("after resets", frames_mark);

    // Start from several phases of tx_clk against clk_core: tx_rst_n alone at random
    // times, each followed by a run that must be clean
    for (int n = 0; n < 6; n++) begin
      #($urandom_range(0, 3100) * 0.001);
      tx_rst_raw_n = 0;
      #(3.1029 * $urandom_range(2, 40));
      tx_rst_raw_n = 1;
      #4000;
      frames_mark = frames_checked;
      underflows = 0;
      #4000;
      if (underflows != 0 || restarts != 0 || frames_checked - frames_mark < 5) begin
        $display("ERROR: start phase %0d: %0d underflows, %0d restarts, %0d frames", n, underflows,
                 restarts, frames_checked - frames_mark);
        errors++;
      end
    end

    $display("%0d frames checked, %0d rows, worst start latency %0.1f ns", frames_checked, row,
             worst_latency);
    $display("%0d windows without surplus closed on a standing excess", windows_cleared);
    if (windows_cleared == 0) begin
      $display("ERROR: no window without surplus closed on a standing excess");
      errors++;
    end
    foreach (latency_bin[b]) $display("start latency %0d to %0d ns: %0d frames", 2 * b, 2 * b + 2, latency_bin[b]);
    if (errors == 0) begin
      $display("TEST PASS fhr_txpath_tb");
    end else begin
      $display("TEST FAIL fhr_txpath_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL fhr_txpath_tb: watchdog");
    $finish;
  end

endmodule
