`timescale 1ns/1ps

module barbuda_fhr_check_tb;
  import fhr_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_AM_INTERVAL = 12'h002;
  localparam logic [11:0] REG_DEST_MAC_HI = 12'h004;
  localparam logic [11:0] REG_DEST_MAC_LO = 12'h005;
  localparam logic [11:0] REG_SRC_MAC_HI = 12'h006;
  localparam logic [11:0] REG_SRC_MAC_LO = 12'h007;
  localparam logic [11:0] REG_WIN_OPEN = 12'h008;
  localparam logic [11:0] REG_WIN_CLOSE = 12'h009;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_BLOCK_LOCK = 12'h011;
  localparam logic [11:0] REG_AM_LOCK = 12'h012;
  localparam logic [11:0] REG_BIP_ERRORS = 12'h020;
  localparam logic [11:0] REG_FRAMES = 12'h040;
  localparam logic [11:0] REG_FCS_ERRORS = 12'h041;
  localparam logic [11:0] REG_FRAMES_LOCAL = 12'h042;
  localparam logic [11:0] REG_SECTIONS_LATE = 12'h043;
  localparam logic [11:0] REG_WRITES_DROPPED = 12'h044;
  localparam logic [11:0] REG_IDLES_INSERTED = 12'h045;
  localparam logic [11:0] REG_IDLES_DELETED = 12'h046;
  localparam logic [11:0] REG_REALIGNS = 12'h047;
  localparam logic [11:0] REG_TX_RESTARTS = 12'h048;
  localparam logic [11:0] REG_FRAMES_CUT = 12'h049;
  localparam logic [11:0] REG_SYMBOLS_MUTED = 12'h04A;
  localparam logic [11:0] REG_PERF_PAIR_WAIT = 12'h050;
  localparam logic [11:0] REG_PERF_PAIR_BLOCKS = 12'h051;
  localparam logic [11:0] REG_PERF_PRB_WAIT = 12'h052;
  localparam logic [11:0] REG_PERF_PRB_TAKEN = 12'h053;
  localparam logic [11:0] REG_PERF_CONTROL = 12'h054;
  localparam logic [11:0] REG_EAXC = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4648_0001;

  localparam int RESET_CORE = 0;
  localparam int RESET_TX = 5;
  localparam int RESET_SMP = 6;
  localparam int RESET_REG = 7;
  localparam logic [7:0] RESET_ALL = 8'hFF;
  localparam logic [7:0] RESET_RX = 8'h1E;

  // CLOCKS
  logic clk_core;
  logic clk_smp;
  logic clk_reg;
  logic tx_clk;
  logic rx_clk0;
  logic rx_clk1;
  logic rx_clk2;
  logic rx_clk3;

  fhr_tb_clock u_clock_core (.clk(clk_core));
  fhr_tb_clock u_clock_smp (.clk(clk_smp));
  fhr_tb_clock u_clock_reg (.clk(clk_reg));
  fhr_tb_clock u_clock_tx (.clk(tx_clk));
  fhr_tb_clock u_clock_rx0 (.clk(rx_clk0));
  fhr_tb_clock u_clock_rx1 (.clk(rx_clk1));
  fhr_tb_clock u_clock_rx2 (.clk(rx_clk2));
  fhr_tb_clock u_clock_rx3 (.clk(rx_clk3));

  real core_period = 1.0;
  real rx_period = 3.1026;
  real tx_period = 3.1029;
  real smp_period = 4.069;
  real reg_period = 20.0;
  real rx_phase [4];

  // RESETS AND STATIC INPUTS
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst0_n = 1'b0;
  logic rx_rst1_n = 1'b0;
  logic rx_rst2_n = 1'b0;
  logic rx_rst3_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // PORT SIGNALS
  logic [79:0] rx_data0;
  logic [79:0] rx_data1;
  logic [79:0] rx_data2;
  logic [79:0] rx_data3;
  logic [79:0] tx_data0;
  logic [79:0] tx_data1;
  logic [79:0] tx_data2;
  logic [79:0] tx_data3;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] m_axis0_tdata;
  logic [31:0] m_axis1_tdata;
  logic [31:0] m_axis2_tdata;
  logic [31:0] m_axis3_tdata;
  logic m_axis0_tvalid;
  logic m_axis1_tvalid;
  logic m_axis2_tvalid;
  logic m_axis3_tvalid;
  logic m_axis0_tlast;
  logic m_axis1_tlast;
  logic m_axis2_tlast;
  logic m_axis3_tlast;
  logic m_axis0_tready;
  logic m_axis1_tready;
  logic m_axis2_tready;
  logic m_axis3_tready;

  // DESIGN
  barbuda_fhr dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .rx_rst0_n     (rx_rst0_n),
    .rx_rst1_n     (rx_rst1_n),
    .rx_rst2_n     (rx_rst2_n),
    .rx_rst3_n     (rx_rst3_n),
    .rx_data0      (rx_data0),
    .rx_data1      (rx_data1),
    .rx_data2      (rx_data2),
    .rx_data3      (rx_data3),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data0      (tx_data0),
    .tx_data1      (tx_data1),
    .tx_data2      (tx_data2),
    .tx_data3      (tx_data3),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .m_axis0_tdata (m_axis0_tdata),
    .m_axis0_tvalid(m_axis0_tvalid),
    .m_axis0_tlast (m_axis0_tlast),
    .m_axis0_tready(m_axis0_tready),
    .m_axis1_tdata (m_axis1_tdata),
    .m_axis1_tvalid(m_axis1_tvalid),
    .m_axis1_tlast (m_axis1_tlast),
    .m_axis1_tready(m_axis1_tready),
    .m_axis2_tdata (m_axis2_tdata),
    .m_axis2_tvalid(m_axis2_tvalid),
    .m_axis2_tlast (m_axis2_tlast),
    .m_axis2_tready(m_axis2_tready),
    .m_axis3_tdata (m_axis3_tdata),
    .m_axis3_tvalid(m_axis3_tvalid),
    .m_axis3_tlast (m_axis3_tlast),
    .m_axis3_tready(m_axis3_tready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // MODELS
  fhr_tb_north u_north (
    .rx_clk0 (rx_clk0),
    .rx_clk1 (rx_clk1),
    .rx_clk2 (rx_clk2),
    .rx_clk3 (rx_clk3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3)
  );

  fhr_tb_south u_south (
    .tx_clk  (tx_clk),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .tx_data2(tx_data2),
    .tx_data3(tx_data3)
  );

  fhr_tb_axis #(.ANTENNA(0)) u_axis0 (
    .clk_smp  (clk_smp),
    .smp_rst_n(smp_rst_n),
    .tdata    (m_axis0_tdata),
    .tvalid   (m_axis0_tvalid),
    .tlast    (m_axis0_tlast),
    .tready   (m_axis0_tready)
  );

  fhr_tb_axis #(.ANTENNA(1)) u_axis1 (
    .clk_smp  (clk_smp),
    .smp_rst_n(smp_rst_n),
    .tdata    (m_axis1_tdata),
    .tvalid   (m_axis1_tvalid),
    .tlast    (m_axis1_tlast),
    .tready   (m_axis1_tready)
  );

  fhr_tb_axis #(.ANTENNA(2)) u_axis2 (
    .clk_smp  (clk_smp),
    .smp_rst_n(smp_rst_n),
    .tdata    (m_axis2_tdata),
    .tvalid   (m_axis2_tvalid),
    .tlast    (m_axis2_tlast),
    .tready   (m_axis2_tready)
  );

  fhr_tb_axis #(.ANTENNA(3)) u_axis3 (
    .clk_smp  (clk_smp),
    .smp_rst_n(smp_rst_n),
    .tdata    (m_axis3_tdata),
    .tvalid   (m_axis3_tvalid),
    .tlast    (m_axis3_tlast),
    .tready   (m_axis3_tready)
  );

  fhr_tb_reg u_reg (
    .clk_reg  (clk_reg),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  // CYCLE COUNTERS
  longint core_cycles;
  longint smp_cycles;

  always @(posedge clk_core)
    core_cycles++;

  always @(posedge clk_smp)
    smp_cycles++;

  // RUN STATE
  string test_name;
  int seed = 1;
  int next_serial = 1;
  int traffic_frames = 0;
  int frames_local_sent;
  int frames_bad_sent;
  int prbs_local_sent;
  int prbs_all_local;
  longint local_blocks_sent;
  bit traffic_run = 1'b0;
  bit traffic_local = 1'b0;
  int traffic_bad_percent = 0;
  int traffic_max_prbs = 24;
  longint smp_release_cycle;
  int ami = 127;
  int win_open = 0;
  int win_close = 74;

  // CONFIGURATION
  function automatic void choose_config();
    cfg_dest_mac = {8'h02, 40'($urandom) ^ 40'hA5_5A_00_11_22};
    cfg_src_mac = {8'h06, 40'($urandom) ^ 40'h3C_C3_44_55_66};
    eaxc_valid = '0;
    eaxc_local = '0;
    for (int i = 0; i < 16; i++) begin
      eaxc_match[i] = '0;
      eaxc_antenna[i] = '0;
      eaxc_forward[i] = '0;
    end
    for (int a = 0; a < 4; a++) begin
      eaxc_valid[a] = 1'b1;
      eaxc_match[a] = 16'h1000 + 16'(a);
      eaxc_local[a] = 1'b1;
      eaxc_antenna[a] = 2'(a);
      eaxc_forward[a] = 16'h2000 + 16'(a);
    end
    for (int i = 4; i < 8; i++) begin
      eaxc_valid[i] = 1'b1;
      eaxc_match[i] = 16'h3000 + 16'(i);
      eaxc_forward[i] = 16'h4000 + 16'(i);
    end
    // Same ID as entry 4 at a higher index, and an invalid entry
    eaxc_valid[8] = 1'b1;
    eaxc_match[8] = 16'h3004;
    eaxc_forward[8] = 16'h5555;
    eaxc_match[9] = 16'h6000;
    eaxc_forward[9] = 16'h6666;
    am_interval = ami;
  endfunction

  // Words still at their reset value are skipped when the table has just been reset
  task automatic write_table(bit from_reset);
    logic [31:0] match_word;
    logic [31:0] action_word;
    for (int i = 0; i < 16; i++) begin
      match_word = {eaxc_valid[i], 15'h0, eaxc_match[i]};
      action_word = {eaxc_local[i], 13'h0, eaxc_antenna[i], eaxc_forward[i]};
      if (!from_reset || match_word != 0)
        u_reg.write(REG_EAXC + 12'(2 * i), match_word);
      if (!from_reset || action_word != 0)
        u_reg.write(REG_EAXC + 12'(2 * i + 1), action_word);
    end
  endtask

  task automatic write_relay_config(bit from_reset);
    u_reg.write(REG_DEST_MAC_HI, {16'h0, cfg_dest_mac[47:32]});
    u_reg.write(REG_DEST_MAC_LO, cfg_dest_mac[31:0]);
    u_reg.write(REG_SRC_MAC_HI, {16'h0, cfg_src_mac[47:32]});
    u_reg.write(REG_SRC_MAC_LO, cfg_src_mac[31:0]);
    write_table(from_reset);
  endtask

  // RESETS
  real reset_min [8];

  function automatic void drive_resets(logic [7:0] mask, logic value);
    if (mask[0]) core_rst_n = value;
    if (mask[1]) rx_rst0_n = value;
    if (mask[2]) rx_rst1_n = value;
    if (mask[3]) rx_rst2_n = value;
    if (mask[4]) rx_rst3_n = value;
    if (mask[5]) tx_rst_n = value;
    if (mask[6]) smp_rst_n = value;
    if (mask[7]) reg_rst_n = value;
  endfunction

  function automatic real reset_length(logic [7:0] mask);
    real length;
    length = 0.0;
    for (int i = 0; i < 8; i++)
      if (mask[i] && reset_min[i] > length)
        length = reset_min[i];
    return length;
  endfunction

  // Padding allowed after a reset
  function automatic void grid_disturbed();
    for (int a = 0; a < 4; a++) begin
      lenient_packet[4096 * (packets_started[a] - 1) + a] = 1'b1;
      lenient_packet[4096 * packets_started[a] + a] = 1'b1;
      lenient_packet[4096 * (packets_started[a] + 1) + a] = 1'b1;
      expected_grid.delete(4096 * packets_started[a] + a);
      expected_grid.delete(4096 * (packets_started[a] + 1) + a);
    end
  endfunction

  // Port checks during reset
  task automatic reset_monitors(logic [7:0] mask, real length);
    fork
      if (mask[RESET_CORE] || mask[RESET_REG]) begin
        repeat (2) @(posedge clk_reg);
        if (!core_rst_n || !reg_rst_n) begin
          u_reg.ack_low_check = 1'b1;
          wait (core_rst_n && reg_rst_n);
          u_reg.ack_low_check = 1'b0;
        end
      end
      if (mask[RESET_SMP]) begin
        repeat (2) @(posedge clk_smp);
        u_axis0.in_reset_check = !smp_rst_n;
        u_axis1.in_reset_check = !smp_rst_n;
        u_axis2.in_reset_check = !smp_rst_n;
        u_axis3.in_reset_check = !smp_rst_n;
        wait (smp_rst_n);
        u_axis0.in_reset_check = 1'b0;
        u_axis1.in_reset_check = 1'b0;
        u_axis2.in_reset_check = 1'b0;
        u_axis3.in_reset_check = 1'b0;
      end
      if (mask[RESET_TX] && length >= 30.0 * tx_period) begin
        repeat (12) @(posedge tx_clk);
        if (!tx_rst_n) begin
          u_south.idle_watch = 1'b1;
          wait (tx_rst_n);
          u_south.idle_watch = 1'b0;
          u_south.idle_check();
        end
      end
    join
  endtask

  // Reset pulse at minimum length
  task automatic reset_pulse(logic [7:0] mask, real length = 0.0);
    if (length == 0.0)
      length = reset_length(mask);
    disturb_begin();
    if (mask[RESET_CORE] || mask[RESET_SMP])
      grid_disturbed();
    if (mask[RESET_CORE] || mask[RESET_REG])
      u_reg.reset_seen = 1'b1;
    drive_resets(mask, 1'b0);
    fork
      reset_monitors(mask, length);
    join_none
    #(length);
    drive_resets(mask, 1'b1);
    if (mask[RESET_SMP])
      smp_release_cycle = smp_cycles;
    #(0.001);
  endtask

  // MARKER LOCK PAST A MARKER OF ANOTHER LANE
  // The rx resets are released just after a marker round, so every slot has block lock well before
  // the next round, which sets its candidate lane. A marker of another lane 8 rows later must not
  // move the candidate, so the round after that gives lock on every slot, seen 1 us later.
  bit decoy_check = 1'b0;

  task automatic wait_round();
    int round;
    round = u_north.rounds_made;
    while (u_north.rounds_made == round)
      @(posedge rx_clk0);
  endtask

  // The symbol timer starts with the candidate round, so that the link is up early in the first symbol
  task automatic decoy_bring_up();
    int value;
    u_reg.write(REG_WIN_OPEN, 32'(win_open));
    u_reg.write(REG_WIN_CLOSE, 32'(win_close));
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
    fork
      write_relay_config(1'b1);
      begin
        wait_round();
        drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
        u_north.decoy_round = u_north.rounds_made + 1;
        while (u_north.rounds_made < u_north.decoy_round)
          @(posedge rx_clk0);
        smp_rst_n = 1'b1;
        smp_release_cycle = smp_cycles;
        while (u_north.rounds_made == u_north.decoy_round)
          @(posedge rx_clk0);
      end
    join
    #(1000.0);
    read_counter(REG_AM_LOCK, value);
    if (value != 32'h000F_FFFF)
      fail($sformatf("AM_LOCK reads %05h one interval after the candidate markers, with a marker of another lane between",
                     value));
    else
      $display("interval: marker lock on all slots one interval after the candidate, past a marker of another lane");
  endtask

  // BRING-UP
  task automatic wait_aligned(real limit_ns);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      #(300.0);
      u_reg.read(REG_STATUS, status);
    end while ((status[1:0] != 2'b11 || !u_south.aligned) && $realtime - start < limit_ns);
    if (status[1:0] != 2'b11)
      fail($sformatf("link not up after %0.0f ns, STATUS %08h", limit_ns, status));
    else if (!u_south.aligned)
      fail("south receiver model did not align");
  endtask

  task automatic bring_up();
    #(50.0 + 50.0 * ($urandom % 100) / 100.0);
    core_rst_n = 1'b1;
    #(reset_min[RESET_REG]);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_reg.check(REG_ID, ID_VALUE, "ID");

    if (decoy_check) begin
      decoy_bring_up();
    end else begin
      // The symbol timer starts first, so that the first strobe comes early in the run
      u_reg.write(REG_WIN_OPEN, 32'(win_open));
      u_reg.write(REG_WIN_CLOSE, 32'(win_close));
      smp_rst_n = 1'b1;
      smp_release_cycle = smp_cycles;

      // Only AM_INTERVAL must be written with rx and tx in reset, so the rest goes in while the lanes lock
      u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
      drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
      write_relay_config(1'b1);
    end
    wait_aligned(200000.0);
    #(1000.0);
    u_south.checking = 1'b1;
    u_axis0.checking = 1'b1;
    u_axis1.checking = 1'b1;
    u_axis2.checking = 1'b1;
    u_axis3.checking = 1'b1;
  endtask

  // After core_rst_n the registers hold their reset values again: reload them with rx and tx held
  task automatic restore_config();
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b0);
    repeat (4) @(posedge clk_reg);
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
    #(reset_length(RESET_RX | 8'(1 << RESET_TX)));
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
    write_relay_config(1'b1);
  endtask

  // TRAFFIC
  function automatic fhr_section random_section(int prbs_max);
    fhr_section section;
    int count;
    int start;
    section = new();
    count = $urandom_range(1, prbs_max);
    start = $urandom_range(0, SYMBOL_PRBS - count);
    section.section_id = $urandom_range(0, 4095);
    section.randomize_data(start, count);
    return section;
  endfunction

  function automatic fhr_frame traffic_frame(int kind, bit bad);
    fhr_section sections [$];
    fhr_frame frame;
    logic [15:0] eaxc;
    bit vlan;
    int serial;

    serial = next_serial;
    next_serial = next_serial == 65535 ? 1 : next_serial + 1;
    vlan = $urandom_range(0, 9) < 3;
    case (kind)
      0: eaxc = 16'h3004 + 16'($urandom_range(0, 3));
      1: eaxc = $urandom_range(0, 1) ? 16'h6000 : 16'h7000 + 16'($urandom_range(0, 255));
      3: eaxc = 16'h1000 + 16'($urandom_range(0, 3));
      default: eaxc = 16'h0;
    endcase
    if (kind == 2)
      return plain_frame(serial, vlan, $urandom_range(64, 600), bad);
    for (int s = $urandom_range(1, 2); s > 0; s--)
      sections.push_back(random_section(traffic_max_prbs));
    return ecpri_frame(serial, vlan, eaxc, kind == 4 ? 2 : 0, sections, bad);
  endfunction

  // Any frame that writes no grid: forwarded, unmatched, not eCPRI, or eCPRI of another message type
  function automatic int relay_kind();
    int kinds [4] = '{0, 1, 2, 4};
    return kinds[$urandom_range(0, 3)];
  endfunction

  // Safe time for local frames
  function automatic bit local_safe();
    longint since;
    if (packets_started[0] == 0)
      return smp_cycles - smp_release_cycle < 8896 - 1500;
    since = smp_cycles - last_packet_cycle[0];
    return since > 300 && since < 8768 - 1500;
  endfunction

  task automatic send_frame(fhr_frame frame);
    expect_frame(frame);
    if (frame.is_local) begin
      grid_write(frame, packets_started[frame.antenna]);
      frames_local_sent++;
      foreach (frame.sections[s]) begin
        prbs_all_local += frame.sections[s].prbs;
        if (!frame.bad_fcs)
          prbs_local_sent += frame.sections[s].prbs;
      end
      local_blocks_sent += frame.bytes.size() / 8 + 2;
    end
    if (frame.bad_fcs)
      frames_bad_sent++;
    traffic_frames++;
    u_north.send(frame);
  endtask

  task automatic pace(int depth);
    while (u_north.backlog() >= depth)
      @(posedge rx_clk0);
  endtask

  task automatic traffic_loop();
    int kind;
    bit bad;
    forever begin
      wait (traffic_run);
      pace(2);
      if (!traffic_run)
        continue;
      kind = $urandom_range(0, 9);
      bad = $urandom_range(0, 99) < traffic_bad_percent;
      if (kind >= 6 && traffic_local && local_safe())
        send_frame(traffic_frame(3, bad));
      else
        send_frame(traffic_frame(relay_kind(), bad));
    end
  endtask

  initial begin
    wait (test_name.len() > 0);
    traffic_loop();
  end

  task automatic drain(real limit_ns);
    realtime start;
    start = $realtime;
    while ((u_north.backlog() > 0 || scoreboard.size() > 0) && $realtime - start < limit_ns)
      #(100.0);
    #(500.0);
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    u_reg.read(address, data);
    value = data;
  endtask

  // FINAL CHECKS
  task automatic final_checks();
    fhr_frame frame;
    foreach (scoreboard[serial]) begin
      frame = scoreboard[serial];
      u_south.frames_lost++;
      if (!disturbed(frame.queued_time, $realtime))
        fail($sformatf("frame %0d never left the south port", serial));
    end
  endtask

  task automatic finish_run();
    final_checks();
    $display("FIGURE cycles %0d", core_cycles);
    $display("summary: %0d frames sent, %0d checked, %0d bad as expected, %0d lost, %0d cut, %0d errors",
             traffic_frames, u_south.frames_checked, u_south.frames_bad_expected, u_south.frames_lost,
             u_south.frames_cut, errors);
    $display("summary: south model aligned %0d times on a transmit start and %0d times on a marker set, %0d sets refused",
             u_south.aligned_on_start, u_south.aligned_on_markers, u_south.sets_refused);
    $display("summary: %0d lane starts checked against the transmit stagger", u_south.stagger_checked);
    $display("summary: packets checked per antenna %0d %0d %0d %0d, %0d padded", packets_checked[0],
             packets_checked[1], packets_checked[2], packets_checked[3],
             u_axis0.packets_padded + u_axis1.packets_padded + u_axis2.packets_padded + u_axis3.packets_padded);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TEST SETTINGS
  int ppm = 97;

  task automatic configure_test();
    int value;
    case (test_name)
      "interval": begin
        ami = 700;
        decoy_check = 1'b1;
      end
      "frames", "long": ami = 300;
      default: ami = 127;
    endcase
    if ($value$plusargs("ami=%d", value))
      ami = value;
    rx_period = tx_period / (1.0 + ppm * 1.0e-6);
    choose_config();
  endtask

  // LANE PLACEMENT
  function automatic int lane_position(int lane);
    for (int position = 0; position < LANES; position++)
      if (u_north.lane_map[position] == lane)
        return position;
    return 0;
  endfunction

  function automatic int lane_partition(int lane);
    return lane_position(lane) / 5;
  endfunction

  // Bit of a PCS lane in BLOCK_LOCK and AM_LOCK. A delay of the physical lane moves its slots.
  function automatic int lane_status_bit(int lane);
    int physical;
    physical = lane_partition(lane);
    return 5 * physical + (lane_position(lane) % 5 + u_north.phys_delay[physical]) % 5;
  endfunction

  task automatic run_test();
    case (test_name)
      "bip": test_bip();
      "interval": test_interval();
      "frames": test_frames();
      "long": test_long();
      "slot": test_slot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // LOCAL SECTION LAYOUTS
  logic [15:0] offset_seen = '0;      // PRB start offsets met, bit k for byte k
  fhr_frame local_frames [$];
  fhr_frame bad_frames [$];

  function automatic fhr_frame layout_frame(int antenna);
    fhr_section sections [$];
    fhr_section section;
    int count;
    int serial;
    serial = next_serial;
    next_serial++;
    for (int s = $urandom_range(1, 3); s > 0; s--) begin
      section = new();
      count = $urandom_range(0, 3) == 0 ? $urandom_range(9, 30) : $urandom_range(1, 8);
      section.section_id = $urandom_range(0, 4095);
      section.randomize_data($urandom_range(0, SYMBOL_PRBS - count), count);
      sections.push_back(section);
    end
    return ecpri_frame(serial, $urandom_range(0, 1), 16'h1000 + 16'(antenna), 0, sections, 1'b0);
  endfunction

  // Byte offset of every PRB in the 16-byte relay word. Frame byte 0 follows the start block, so it
  // sits in the second half of the lane pair when the start block is on an even lane.
  function automatic void note_offsets(fhr_frame frame);
    int position;
    if (frame.start_lane < 0)
      return;
    position = (frame.start_lane % 2 == 0 ? 8 : 0) + 26 + header_offset(frame.bytes);
    foreach (frame.sections[s]) begin
      position += 6;
      for (int p = 0; p < frame.sections[s].prbs; p++) begin
        offset_seen[position % 16] = 1'b1;
        position += PRB_BYTES;
      end
    end
  endfunction

  // Terminate block of a frame: even lane is the first half of a pair
  function automatic int terminate_half(fhr_frame frame);
    return (frame.start_lane + frame.bytes.size() / 8 + 1) % 2;
  endfunction

  // FRAMES CLOSED EARLY AT THE NORTH PORT
  // The terminate block is swapped for an error or an idle block once the north model has started the frame.
  // Both must close the frame with an error block at the south port.
  // The frame length leaves the whole FCS in the terminate block, so the data blocks match the rewrite.
  fhr_frame closed_frames [$];      // terminate block replaced

  task automatic send_closed_frame();
    fhr_frame frame;
    int ordinal;
    logic [65:0] closing;
    closing = closed_frames.size() % 2 == 0 ? ERROR_BLOCK : IDLE_BLOCK;
    frame = plain_frame(next_serial, $urandom_range(0, 1), 8 * $urandom_range(40, 90) + $urandom_range(4, 7), 1'b0);
    next_serial++;
    frame.bad_fcs = 1'b1;
    ordinal = u_north.frames_sent + u_north.frames.size() + 1;
    send_frame(frame);
    closed_frames.push_back(frame);
    fork
      begin
        while (u_north.frames_sent < ordinal)
          @(posedge rx_clk0 or posedge rx_clk1 or posedge rx_clk2 or posedge rx_clk3);
        #(0.01);
        u_north.frame_pending[u_north.frame_pending.size() - 1] = closing;
      end
    join_none
  endtask

  // Local frames go only into the first symbol, whose packets the run waits for
  task automatic mixed_traffic(int frames, int bad_every);
    fhr_frame frame;
    for (int i = 0; i < frames; i++) begin
      pace(2);
      if (i % 2 == 0 && local_safe() && packets_started[0] == 0) begin
        frame = layout_frame($urandom_range(0, 3));
        send_frame(frame);
        local_frames.push_back(frame);
      end else if (i % bad_every == 1) begin
        send_closed_frame();
      end else if (i % bad_every == bad_every - 1) begin
        frame = traffic_frame(relay_kind(), 1'b1);
        send_frame(frame);
        bad_frames.push_back(frame);
      end else begin
        send_frame(traffic_frame(relay_kind(), 1'b0));
      end
    end
    drain(20000.0);
  endtask

  task automatic check_layouts();
    int missing;
    for (int a = 0; a < 4; a++)
      while (packets_checked[a] == 0)
        @(posedge clk_smp);
    foreach (local_frames[f])
      note_offsets(local_frames[f]);
    missing = 0;
    for (int offset = 0; offset < 16; offset += 2)
      if (!offset_seen[offset])
        missing++;
    $display("layouts: %0d local frames, PRB offsets seen %04h", local_frames.size(), offset_seen);
    if (missing > 0)
      fail($sformatf("%0d even PRB offsets of the relay word never met", missing));
  endtask

  task automatic check_bad_frames(int first_half_min, int second_half_min);
    int halves [2];
    int value;
    halves = '{0, 0};
    foreach (bad_frames[f])
      if (bad_frames[f].start_lane >= 0)
        halves[terminate_half(bad_frames[f])]++;
    $display("bad frames: %0d sent, terminate in the first half %0d, in the second half %0d, %0d ended as expected",
             bad_frames.size(), halves[0], halves[1], u_south.frames_bad_expected);
    if (halves[0] < first_half_min || halves[1] < second_half_min)
      fail("too few bad frames ended in one half of a lane pair");
    halves = '{0, 0};
    foreach (closed_frames[f])
      if (closed_frames[f].start_lane >= 0)
        halves[terminate_half(closed_frames[f])]++;
    $display("closed frames: %0d sent, closing block in the first half %0d, in the second half %0d",
             closed_frames.size(), halves[0], halves[1]);
    if (halves[0] < 2 || halves[1] < 2)
      fail("too few closed frames in one half of a lane pair");
    if (u_south.frames_bad_expected != bad_frames.size() + closed_frames.size())
      fail($sformatf("%0d of %0d bad or closed frames ended by an error block", u_south.frames_bad_expected,
                     bad_frames.size() + closed_frames.size()));
    read_counter(REG_FCS_ERRORS, value);
    if (value != bad_frames.size())
      fail($sformatf("FCS_ERRORS reads %0d, %0d bad frames sent", value, bad_frames.size()));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < LANES; i++)
      u_reg.write(REG_BIP_ERRORS + 12'(i), 32'h0);
    u_reg.write(REG_FCS_ERRORS, 32'h0);
    u_reg.write(REG_FRAMES_CUT, 32'h0);
  endtask

  task automatic recover(bit core);
    traffic_run = 1'b0;
    if (core)
      restore_config();
    wait_aligned(100000.0);
    #(500.0);
    disturb_finish();
    traffic_run = 1'b1;
    #(800.0);
  endtask

  // FRAMES CUT BY A LANE LOSS
  // The partition reset comes while the north model still has 120 blocks of a frame to send, which is some rows ahead of the frame inside the design
  task automatic cut_frames(int partition);
    int cut_before;
    int value;
    cut_before = u_south.frames_cut;
    traffic_bad_percent = 0;
    traffic_local = 1'b0;
    traffic_max_prbs = 40;
    u_north.gap_min = 1;
    u_north.gap_max = 1;
    traffic_run = 1'b1;
    #(3000.0);
    while (u_north.frame_pending.size() < 120)
      @(posedge rx_clk0);
    reset_pulse(8'(1 << (partition + 1)));
    recover(1'b0);
    #(2000.0);
    traffic_run = 1'b0;
    drain(20000.0);
    read_counter(REG_FRAMES_CUT, value);
    $display("cut: partition %0d reset, %0d frames ended by an error block at the south port, FRAMES_CUT %0d",
             partition, u_south.frames_cut - cut_before, value);
    if (u_south.frames_cut - cut_before < 1)
      fail("no frame was cut by the partition reset");
    // A frame closed by an error or idle block from the north port counts as cut as well
    if (value != u_south.frames_cut + closed_frames.size())
      fail($sformatf("FRAMES_CUT reads %0d, the south port saw %0d cut frames and %0d were sent closed early", value,
                     u_south.frames_cut, closed_frames.size()));
    if (u_south.fcs_errors != 0)
      fail($sformatf("%0d frames left with a terminate block and a bad FCS", u_south.fcs_errors));
    u_north.gap_max = 3;
  endtask

  // BIP ERRORS
  // The north model keeps a running BIP per PCS lane. Inverting one of its bits right after a marker
  // spoils exactly the next marker on that lane.
  int bip_slots [4] = '{2, 6, 12, 19};
  int bip_counts [4] = '{1, 3, 2, 4};

  task automatic inject_bip(int slot, int count);
    int lane;
    int seen;
    lane = u_north.lane_map[slot];
    for (int i = 0; i < count; i++) begin
      seen = u_north.markers_sent[lane];
      while (u_north.markers_sent[lane] == seen)
        @(posedge rx_clk0);
      u_north.lane_bip[lane][i % 8] = ~u_north.lane_bip[lane][i % 8];
    end
    seen = u_north.markers_sent[lane];
    while (u_north.markers_sent[lane] == seen)
      @(posedge rx_clk0);
  endtask

  task automatic check_bip();
    int expected [LANES];
    int value;
    for (int i = 0; i < LANES; i++)
      expected[i] = 0;
    foreach (bip_slots[k])
      expected[lane_status_bit(u_north.lane_map[bip_slots[k]])] += bip_counts[k];
    for (int i = 0; i < LANES; i++) begin
      read_counter(REG_BIP_ERRORS + 12'(i), value);
      if (value != expected[i])
        fail($sformatf("BIP_ERRORS[%0d] reads %0d, %0d errors injected", i, value, expected[i]));
    end
    $display("bip: %0d errors injected on slots %0d %0d %0d %0d", bip_counts.sum(), bip_slots[0], bip_slots[1],
             bip_slots[2], bip_slots[3]);
  endtask

  task automatic test_bip();
    int value;
    bring_up();
    for (int i = 0; i < LANES; i++) begin
      read_counter(REG_BIP_ERRORS + 12'(i), value);
      if (value != 0)
        $display("bip: BIP_ERRORS[%0d] reads %0d after link-up, cleared", i, value);
    end
    read_counter(REG_AM_LOCK, value);
    if (value != 32'h000F_FFFF)
      fail($sformatf("AM_LOCK reads %05h", value));
    clear_counters();
    fork
      inject_bip(bip_slots[0], bip_counts[0]);
      inject_bip(bip_slots[1], bip_counts[1]);
      inject_bip(bip_slots[2], bip_counts[2]);
      inject_bip(bip_slots[3], bip_counts[3]);
      mixed_traffic(160, 4);
    join
    #(2000.0);
    check_bip();
    check_bad_frames(5, 5);
    check_layouts();
    cut_frames(0);
    cut_frames(3);
  endtask

  // MARKER INTERVAL ABOVE 511
  task automatic test_interval();
    bring_up();
    clear_counters();
    mixed_traffic(200, 5);
    check_bad_frames(5, 5);
    check_layouts();
    cut_frames(1);
    $display("interval: %0d south marker rounds at %0d rows", u_south.marker_rounds, am_interval);
    if (u_south.marker_rounds < 4)
      fail("too few south marker rounds");
  endtask

  // RUNT FRAMES
  // Too short to carry a serial, so they are compared in order like the reference vectors. The
  // expected bytes are those of the data blocks, with the inverted FCS where it falls in them.
  function automatic fhr_frame runt_frame(int length);
    fhr_frame frame;
    int kept;
    frame = new();
    frame.serial = length;
    for (int i = 0; i < length - 4; i++)
      frame.bytes.push_back(8'($urandom));
    if (length >= 14) begin
      frame.bytes[12] = 8'h08;
      frame.bytes[13] = 8'h00;
    end
    if (length >= 4) begin
      append_fcs(frame.bytes, 1'b0);
      for (int i = 0; i < length - 4; i++)
        frame.expected.push_back(i < 6 ? cfg_dest_mac[47 - 8 * i -: 8] :
                                 i < 12 ? cfg_src_mac[47 - 8 * (i - 6) -: 8] : frame.bytes[i]);
      append_fcs(frame.expected, 1'b1);
    end else begin
      for (int i = 0; i < length; i++)
        frame.bytes.push_back(8'($urandom));
    end
    kept = length - length % 8;
    while (frame.expected.size() > kept)
      void'(frame.expected.pop_back());
    return frame;
  endfunction

  task automatic send_runts();
    int lengths [$];
    fhr_frame frame;
    realtime start;
    int frames_before;
    int errors_before;
    int value;

    lengths = '{0, 1, 2, 3, 4, 5, 6, 7, 12, 20, 36, 40, 60, 63, 7, 6, 5, 4, 3, 2, 1, 0};
    read_counter(REG_FRAMES, frames_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    foreach (lengths[i]) begin
      frame = runt_frame(lengths[i]);
      pace(2);
      u_south.vector_frames.push_back(frame);
      u_north.send(frame);
    end
    start = $realtime;
    while ((u_north.backlog() > 0 || u_south.vector_frames.size() > 0) && $realtime - start < 20000.0)
      #(100.0);
    if (u_south.vector_frames.size() > 0)
      fail($sformatf("%0d runt frames never left the south port", u_south.vector_frames.size()));
    u_south.vector_frames.delete();
    #(500.0);
    read_counter(REG_FRAMES, value);
    if (value != frames_before + lengths.size())
      fail($sformatf("FRAMES went from %0d to %0d over %0d runt frames", frames_before, value, lengths.size()));
    read_counter(REG_FCS_ERRORS, value);
    if (value != errors_before + lengths.size())
      fail($sformatf("FCS_ERRORS went from %0d to %0d over %0d runt frames", errors_before, value, lengths.size()));
    $display("frames: %0d runt frames ended by an error block", u_south.vector_checked);
  endtask

  // LONG FRAMES
  // Each one starts just after a north marker and ends well before the reserve window of the next,
  // since a frame that spans a marker hole underflows the transmit FIFOs. Every other frame has a bad FCS.
  task automatic long_frames(int lengths [$]);
    fhr_frame frame;
    int checked;
    int errors_before;
    int cut_before;
    int value;
    foreach (lengths[i]) begin
      checked = u_south.frames_checked + u_south.frames_bad_expected;
      read_counter(REG_FCS_ERRORS, errors_before);
      read_counter(REG_FRAMES_CUT, cut_before);
      wait (u_north.rows_since_marker == 2);
      frame = plain_frame(next_serial, i % 2, lengths[i], i % 2 == 1);
      next_serial++;
      send_frame(frame);
      drain(20000.0);
      if (terminate_half(frame) == 0)
        $display("long: frame of %0d bytes, start lane %0d, terminate first in a pair", lengths[i], frame.start_lane);
      else
        $display("long: frame of %0d bytes, start lane %0d, terminate second in a pair", lengths[i], frame.start_lane);
      if (u_south.frames_checked + u_south.frames_bad_expected != checked + 1)
        fail($sformatf("frame of %0d bytes not relayed as expected", lengths[i]));
      read_counter(REG_FCS_ERRORS, value);
      if (value != errors_before + i % 2)
        fail($sformatf("FCS_ERRORS went from %0d to %0d over a frame of %0d bytes", errors_before, value,
                       lengths[i]));
      read_counter(REG_FRAMES_CUT, value);
      if (value != cut_before)
        fail($sformatf("FRAMES_CUT went from %0d to %0d over a frame of %0d bytes", cut_before, value,
                       lengths[i]));
    end
  endtask

  // A terminate with under four bytes ends the frame's CRC a pair early. After 2,047 blocks the
  // frame's block index has saturated, and every such length must still be relayed intact.
  task automatic test_long();
    bring_up();
    long_frames('{17000, 17003, 17001, 17002, 16600, 16603, 16801, 16802});
  endtask

  // FRAMES AT THE LIMITS
  task automatic test_frames();
    fhr_frame frame;
    fhr_section sections [$];
    fhr_section section;
    int packet;
    int value;

    bring_up();
    send_runts();

    // Frames over 16,376 bytes whose terminate block holds four bytes or more
    long_frames('{17004, 17007});

    // Sections that run past PRB 105 or start beyond it write only PRBs 0 to 105
    sections.delete();
    section = new();
    section.section_id = 21;
    section.randomize_data(98, 12);
    sections.push_back(section);
    section = new();
    section.section_id = 22;
    section.randomize_data(600, 2);
    sections.push_back(section);
    section = new();
    section.section_id = 23;
    section.randomize_data(106, 1);
    sections.push_back(section);
    while (!local_safe())
      @(posedge clk_smp);
    packet = packets_started[1];
    frame = ecpri_frame(next_serial, 1'b0, 16'h1001, 0, sections, 1'b0);
    next_serial++;
    send_frame(frame);
    drain(20000.0);
    while (packets_checked[1] <= packet)
      @(posedge clk_smp);
    read_counter(REG_WRITES_DROPPED, value);
    if (value != 0)
      fail($sformatf("WRITES_DROPPED reads %0d after PRBs beyond the symbol", value));
    read_counter(REG_SECTIONS_LATE, value);
    if (value != 0)
      fail($sformatf("SECTIONS_LATE reads %0d after PRBs beyond the symbol", value));
  endtask

  // SLOT BOUNDARY
  // Symbol 0 of each slot is 8,896 clk_smp cycles and the others 8,768. The core is held in reset
  // with its clock stopped for most of the first slot, which only the timer needs, and is started
  // in time to play the packets after strobes 14 and 15. Their start cycles hold the length of
  // every symbol up to the first of the next slot.
  function automatic longint strobe_cycle(int strobe);
    longint cycle;
    cycle = 0;
    for (int i = 0; i < strobe; i++)
      cycle += i % 14 == 0 ? 8896 : 8768;
    return cycle;
  endfunction

  task automatic test_slot();
    longint offset;
    int strobe;

    link_clocks(1'b0);
    #(100.0);
    smp_rst_n = 1'b1;
    smp_release_cycle = smp_cycles;
    u_clock_core.armed = 1'b0;
    while (smp_cycles - smp_release_cycle < strobe_cycle(14) - 2000)
      @(posedge clk_smp);
    u_clock_core.armed = 1'b1;
    #(reset_min[RESET_CORE]);
    core_rst_n = 1'b1;
    u_axis0.checking = 1'b1;
    u_axis1.checking = 1'b1;
    u_axis2.checking = 1'b1;
    u_axis3.checking = 1'b1;

    // Each packet must start just after its strobe
    for (int packet = 0; packet < 2; packet++) begin
      wait (packets_started[0] > packet);
      offset = last_packet_cycle[0] - u_axis0.release_cycle;
      strobe = 14 + packet;
      $display("slot: packet %0d starts %0d clk_smp cycles after strobe %0d", packet,
               offset - strobe_cycle(strobe), strobe);
      if (offset < strobe_cycle(strobe) || offset > strobe_cycle(strobe) + 40)
        fail($sformatf("packet %0d starts at clk_smp cycle %0d, strobe %0d is at %0d", packet, offset, strobe,
                       strobe_cycle(strobe)));
    end
    while (packets_checked[0] < 2)
      @(posedge clk_smp);
  endtask

  // MAIN
  initial begin
    real period;
    int watchdog_us;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "bip";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;

    reset_min[RESET_CORE] = 64.0;
    for (int i = 1; i <= 4; i++)
      reset_min[i] = 32.0 * 3.1029 * 1.0001 + 0.1;
    reset_min[RESET_TX] = 32.0 * tx_period + 0.1;
    reset_min[RESET_SMP] = 32.0 * smp_period + 0.1;
    reset_min[RESET_REG] = 32.0 * reg_period + 0.1;

    watchdog_us = test_name == "slot" ? 700 : 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("watchdog: run %s still busy at %0d us", test_name, watchdog_us);
        $display("watchdog: south aligned %0d, %0d rows, %0d marker rounds, %0d frames checked, %0d stream errors",
                 u_south.aligned, u_south.data_rows, u_south.marker_rounds, u_south.frames_checked,
                 u_south.stream_errors);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    configure_test();
    start_clocks();
    run_test();
    finish_run();
  end

  task automatic start_clocks();
    u_clock_core.period_ns = core_period;
    u_clock_smp.period_ns = smp_period;
    u_clock_reg.period_ns = reg_period;
    u_clock_tx.period_ns = tx_period;
    u_clock_rx0.period_ns = rx_period;
    u_clock_rx1.period_ns = rx_period;
    u_clock_rx2.period_ns = rx_period;
    u_clock_rx3.period_ns = rx_period;
    u_clock_core.start_ns = 0.1 + core_period * ($urandom % 1000) / 1000.0;
    u_clock_smp.start_ns = 0.1 + smp_period * ($urandom % 1000) / 1000.0;
    u_clock_reg.start_ns = 0.1 + reg_period * ($urandom % 1000) / 1000.0;
    u_clock_tx.start_ns = 0.1 + tx_period * ($urandom % 1000) / 1000.0;
    for (int n = 0; n < 4; n++)
      rx_phase[n] = 0.1 + rx_period * ($urandom % 1000) / 1000.0;
    u_clock_rx0.start_ns = rx_phase[0];
    u_clock_rx1.start_ns = rx_phase[1];
    u_clock_rx2.start_ns = rx_phase[2];
    u_clock_rx3.start_ns = rx_phase[3];
    u_south.tx_period = tx_period;
    u_clock_core.armed = 1'b1;
    u_clock_smp.armed = 1'b1;
    u_clock_reg.armed = 1'b1;

    link_clocks(1'b1);
  endtask

  // Link clocks stop only while rx and tx are held in reset
  function automatic void link_clocks(bit run);
    u_clock_tx.armed = run;
    u_clock_rx0.armed = run;
    u_clock_rx1.armed = run;
    u_clock_rx2.armed = run;
    u_clock_rx3.armed = run;
  endfunction

endmodule
