`timescale 1ns/1ps
module fhr_lane_tb;

  localparam int INTERVAL = 31;
  localparam int LANE_INDEX = 3;                 // slots carry lanes 3, 7, 11, 15, 19
  localparam int BAD_BIP_SLOT = 2;
  localparam int BAD_BIP_MARKER = 20;
  localparam int MIXED_SLOT = 1;                 // markers 1 to 10 alternate between lane 0 and its own code
  localparam int LOSS_SLOT = 3;                  // markers 30 to 32 spoilt (lock holds), 50 to 53 spoilt (lock lost)
  localparam int SLIP_SLOT = 4;                  // data block 10 after marker 40 dropped, after marker 60 sent twice
  localparam logic [65:0] IDLE = {56'h0, 8'h1E, 2'b01};

  localparam logic [23:0] CODE [20] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5};

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic logic [7:0] parity_of(logic [65:0] block);
    logic [7:0] parity = '0;
    for (int i = 2; i < 66; i++) parity[(i - 2) % 8] ^= block[i];
    parity[3] ^= block[0];
    parity[4] ^= block[1];
    return parity;
  endfunction

  function automatic logic [65:0] marker(int lane, logic [7:0] bip);
    logic [23:0] code = CODE[lane];
    return {~bip, ~code[7:0], ~code[15:8], ~code[23:16], bip, code[7:0], code[15:8], code[23:16], 2'b01};
  endfunction

  function automatic logic [65:0] random_block();
    logic [63:0] payload = {$urandom, $urandom};
    if ($urandom_range(0, 7) == 0) return {payload[63:8], 8'h78, 2'b01};
    return {payload, 2'b10};
  endfunction

  // CLOCKS AND DUT
  logic rx_clk = 0;
  logic clk_core = 0;
  logic tx_clk = 0;
  always #1.5513 rx_clk = !rx_clk;
  always #0.5 clk_core = !clk_core;
  always #1.55145 tx_clk = !tx_clk;

  logic        rx_rst_n = 0;
  logic        core_rst_n = 0;
  logic        tx_rst_n = 0;
  logic [79:0] rx_data = '0;
  logic [79:0] tx_data;
  logic [65:0] rxb_data;
  logic [4:0]  rxb_lane;
  logic        rxb_mark;
  logic        rxb_valid;
  logic [65:0] txb_data = '0;
  logic [2:0]  txb_slot = '0;
  logic        txb_valid = 0;
  logic [19:0] txb_level;
  logic        txb_ready;
  logic        txb_start = 0;
  logic        txs_underflow;
  logic [4:0]  rxs_block_lock;
  logic [4:0]  rxs_am_lock;
  logic [24:0] rxs_lane_id;
  logic [4:0]  rxs_bip_error;
  logic [2:0]  scan_out;

  fhr_lane #(.FIFO_DEPTH(6)) dut (
    .rx_clk, .rx_rst_n, .rx_data, .tx_data,
    .clk_core, .core_rst_n, .tx_clk, .tx_rst_n,
    .rxb_data, .rxb_lane, .rxb_mark, .rxb_valid,
    .txb_data, .txb_slot, .txb_valid, .txb_level, .txb_ready, .txb_start, .txs_underflow,
    .rxs_block_lock, .rxs_am_lock, .rxs_lane_id, .rxs_bip_error,
    .cfg_am_interval(14'(INTERVAL)), .cfg_lane_index(2'(LANE_INDEX)),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(3'b0), .scan_out
  );

  // RECEIVE STREAM
  // Each slot starts with a random number of filler bits and part way into a marker interval.
  logic [255:0] rx_bits [5];
  int           rx_count [5];
  int           rx_until_marker [5];
  logic [7:0]   rx_parity [5];
  int           rx_markers [5];
  bit           rx_after_marker [5];
  // Arrays of queues are avoided, because Verilator 5.046 does not index them correctly
  logic [66:0]  rx_expect [5][8192];             // {mark, block}
  int           rx_marker_before [5][8192];      // number of the marker in front of the block
  int           rx_put [5];
  int           rx_get [5];

  initial begin
    for (int s = 0; s < 5; s++) begin
      rx_bits[s] = 256'({$urandom, $urandom, $urandom});
      rx_count[s] = $urandom_range(1, 65);
      rx_until_marker[s] = $urandom_range(0, INTERVAL);
      rx_parity[s] = '0;
      rx_markers[s] = 0;
      rx_after_marker[s] = 0;
    end
  end

  function automatic void rx_append(int s);
    logic [65:0] block;
    int lane = 4 * s + 3;
    if (rx_until_marker[s] == 0) begin
      rx_markers[s]++;
      block = marker(lane, rx_parity[s]);
      if (s == BAD_BIP_SLOT && rx_markers[s] == BAD_BIP_MARKER) block[26] = !block[26];
      if (s == MIXED_SLOT && rx_markers[s] <= 10 && rx_markers[s] % 2 == 1) block = marker(0, rx_parity[s]);
      if (s == LOSS_SLOT && (rx_markers[s] inside {[30:32]} || rx_markers[s] inside {[50:53]}))
        block = marker(0, rx_parity[s]);
      rx_parity[s] = parity_of(block);
      rx_until_marker[s] = INTERVAL;
      rx_after_marker[s] = !(s == SLIP_SLOT && rx_markers[s] == 61);
    end else begin
      block = random_block();
      rx_parity[s] ^= parity_of(block);
      rx_until_marker[s]--;

      // Whole blocks, so block lock holds. The marks stay after the markers.
      if (s == SLIP_SLOT && rx_markers[s] == 40 && rx_until_marker[s] == INTERVAL - 10) return;
      if (s == SLIP_SLOT && rx_markers[s] == 60 && rx_until_marker[s] == INTERVAL - 10) begin
        rx_expect[s][rx_put[s] % 8192] = {1'b0, block};
        rx_marker_before[s][rx_put[s] % 8192] = rx_markers[s];
        rx_put[s]++;
        rx_bits[s][rx_count[s] +: 66] = block;
        rx_count[s] += 66;
      end

      // After the repeat the last block before marker 61 sits at the expected position and is
      // removed, and the late marker leaves the next block unmarked
      if (!(s == SLIP_SLOT && rx_markers[s] == 60 && rx_until_marker[s] == 0)) begin
        rx_expect[s][rx_put[s] % 8192] = {rx_after_marker[s], block};
        rx_marker_before[s][rx_put[s] % 8192] = rx_markers[s];
        rx_put[s]++;
        rx_after_marker[s] = 0;
      end
    end
    rx_bits[s][rx_count[s] +: 66] = block;
    rx_count[s] += 66;
  endfunction

  always @(posedge rx_clk) begin
    logic [79:0] word;
    for (int s = 0; s < 5; s++) begin
      while (rx_count[s] < 16) rx_append(s);
      for (int j = 0; j < 16; j++) word[5 * j + s] = rx_bits[s][j];
      rx_bits[s] = rx_bits[s] >> 16;
      rx_count[s] -= 16;
    end
    rx_data <= word;
  end

  // RECEIVE CHECK
  int  rx_received [5];
  int  rx_marks [5];
  int  rx_relocks [5];
  int  rx_lock_marker [5][4];
  int  bip_errors [5];

  always @(posedge clk_core) begin
    int s;
    logic [66:0] entry;
    if (rxb_valid) begin
      s = (int'(rxb_lane) - 3) / 4;
      if (rxb_lane % 4 != 3 || s > 4) begin
        fail($sformatf("block on unexpected lane %0d", rxb_lane));
      end else begin
        // After a lock, skip to the block that the output claims, which must follow a marker
        if (rx_relocks[s] == 0 || (rxb_mark && rx_get[s] < rx_put[s] && rx_expect[s][rx_get[s] % 8192][65:0] != rxb_data)) begin
          while (rx_get[s] < rx_put[s] && rx_expect[s][rx_get[s] % 8192][65:0] != rxb_data) rx_get[s]++;
          if (rx_relocks[s] < 4) rx_lock_marker[s][rx_relocks[s]] = rx_marker_before[s][rx_get[s] % 8192];
          rx_relocks[s]++;
          if (!rxb_mark) fail($sformatf("lane %0d: first block after lock without mark", rxb_lane));
        end
        if (rx_get[s] >= rx_put[s]) begin
          fail($sformatf("lane %0d: block not sent", rxb_lane));
        end else begin
          entry = rx_expect[s][rx_get[s] % 8192];
          rx_get[s]++;
          if (entry !== {rxb_mark, rxb_data})
            fail($sformatf("lane %0d: block %0d is %h mark %b, expected %h mark %b",
                           rxb_lane, rx_received[s], rxb_data, rxb_mark, entry[65:0], entry[66]));
          rx_received[s]++;
          if (rxb_mark) rx_marks[s]++;
        end
      end
    end
    for (int k = 0; k < 5; k++) if (rxs_bip_error[k]) bip_errors[k]++;
  end

  // TRANSMIT FEED
  logic [65:0] tx_expect [5][8192];
  int          tx_put [5];
  bit          feeding = 1;
  int          feed_slot = 0;

  always @(posedge clk_core) begin
    logic [65:0] block;
    txb_valid <= 0;
    if (feeding && txb_ready && txb_level[4 * feed_slot +: 4] < 4) begin
      block = random_block();
      tx_expect[feed_slot][tx_put[feed_slot]] = block;
      tx_put[feed_slot]++;
      txb_data <= block;
      txb_slot <= 3'(feed_slot);
      txb_valid <= 1;
    end
    feed_slot = (feed_slot + 1) % 5;
  end

  // TRANSMIT CAPTURE
  logic [15:0] tx_stream [5][16384];
  int tx_words = 0;
  int start_word = -1;
  int underflows = 0;

  always @(posedge tx_clk) begin
    if (tx_rst_n) begin
      for (int s = 0; s < 5; s++)
        for (int j = 0; j < 16; j++) tx_stream[s][tx_words % 16384][j] = tx_data[5 * j + s];
      tx_words++;
      if (txb_start && start_word < 0) start_word = tx_words;
      if (txs_underflow) underflows++;
    end
  end

  function automatic logic [65:0] tx_block(int s, int position);
    logic [65:0] block;
    for (int i = 0; i < 66; i++) block[i] = tx_stream[s][(position + i) / 16][(position + i) % 16];
    return block;
  endfunction

  // Find the idle phase, then the first block after start, and check every block after it
  function automatic void tx_check();
    int first [5];
    int base [5];
    for (int s = 0; s < 5; s++) begin
      int lane = 4 * s + LANE_INDEX;
      int position = -1;
      int count = 0;
      int sent = 0;
      int end_bit = 16 * tx_words;
      int markers = 0;
      logic [7:0] parity = '0;
      logic [65:0] block;
      for (int p = 0; p < 66; p++)
        if (tx_block(s, 200 + p) == IDLE) position = 200 + p;
      if (position < 0) begin
        fail($sformatf("tx slot %0d: no idle pattern before start", s));
        continue;
      end
      while (position + 66 <= end_bit && tx_block(s, position) == IDLE) position += 66;
      first[s] = position;
      base[s] = position - (lane * 13) / 5;
      while (position + 66 <= end_bit && sent < tx_put[s]) begin
        block = tx_block(s, position);
        position += 66;
        if (count == INTERVAL) begin
          if (block !== marker(lane, parity))
            fail($sformatf("tx slot %0d: marker %0d is %h, expected %h", s, markers, block, marker(lane, parity)));
          markers++;
          count = 0;
          parity = parity_of(block);
        end else begin
          if (block !== tx_expect[s][sent]) begin
            fail($sformatf("tx slot %0d: block %0d is %h, expected %h", s, sent, block, tx_expect[s][sent]));
            break;
          end
          parity ^= parity_of(block);
          count++;
          sent++;
        end
      end
      $display("tx slot %0d lane %2d: first block at bit %0d, %0d blocks, %0d markers", s, lane, first[s], sent, markers);
      if (sent < 1000 || markers < 30) fail($sformatf("tx slot %0d: too little traffic", s));
    end
    $display("tx: lane 0 boundary at bit %0d, start taken after bit %0d", base[0], 16 * start_word);
    for (int s = 1; s < 5; s++)
      if (base[s] != base[0]) fail($sformatf("tx slot %0d: stagger off by %0d bits", s, base[s] - base[0]));
    if (base[0] < 16 * start_word || base[0] >= 16 * start_word + 66 + 48)
      fail($sformatf("tx: lane 0 boundary at bit %0d, start word at bit %0d", base[0], 16 * start_word));
  endfunction

  // RESETS IN TRAFFIC
  logic [15:0] reset_words [5][24];

  task automatic transmit_reset();
    @(posedge tx_clk);
    tx_rst_n <= 0;
    txb_start <= 0;
    repeat (8) @(posedge tx_clk);
    if (txb_ready) fail("txb_ready high during tx_rst_n");
    for (int w = 0; w < 24; w++) begin
      @(posedge tx_clk);
      for (int s = 0; s < 5; s++)
        for (int j = 0; j < 16; j++) reset_words[s][w][j] = tx_data[5 * j + s];
    end
    tx_rst_n <= 1;
    for (int s = 0; s < 5; s++)
      for (int w = 0; w < 24; w++)
        if (reset_words[s][w] != '0) fail($sformatf("tx slot %0d: no zeros during tx_rst_n", s));
  endtask

  task automatic receive_reset();
    int errors_before [5];
    int relocks_before [5];
    errors_before = bip_errors;
    relocks_before = rx_relocks;
    @(posedge rx_clk);
    rx_rst_n <= 0;
    repeat (4) @(posedge rx_clk);
    if (rxs_block_lock != '0 || rxs_am_lock != '0 || rxb_valid)
      fail("receive still active during rx_rst_n");
    rx_rst_n <= 1;
    #4000;
    if (rxs_am_lock != '1) fail("marker lock not regained after rx_rst_n");
    for (int s = 0; s < 5; s++) begin
      if (bip_errors[s] != errors_before[s]) fail($sformatf("rx slot %0d: BIP error from rx_rst_n", s));
      if (rx_relocks[s] != relocks_before[s] + 1) fail($sformatf("rx slot %0d: stream not resumed after rx_rst_n", s));
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (10) @(posedge clk_core);
    core_rst_n = 1;
    repeat (3) @(posedge rx_clk);
    rx_rst_n = 1;
    @(posedge tx_clk);
    tx_rst_n <= 1;

    // Prefill every TX FIFO, then start
    wait (txb_level[3:0] >= 3 && txb_level[7:4] >= 3 && txb_level[11:8] >= 3 &&
          txb_level[15:12] >= 3 && txb_level[19:16] >= 3);
    repeat (20) @(posedge tx_clk);
    txb_start <= 1;

    #35000;
    if (underflows != 0) fail($sformatf("%0d underflows while fed", underflows));
    feeding = 0;
    #200;
    if (underflows == 0) fail("no underflow once the feed stopped");

    // Receive results
    for (int s = 0; s < 5; s++) begin
      $display("rx slot %0d lane %2d: %0d blocks, %0d marks, %0d BIP errors", s, 4 * s + 3,
               rx_received[s], rx_marks[s], bip_errors[s]);
      if (!rxs_block_lock[s] || !rxs_am_lock[s]) fail($sformatf("rx slot %0d not locked", s));
      if (rxs_lane_id[5 * s +: 5] != 5'(4 * s + 3)) fail($sformatf("rx slot %0d lane id %0d", s, rxs_lane_id[5 * s +: 5]));
      if (rx_received[s] < 2000 || rx_marks[s] < 60) fail($sformatf("rx slot %0d: too few blocks", s));
      // The markers right after the slips carry a BIP over blocks that did not arrive as sent
      if (s == SLIP_SLOT ? bip_errors[s] > 2 : bip_errors[s] != (s == BAD_BIP_SLOT ? 1 : 0))
        fail($sformatf("rx slot %0d: %0d BIP errors", s, bip_errors[s]));
      if (rx_relocks[s] != (s == LOSS_SLOT ? 2 : 1)) fail($sformatf("rx slot %0d: %0d locks", s, rx_relocks[s]));
      if (s == MIXED_SLOT && rx_lock_marker[s][0] != 11)
        fail($sformatf("rx slot %0d: locked on marker %0d, expected 11", s, rx_lock_marker[s][0]));
      if (s == LOSS_SLOT && rx_lock_marker[s][1] != 55)
        fail($sformatf("rx slot %0d: locked again on marker %0d, expected 55", s, rx_lock_marker[s][1]));
    end
    tx_check();
    transmit_reset();
    receive_reset();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
