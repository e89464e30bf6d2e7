// Register map, counters and the port handshake of fhr_regs across each reset.
`timescale 1ns/1ps
module fhr_regs_tb;

  int errors = 0;

  // CLOCKS AND RESETS
  logic clk_reg = 0;
  logic clk_core = 0;
  logic reg_rst_raw_n = 0;
  logic core_rst_raw_n = 0;
  logic reg_rst_n;
  logic core_rst_sync_n;
  logic core_rst_n;

  always #10 clk_reg = !clk_reg;
  always #0.5 clk_core = !clk_core;

  fhr_reset_sync u_reg_rst (
    .clk (clk_reg), .rst_n (reg_rst_raw_n), .scan_mode (1'b0), .rst_sync_n (reg_rst_n)
  );

  fhr_reset_sync u_core_rst (
    .clk (clk_core), .rst_n (core_rst_raw_n), .scan_mode (1'b0), .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge clk_core) core_rst_n <= core_rst_sync_n;

  // DUT
  logic              reg_req = 0;
  logic              reg_we = 0;
  logic [11:0]       reg_addr = 0;
  logic [31:0]       reg_wdata = 0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [13:0]       cfg_am_interval;
  logic [47:0]       cfg_dest_mac;
  logic [47:0]       cfg_src_mac;
  logic [13:0]       cfg_win_open;
  logic [13:0]       cfg_win_close;
  logic [15:0]       eaxc_valid;
  logic [15:0][15:0] eaxc_match;
  logic [15:0]       eaxc_local;
  logic [15:0][1:0]  eaxc_antenna;
  logic [15:0][15:0] eaxc_forward;
  logic              aligned = 0;
  logic              tx_started = 0;
  logic              grid_ready = 0;
  logic [3:0][4:0]   rxs_block_lock = 0;
  logic [3:0][4:0]   rxs_am_lock = 0;
  logic [3:0][4:0]   rxs_bip_error = 0;
  logic [10:0]       events = 0;
  logic              link_held = 1;
  logic              timer_held = 1;

  fhr_regs dut (
    .clk_reg, .reg_rst_n, .clk_core, .core_rst_n, .scan_mode (1'b0), .link_held, .timer_held,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .cfg_am_interval, .cfg_dest_mac, .cfg_src_mac, .cfg_win_open, .cfg_win_close,
    .eaxc_valid, .eaxc_match, .eaxc_local, .eaxc_antenna, .eaxc_forward,
    .aligned, .tx_started, .grid_ready, .rxs_block_lock, .rxs_am_lock, .rxs_bip_error,
    .ev_frame         (events[0]),
    .ev_fcs_error     (events[1]),
    .ev_frame_local   (events[2]),
    .ev_section_late  (events[3]),
    .ev_write_dropped (events[4]),
    .ev_idle_inserted (events[5]),
    .ev_idle_deleted  (events[6]),
    .ev_realign       (events[7]),
    .ev_tx_restart    (events[8]),
    .ev_frame_cut     (events[9]),
    .ev_symbol_muted  (events[10])
  );

  // PORT MONITOR
  // An acknowledge must answer a request, and must stay low while either side is in reset.
  int acks = 0;
  logic ack_before = 0;

  // Access time in clk_reg cycles, from the first edge that sees reg_req to reg_ack
  int req_cycles = 0;
  int fastest = 1000;
  int slowest = 0;

  always @(negedge clk_reg) begin
    if (reg_req && !reg_ack) begin
      req_cycles++;
    end else if (reg_req && reg_ack && !ack_before) begin
      if (req_cycles < fastest) fastest = req_cycles;
      if (req_cycles > slowest) slowest = req_cycles;
    end
    if (!reg_req) req_cycles = 0;
  end

  always @(negedge clk_reg) begin
    ack_before <= reg_ack;
    if (reg_ack && !ack_before) begin
      acks++;
      if (!reg_req) begin
        $display("ERROR: acknowledge without a request");
        errors++;
      end
    end
  end

  // HOST TASKS

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(posedge clk_reg);
    reg_req   <= 1;
    reg_we    <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 200);
    if (!reg_ack) begin
      $display("ERROR: no acknowledge for %03h", addr);
      errors++;
    end
    value = reg_rdata;
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && waited < 200);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(0, addr, 0, value);
    if (value !== expected) begin
      $display("ERROR: read %03h = %08h, expected %08h", addr, value, expected);
      errors++;
    end
  endtask

  task automatic pulse(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_core);
      events[index] <= 1;
    end
    @(posedge clk_core);
    events[index] <= 0;
    repeat (4) @(posedge clk_core);
  endtask

  // MAP FROM THE REFERENCE CASE
  logic [31:0] case_words [64];

  task automatic load_case;
    for (int n = 0; n < 64; n++) case_words[n] = 32'hFFF;
    $readmemh("tests/cases/model_regs.hex", case_words);
    for (int n = 0; n < 64; n += 2) begin
      if (case_words[n] == 32'hFFF) break;
      write_reg(12'(case_words[n]), case_words[n + 1]);
    end
    for (int n = 0; n < 64; n += 2) begin
      logic [31:0] expected;
      if (case_words[n] == 32'hFFF) break;
      expected = case_words[n + 1];
      if (case_words[n] >= 32'h100) begin
        expected = case_words[n][0] ? (expected & 32'h8003_FFFF) : (expected & 32'h8000_FFFF);
      end else if (case_words[n] == 32'h004 || case_words[n] == 32'h006) begin
        expected = expected & 32'h0000_FFFF;
      end
      check_reg(12'(case_words[n]), expected);
    end
  endtask

  // RESET HELPERS
  task automatic reset_core(input realtime length);
    core_rst_raw_n = 0;
    #(length);
    core_rst_raw_n = 1;
  endtask

  task automatic reset_port(input realtime length);
    reg_rst_raw_n = 0;
    #(length);
    reg_rst_raw_n = 1;
  endtask

  // Waits for the acknowledge of a request that is already raised, then closes it
  task automatic finish_access(output logic [31:0] value);
    int waited = 0;
    while (!reg_ack && waited < 400) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!reg_ack) begin
      $display("ERROR: pending request never acknowledged");
      errors++;
    end
    value = reg_rdata;
    reg_req <= 0;
    while (reg_ack) @(posedge clk_reg);
  endtask

  // Counter reference for IDLES_DELETED, taken at the counter's own inputs
  bit reference_on = 0;
  bit cleared_seen = 0;
  int reference_deleted = 0;

  always @(posedge clk_core) begin
    if (reference_on) begin
      if (dut.clear_event[6]) begin
        reference_deleted = int'(dut.other_event[6]);
        cleared_seen = 1;
      end else if (dut.other_event[6]) begin
        reference_deleted++;
      end
    end
  end

  // TEST
  logic [31:0] value;
  logic [31:0] count_after;
  int acks_before;

  initial begin
    #200;
    reg_rst_raw_n = 1;
    core_rst_raw_n = 1;
    #200;

    // Reset values and the map
    check_reg(12'h000, 32'h4648_0001);
    check_reg(12'h002, 32'd16383);
    check_reg(12'h009, 32'd74);
    check_reg(12'h001, 32'h0);
    write_reg(12'h001, 32'hDEAD_BEEF);
    check_reg(12'h001, 32'hDEAD_BEEF);
    write_reg(12'h003, 32'h1234_5678);
    check_reg(12'h003, 32'h0);
    check_reg(12'hFFF, 32'h0);
    check_reg(12'h120, 32'h0);
    check_reg(12'h04B, 32'h0);
    write_reg(12'h002, 32'hFFFF_0100);
    check_reg(12'h002, 32'h0000_0100);
    if (cfg_am_interval !== 14'h100) begin
      $display("ERROR: cfg_am_interval %h", cfg_am_interval);
      errors++;
    end
    write_reg(12'h008, 32'd12);
    write_reg(12'h009, 32'd300);
    if (cfg_win_open !== 14'd12 || cfg_win_close !== 14'd300) begin
      $display("ERROR: window offsets %0d %0d", cfg_win_open, cfg_win_close);
      errors++;
    end

    load_case();
    if (cfg_dest_mac !== 48'h020A_0B0C_0D0E || cfg_src_mac !== 48'h0211_2233_44F5) begin
      $display("ERROR: MAC outputs %h %h", cfg_dest_mac, cfg_src_mac);
      errors++;
    end
    if (eaxc_valid !== 16'h821F || eaxc_match[9] !== 16'h0203 || eaxc_local !== 16'h002F) begin
      $display("ERROR: eAxC valid %h match9 %h local %h", eaxc_valid, eaxc_match[9], eaxc_local);
      errors++;
    end
    if (eaxc_antenna[2] !== 2'd2 || eaxc_forward[15] !== 16'h1234 || eaxc_forward[9] !== 16'h0E09) begin
      $display("ERROR: eAxC action outputs");
      errors++;
    end

    // Status
    aligned = 1;
    grid_ready = 1;
    rxs_block_lock[2] = 5'b10101;
    rxs_am_lock[3] = 5'b00011;
    check_reg(12'h010, 32'h5);
    check_reg(12'h011, 32'h0000_5400);
    check_reg(12'h012, 32'h0001_8000);

    // Counters, IDLES_INSERTED counting two per pulse
    pulse(0, 12);
    pulse(5, 100);
    pulse(6, 100);
    check_reg(12'h040, 32'd12);
    check_reg(12'h045, 32'd200);
    check_reg(12'h046, 32'd100);
    for (int k = 0; k < 11; k++) begin
      pulse(k, k + 1);
    end
    check_reg(12'h040, 32'd13);
    check_reg(12'h04A, 32'd11);
    check_reg(12'h047, 32'd8);
    write_reg(12'h040, 32'h0);
    check_reg(12'h040, 32'd0);

    // BIP counter of partition 2 slot 3 sits at 0x020 + 13
    for (int n = 0; n < 3; n++) begin
      @(posedge clk_core);
      rxs_bip_error[2][3] <= 1;
      @(posedge clk_core);
      rxs_bip_error[2][3] <= 0;
    end
    repeat (4) @(posedge clk_core);
    check_reg(12'h02D, 32'd3);
    check_reg(12'h02C, 32'd0);

    // An event every cycle across a clearing write loses nothing
    reference_on = 1;
    fork
      begin
        repeat (40) @(posedge clk_reg);
        write_reg(12'h046, 32'h0);
      end
      begin
        repeat (3000) begin
          @(posedge clk_core);
          events[6] <= 1;
        end
        @(posedge clk_core);
        events[6] <= 0;
      end
    join
    repeat (4) @(posedge clk_core);
    reference_on = 0;
    if (!cleared_seen) begin
      $display("ERROR: clearing write not seen during the event run");
      errors++;
    end
    check_reg(12'h046, 32'(reference_deleted));

    // Read data of a clearing write and the count it leaves, with an event every cycle
    write_reg(12'h046, 32'h0);
    fork
      begin
        repeat (20) @(posedge clk_reg);
        access(1, 12'h046, 32'h0, value);
      end
      pulse(6, 3000);
    join
    access(0, 12'h046, 32'h0, count_after);
    if (value + count_after != 32'd3000) begin
      $display("ERROR clearing write read %0d and left %0d of 3000 events", value, count_after);
      errors++;
    end

    // Saturation
    pulse(9, 70000);
    check_reg(12'h049, 32'h0000_FFFF);

    // Core reset alone during an access: no acknowledge while the core is in reset, and the
    // pending request completes once after it
    acks_before = acks;
    @(posedge clk_reg);
    reg_req   <= 1;
    reg_we    <= 1;
    reg_addr  <= 12'h001;
    reg_wdata <= 32'h0BAD_F00D;
    @(posedge clk_reg);
    reset_core(64);
    fork
      begin
        repeat (3) @(posedge clk_reg);
        if (reg_ack) begin
          $display("ERROR: acknowledge during core reset");
          errors++;
        end
      end
    join
    finish_access(value);
    if (acks != acks_before + 1) begin
      $display("ERROR: core reset: %0d acknowledges for one request", acks - acks_before);
      errors++;
    end
    check_reg(12'h001, 32'h0BAD_F00D);
    check_reg(12'h045, 32'h0);

    // Core reset alone after an odd number of accesses: no phantom or replayed access
    check_reg(12'h000, 32'h4648_0001);
    acks_before = acks;
    reset_core(64);
    repeat (20) @(posedge clk_reg);
    if (acks != acks_before || reg_ack) begin
      $display("ERROR: phantom acknowledge after core reset");
      errors++;
    end
    check_reg(12'h001, 32'h0);

    // Access raised in the first cycle after the core reset ends
    write_reg(12'h001, 32'h1111_2222);
    core_rst_raw_n = 0;
    #64;
    @(posedge clk_reg);
    core_rst_raw_n = 1;
    write_reg(12'h001, 32'h3333_4444);
    check_reg(12'h001, 32'h3333_4444);

    // Port reset alone during a read: acknowledge low in reset, one completion after it
    acks_before = acks;
    @(posedge clk_reg);
    reg_req  <= 1;
    reg_we   <= 0;
    reg_addr <= 12'h000;
    @(posedge clk_reg);
    reset_port(100);
    if (reg_ack) begin
      $display("ERROR: acknowledge during port reset");
      errors++;
    end
    finish_access(value);
    if (value !== 32'h4648_0001 || acks != acks_before + 1) begin
      $display("ERROR: port reset: read %08h with %0d acknowledges", value, acks - acks_before);
      errors++;
    end
    check_reg(12'h001, 32'h3333_4444);

    // Port reset alone after an odd number of accesses, then an access in its first cycle
    acks_before = acks;
    reg_rst_raw_n = 0;
    #100;
    @(posedge clk_reg);
    reg_rst_raw_n = 1;
    check_reg(12'h001, 32'h3333_4444);
    if (acks != acks_before + 1) begin
      $display("ERROR: port reset: phantom or lost acknowledge");
      errors++;
    end

    // Both resets together from mid-access
    @(posedge clk_reg);
    reg_req  <= 1;
    reg_we   <= 1;
    reg_addr <= 12'h001;
    reg_wdata <= 32'h5555_6666;
    #7;
    fork
      reset_core(64);
      reset_port(80);
    join
    finish_access(value);
    check_reg(12'h001, 32'h5555_6666);
    check_reg(12'h100, 32'h0);

    // Port reset alone must not replay the last access on the core side: a replayed
    // clearing write would show as a lost count. Both toggle parities are tried.
    for (int parity = 0; parity < 2; parity++) begin
      reset_port(100);
      repeat (4) @(posedge clk_reg);
      if (parity == 1) begin
        check_reg(12'h000, 32'h4648_0001);
      end
      write_reg(12'h040, 32'h0);
      pulse(0, 5);
      reset_port(100);
      repeat (20) @(posedge clk_reg);
      check_reg(12'h040, 32'd5);
    end

    // Static configuration: with its consumers running a write is ignored and the core reset
    // alone keeps the value. Each group follows its own consumers.
    write_reg(12'h002, 32'd200);
    write_reg(12'h008, 32'd20);
    write_reg(12'h009, 32'd100);
    link_held = 0;
    timer_held = 0;
    write_reg(12'h002, 32'd300);
    write_reg(12'h008, 32'd30);
    write_reg(12'h009, 32'd120);
    check_reg(12'h002, 32'd200);
    check_reg(12'h008, 32'd20);
    check_reg(12'h009, 32'd100);
    reset_core(64);
    repeat (4) @(posedge clk_reg);
    check_reg(12'h002, 32'd200);
    check_reg(12'h008, 32'd20);
    check_reg(12'h009, 32'd100);
    if (cfg_am_interval !== 14'd200 || cfg_win_open !== 14'd20 || cfg_win_close !== 14'd100) begin
      $display("ERROR: static outputs %0d %0d %0d after the core reset alone", cfg_am_interval,
               cfg_win_open, cfg_win_close);
      errors++;
    end

    timer_held = 1;
    write_reg(12'h002, 32'd300);
    write_reg(12'h009, 32'd120);
    check_reg(12'h002, 32'd200);
    check_reg(12'h009, 32'd120);
    timer_held = 0;
    link_held = 1;
    write_reg(12'h002, 32'd300);
    check_reg(12'h002, 32'd300);
    reset_core(64);
    repeat (4) @(posedge clk_reg);
    check_reg(12'h002, 32'd16383);
    check_reg(12'h009, 32'd120);
    timer_held = 1;
    reset_core(64);
    repeat (4) @(posedge clk_reg);
    check_reg(12'h008, 32'd0);
    check_reg(12'h009, 32'd74);

    $display("access time: %0d to %0d clk_reg cycles from reg_req to reg_ack", fastest, slowest);
    if (errors == 0) begin
      $display("TEST PASS fhr_regs_tb");
    end else begin
      $display("TEST FAIL fhr_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL fhr_regs_tb: watchdog");
    $finish;
  end

endmodule
