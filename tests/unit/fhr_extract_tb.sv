`timescale 1ps/1ps

module fhr_extract_tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;

  always #500 clk_core = !clk_core;
  always #2035 clk_smp = !clk_smp;

  // DUT
  logic [127:0]     lx_data = '0;
  logic [4:0]       lx_count = '0;
  logic             lx_valid = 1'b0;
  logic             lx_sop = 1'b0;
  logic [4:0]       lx_split = '0;
  logic [1:0]       lx_antenna = '0;
  logic [9:0]       lx_start_prb = '0;
  logic [7:0]       lx_num_prb = '0;
  logic             lx_frame_end = 1'b0;
  logic             lx_frame_bad = 1'b0;
  logic             sym_strobe;
  logic             win_open;
  logic [3:0][31:0] m_axis_tdata;
  logic [3:0]       m_axis_tvalid;
  logic [3:0]       m_axis_tlast;
  logic [3:0]       m_axis_tready = '0;
  logic             ev_section_late;
  logic             ev_write_dropped;
  logic             ev_symbol_muted;
  logic             grid_ready;

  localparam logic [13:0] WIN_OPEN = 14'd500;
  localparam logic [13:0] WIN_CLOSE = 14'd74;

  fhr_symbol_timer u_timer (
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .cfg_win_open  (WIN_OPEN),
    .cfg_win_close (WIN_CLOSE),
    .sym_strobe    (sym_strobe),
    .win_open      (win_open)
  );

  fhr_extract dut (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_smp          (clk_smp),
    .smp_rst_n        (smp_rst_n),
    .scan_mode        (1'b0),
    .lx_data          (lx_data),
    .lx_count         (lx_count),
    .lx_valid         (lx_valid),
    .lx_sop           (lx_sop),
    .lx_split         (lx_split),
    .lx_antenna       (lx_antenna),
    .lx_start_prb     (lx_start_prb),
    .lx_num_prb       (lx_num_prb),
    .lx_frame_end     (lx_frame_end),
    .lx_frame_bad     (lx_frame_bad),
    .sym_strobe       (sym_strobe),
    .win_open         (win_open),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .ev_section_late  (ev_section_late),
    .ev_write_dropped (ev_write_dropped),
    .ev_symbol_muted  (ev_symbol_muted),
    .grid_ready       (grid_ready)
  );

  int errors = 0;

  // REFERENCE GRID
  // model_grid holds what the current write buffer should play. At each swap it is
  // queued per antenna as the expected packet.
  logic [31:0] model_grid [4][1272];
  bit          model_mute [4];
  bit          model_lenient [4];
  bit          frame_wrote [4];

  logic [31:0] expected [4][8][1272];
  bit          expected_lenient [4][8];
  int          expected_head [4];
  int          expected_tail [4];
  int          element_index [4];
  int          packets_checked [4];
  int          padded_elements [4];

  int count_strobes = 0;
  int count_late = 0;
  int count_dropped = 0;
  int count_muted = 0;
  int model_late = 0;
  int swaps = 0;
  int packets_cut = 0;

  function automatic logic [15:0] saturate(input int value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  task automatic clear_model();
    for (int a = 0; a < 4; a++) begin
      for (int e = 0; e < 1272; e++) model_grid[a][e] = '0;
      model_mute[a] = 1'b0;
      model_lenient[a] = 1'b0;
    end
  endtask

  // Swaps and counters as the DUT sees them on clk_core
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      if (sym_strobe) count_strobes++;
      if (ev_section_late) count_late++;
      if (ev_write_dropped) count_dropped++;
      if (ev_symbol_muted) count_muted++;
      if (sym_strobe && grid_ready) begin
        swaps++;
        for (int a = 0; a < 4; a++) begin
          int slot;
          slot = expected_tail[a] % 8;
          for (int e = 0; e < 1272; e++) begin
            expected[a][slot][e] = model_mute[a] ? 32'd0 : model_grid[a][e];
          end
          expected_lenient[a][slot] = model_lenient[a];
          expected_tail[a]++;
        end
        clear_model();
      end
    end
  end

  // AXI CHECK
  logic [3:0][31:0] last_tdata;
  logic [3:0]       last_tlast;
  logic [3:0]       last_stalled = '0;

  always @(posedge clk_smp) begin
    for (int a = 0; a < 4; a++) begin
      if (smp_rst_n && last_stalled[a]) begin
        if (!m_axis_tvalid[a] || m_axis_tdata[a] != last_tdata[a] || m_axis_tlast[a] != last_tlast[a]) begin
          $display("ERROR antenna %0d: beat changed while stalled", a);
          errors++;
        end
      end
      last_stalled[a] = smp_rst_n && m_axis_tvalid[a] && !m_axis_tready[a];
      last_tdata[a]   = m_axis_tdata[a];
      last_tlast[a]   = m_axis_tlast[a];
      if (smp_rst_n && m_axis_tvalid[a] && m_axis_tready[a]) begin
        int slot;
        int e;
        logic [31:0] want;
        e = element_index[a];
        if (e == 0 && expected_head[a] == expected_tail[a]) begin
          $display("ERROR antenna %0d: packet with no symbol swapped", a);
          errors++;
        end
        slot = expected_head[a] % 8;
        want = expected[a][slot][e];
        if (m_axis_tdata[a] != want) begin
          if (expected_lenient[a][slot] && m_axis_tdata[a] == 32'd0) begin
            padded_elements[a]++;
          end else if (errors < 20) begin
            $display("ERROR antenna %0d packet %0d element %0d: %h, expected %h", a, expected_head[a], e, m_axis_tdata[a], want);
            errors++;
          end else begin
            errors++;
          end
        end
        if (m_axis_tlast[a] != (e == 1271)) begin
          $display("ERROR antenna %0d element %0d: tlast %0b", a, e, m_axis_tlast[a]);
          errors++;
        end
        if (e == 1271) begin
          element_index[a] = 0;
          expected_head[a]++;
          packets_checked[a]++;
        end else begin
          element_index[a] = e + 1;
        end
      end
    end
  end

  // TREADY
  bit [3:0] hold_low = '0;
  int       ready_percent = 70;

  always @(posedge clk_smp) begin
    for (int a = 0; a < 4; a++) begin
      m_axis_tready[a] <= !hold_low[a] && ($urandom_range(99) < ready_percent);
    end
  end

  // SECTION SOURCE
  byte unsigned section_bytes [$];
  logic [31:0]  section_elements [$];

  // Kinds: 0 random, 1 positive saturation, 2 negative saturation, 3 at the limits
  task automatic make_prb(input int kind);
    logic [3:0]   exponent;
    int           mantissa [24];
    logic [215:0] stream;
    int           value [24];
    case (kind)
      1: exponent = 4'd15;
      2: exponent = 4'd8;
      3: exponent = 4'd7;
      default: exponent = 4'($urandom_range(15));
    endcase
    for (int m = 0; m < 24; m++) begin
      case (kind)
        1: mantissa[m] = (m % 3 == 0) ? 255 : (m % 3 == 1) ? -256 : 1;
        2: mantissa[m] = (m % 4 == 0) ? 128 : (m % 4 == 1) ? -129 : (m % 4 == 2) ? -128 : 127;
        3: mantissa[m] = (m % 2 == 0) ? 255 : -256;
        default: mantissa[m] = int'($urandom_range(511)) - 256;
      endcase
      stream[215 - 9 * m -: 9] = 9'(mantissa[m]);
      value[m] = mantissa[m] * (1 << exponent);
    end
    section_bytes.push_back({4'h0, exponent});
    for (int b = 0; b < 27; b++) section_bytes.push_back(stream[215 - 8 * b -: 8]);
    for (int e = 0; e < 12; e++) begin
      section_elements.push_back({saturate(value[2 * e + 1]), saturate(value[2 * e])});
    end
  endtask

  // Sends one section: prbs PRBs on the wire, numPrbu = num. chunk 0 means random beat sizes.
  // With frame_end the good frame ends on the section's last beat.
  task automatic send_section(input int antenna, input int start, input int num, input int prbs,
                              input int chunk, input int gap_percent, input int kind,
                              input bit frame_end = 1'b0);
    int  sent;
    int  beats;
    bit  accepted;
    int  limit;
    section_bytes.delete();
    section_elements.delete();
    for (int p = 0; p < prbs; p++) make_prb((kind == 4) ? (p % 4) : kind);
    // drive on the falling edge, so the DUT and the model both sample at the rising edge
    @(negedge clk_core);
    sent = 0;
    beats = 0;
    while (sent < section_bytes.size()) begin
      int n;
      n = (chunk == 0) ? int'($urandom_range(16, 1)) : chunk;
      if (n > section_bytes.size() - sent) n = section_bytes.size() - sent;
      lx_valid     = 1'b1;
      lx_sop       = (sent == 0);
      lx_antenna   = 2'(antenna);
      lx_start_prb = 10'(start);
      lx_num_prb   = 8'(num);
      lx_count     = 5'(n);
      lx_frame_end = frame_end && (sent + n == section_bytes.size());
      for (int b = 0; b < 16; b++) lx_data[8 * b +: 8] = (b < n) ? section_bytes[sent + b] : 8'h00;
      @(posedge clk_core);
      if (sent == 0) begin
        // the DUT takes the window with lx_sop at this edge
        accepted = win_open && grid_ready;
        if (!accepted) model_late++;
        if (accepted) begin
          frame_wrote[antenna] = 1'b1;
          limit = (num == 0) ? 106 : num;
          for (int p = 0; p < prbs && p < limit; p++) begin
            if (start + p <= 105) begin
              for (int e = 0; e < 12; e++) model_grid[antenna][(start + p) * 12 + e] = section_elements[12 * p + e];
            end
          end
        end
      end
      sent += n;
      @(negedge clk_core);
      lx_valid     = 1'b0;
      lx_sop       = 1'b0;
      lx_frame_end = 1'b0;
      beats++;
      if (gap_percent < 0) begin
        // line-rate pattern of the reorder: ten full cycles, then about three empty ones
        if (beats % 10 == 0) repeat (3) @(negedge clk_core);
      end else begin
        while ($urandom_range(99) < gap_percent) @(negedge clk_core);
      end
    end
    if (frame_end) begin
      for (int a = 0; a < 4; a++) frame_wrote[a] = 1'b0;
    end
  endtask

  // Sends one-PRB sections back to back, one 16-byte pair of the wire a cycle, as the relay
  // does: a pair that ends one section and opens the next is one beat split at lx_split.
  // Every seventh section starts past PRB 105, so the next one opens after a section that
  // writes nothing.
  task automatic send_joined(input int antenna, input int count);
    byte unsigned on_wire [$];
    int           owner [$];              // section of each on_wire byte, -1 outside PRB bytes
    int           first [$];              // on_wire index of each section's first PRB byte
    int           start [$];
    logic [31:0]  elements [$];
    int           n;
    int           opened;
    int           split;
    bit           accepted;
    for (int lead = $urandom_range(15, 0); lead > 0; lead--) begin
      on_wire.push_back(8'h00);
      owner.push_back(-1);
    end
    for (int k = 0; k < count; k++) begin
      section_bytes.delete();
      section_elements.delete();
      make_prb(0);
      start.push_back((k % 7 == 6) ? 200 : k);
      for (int h = 0; h < 6; h++) begin
        on_wire.push_back(8'h00);
        owner.push_back(-1);
      end
      first.push_back(on_wire.size());
      for (int b = 0; b < 28; b++) begin
        on_wire.push_back(section_bytes[b]);
        owner.push_back(k);
      end
      for (int e = 0; e < 12; e++) elements.push_back(section_elements[e]);
    end
    @(negedge clk_core);
    for (int pair = 0; 16 * pair < on_wire.size(); pair++) begin
      n = 0;
      opened = -1;
      split = 0;
      lx_data = '0;
      for (int i = 0; i < 16 && 16 * pair + i < on_wire.size(); i++) begin
        if (owner[16 * pair + i] >= 0) begin
          if (first[owner[16 * pair + i]] == 16 * pair + i) begin
            opened = owner[16 * pair + i];
            split = n;
          end
          lx_data[8 * n +: 8] = on_wire[16 * pair + i];
          n++;
        end
      end
      if (n > 0) begin
        lx_valid     = 1'b1;
        lx_sop       = (opened >= 0);
        lx_split     = 5'(split);
        lx_antenna   = 2'(antenna);
        lx_start_prb = 10'(opened >= 0 ? start[opened] : 0);
        lx_num_prb   = 8'd1;
        lx_count     = 5'(n);
      end
      @(posedge clk_core);
      if (opened >= 0) begin
        accepted = win_open && grid_ready;
        if (!accepted) model_late++;
        if (accepted) frame_wrote[antenna] = 1'b1;
        if (accepted && start[opened] <= 105) begin
          for (int e = 0; e < 12; e++) model_grid[antenna][start[opened] * 12 + e] = elements[12 * opened + e];
        end
      end
      @(negedge clk_core);
      lx_valid = 1'b0;
      lx_sop   = 1'b0;
      lx_split = '0;
    end
  endtask

  task automatic end_frame(input bit bad);
    @(negedge clk_core);
    lx_frame_end = 1'b1;
    lx_frame_bad = bad;
    @(negedge clk_core);
    lx_frame_end = 1'b0;
    lx_frame_bad = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (bad && frame_wrote[a]) model_mute[a] = 1'b1;
      frame_wrote[a] = 1'b0;
    end
  endtask

  task automatic wait_swap();
    do @(posedge clk_core); while (!(sym_strobe && grid_ready));
  endtask

  task automatic wait_ns(input int ns);
    repeat (ns) @(posedge clk_core);
  endtask

  // Marks the packet each antenna is playing as one that may end in padding
  task automatic allow_padding_now(input int antenna);
    if (element_index[antenna] != 0 || expected_head[antenna] != expected_tail[antenna]) begin
      expected_lenient[antenna][expected_head[antenna] % 8] = 1'b1;
    end
  endtask

  // STALE WORDS
  // A word that reaches the AXI side outside a packet means a readout resumed after a reset
  int stale_words = 0;

  always @(posedge clk_smp) begin
    if (smp_rst_n) begin
      for (int a = 0; a < 4; a++) begin
        if (a == 0 && dut.g_antenna[0].u_axis.discard) stale_words++;
        if (a == 1 && dut.g_antenna[1].u_axis.discard) stale_words++;
        if (a == 2 && dut.g_antenna[2].u_axis.discard) stale_words++;
        if (a == 3 && dut.g_antenna[3].u_axis.discard) stale_words++;
      end
    end
  end

  // SYMBOL LENGTH
  // The toggle is seen one edge late, which the first count after reset starts at -1 for
  int   smp_cycles = 0;
  int   symbol = 0;
  int   symbols_timed = 0;
  logic toggle_last = 1'b0;

  always @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      smp_cycles = -1;
      symbol = 0;
    end else begin
      smp_cycles++;
      if (u_timer.toggle !== toggle_last) begin
        if (smp_cycles != ((symbol % 14 == 0) ? 8896 : 8768)) begin
          $display("ERROR symbol %0d lasted %0d clk_smp cycles", symbol, smp_cycles);
          errors++;
        end
        symbol++;
        symbols_timed++;
        smp_cycles = 0;
      end
    end
    toggle_last = u_timer.toggle;
  end

  // THROUGHPUT PROBE
  int prb_wait_cycles = 0;
  int prb_taken = 0;
  bit measure = 1'b0;

  always @(posedge clk_core) begin
    if (measure && dut.u_prb_align.prb_ready) begin
      prb_wait_cycles++;
      if (dut.u_prb_align.prb_take) prb_taken++;
    end
  end

  // SEQUENCE
  initial begin
    int dropped_before;
    int muted_before;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clear_model();
    for (int a = 0; a < 4; a++) begin
      expected_head[a] = 0;
      expected_tail[a] = 0;
      element_index[a] = 0;
      packets_checked[a] = 0;
      padded_elements[a] = 0;
      frame_wrote[a] = 1'b0;
    end

    repeat (20) @(posedge clk_smp);
    @(posedge clk_core) core_rst_n <= 1'b1;
    @(posedge clk_smp) smp_rst_n <= 1'b1;
    @(posedge clk_core);
    wait (grid_ready);
    $display("grid ready %0t ps", $time);

    // Symbol 0: short sections, saturation, PRBs past 105 and past the grid
    wait (win_open);
    wait_ns(200);
    send_section(0, 0, 2, 2, 0, 20, 0);
    send_section(1, 104, 4, 4, 0, 20, 4);
    send_section(2, 50, 0, 56, 0, 0, 0);
    send_section(3, 200, 3, 3, 0, 0, 0);
    end_frame(1'b0);
    send_section(0, 10, 5, 7, 5, 30, 4);
    send_section(0, 20, 1, 1, 16, 0, 1);
    end_frame(1'b0);
    send_section(1, 30, 3, 3, 0, 10, 0);
    send_section(1, 40, 1, 1, 16, 0, 2, 1'b1);

    // Symbol 1: late section, full symbols at the line-rate pattern, a bad frame
    wait_swap();
    wait_ns(1000);
    send_section(0, 0, 2, 2, 0, 0, 0);
    end_frame(1'b0);
    wait (win_open);
    wait_ns(100);
    measure = 1'b1;
    send_section(0, 0, 12, 12, 16, 0, 0);
    send_section(0, 12, 94, 94, 16, -1, 0);
    measure = 1'b0;
    send_section(2, 0, 0, 106, 0, 0, 0);
    end_frame(1'b0);
    send_section(1, 5, 3, 3, 0, 0, 0);
    send_section(3, 70, 2, 2, 0, 0, 0);
    send_section(1, 60, 1, 1, 0, 0, 0);
    end_frame(1'b1);

    // Symbol 2: tready held low on antenna 2 across the next strobe, and a slow
    // section on antenna 3 that runs over the strobe
    wait_swap();
    wait_ns(1000);
    hold_low[2] = 1'b1;
    allow_padding_now(2);
    wait (win_open);
    wait_ns(100);
    send_section(0, 3, 4, 4, 0, 50, 0);
    end_frame(1'b0);
    wait (u_timer.cycle == u_timer.length - 14'd100);
    @(posedge clk_core);
    dropped_before = count_dropped;
    model_lenient[3] = 1'b1;
    send_section(3, 0, 106, 106, 2, 0, 0);
    end_frame(1'b0);
    if (count_dropped == dropped_before) begin
      $display("ERROR no grid write was dropped after the swap");
      errors++;
    end

    // Symbol 3: unsent PRBs of a buffer that played full symbols, one of them abandoned
    wait_ns(2000);
    hold_low[2] = 1'b0;
    wait (win_open);
    wait_ns(100);
    send_section(0, 100, 2, 2, 0, 0, 0);
    send_section(2, 1, 1, 1, 0, 0, 0);
    end_frame(1'b0);

    // Symbol 4, then clk_core reset in mid-packet while it plays
    wait_swap();
    wait (win_open);
    wait_ns(100);
    send_section(1, 0, 106, 106, 0, 0, 0);
    end_frame(1'b0);
    wait_swap();
    wait_ns(3000);
    for (int a = 0; a < 4; a++) allow_padding_now(a);
    core_rst_n <= 1'b0;
    wait_ns(64);
    core_rst_n <= 1'b1;
    clear_model();
    wait (grid_ready);
    wait (win_open);
    wait_ns(100);
    send_section(1, 7, 2, 2, 0, 0, 4);
    end_frame(1'b0);

    // Two symbols on: clk_smp reset in mid-packet, before the window opens, so that only
    // the reset itself can stop the readout. The cut packet is not checked further, and
    // the old symbol must not resume. The strobe toggle is high here, so its clear is
    // checked for a phantom strobe.
    wait_swap();
    wait_swap();
    wait_ns(1000);
    @(posedge clk_smp);
    for (int a = 0; a < 4; a++) begin
      if (element_index[a] != 0) begin
        expected_head[a]++;
        element_index[a] = 0;
        packets_cut++;
      end
    end
    smp_rst_n <= 1'b0;
    repeat (32) @(posedge clk_smp);
    smp_rst_n <= 1'b1;
    wait (win_open);
    send_section(3, 90, 16, 16, 0, 0, 0);
    end_frame(1'b0);
    wait_ns(100);
    send_section(2, 33, 3, 3, 0, 0, 4);
    end_frame(1'b0);
    wait_swap();
    wait_swap();

    // Both resets together in mid-packet, then one symbol written after them
    wait_ns(3000);
    @(posedge clk_smp);
    for (int a = 0; a < 4; a++) begin
      if (element_index[a] != 0) begin
        expected_head[a]++;
        element_index[a] = 0;
        packets_cut++;
      end
    end
    core_rst_n <= 1'b0;
    smp_rst_n <= 1'b0;
    repeat (32) @(posedge clk_smp);
    core_rst_n <= 1'b1;
    smp_rst_n <= 1'b1;
    clear_model();
    wait (win_open);
    wait_ns(100);
    send_section(0, 50, 4, 4, 0, 0, 4);
    send_section(3, 0, 1, 1, 0, 0, 1);
    end_frame(1'b0);

    // A whole symbol at 16 bytes a cycle overruns the PRB buffer: the rest of the
    // section is dropped and counted
    dropped_before = count_dropped;
    model_lenient[1] = 1'b1;
    send_section(1, 0, 106, 106, 16, 0, 0);
    end_frame(1'b0);
    wait_ns(50);
    if (count_dropped != dropped_before + 1) begin
      $display("ERROR overrun counted %0d times, expected once", count_dropped - dropped_before);
      errors++;
    end
    wait_swap();

    // A bad frame end on lx_frame_end two cycles ahead of the swap cycle. Its mute request
    // comes in the cycle after the swap, too late for the symbol it wrote, so it mutes nothing.
    // The end is timed from the strobe toggle in the clk_core synchronizer.
    wait (win_open);
    wait_ns(100);
    send_section(2, 20, 3, 3, 0, 0, 0);
    muted_before = count_muted;
    do @(negedge clk_core); while (u_timer.u_sync.meta[0] == u_timer.synced[0]);
    lx_frame_end = 1'b1;
    lx_frame_bad = 1'b1;
    @(negedge clk_core);
    lx_frame_end = 1'b0;
    lx_frame_bad = 1'b0;
    for (int a = 0; a < 4; a++) frame_wrote[a] = 1'b0;
    wait (dut.u_prb_align.sec_frame_end);
    @(negedge clk_core);
    if (!dut.u_grid_control.swap) begin
      $display("ERROR bad frame end missed the swap cycle");
      errors++;
    end

    // Antenna 2 is written again in the next symbol, which must play unmuted
    wait (win_open);
    wait_ns(100);
    send_section(2, 20, 3, 3, 0, 0, 0);
    end_frame(1'b0);
    dropped_before = count_dropped;
    send_joined(3, 106);
    end_frame(1'b0);
    wait_ns(50);
    if (count_dropped != dropped_before) begin
      $display("ERROR one-PRB sections in joined beats dropped %0d writes", count_dropped - dropped_before);
      errors++;
    end
    wait_swap();
    wait_ns(50);
    if (count_muted != muted_before) begin
      $display("ERROR bad frame ending after its swap muted %0d symbols", count_muted - muted_before);
      errors++;
    end
    wait_ns(12000);

    // RESULTS
    for (int a = 0; a < 4; a++) begin
      $display("antenna %0d: %0d packets checked, %0d padded elements", a, packets_checked[a], padded_elements[a]);
    end
    $display("packets cut by clk_smp reset %0d, stale words %0d, symbols timed %0d", packets_cut, stale_words, symbols_timed);
    $display("swaps %0d, late %0d (model %0d), dropped %0d, muted %0d", swaps, count_late, model_late, count_dropped, count_muted);
    $display("FIGURE prb_per_kcycle %0d", (prb_wait_cycles == 0) ? 0 : prb_taken * 1000 / prb_wait_cycles);
    if (count_late != model_late) begin
      $display("ERROR late sections %0d, expected %0d", count_late, model_late);
      errors++;
    end
    if (count_muted != 2) begin
      $display("ERROR muted symbols %0d, expected 2", count_muted);
      errors++;
    end
    if (count_strobes != symbols_timed) begin
      $display("ERROR %0d strobes on clk_core for %0d symbols", count_strobes, symbols_timed);
      errors++;
    end
    if (symbols_timed < 8) begin
      $display("ERROR only %0d symbols timed", symbols_timed);
      errors++;
    end
    if (stale_words != 0) begin
      $display("ERROR %0d stale FIFO entries reached the AXI side", stale_words);
      errors++;
    end
    if (packets_cut != 8) begin
      $display("ERROR clk_smp resets cut %0d packets, expected 8", packets_cut);
      errors++;
    end
    if (padded_elements[2] == 0 || padded_elements[1] == 0) begin
      $display("ERROR no padding seen on antennas 1 and 2");
      errors++;
    end
    for (int a = 0; a < 4; a++) begin
      if (packets_checked[a] < 7) begin
        $display("ERROR antenna %0d played only %0d packets", a, packets_checked[a]);
        errors++;
      end
    end
    if (prb_wait_cycles == 0 || prb_taken * 1000 / prb_wait_cycles < 500) begin
      $display("ERROR decompressor below one PRB every two cycles");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #500_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
