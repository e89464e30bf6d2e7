`timescale 1ns/1ps

module barbuda_fhr_tb;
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
  logic core_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic rx_rst0_n = 1'b1;
  logic rx_rst1_n = 1'b1;
  logic rx_rst2_n = 1'b1;
  logic rx_rst3_n = 1'b1;
  // Every reset falls just after time 0, so that the RTL reset synchronizers see the
  // power-on edge that an asynchronous clear needs in simulation.
  initial #0.001 {core_rst_n, smp_rst_n, reg_rst_n, tx_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n} = '0;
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

  // Static crossing checks on the port signals
  fhr_tb_static u_static (.*);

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

  task automatic write_config();
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
    write_relay_config(1'b0);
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
      // The check is armed just after the second clk_reg edge once the reset has reached the
      // port's synchronizer (two clk_core edges for core_rst_n), since the monitor samples reg_ack
      // before that edge's own update
      if (mask[RESET_CORE] || mask[RESET_REG]) begin
        if (mask[RESET_CORE])
          repeat (2) @(posedge clk_core);
        repeat (2) @(posedge clk_reg);
        #(0.001);
        if (!core_rst_n || !reg_rst_n) begin
          u_reg.ack_low_check = 1'b1;
          wait (core_rst_n && reg_rst_n);
          u_reg.ack_low_check = 1'b0;
        end
      end
      // tvalid falls at the second clk_smp edge, which the monitor sees at the third
      if (mask[RESET_SMP]) begin
        repeat (3) @(posedge clk_smp);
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

  task automatic power_up();
    #(50.0 + 50.0 * ($urandom % 100) / 100.0);
    core_rst_n = 1'b1;
    #(reset_min[RESET_REG]);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_reg.check(REG_ID, ID_VALUE, "ID");

    // The symbol timer starts first, so that the first strobe comes early in the run
    u_reg.write(REG_WIN_OPEN, 32'(win_open));
    u_reg.write(REG_WIN_CLOSE, 32'(win_close));
    smp_rst_n = 1'b1;
    smp_release_cycle = smp_cycles;

    // Only AM_INTERVAL must be written with rx and tx in reset, so the rest goes in while the lanes lock
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
    write_relay_config(1'b1);
  endtask

  task automatic bring_up();
    power_up();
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

  task automatic send_local(int antenna, fhr_section sections [$], bit bad);
    fhr_frame frame;
    frame = ecpri_frame(next_serial, $urandom_range(0, 1), 16'h1000 + 16'(antenna), 0, sections, bad);
    next_serial++;
    send_frame(frame);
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

  task automatic wait_packets(int antenna, int count);
    int target;
    target = packets_started[antenna] + count;
    while (packets_started[antenna] < target)
      @(posedge clk_smp);
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    u_reg.read(address, data);
    value = data;
  endtask

  // Next strobe on clk_smp
  function automatic longint next_strobe_cycle(int antenna);
    int symbol;
    longint length;
    symbol = packets_started[antenna] % 14;
    length = symbol == 0 ? 8896 : 8768;
    return last_packet_cycle[antenna] + length;
  endfunction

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
  int skew_bits = 0;
  real skew_floor_ns = 180.0;

  task automatic configure_test();
    int value;
    ami = 127;
    case (test_name)
      "latency": ami = 511;
      "skew", "relock", "slip": begin
        ppm = (seed % 2 == 1) ? 100 : -100;
        skew_bits = 940;
      end
      "grid": win_close = 500;
      "interval": ami = 520;
      "long": ami = 300;
      // Odd seeds draw 400 to 450 ns of skew, even seeds 120 to 180 ns, with no port offset
      "burst": begin
        ppm = 0;
        value = (seed % 2 == 1) ? $urandom_range(400, 450) : $urandom_range(120, 180);
        skew_bits = int'(value * 16.0 / rx_period);
        skew_floor_ns = 0.0;
      end
      // Lane skew of 50 to 180 ns, which moves the gaps of the reorder's output between pairs
      "short_runts": begin
        value = $urandom_range(50, 180);
        skew_bits = int'(value * 16.0 / rx_period);
        skew_floor_ns = 0.0;
      end
      "holes": begin
        ppm = 100;
        ami = 1061;
        skew_floor_ns = 0.0;
      end
      "joined": begin
        ppm = 100;
        ami = 900;
        skew_floor_ns = 0.0;
      end
      // 70.5 ns of lane skew
      "one_gap": begin
        ppm = -100;
        ami = 1360;
        skew_bits = 364;
        skew_floor_ns = 0.0;
      end
      "align_start": begin
        ppm = 0;
        ami = 136;
        skew_bits = int'(362.0 * 16.0 / tx_period);
        skew_floor_ns = 0.0;
      end
      default: ;
    endcase
    if ($value$plusargs("ppm=%d", value))
      ppm = value;
    if ($value$plusargs("ami=%d", value))
      ami = value;
    if ($value$plusargs("skew_bits=%d", value))
      skew_bits = value;
    rx_period = tx_period / (1.0 + ppm * 1.0e-6);
    if ($value$plusargs("skew_ns=%d", value))
      skew_bits = int'(value * 16.0 / rx_period);
    choose_config();
    apply_skew();

    // One PCS lane 300 bits (58 ns) ahead of the other 19
    if (test_name == "resets")
      for (int lane = 0; lane < LANES; lane++)
        if (lane != u_north.lane_map[1]) begin
          lane_delay_bits[lane] = 300;
          u_north.slip_bits[lane] = 300;
        end
  endtask

  // Lane skew
  int lane_delay_bits [LANES];

  function automatic void apply_skew();
    int order [LANES];
    int swap;
    int pick;
    for (int lane = 0; lane < LANES; lane++)
      order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      pick = $urandom_range(0, lane);
      swap = order[lane];
      order[lane] = order[pick];
      order[pick] = swap;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (skew_bits == 0)
        lane_delay_bits[lane] = 0;
      else if (lane == order[0])
        lane_delay_bits[lane] = 0;
      else if (lane == order[1])
        lane_delay_bits[lane] = skew_bits;
      else
        lane_delay_bits[lane] = $urandom_range(0, skew_bits);
      u_north.slip_bits[lane] = lane_delay_bits[lane];
    end
    if (skew_bits > 0) begin
      u_north.phys_delay[1] = 2;
      u_north.phys_delay[3] = 3;
    end
  endfunction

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

  // Delay of a PCS lane at the north pins
  function automatic real lane_time_ns(int lane);
    int physical;
    physical = lane_partition(lane);
    return lane_delay_bits[lane] * rx_period / 16.0 + u_north.phys_delay[physical] * rx_period / 80.0 +
           rx_phase[physical];
  endfunction

  function automatic int latest_lane(logic [3:0] partitions);
    int found;
    found = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (partitions[lane_partition(lane)] && (found < 0 || lane_time_ns(lane) > lane_time_ns(found)))
        found = lane;
    return found;
  endfunction

  function automatic int earliest_lane(logic [3:0] partitions);
    int found;
    found = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (partitions[lane_partition(lane)] && (found < 0 || lane_time_ns(lane) < lane_time_ns(found)))
        found = lane;
    return found;
  endfunction

  function automatic real applied_skew_ns();
    return lane_time_ns(latest_lane(4'hF)) - lane_time_ns(earliest_lane(4'hF));
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "skew": test_skew();
      "resets": test_resets();
      "registers": test_registers();
      "relock": test_relock();
      "txstart": test_txstart();
      "grid": test_grid();
      "handshake": test_handshake();
      "markers": test_markers();
      "interval": test_interval();
      "long": test_long();
      "slip": test_slip();
      "runts": test_runts();
      "frames_local": test_frames_local();
      "short_frames": test_short_frames();
      "burst": test_burst();
      "holes": test_holes();
      "padding": test_padding();
      "mac_writes": test_mac_writes();
      "short_runts": test_short_runts();
      "joined": test_joined();
      "one_gap": test_one_gap();
      "bad_marker": test_bad_marker();
      "repeat_lanes": test_repeat_lanes();
      "align_start": test_align_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // WORKLOAD
  task automatic test_workload();
    int symbols;
    longint cycles_start;
    longint rows_start;
    longint frame_rows_start;
    int inserted;
    int deleted;
    int frames;
    int value;
    int pair_wait;
    int pair_blocks;
    int prb_wait;
    int prb_taken;
    int pair_wait_later;
    int prbs_before;
    real end_to_end;
    real local_cycles;

    symbols = 1;
    void'($value$plusargs("symbols=%d", symbols));
    u_axis0.ready_percent = 95;
    u_axis1.ready_percent = 90;
    u_axis2.ready_percent = 80;
    u_axis3.ready_percent = 97;
    u_north.gap_min = 1;
    u_north.gap_max = 1;
    traffic_max_prbs = 40;
    traffic_bad_percent = 2;
    bring_up();
    u_reg.write(REG_IDLES_INSERTED, 0);
    u_reg.write(REG_IDLES_DELETED, 0);

    // Stop and clear the capacity counters
    u_reg.write(REG_PERF_CONTROL, 0);
    u_reg.write(REG_PERF_PAIR_WAIT, 0);
    u_reg.write(REG_PERF_PAIR_BLOCKS, 0);
    u_reg.write(REG_PERF_PRB_WAIT, 0);
    u_reg.write(REG_PERF_PRB_TAKEN, 0);
    u_reg.write(REG_PERF_CONTROL, 1);

    cycles_start = core_cycles;
    rows_start = u_south.data_rows;
    frame_rows_start = u_south.frame_rows;

    // Local frames back to back, so that PRBs queue at the decompressor
    prbs_before = prbs_all_local;
    for (int i = 0; i < 12 && local_safe(); i++) begin
      pace(2);
      send_frame(traffic_frame(3, 1'b0));
    end
    if (prbs_all_local - prbs_before < 100)
      fail($sformatf("only %0d PRBs in the local burst", prbs_all_local - prbs_before));

    traffic_local = 1'b1;
    traffic_run = 1'b1;
    wait_packets(0, symbols);
    repeat (1400) @(posedge clk_smp);
    traffic_run = 1'b0;
    drain(20000.0);
    u_reg.write(REG_PERF_CONTROL, 0);
    read_counter(REG_IDLES_INSERTED, inserted);
    read_counter(REG_IDLES_DELETED, deleted);
    read_counter(REG_FRAMES, frames);
    if (frames < traffic_frames && traffic_frames < 65535)
      fail($sformatf("FRAMES reads %0d after %0d frames", frames, traffic_frames));
    read_counter(REG_FCS_ERRORS, value);
    if (value != frames_bad_sent)
      fail($sformatf("FCS_ERRORS reads %0d, %0d bad frames were sent", value, frames_bad_sent));
    read_counter(REG_TX_RESTARTS, value);
    if (value != 0)
      fail($sformatf("TX_RESTARTS reads %0d", value));
    read_counter(REG_REALIGNS, value);
    if (value != 0)
      fail($sformatf("REALIGNS reads %0d", value));

    // Capacity counters
    read_counter(REG_PERF_PAIR_WAIT, pair_wait);
    read_counter(REG_PERF_PAIR_BLOCKS, pair_blocks);
    read_counter(REG_PERF_PRB_WAIT, prb_wait);
    read_counter(REG_PERF_PRB_TAKEN, prb_taken);
    $display("workload: PERF_PAIR_WAIT %0d, PERF_PAIR_BLOCKS %0d, PERF_PRB_WAIT %0d, PERF_PRB_TAKEN %0d",
             pair_wait, pair_blocks, prb_wait, prb_taken);
    if (pair_wait == 0 || pair_blocks == 0 || prb_wait == 0 || prb_taken == 0)
      fail("a capacity counter reads 0, so nothing was measured");
    else if (pair_wait < 1000 || prb_wait < 1000)
      fail("fewer than 1000 waiting cycles, too few for a capacity figure");
    if (pair_blocks > 2 * pair_wait)
      fail("PERF_PAIR_BLOCKS counts more than two blocks per waiting cycle");
    if (2 * prb_taken > prb_wait || prb_taken > prbs_all_local)
      fail($sformatf("PERF_PRB_TAKEN reads %0d, more than half its waiting cycles or the %0d local PRBs sent",
                     prb_taken, prbs_all_local));

    // The link still relays idles, so a stopped PERF_PAIR_WAIT must hold still
    #(3000.0);
    read_counter(REG_PERF_PAIR_WAIT, pair_wait_later);
    if (pair_wait_later != pair_wait)
      fail($sformatf("PERF_PAIR_WAIT moved from %0d to %0d with PERF_CONTROL at 0", pair_wait, pair_wait_later));

    // Rates over the traffic phase
    end_to_end = 1000.0 * LANES * (u_south.data_rows - rows_start) / real'(core_cycles - cycles_start);
    $display("workload: %0d frames, %0d local, %0d PRBs, %0d idles inserted, %0d deleted, %0d packets checked",
             traffic_frames, frames_local_sent, prbs_local_sent, inserted, deleted, packets_checked[0]);
    $display("FIGURE end_to_end_blocks_per_kcycle %0.1f", end_to_end);
    $display("FIGURE line_rate_blocks_per_kcycle %0.1f", 1000.0 * 80.0 * 4.0 / 66.0 / tx_period * core_period);
    if (pair_wait > 0)
      $display("FIGURE relay_blocks_per_kcycle %0.1f", 1000.0 * pair_blocks / real'(pair_wait));
    if (prb_wait > 0)
      $display("FIGURE prb_per_kcycle %0.1f", 1000.0 * prb_taken / real'(prb_wait));

    // Port-level rates, bounded by the line rate
    local_cycles = local_blocks_sent * 66.0 * rx_period / (80.0 * 4.0) / core_period;
    $display("workload: %0.1f blocks relayed per 1000 cycles at the ports, %0.1f PRBs per 1000 cycles of local line time",
             1000.0 * (LANES * (u_south.data_rows - rows_start) + deleted - inserted) / real'(core_cycles - cycles_start),
             local_cycles > 0.0 ? 1000.0 * prbs_local_sent / local_cycles : 0.0);
    if (u_axis0.packets_nonzero + u_axis1.packets_nonzero + u_axis2.packets_nonzero + u_axis3.packets_nonzero == 0)
      fail("no packet with grid data was checked");
  endtask

  // LATENCY
  task automatic test_latency();
    int frames;
    int inserted;
    int deleted;
    int positions;
    frames = 240;
    void'($value$plusargs("frames=%d", frames));
    u_north.gap_min = 1;
    u_north.gap_max = 23;
    u_north.step_start_lane = 1'b1;
    traffic_max_prbs = 3;
    bring_up();
    u_south.measure_latency = 1'b1;
    for (int i = 0; i < frames; i++) begin
      pace(1);
      send_frame(traffic_frame(i % 3 == 2 ? 2 : i % 2, 1'b0));
    end
    drain(20000.0);
    read_counter(REG_IDLES_INSERTED, inserted);
    read_counter(REG_IDLES_DELETED, deleted);
    positions = 0;
    for (int lane = 0; lane < LANES; lane++)
      positions += u_south.lane_position_seen[lane];
    $display("latency: %0d frames without a marker round, %0d with, %0d start positions, %0d idles inserted, %0d deleted",
             u_south.latency_samples, u_south.latency_marker_samples, positions, inserted, deleted);
    for (int lane = 0; lane < LANES; lane++)
      $display("latency: start block on lane %2d, worst %0.3f ns", lane, u_south.lane_position_worst[lane]);
    if (positions < LANES)
      fail($sformatf("start blocks met only %0d of the 20 lane positions", positions));
    if (inserted == 0 || deleted == 0)
      $display("note: no idle %s seen in the latency run", inserted == 0 ? "insertion" : "deletion");
    $display("FIGURE relay_latency_ps %0d", longint'(u_south.latency_worst * 1000.0));
    if (u_south.latency_marker_samples > 0)
      $display("FIGURE marker_round_latency_ps %0d", longint'(u_south.latency_marker_worst * 1000.0));
    else
      fail("no frame met a marker round");
  endtask

  // SKEW
  task automatic test_skew();
    int frames;
    int value;
    int restarts;
    int realigns;
    int overflows;
    int frame_bytes;
    frames = 210;
    frame_bytes = 0;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("frame_bytes=%d", frame_bytes));
    u_north.gap_min = 1;
    u_north.gap_max = frame_bytes > 0 ? 1 : 2;
    traffic_bad_percent = 0;
    bring_up();
    for (int i = 0; i < frames; i++) begin
      pace(2);
      // Plain frames of one length, back to back, with +frame_bytes
      if (frame_bytes > 0) begin
        send_frame(plain_frame(next_serial, 1'b0, frame_bytes, 1'b0));
        next_serial++;
      end else begin
        send_frame(traffic_frame(relay_kind(), 1'b0));
      end
    end
    drain(20000.0);
    final_checks();
    read_counter(REG_FCS_ERRORS, value);
    read_counter(REG_TX_RESTARTS, restarts);
    read_counter(REG_REALIGNS, realigns);
    if (value != 0)
      fail($sformatf("FCS_ERRORS reads %0d", value));
    overflows = u_south.frames_lost + u_south.duplicates + u_south.frames_cut + u_south.realigns +
                u_south.sync_losses + u_south.idle_restarts + restarts + realigns;
    $display("FIGURE skew_lane_skew_ps %0d", longint'(applied_skew_ns() * 1000.0));
    $display("FIGURE skew_port_offset_ppm %0d", ppm < 0 ? -ppm : ppm);
    $display("FIGURE skew_fcs_errors %0d", u_south.fcs_errors + value);
    $display("FIGURE skew_fifo_overflows %0d", overflows);
    $display("FIGURE skew_frames %0d", u_south.frames_checked);
    if (applied_skew_ns() < 180.0)
      fail("applied skew below 180 ns");
    if (u_south.frames_checked < 200)
      fail($sformatf("only %0d frames checked", u_south.frames_checked));
    if (overflows != 0)
      fail($sformatf("%0d losses, restarts or realignments in the skew run", overflows));
  endtask

  // MARKER HOLES
  // Long frames with short gaps, so that most reserve windows before a north marker hold one
  // gap. Every TX FIFO underflow restarts the south port and counts in TX_RESTARTS.
  task automatic test_holes();
    int rounds;
    int frame_bytes;
    int frame_min;
    int first_round;
    int length;
    int restarts;
    int realigns;
    int losses;
    bit mixed;
    rounds = 8;
    frame_bytes = 8995;
    frame_min = 0;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("frame_bytes=%d", frame_bytes));
    void'($value$plusargs("frame_min=%d", frame_min));
    mixed = $test$plusargs("mixed");
    u_north.gap_min = 1;
    u_north.gap_max = 2;
    void'($value$plusargs("gap_min=%d", u_north.gap_min));
    void'($value$plusargs("gap_max=%d", u_north.gap_max));
    traffic_bad_percent = 0;
    traffic_max_prbs = 106;
    bring_up();

    // Plain frames of frame_min to frame_bytes, and with +mixed also VLAN and relayed eCPRI
    // frames of up to two full sections
    first_round = u_north.rounds_made;
    while (u_north.rounds_made < first_round + rounds) begin
      pace(2);
      if (mixed && $urandom_range(0, 1) == 1) begin
        send_frame(traffic_frame($urandom_range(0, 1), 1'b0));
      end else begin
        length = frame_min > 0 ? $urandom_range(frame_min, frame_bytes) : frame_bytes;
        send_frame(plain_frame(next_serial, mixed ? $urandom_range(0, 1) : 1'b0, length, 1'b0));
        next_serial++;
      end
    end
    drain(20000.0);
    final_checks();

    read_counter(REG_TX_RESTARTS, restarts);
    read_counter(REG_REALIGNS, realigns);
    losses = u_south.frames_lost + u_south.duplicates + u_south.frames_cut + u_south.sync_losses +
             u_south.idle_restarts;
    $display("holes: %0d frames over %0d marker rounds, %0d spanning a north marker, skew %0.1f ns, %0d ppm",
             u_north.frames_sent, u_north.rounds_made - first_round, u_north.frames_spanning_marker,
             applied_skew_ns(), ppm);
    $display("holes: TX_RESTARTS %0d, REALIGNS %0d, %0d frames checked, %0d losses at the south model",
             restarts, realigns, u_south.frames_checked, losses);
    if (restarts != 0)
      fail($sformatf("TX_RESTARTS reads %0d", restarts));
    if (realigns != 0)
      fail($sformatf("REALIGNS reads %0d", realigns));
    if (losses != 0)
      fail($sformatf("%0d frames lost, cut or resent, or south restarts", losses));
    if (u_north.frames_spanning_marker == 0)
      fail("no frame spanned a north marker");
  endtask

  // FRAMES JOINED ACROSS THE MARKER RESERVE
  // From about 75 rows before each north marker round, nine frames of 1,584 bytes follow one
  // another with no idle block. Each ends in a terminate with no data byte, and the first starts
  // on an odd PCS lane, so every terminate shares its pair with the next start.
  task automatic test_joined();
    fhr_frame frame;
    int rounds;
    int first_round;
    int joined_round;
    int rows_left;
    int restarts;
    int realigns;
    int losses;
    rounds = 8;
    void'($value$plusargs("rounds=%d", rounds));
    u_north.gap_min = 1;
    u_north.gap_max = 3;
    traffic_bad_percent = 0;
    bring_up();

    first_round = u_north.rounds_made;
    joined_round = -1;
    while (u_north.rounds_made < first_round + rounds) begin
      rows_left = ami - u_north.rows_since_marker;
      if (rows_left <= 100 && joined_round != u_north.rounds_made) begin
        pace(1);
        while (ami - u_north.rows_since_marker > 75)
          @(posedge rx_clk0);
        for (int i = 0; i < 9; i++) begin
          frame = plain_frame(next_serial, 1'b0, 1584, 1'b0);
          next_serial++;
          frame.start_parity = (i == 0) ? 1 : -1;
          frame.gap_after = (i < 8) ? 0 : $urandom_range(1, 3);
          send_frame(frame);
        end
        joined_round = u_north.rounds_made;
      end
      pace(2);
      send_frame(plain_frame(next_serial, 1'b0, $urandom_range(64, 1518), 1'b0));
      next_serial++;
    end
    drain(20000.0);
    final_checks();

    read_counter(REG_TX_RESTARTS, restarts);
    read_counter(REG_REALIGNS, realigns);
    losses = u_south.frames_lost + u_south.duplicates + u_south.frames_cut + u_south.sync_losses +
             u_south.idle_restarts;
    $display("joined: %0d frames over %0d marker rounds, %0d spanning a north marker, skew %0.1f ns, %0d ppm, AM_INTERVAL %0d",
             u_north.frames_sent, u_north.rounds_made - first_round, u_north.frames_spanning_marker,
             applied_skew_ns(), ppm, ami);
    $display("joined: TX_RESTARTS %0d, REALIGNS %0d, %0d frames checked, %0d losses at the south model",
             restarts, realigns, u_south.frames_checked, losses);
    if (restarts != 0)
      fail($sformatf("TX_RESTARTS reads %0d", restarts));
    if (realigns != 0)
      fail($sformatf("REALIGNS reads %0d", realigns));
    if (losses != 0)
      fail($sformatf("%0d frames lost, cut or resent, or south restarts", losses));
    if (u_north.frames_spanning_marker == 0)
      fail("no frame spanned a north marker");
  endtask

  // ONE BOUNDARY IN THE RESERVE WINDOW
  // The north stream is laid out block by block from the first frame on. Before every north
  // marker a 911-block frame ends in the pair of the next start 66 rows before the hole, just
  // outside the reserve window. The next frame ends 26 rows before the hole with one idle block,
  // paired with the next start, and this is the only boundary in the window. A 907-block frame
  // then runs across the hole and a 368-block frame follows with no idle block. The boundary
  // moves one pair along the row each round, so that it meets every phase of the relay's pair
  // arrivals.
  //
  // From the hole on, frames follow one another with no idle block until a pause of 60 idle
  // blocks, 200 rows after it, and then frames of up to 9,600 bytes zero to two idle blocks apart
  // fill the interval. The pause comes after the south marker round, so its 20 blocks and the
  // reserve's surplus are deleted at once, down to the target. With idles in every gap they are
  // deleted only to the delete threshold, and at AM_INTERVAL 1,360 the -100 ppm drift then leaves
  // F above the insert threshold when the next window opens.
  localparam real RELAY_SLACK_BLOCKS = 1.06;
  localparam int FILL_AT_THRESHOLD = 45;     // insert threshold of 43 and two blocks of stagger swing

  fhr_frame placed_frames [$];
  longint placed_start [$];

  task automatic place_frame(int blocks, int gap, inout longint cursor);
    fhr_frame frame;
    int length;
    length = 8 * (blocks - 2) + $urandom_range(0, 7);
    if (length > 9600)
      length = 9600;
    frame = plain_frame(next_serial, 1'b0, length, 1'b0);
    next_serial++;
    frame.gap_after = gap;
    pace(2);
    send_frame(frame);
    placed_frames.push_back(frame);
    placed_start.push_back(cursor);
    cursor += blocks + gap;
  endtask

  // Frames of 600 to 1,202 blocks up to the next placed start, the last followed by last_gap idle blocks
  task automatic place_fill(inout longint cursor, input longint next_start, input int gap_max, input int last_gap);
    longint left;
    int blocks;
    int gap;
    while (cursor < next_start) begin
      left = next_start - cursor;
      gap = $urandom_range(0, gap_max);
      if (left > 2400 + last_gap) begin
        blocks = $urandom_range(600, 1202);
      end else if (left > 1202 + last_gap) begin
        blocks = (left - gap - last_gap) / 2;
      end else begin
        gap = last_gap;
        blocks = left - gap;
      end
      place_frame(blocks, gap, cursor);
    end
  endtask

  task automatic test_one_gap();
    int rounds;
    int joined_row;
    int gap_row;
    int pause_row;
    int pause_blocks;
    longint interval_blocks;
    longint cursor;
    longint hole;
    longint first_hole;
    int misplaced;
    int restarts;
    int realigns;
    int losses;
    int fcs;
    int record;
    int met;
    real worst;
    real offset;
    real south_offset;
    string south;
    rounds = 12;
    joined_row = 66;
    gap_row = 26;
    pause_row = 200;
    pause_blocks = 60;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("joined_row=%d", joined_row));
    void'($value$plusargs("gap_row=%d", gap_row));
    void'($value$plusargs("pause_row=%d", pause_row));
    void'($value$plusargs("pause_blocks=%d", pause_blocks));
    traffic_bad_percent = 0;
    hole_watch = 1'b1;
    interval_blocks = 20 * ami;
    if (interval_blocks - 20 * pause_row - pause_blocks - 20 * joined_row - 911 < 1300 ||
        20 * (pause_row - gap_row) - 907 - 368 < 1300 || gap_row >= joined_row) begin
      fail($sformatf("AM_INTERVAL %0d leaves no room for the layout", ami));
      return;
    end
    bring_up();

    // Hole m falls before data block m * interval_blocks of the north stream. The first frame
    // starts the next row, since nothing else is queued.
    @(posedge rx_clk0);
    cursor = u_north.data_blocks_sent;
    first_hole = cursor / interval_blocks + 1;
    if (first_hole * interval_blocks - 20 * joined_row - 911 - cursor < 1300)
      first_hole++;
    for (longint m = first_hole; m < first_hole + rounds; m++) begin
      hole = m * interval_blocks;
      if (m > first_hole)
        place_fill(cursor, hole - interval_blocks + 20 * pause_row, 0, pause_blocks);
      place_fill(cursor, hole - 20 * joined_row - 910, 2, $urandom_range(0, 2));
      place_frame(911, 0, cursor);
      place_frame(20 * (joined_row - gap_row) - 1 + 2 * ((m - first_hole) % 10), 1, cursor);
      place_frame(907, 0, cursor);
      place_frame(368, 0, cursor);
    end
    drain(20000.0);
    final_checks();

    misplaced = 0;
    foreach (placed_frames[i])
      if (placed_frames[i].start_block != placed_start[i]) begin
        misplaced++;
        if (misplaced <= 3)
          $display("one_gap: frame %0d started at block %0d, placed at %0d", placed_frames[i].serial,
                   placed_frames[i].start_block, placed_start[i]);
      end

    // Each hole's reserve window, found by the time the north model made the marker round
    worst = 1.0e9;
    met = 0;
    for (longint m = first_hole; m < first_hole + rounds; m++) begin
      record = -1;
      for (int r = 0; r < hole_time.size(); r++) begin
        offset = hole_time[r] - u_north.round_times[m - 1];
        if (offset >= 0.0 && offset < 2000.0)
          record = r;
      end
      if (record < 0) begin
        fail($sformatf("no reserve window seen before hole %0d", m));
        continue;
      end
      south_offset = 1.0e9;
      foreach (south_marker_times[i]) begin
        offset = south_marker_times[i] - hole_time[record];
        if ((offset < 0.0 ? -offset : offset) < (south_offset < 0.0 ? -south_offset : south_offset))
          south_offset = offset;
      end
      if (south_offset < 20000.0 && south_offset > -20000.0)
        south = $sformatf("south marker round %0.0f ns from the hole", south_offset);
      else
        south = "no south marker round within 20 us";
      $display("one_gap: hole %0d at %0.0f ns: F %0d at the window, %0d pairs inserted from F %0d, up to %0d before the hole, lowest %0d after it, relay slack %0.2f blocks, %0d slot underflows, %s",
               m, hole_time[record], window_fill[record], window_pairs[record], insert_fill[record],
               window_fill_high[record], hole_fill_low[record], hole_slack[record], hole_underflows[record],
               south);
      if (hole_slack[record] < worst)
        worst = hole_slack[record];
      if (window_fill[record] <= FILL_AT_THRESHOLD && window_pairs[record] > 0)
        met++;
    end

    read_counter(REG_TX_RESTARTS, restarts);
    read_counter(REG_REALIGNS, realigns);
    read_counter(REG_FCS_ERRORS, fcs);
    losses = u_south.frames_lost + u_south.duplicates + u_south.frames_cut + u_south.sync_losses +
             u_south.idle_restarts;
    $display("one_gap: %0d frames over %0d marker rounds, %0d spanning a north marker, skew %0.1f ns, %0d ppm, AM_INTERVAL %0d",
             u_north.frames_sent, rounds, u_north.frames_spanning_marker, applied_skew_ns(), ppm, ami);
    $display("one_gap: TX_RESTARTS %0d, REALIGNS %0d, FCS_ERRORS %0d, %0d frames checked, %0d losses and %0d FCS errors at the south model",
             restarts, realigns, fcs, u_south.frames_checked, losses, u_south.fcs_errors);
    $display("one_gap: %0d of %0d windows opened with F at the insert threshold, lowest relay slack after a hole %0.2f blocks",
             met, rounds, worst);
    if (misplaced != 0)
      fail($sformatf("%0d frames started away from their placed block", misplaced));
    if (restarts != 0)
      fail($sformatf("TX_RESTARTS reads %0d", restarts));
    if (realigns != 0)
      fail($sformatf("REALIGNS reads %0d", realigns));
    if (fcs != 0 || u_south.fcs_errors != 0)
      fail($sformatf("FCS_ERRORS reads %0d, %0d bad FCS at the south model", fcs, u_south.fcs_errors));
    if (losses != 0)
      fail($sformatf("%0d frames lost, cut or resent, or south restarts", losses));
    if (worst < RELAY_SLACK_BLOCKS)
      fail($sformatf("relay read slack after a hole %0.2f blocks, below %0.2f", worst, RELAY_SLACK_BLOCKS));
    if (2 * met < rounds)
      fail($sformatf("only %0d of %0d reserve windows opened with F at the insert threshold", met, rounds));
  endtask

  // FRAMES FROM THE ALIGNING MARKER SET
  // The north port sends idles until every PCS lane holds marker lock, and the frames follow
  // the next marker set, which is the one that aligns the port. They start two idle blocks after
  // its lane-19 marker, while the transmit side has run on inserted idles since tx_rst_n.
  task automatic test_align_start();
    fhr_section sections [$];
    fhr_section section;
    fhr_frame frame;
    logic [31:0] lock;
    logic [31:0] status;
    realtime start;
    realtime aligned_time;
    int frames;
    int restarts;
    int realigns;
    int fcs;
    int cut;
    int losses;
    frames = SYMBOL_PRBS;
    void'($value$plusargs("frames=%d", frames));
    traffic_bad_percent = 0;
    hole_watch = 1'b1;

    // One local eAxC entry
    for (int i = 1; i < 16; i++) begin
      eaxc_valid[i] = 1'b0;
      eaxc_local[i] = 1'b0;
      eaxc_match[i] = '0;
      eaxc_antenna[i] = '0;
      eaxc_forward[i] = '0;
    end

    // Frames of 10 blocks, one PRB each, queued behind the hold
    u_north.hold = 1'b1;
    for (int i = 0; i < frames; i++) begin
      section = new();
      section.section_id = i + 1;
      section.randomize_data(i % SYMBOL_PRBS, 1);
      sections.delete();
      sections.push_back(section);
      frame = ecpri_frame(next_serial, 1'b0, 16'h1000, 0, sections, 1'b0);
      next_serial++;
      frame.gap_after = 1;
      send_frame(frame);
    end
    power_up();

    // Release at the first marker set after every lane holds marker lock
    start = $realtime;
    do
      u_reg.read(REG_AM_LOCK, lock);
    while ((lock[19:0] != 20'hFFFFF || !u_south.aligned) && $realtime - start < 200000.0);
    if (lock[19:0] != 20'hFFFFF || !u_south.aligned) begin
      fail($sformatf("no marker lock on every lane after 200 us, AM_LOCK %05h, south model aligned %0d",
                     lock[19:0], u_south.aligned));
      return;
    end

    // A port that is already aligned here took an earlier set, and the frames would not follow
    // the aligning one
    u_reg.read(REG_STATUS, status);
    if (status[0]) begin
      fail("STATUS[0] already set before the release, so the frames do not follow the aligning set");
      return;
    end
    u_south.checking = 1'b1;
    u_north.release_at_marker = 1'b1;
    wait (!u_north.release_at_marker);

    // STATUS[0] must rise before the north model makes the next marker round
    do
      u_reg.read(REG_STATUS, status);
    while (!status[0] && u_north.rounds_made == u_north.release_round);
    aligned_time = $realtime;
    if (!status[0])
      fail($sformatf("the port did not align on marker round %0d, which the frames follow",
                     u_north.release_round));
    wait_aligned(100000.0);
    drain(20000.0);
    final_checks();

    read_counter(REG_TX_RESTARTS, restarts);
    read_counter(REG_REALIGNS, realigns);
    read_counter(REG_FCS_ERRORS, fcs);
    read_counter(REG_FRAMES_CUT, cut);
    losses = u_south.frames_lost + u_south.duplicates + u_south.frames_cut + u_south.sync_losses +
             u_south.idle_restarts;
    $display("align_start: skew %0.1f ns, %0d ppm, AM_INTERVAL %0d, frames after marker round %0d at %0.0f ns",
             applied_skew_ns(), ppm, ami, u_north.release_round,
             u_north.round_times[u_north.release_round - 1]);
    $display("align_start: STATUS[0] read as set at %0.0f ns", aligned_time);
    $display("align_start: TX_RESTARTS %0d, REALIGNS %0d, FCS_ERRORS %0d, FRAMES_CUT %0d",
             restarts, realigns, fcs, cut);
    $display("align_start: %0d of %0d frames checked, %0d lost, %0d cut, %0d FCS errors at the south model",
             u_south.frames_checked, frames, u_south.frames_lost, u_south.frames_cut, u_south.fcs_errors);
    if (relay_slack_low < 1.0e9)
      $display("align_start: lowest relay read slack %0.2f blocks", relay_slack_low);
    else
      $display("align_start: no relay read slack measured");
    if (restarts != 0)
      fail($sformatf("TX_RESTARTS reads %0d", restarts));
    if (realigns != 0)
      fail($sformatf("REALIGNS reads %0d", realigns));
    if (fcs != 0 || u_south.fcs_errors != 0)
      fail($sformatf("FCS_ERRORS reads %0d, %0d bad FCS at the south model", fcs, u_south.fcs_errors));
    if (losses != 0)
      fail($sformatf("%0d frames lost, cut or resent, or south restarts", losses));
    if (u_south.frames_checked != frames)
      fail($sformatf("%0d of %0d frames checked at the south model", u_south.frames_checked, frames));
  endtask

  // RESETS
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

  // Access after a reset
  task automatic first_access(logic [7:0] mask);
    logic [31:0] data;
    if (mask[RESET_REG] || mask[RESET_CORE]) begin
      u_reg.check(REG_ID, ID_VALUE, "ID after reset");
    end else begin
      u_reg.read(REG_SCRATCH, data);
    end
  endtask

  task automatic test_resets();
    logic [7:0] mask;
    logic [31:0] data;
    logic [31:0] value;

    scan_bypass();
    bring_up();
    traffic_run = 1'b1;
    #(2000.0);

    // Each reset alone
    for (int which = 0; which < 8; which++) begin
      mask = 8'(1 << which);
      #(($urandom % 1000) * 1.0);
      fork
        reset_pulse(mask);
        begin
          wait (!(&{core_rst_n, reg_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n, tx_rst_n, smp_rst_n}));
          wait (&{core_rst_n, reg_rst_n, rx_rst0_n, rx_rst1_n, rx_rst2_n, rx_rst3_n, tx_rst_n, smp_rst_n});
          first_access(mask);
        end
      join
      if (which == RESET_CORE) begin
        u_reg.check(REG_AM_INTERVAL, 32'(am_interval), "AM_INTERVAL after core_rst_n alone");
        u_reg.check(REG_WIN_CLOSE, 32'(win_close), "WIN_CLOSE after core_rst_n alone");
      end
      recover(which == RESET_CORE);
    end

    core_reset_around_round();

    // All together
    #(($urandom % 1000) * 1.0);
    reset_pulse(RESET_ALL);
    u_reg.check(REG_AM_INTERVAL, 32'd16383, "AM_INTERVAL after every reset");
    u_reg.check(REG_WIN_CLOSE, 32'd74, "WIN_CLOSE after every reset");
    recover(1'b1);
    #(2000.0);
    traffic_run = 1'b0;
    drain(20000.0);
    check_counters_clean();
  endtask

  // CORE RESET AROUND A MARKER ROUND
  // The receive resets stay high, so the lanes keep marker lock. A positive lead releases the
  // reset that long before the leading lane's round starts at the north pins, and the port must
  // align on that round. With -68 and -72 the reset falls just after the leading lane's marker
  // and ends before the other lanes' markers, so the round is incomplete. In every case no marker
  // comes early or late at the pins, so REALIGNS must read 0 a round later. +core_round_lead=NS
  // replaces the three leads with one.
  task automatic core_reset_around_round();
    int lane;
    int count;
    int value;
    real round_ns;
    realtime round_start;
    logic [31:0] status;
    logic [31:0] realigns;
    real leads [$];

    leads = '{10.0, -68.0, -72.0};
    if ($value$plusargs("core_round_lead=%d", value))
      leads = '{real'(value)};
    round_ns = (am_interval + 1) * 66.0 / 16.0 * rx_period;
    lane = u_north.lane_map[1];
    traffic_run = 1'b0;
    disturb_begin();
    foreach (leads[i]) begin
      count = u_north.markers_sent[lane];
      wait (u_north.markers_sent[lane] != count);
      round_start = $realtime + round_ns;
      #(round_start - leads[i] - reset_min[RESET_CORE] - $realtime);
      grid_disturbed();
      core_rst_n = 1'b0;
      #(reset_min[RESET_CORE]);
      core_rst_n = 1'b1;

      // Past the 512-cycle window, well before the next round
      #(round_start + 700.0 - $realtime);
      u_reg.read(REG_STATUS, status);
      if (leads[i] >= 0.0 && !status[0])
        fail($sformatf("core_rst_n alone released %0.1f ns before a marker round, STATUS %08h %0.0f ns after the round",
                       leads[i], status, $realtime - round_start));

      // Past the next round
      #(round_start + round_ns + 700.0 - $realtime);
      u_reg.read(REG_REALIGNS, realigns);
      u_reg.read(REG_STATUS, status);
      if (realigns != 0 || !status[0])
        fail($sformatf("core_rst_n alone released %0.1f ns before a marker round, REALIGNS %0d, STATUS %08h a round later",
                       leads[i], realigns, status));
    end
    recover(1'b1);
  endtask

  task automatic check_counters_clean();
    logic [31:0] data;
    for (int i = 0; i < LANES; i++) begin
      u_reg.read(REG_BIP_ERRORS + 12'(i), data);
      if (data != 0)
        fail($sformatf("BIP_ERRORS[%0d] reads %0d", i, data));
    end
  endtask

  // SCAN MODE
  // With scan_mode high every reset synchronizer passes its raw port. The register port then
  // leaves core_rst_n two clk_reg edges sooner, which shows in the first access after the release.
  // The rest of the path is the same in both modes, since clk_reg is a whole number of core periods.
  task automatic first_access_latency(bit scan, output realtime latency);
    realtime release_time;
    scan_mode = scan;
    core_rst_n = 1'b0;
    #(reset_min[RESET_CORE] + 100.0);
    @(posedge clk_reg);
    #(1.0);
    core_rst_n = 1'b1;
    release_time = $realtime;
    fork
      u_reg.check(REG_ID, ID_VALUE, scan ? "ID in scan mode" : "ID");
      begin
        @(posedge reg_ack);
        latency = $realtime - release_time;
      end
    join
  endtask

  task automatic scan_bypass();
    realtime functional;
    realtime bypassed;
    #(reset_min[RESET_REG]);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    first_access_latency(1'b0, functional);
    first_access_latency(1'b1, bypassed);
    scan_mode = 1'b0;
    $display("resets: first access answered %0.1f ns after core_rst_n, %0.1f ns in scan mode", functional,
             bypassed);
    if (functional - bypassed < 0.99 * 2.0 * reg_period || functional - bypassed > 1.01 * 2.0 * reg_period)
      fail("scan mode does not bypass the reset synchronizers of the register port by two clk_reg edges");
  endtask

  // REGISTERS
  task automatic check_rw(logic [11:0] address, logic [31:0] mask_bits, string name);
    logic [31:0] pattern;
    for (int i = 0; i < 2; i++) begin
      pattern = i == 0 ? 32'hFFFF_FFFF : $urandom;
      u_reg.write(address, pattern);
      u_reg.check(address, pattern & mask_bits, name);
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [$];
    int value;
    int frames_before;
    int local_before;
    fhr_frame frame;
    fhr_section sections [$];
    realtime released;

    // Reset values
    #(100.0);
    core_rst_n = 1'b1;
    #(reset_min[RESET_REG]);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_reg.check(REG_ID, ID_VALUE, "ID");
    u_reg.check(REG_SCRATCH, 32'h0, "SCRATCH reset");
    u_reg.check(REG_AM_INTERVAL, 32'd16383, "AM_INTERVAL reset");
    u_reg.check(REG_DEST_MAC_HI, 32'h0, "DEST_MAC_HI reset");
    u_reg.check(REG_DEST_MAC_LO, 32'h0, "DEST_MAC_LO reset");
    u_reg.check(REG_SRC_MAC_HI, 32'h0, "SRC_MAC_HI reset");
    u_reg.check(REG_SRC_MAC_LO, 32'h0, "SRC_MAC_LO reset");
    u_reg.check(REG_WIN_OPEN, 32'h0, "WIN_OPEN reset");
    u_reg.check(REG_WIN_CLOSE, 32'd74, "WIN_CLOSE reset");
    u_reg.read(REG_STATUS, data);
    if (data[1:0] != 2'b00 || data[31:3] != 0)
      fail($sformatf("STATUS reads %08h with rx and tx in reset", data));
    u_reg.check(REG_BLOCK_LOCK, 32'h0, "BLOCK_LOCK reset");
    u_reg.check(REG_AM_LOCK, 32'h0, "AM_LOCK reset");
    for (int i = 0; i < LANES; i++)
      u_reg.check(REG_BIP_ERRORS + 12'(i), 32'h0, "BIP_ERRORS reset");
    for (logic [11:0] address = REG_FRAMES; address <= REG_SYMBOLS_MUTED; address++)
      u_reg.check(address, 32'h0, "counter reset");
    for (logic [11:0] address = REG_PERF_PAIR_WAIT; address <= REG_PERF_PRB_TAKEN; address++)
      u_reg.check(address, 32'h0, "capacity counter reset");
    u_reg.check(REG_PERF_CONTROL, 32'h1, "PERF_CONTROL reset");
    for (int i = 0; i < 32; i++)
      u_reg.check(REG_EAXC + 12'(i), 32'h0, "eAxC table reset");

    check_rw(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    check_rw(REG_AM_INTERVAL, 32'h0000_3FFF, "AM_INTERVAL");
    check_rw(REG_DEST_MAC_HI, 32'h0000_FFFF, "DEST_MAC_HI");
    check_rw(REG_DEST_MAC_LO, 32'hFFFF_FFFF, "DEST_MAC_LO");
    check_rw(REG_SRC_MAC_HI, 32'h0000_FFFF, "SRC_MAC_HI");
    check_rw(REG_SRC_MAC_LO, 32'hFFFF_FFFF, "SRC_MAC_LO");
    check_rw(REG_WIN_OPEN, 32'h0000_3FFF, "WIN_OPEN");
    check_rw(REG_WIN_CLOSE, 32'h0000_3FFF, "WIN_CLOSE");
    check_rw(REG_PERF_CONTROL, 32'h0000_0001, "PERF_CONTROL");
    u_reg.write(REG_PERF_CONTROL, 32'h0);
    u_reg.check(REG_PERF_CONTROL, 32'h0, "PERF_CONTROL cleared");
    u_reg.write(REG_PERF_CONTROL, 32'h1);

    // The symbol timer starts here, so that the packet with the reference grid plays soon after link-up
    u_reg.write(REG_WIN_OPEN, 32'(win_open));
    u_reg.write(REG_WIN_CLOSE, 32'(win_close));
    smp_rst_n = 1'b1;
    smp_release_cycle = smp_cycles;
    for (int i = 0; i < 32; i++)
      u_reg.write(REG_EAXC + 12'(i), i % 3 == 0 ? 32'hFFFF_FFFF : $urandom);
    for (int i = 0; i < 32; i++) begin
      u_reg.read(REG_EAXC + 12'(i), data);
      if (i % 3 == 0 && data != (i % 2 == 0 ? 32'h8000_FFFF : 32'h8003_FFFF))
        fail($sformatf("eAxC table word %0d reads %08h after writing all ones", i, data));
      if (i % 2 == 0 && data[30:16] != 0 || i % 2 == 1 && data[30:18] != 0)
        fail($sformatf("eAxC table word %0d reads %08h, unused bits set", i, data));
    end

    // Read-only registers ignore writes
    u_reg.write(REG_ID, 32'h0);
    u_reg.check(REG_ID, ID_VALUE, "ID after a write");
    u_reg.write(REG_BLOCK_LOCK, 32'hFFFF_FFFF);
    u_reg.check(REG_BLOCK_LOCK, 32'h0, "BLOCK_LOCK after a write");
    u_reg.write(REG_AM_LOCK, 32'hFFFF_FFFF);
    u_reg.check(REG_AM_LOCK, 32'h0, "AM_LOCK after a write");
    u_reg.write(REG_STATUS, 32'hFFFF_FFFF);
    u_reg.read(REG_STATUS, data);
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS reads %08h after a write", data));

    // Unmapped addresses
    u_reg.write(REG_SCRATCH, 32'h600D_F00D);
    unmapped = '{12'h003, 12'h00A, 12'h00F, 12'h013, 12'h01F, 12'h034, 12'h03F, 12'h04B, 12'h055, 12'h0FF, 12'h120,
                 12'h200, 12'h7FF, 12'hFFF};
    foreach (unmapped[i]) begin
      u_reg.write(unmapped[i], 32'hFFFF_FFFF);
      u_reg.check(unmapped[i], 32'h0, "unmapped address");
    end
    u_reg.check(REG_SCRATCH, 32'h600D_F00D, "SCRATCH after writes to unmapped addresses");

    // Link up
    link_clocks(1'b1);
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
    released = $realtime;

    // No lane can lock within 64 blocks of the release, so the lock registers must read 0 once the
    // receive reset has passed both synchronizers
    #(20.0);
    u_reg.check(REG_BLOCK_LOCK, 32'h0, "BLOCK_LOCK before lock");
    u_reg.check(REG_AM_LOCK, 32'h0, "AM_LOCK before lock");
    if ($realtime - released > 64.0 * 66.0 * rx_period / 16.0)
      fail($sformatf("lock reads took %0.1f ns after the release, too long to be sure of the result",
                     $realtime - released));
    wait_aligned(200000.0);
    #(2000.0);
    u_south.checking = 1'b1;
    u_axis0.checking = 1'b1;
    u_axis1.checking = 1'b1;
    u_axis2.checking = 1'b1;
    u_axis3.checking = 1'b1;
    u_reg.check(REG_BLOCK_LOCK, 32'h000F_FFFF, "BLOCK_LOCK when aligned");
    u_reg.check(REG_AM_LOCK, 32'h000F_FFFF, "AM_LOCK when aligned");
    u_reg.read(REG_STATUS, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS reads %08h when aligned", data));

    // Reference model case, then the bench's own table
    send_vectors();
    write_relay_config(1'b0);

    // Counters and clear on write
    for (logic [11:0] address = REG_FRAMES; address <= REG_SYMBOLS_MUTED; address++)
      u_reg.write(address, 32'h1234);
    read_counter(REG_FRAMES, frames_before);
    for (int i = 0; i < 30; i++) begin
      pace(2);
      send_frame(traffic_frame(i % 5 == 3 ? 4 : i % 5, i % 6 == 5));
    end
    drain(20000.0);
    read_counter(REG_FRAMES, value);
    if (value != frames_before + 30)
      fail($sformatf("FRAMES went from %0d to %0d over 30 frames", frames_before, value));
    read_counter(REG_FCS_ERRORS, value);
    if (value != 5)
      fail($sformatf("FCS_ERRORS reads %0d after 5 bad frames", value));
    u_reg.write(REG_FRAMES, 32'hFFFF_FFFF);
    u_reg.check(REG_FRAMES, 32'h0, "FRAMES after a write");
    u_reg.write(REG_FCS_ERRORS, 32'h0);
    u_reg.check(REG_FCS_ERRORS, 32'h0, "FCS_ERRORS after a write");
    read_counter(REG_FRAMES_LOCAL, local_before);
    sections.delete();
    sections.push_back(random_section(4));
    while (!local_safe())
      @(posedge clk_smp);
    send_local(2, sections, 1'b0);
    drain(20000.0);
    read_counter(REG_FRAMES_LOCAL, value);
    if (value != local_before + 1)
      fail($sformatf("FRAMES_LOCAL went from %0d to %0d over one local frame", local_before, value));
    check_counters_clean();

    // Table and MAC changes
    cfg_dest_mac = 48'h0A_0B_0C_0D_0E_0F;
    cfg_src_mac = 48'h10_20_30_40_50_60;
    eaxc_forward[4] = 16'hBEEF;
    eaxc_valid[5] = 1'b0;
    eaxc_valid[9] = 1'b1;
    u_reg.write(REG_DEST_MAC_HI, {16'h0, cfg_dest_mac[47:32]});
    u_reg.write(REG_DEST_MAC_LO, cfg_dest_mac[31:0]);
    u_reg.write(REG_SRC_MAC_HI, {16'h0, cfg_src_mac[47:32]});
    u_reg.write(REG_SRC_MAC_LO, cfg_src_mac[31:0]);
    u_reg.write(REG_EAXC + 12'd9, {1'b0, 15'h0, eaxc_forward[4]});
    u_reg.write(REG_EAXC + 12'd10, {1'b0, 15'h0, eaxc_match[5]});
    u_reg.write(REG_EAXC + 12'd18, {1'b1, 15'h0, eaxc_match[9]});

    // Static values written while their consumers run are ignored
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval + 1));
    u_reg.write(REG_WIN_CLOSE, 32'(win_close + 8));
    u_reg.check(REG_AM_INTERVAL, 32'(am_interval), "AM_INTERVAL after a write with the lanes running");
    u_reg.check(REG_WIN_CLOSE, 32'(win_close), "WIN_CLOSE after a write with the symbol timer running");
    #(200.0);
    for (int i = 0; i < 16; i++) begin
      sections.delete();
      sections.push_back(random_section(2));
      frame = ecpri_frame(next_serial, i % 2, i < 4 ? 16'h3004 : (i < 8 ? 16'h3005 : (i < 12 ? 16'h6000 : 16'h3006)),
                          0, sections, 1'b0);
      next_serial++;
      pace(2);
      send_frame(frame);
    end
    drain(20000.0);
    wait_vector_grid();
  endtask

  // REFERENCE MODEL VECTORS
  logic [31:0] vector_regs [64];
  logic [7:0] vector_in [8192];
  logic [7:0] vector_out [8192];
  logic [31:0] vector_grid [4 * GRID_ELEMENTS];
  logic [31:0] vector_counters [64];
  int vector_packet [4];

  // Frames of a vector file, from a 2-byte length to the length 0 at the end
  function automatic int vector_frame(const ref logic [7:0] memory [8192], inout int index,
                                      ref byte unsigned data [$]);
    int length;
    data.delete();
    if (index + 2 > 8192)
      return 0;
    length = {memory[index], memory[index + 1]};
    if (length == 0 || index + 2 + length > 8192)
      return 0;
    for (int i = 0; i < length; i++)
      data.push_back(memory[index + 2 + i]);
    index += 2 + length;
    return length;
  endfunction

  // Table words that the case leaves out go back to their reset value first, since the mask checks filled them
  task automatic send_vectors();
    fhr_frame frames [$];
    fhr_frame frame;
    fhr_grid grid;
    byte unsigned data [$];
    int index_in;
    int index_out;
    int value;
    int last;
    bit listed [32];
    realtime start;

    $readmemh("tests/cases/model_regs.hex", vector_regs);
    $readmemh("tests/cases/model_frames_in.hex", vector_in);
    $readmemh("tests/cases/model_frames_out.hex", vector_out);
    $readmemh("tests/cases/model_grid.hex", vector_grid);
    $readmemh("tests/cases/model_counters.hex", vector_counters);

    // Register writes
    last = -1;
    for (int i = 0; i < 32 && last < 0; i++)
      if (vector_regs[2 * i] == 32'hFFF)
        last = i;
      else if (vector_regs[2 * i] >= REG_EAXC && vector_regs[2 * i] < REG_EAXC + 32)
        listed[vector_regs[2 * i] - REG_EAXC] = 1'b1;
    if (last <= 0)
      fail("model_regs.hex holds no writes or no end mark");
    for (int i = 0; i < 32; i++)
      if (!listed[i])
        u_reg.write(REG_EAXC + 12'(i), 32'h0);
    for (int i = 0; i < last; i++)
      u_reg.write(12'(vector_regs[2 * i]), vector_regs[2 * i + 1]);

    // Frames in and out
    index_in = 0;
    index_out = 0;
    while (vector_frame(vector_in, index_in, data) > 0) begin
      frame = new();
      frame.serial = frames.size();
      frame.bytes = data;
      if (vector_frame(vector_out, index_out, data) == 0)
        break;
      frame.expected = data;
      frames.push_back(frame);
    end
    if (frames.size() < 12 || vector_frame(vector_out, index_out, data) != 0)
      fail($sformatf("model_frames_in.hex and model_frames_out.hex do not hold the same 12 or more frames (%0d read)",
                     frames.size()));

    // All local sections in one window, expected in the packet after the swap
    while (!local_safe())
      @(posedge clk_smp);
    for (int a = 0; a < 4; a++) begin
      vector_packet[a] = packets_started[a];
      grid = grid_of(a, vector_packet[a]);
      grid.written = 1'b1;
      for (int e = 0; e < GRID_ELEMENTS; e++)
        grid.element[e] = vector_grid[a * GRID_ELEMENTS + e];
    end
    foreach (frames[i]) begin
      pace(2);
      u_south.vector_frames.push_back(frames[i]);
      u_north.send(frames[i]);
    end
    start = $realtime;
    while ((u_north.backlog() > 0 || u_south.vector_frames.size() > 0) && $realtime - start < 20000.0)
      #(100.0);
    if (u_south.vector_frames.size() > 0)
      fail($sformatf("%0d vector frames never left the south port", u_south.vector_frames.size()));
    u_south.vector_frames.delete();
    #(500.0);

    // Counters from reset
    last = -1;
    for (int i = 0; i < 32 && last < 0; i++)
      if (vector_counters[2 * i] == 32'hFFF) begin
        last = i;
      end else begin
        read_counter(12'(vector_counters[2 * i]), value);
        if (value != vector_counters[2 * i + 1])
          fail($sformatf("counter %03h reads %0d after the vector frames, model_counters.hex gives %0d",
                         vector_counters[2 * i], value, vector_counters[2 * i + 1]));
      end
    if (last <= 0)
      fail("model_counters.hex holds no counters or no end mark");
    $display("[%0t] registers: %0d vector frames checked at the south port, grid expected in packets %0d %0d %0d %0d",
             $time, u_south.vector_checked, vector_packet[0], vector_packet[1], vector_packet[2], vector_packet[3]);
    if (u_south.vector_checked != frames.size())
      fail($sformatf("only %0d of %0d vector frames matched", u_south.vector_checked, frames.size()));
  endtask

  task automatic wait_vector_grid();
    realtime start;
    start = $realtime;
    for (int a = 0; a < 4; a++)
      while (packets_checked[a] <= vector_packet[a] && $realtime - start < 60000.0)
        @(posedge clk_smp);
    for (int a = 0; a < 4; a++)
      if (packets_checked[a] <= vector_packet[a])
        fail($sformatf("antenna %0d: the packet with the vector grid never played", a));
  endtask

  // RELOCK
  task automatic test_relock();
    int lane;
    int physical;
    int value;
    bring_up();
    traffic_run = 1'b1;
    #(1000.0);

    // Bit slip on one lane
    lane = 3;
    disturb_begin();
    u_north.slip_bits[lane] += 1;
    #(2000.0);
    traffic_run = 1'b0;
    wait_aligned(100000.0);
    disturb_finish();
    traffic_run = 1'b1;
    #(1000.0);
    read_counter(REG_REALIGNS, value);
    if (value == 0)
      fail("REALIGNS did not count the lost lane");

    // Lane reset, first marker late
    for (int position = 0; position < LANES; position++)
      if (u_north.lane_map[position] == lane)
        physical = position / 5;
    disturb_begin();
    traffic_run = 1'b0;
    drive_resets(8'(1 << (1 + physical)), 1'b0);
    #(reset_min[1 + physical]);
    drive_resets(8'(1 << (1 + physical)), 1'b1);
    wait (u_north.rows_since_marker == 0);
    #(200.0);
    u_north.corrupt_markers[lane] = 1;
    wait_aligned(100000.0);
    disturb_finish();
    traffic_run = 1'b1;
    #(1000.0);
    deskew_cases();
    marker_cases();
    near_marker_cases();
    header_cases();
    drop_cases();
    bad_marker_rounds();
    if (u_south.frames_checked < 150)
      fail($sformatf("only %0d frames checked", u_south.frames_checked));
  endtask

  // LANE SLIP
  // Time from a marker leaving the north model to STATUS read back: the marker's 66 bits, the
  // lane partition, the deskew, the status synchronizer and one register read.
  localparam real STATUS_LATENCY_NS = 400.0;

  task automatic test_slip();
    int lane;
    bring_up();
    traffic_run = 1'b1;
    #(1000.0);
    $display("slip: AM_INTERVAL %0d, skew %0.1f ns", am_interval, applied_skew_ns());
    lane = $urandom_range(0, LANES - 1);
    slip_case(lane, 1'b0);
    slip_case((lane + 7) % LANES, 1'b1);
    marker_error_case((lane + 11) % LANES);
    traffic_run = 1'b0;
    drain(20000.0);
    if (u_south.frames_checked < 100)
      fail($sformatf("only %0d frames checked", u_south.frames_checked));
  endtask

  // One data block of one lane dropped or sent twice, a third of an interval after a marker
  task automatic slip_case(int lane, bit repeated);
    string what;
    int realigns;
    int value;
    int marker;
    logic [31:0] status;
    realtime slip_start;
    realtime marker_time;
    realtime down_time;
    realtime up_time;
    real interval_ns;
    real limit_ns;

    what = repeated ? "repeated block" : "dropped block";
    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    read_counter(REG_REALIGNS, realigns);
    u_reg.read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS.aligned low before the %s", what));

    marker = u_north.markers_sent[lane];
    wait (u_north.markers_sent[lane] > marker);
    #(interval_ns / 3.0);
    disturb_begin();
    slip_start = $realtime;
    if (repeated)
      u_north.repeat_blocks[lane] = 1;
    else
      u_north.drop_blocks[lane] = 1;

    marker_time = 0.0;
    down_time = 0.0;
    up_time = 0.0;
    fork
      begin
        wait (u_north.drop_blocks[lane] == 0 && u_north.repeat_blocks[lane] == 0);
        marker = u_north.slip_marker[lane];
        wait (u_north.markers_sent[lane] > marker);
        marker_time = $realtime;
      end
      while (up_time == 0.0 && $realtime - slip_start < 8.0 * interval_ns) begin
        u_reg.read(REG_STATUS, status);
        if (!status[0] && down_time == 0.0) begin
          down_time = $realtime;
          read_counter(REG_REALIGNS, value);
          if (value != realigns + 1)
            fail($sformatf("REALIGNS reads %0d as STATUS.aligned falls after the %s, expected %0d", value,
                           what, realigns + 1));
        end else if (status[0] && down_time != 0.0) begin
          up_time = $realtime;
        end
      end
    join

    $display("slip: %s on lane %0d at %0.0f ns, its next marker %0.0f ns later; STATUS.aligned read low %0.0f ns and high again %0.0f ns after that marker",
             what, lane, slip_start, marker_time - u_north.slip_time[lane], down_time - marker_time,
             up_time - marker_time);
    limit_ns = interval_ns + applied_skew_ns() + STATUS_LATENCY_NS;
    if (down_time == 0.0)
      fail($sformatf("STATUS.aligned stayed high for %0.0f ns after the %s", 8.0 * interval_ns, what));
    else if (down_time > marker_time + STATUS_LATENCY_NS)
      fail($sformatf("STATUS.aligned fell %0.0f ns after lane %0d's next marker following the %s, limit %0.0f ns",
                     down_time - marker_time, lane, what, STATUS_LATENCY_NS));
    if (down_time != 0.0 && up_time == 0.0)
      fail($sformatf("no alignment within %0.0f ns of the %s", 8.0 * interval_ns, what));
    else if (up_time > marker_time + limit_ns)
      fail($sformatf("alignment back %0.0f ns after lane %0d's next marker following the %s, limit %0.0f ns",
                     up_time - marker_time, lane, what, limit_ns));

    wait_aligned(4.0 * interval_ns);
    disturb_finish();
    #(1000.0 + interval_ns);
    check_realigns(realigns + 1, $sformatf("after the %s", what));
  endtask

  // Three bit errors, in three of the six code bytes of one marker
  task automatic marker_error_case(int lane);
    int realigns;
    int marker;
    logic [31:0] status;
    real interval_ns;

    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    read_counter(REG_REALIGNS, realigns);
    marker = u_north.markers_sent[lane];
    wait (u_north.markers_sent[lane] > marker);
    #(interval_ns / 3.0);
    u_north.marker_flips[lane] = (66'(1) << 5) | (66'(1) << 19) | (66'(1) << 52);
    wait (u_north.marker_flips[lane] == '0);
    marker = u_north.markers_sent[lane];
    while (u_north.markers_sent[lane] < marker + 3) begin
      u_reg.read(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("STATUS.aligned low after a marker with three bit errors on lane %0d", lane));
    end
    check_am_lock(lane, 1'b1, "after a marker with three bit errors");
    check_realigns(realigns, "after a marker with three bit errors");
    $display("slip: marker with three bit errors on lane %0d kept alignment", lane);
  endtask

  // REPEATED BLOCK ON EVERY LANE
  // One lane at a time, so that every slot of every partition has to find the repeat on its own
  task automatic test_repeat_lanes();
    int lane;
    int errors_before;
    string missed;
    bring_up();
    traffic_run = 1'b1;
    #(1000.0);
    $display("repeat_lanes: AM_INTERVAL %0d, skew %0.1f ns", am_interval, applied_skew_ns());
    missed = "";
    for (int position = 0; position < LANES; position++) begin
      lane = u_north.lane_map[position];
      errors_before = errors;
      slip_case(lane, 1'b1);
      if (errors != errors_before)
        missed = {missed, $sformatf(" %0d (slot %0d)", lane, lane_status_bit(lane))};
    end
    $display("repeat_lanes: repeated block missed on lanes:%s", missed == "" ? " none" : missed);
    traffic_run = 1'b0;
    drain(20000.0);
    if (u_south.frames_checked < 100)
      fail($sformatf("only %0d frames checked", u_south.frames_checked));
  endtask

  // Three bad markers in a row on all 20 lanes at once, then a good one. Every slot meets a cycle
  // with no block from its gearbox just before each marker, which must not count as a failing
  // marker.
  task automatic bad_marker_rounds();
    int marker [LANES];
    int realigns;
    logic [31:0] status;
    logic [31:0] lock;
    string lost;

    traffic_run = 1'b1;
    read_counter(REG_REALIGNS, realigns);
    wait_marker(0, u_north.markers_sent[0] + 1);
    for (int lane = 0; lane < LANES; lane++) begin
      marker[lane] = u_north.markers_sent[lane];
      u_north.corrupt_markers[lane] = 3;
    end

    status = 32'h1;
    for (int lane = 0; lane < LANES; lane++)
      while (u_north.markers_sent[lane] < marker[lane] + 4 && status[0])
        u_reg.read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS.aligned low after three bad markers on every lane");
    for (int lane = 0; lane < LANES; lane++)
      wait (u_north.markers_sent[lane] >= marker[lane] + 4);
    #(500.0);
    u_reg.read(REG_AM_LOCK, lock);
    lost = "";
    for (int lane = 0; lane < LANES; lane++)
      if (!lock[lane_status_bit(lane)])
        lost = {lost, $sformatf(" %0d (slot %0d)", lane, lane_status_bit(lane))};
    if (lost != "")
      fail($sformatf("AM_LOCK reads %05h after three bad markers and a good one on every lane, lost on lanes:%s",
                     lock, lost));
    check_realigns(realigns, "after three bad markers on every lane");
    $display("relock: three bad markers on every lane, AM_LOCK %05h", lock);
    traffic_run = 1'b0;
    drain(20000.0);
  endtask

  // BAD MARKERS
  // A marker replaced by a block that resembles no marker is removed at its position and counts
  // one failing marker. Its bits are not those that the next marker's BIP3 covers.
  task automatic test_bad_marker();
    int lane;
    int marker;
    int realigns;
    int fcs_errors;
    real interval_ns;
    bring_up();
    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    traffic_run = 1'b1;
    #(1000.0);
    $display("bad_marker: AM_INTERVAL %0d, skew %0.1f ns", am_interval, applied_skew_ns());
    lane = $urandom_range(0, LANES - 1);
    bad_marker_case(lane, IDLE_BLOCK, 1, "idle block");
    bad_marker_case((lane + 9) % LANES, data_block({$urandom, $urandom}), 1, "data block");
    bad_marker_case((lane + 13) % LANES, IDLE_BLOCK, 3, "idle block");

    traffic_run = 1'b0;
    drain(20000.0);
    read_counter(REG_REALIGNS, realigns);
    read_counter(REG_FCS_ERRORS, fcs_errors);
    $display("bad_marker: REALIGNS %0d, FCS_ERRORS %0d, south %0d frames checked, %0d bad FCS, %0d lost, %0d cut",
             realigns, fcs_errors, u_south.frames_checked, u_south.fcs_errors, u_south.frames_lost,
             u_south.frames_cut);
    if (realigns != 0)
      fail($sformatf("REALIGNS reads %0d after the bad markers, expected 0", realigns));
    if (fcs_errors != 0 || u_south.fcs_errors != 0)
      fail($sformatf("FCS_ERRORS reads %0d and the south model saw %0d bad FCS", fcs_errors, u_south.fcs_errors));
    if (u_south.frames_lost != 0 || u_south.frames_cut != 0)
      fail($sformatf("%0d frames lost and %0d cut", u_south.frames_lost, u_south.frames_cut));
    if (u_south.frames_checked < 100)
      fail($sformatf("only %0d frames checked", u_south.frames_checked));

    // The fourth in a row loses marker lock
    lane = (lane + 17) % LANES;
    traffic_run = 1'b1;
    marker = u_north.markers_sent[lane];
    wait (u_north.markers_sent[lane] > marker);
    #(interval_ns / 3.0);
    marker = u_north.markers_sent[lane];
    disturb_begin();
    for (int i = 0; i < 4; i++)
      swap_marker(lane, IDLE_BLOCK);
    wait_marker(lane, marker + 4);
    check_am_lock(lane, 1'b0, "after four idle blocks in place of its markers");
    traffic_run = 1'b0;
    wait_aligned(100000.0);
    disturb_finish();
    read_counter(REG_REALIGNS, realigns);
    if (realigns != 1)
      fail($sformatf("REALIGNS reads %0d after a marker lock loss, expected 1", realigns));
  endtask

  // Next marker of a PCS lane sent as the given block
  task automatic swap_marker(int lane, logic [65:0] block);
    u_north.marker_swap[lane] = block;
    u_north.marker_swap_armed[lane] = 1'b1;
    wait (!u_north.marker_swap_armed[lane]);
  endtask

  task automatic bad_marker_case(int lane, logic [65:0] block, int count, string what);
    int marker;
    int realigns;
    int realigns_after;
    int bip_before;
    int bip_after;
    int bip_expected;
    logic [11:0] bip_address;
    logic [31:0] status;
    real interval_ns;

    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    bip_address = REG_BIP_ERRORS + 12'(lane_status_bit(lane));
    read_counter(REG_REALIGNS, realigns);
    read_counter(bip_address, bip_before);
    marker = u_north.markers_sent[lane];
    wait (u_north.markers_sent[lane] > marker);
    #(interval_ns / 3.0);
    for (int i = 0; i < count; i++)
      swap_marker(lane, block);
    bip_expected = block_bip(block) != block_bip(u_north.marker_swapped[lane]);

    // Until two good markers have followed
    marker = u_north.markers_sent[lane];
    status = 32'h1;
    while (u_north.markers_sent[lane] < marker + 3 && status[0])
      u_reg.read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS.aligned low after %0d %s in place of lane %0d's marker", count, what, lane));
    wait (u_north.markers_sent[lane] >= marker + 3);
    #(500.0);
    check_am_lock(lane, 1'b1, $sformatf("after %0d %s in place of its marker", count, what));
    check_realigns(realigns, $sformatf("after %0d %s in place of lane %0d's marker", count, what, lane));
    read_counter(bip_address, bip_after);
    read_counter(REG_REALIGNS, realigns_after);
    if (bip_after - bip_before != bip_expected)
      fail($sformatf("BIP_ERRORS of lane %0d went from %0d to %0d, expected %0d more", lane, bip_before,
                     bip_after, bip_expected));
    $display("bad_marker: %0d %s in place of lane %0d's marker; REALIGNS %0d, BIP_ERRORS +%0d",
             count, what, lane, realigns_after, bip_after - bip_before);
  endtask

  // MARKER LOCK
  task automatic wait_marker(int lane, int count);
    wait (u_north.markers_sent[lane] >= count);
    #(500.0);
  endtask

  task automatic check_am_lock(int lane, bit expected, string what);
    logic [31:0] lock;
    u_reg.read(REG_AM_LOCK, lock);
    if (lock[lane_status_bit(lane)] != expected)
      fail($sformatf("AM_LOCK reads %05h %s on lane %0d", lock, what, lane));
  endtask

  // A spoiled marker, one code byte inverted, is still removed at its position. Its bits also
  // spoil the BIP carried by the next marker, since BIP3 covers the previous marker.
  task automatic marker_cases();
    int lane;
    int marker;
    int realigns;
    int value;
    logic [11:0] bip_address;

    lane = u_north.lane_map[11];
    bip_address = REG_BIP_ERRORS + 12'(lane_status_bit(lane));
    traffic_run = 1'b1;
    #(1000.0);
    read_counter(REG_REALIGNS, realigns);
    u_reg.write(bip_address, 0);

    // Three bad markers in a row keep the lock
    marker = u_north.markers_sent[lane];
    wait_marker(lane, marker + 1);
    u_north.corrupt_markers[lane] = 3;
    wait_marker(lane, marker + 4);
    check_am_lock(lane, 1'b1, "after three bad markers");
    wait_marker(lane, marker + 5);
    check_am_lock(lane, 1'b1, "after three bad markers and a good one");
    read_counter(REG_REALIGNS, value);
    if (value != realigns)
      fail($sformatf("REALIGNS went from %0d to %0d over three bad markers", realigns, value));
    read_counter(bip_address, value);
    if (value != 1)
      fail($sformatf("BIP_ERRORS reads %0d after the marker that followed three bad ones, expected 1", value));

    // The fourth loses it. The next marker is taken as a candidate, and a bad one after it drops
    // the candidate, so the lock returns only on the fourth marker after the loss.
    marker = u_north.markers_sent[lane];
    disturb_begin();
    u_north.corrupt_markers[lane] = 4;
    wait_marker(lane, marker + 4);
    check_am_lock(lane, 1'b0, "after four bad markers");
    wait_marker(lane, marker + 5);
    u_north.corrupt_markers[lane] = 1;
    wait_marker(lane, marker + 7);
    check_am_lock(lane, 1'b0, "after a candidate marker was followed by a bad one");
    wait_marker(lane, marker + 8);
    check_am_lock(lane, 1'b1, "after two good markers");
    traffic_run = 1'b0;
    wait_aligned(100000.0);
    disturb_finish();
    traffic_run = 1'b1;
    #(1000.0);
    read_counter(REG_REALIGNS, value);
    if (value != realigns + 1)
      fail($sformatf("REALIGNS went from %0d to %0d over a marker lock loss", realigns, value));
  endtask

  // A marker with only two of its six code bytes right, the complement of M2 among the wrong ones,
  // is still removed at its position and keeps alignment. One lane at a time, so that each slot of
  // partition 0 has to show it on its own.
  task automatic near_marker_cases();
    int lane;
    int marker;
    int realigns;
    logic [31:0] status;
    realtime sent_time;
    real interval_ns;

    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    traffic_run = 1'b1;
    #(1000.0);
    for (int position = 0; position < 5; position++) begin
      lane = u_north.lane_map[position];
      read_counter(REG_REALIGNS, realigns);
      marker = u_north.markers_sent[lane];
      wait (u_north.markers_sent[lane] > marker);
      #(interval_ns / 3.0);
      u_north.marker_flips[lane] = u_north.code_byte_flips(6'b10_1011);
      wait (u_north.marker_flips[lane] == '0);
      marker = u_north.markers_sent[lane];
      wait (u_north.markers_sent[lane] > marker);
      sent_time = $realtime;

      status = 32'h1;
      while (status[0] && $realtime - sent_time < 2.0 * interval_ns)
        u_reg.read(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("STATUS.aligned fell after a marker with two right code bytes on lane %0d (slot %0d)",
                       lane, lane_status_bit(lane)));
      check_am_lock(lane, 1'b1, "after a marker with two right code bytes");
      check_realigns(realigns, $sformatf("after a marker with two right code bytes on lane %0d", lane));
    end
    $display("near marker: a marker with two right code bytes removed on each slot of partition 0");
  endtask

  // SYNC HEADER CASES
  // Every lane gets the same bad headers, so each slot of each partition meets the case.
  task automatic header_cases();
    int realigns;
    int value;
    bit pattern_left;
    logic [31:0] lock;
    realtime burst_end;
    real block_ns;

    block_ns = 66.0 * rx_period / 16.0;
    traffic_run = 1'b0;
    drain(20000.0);
    read_counter(REG_REALIGNS, realigns);

    // 15 bad headers in every 64 keep the lock
    disturb_begin();
    for (int lane = 0; lane < LANES; lane++)
      u_north.header_pattern[lane] = 5 * 64;
    do begin
      u_reg.read(REG_BLOCK_LOCK, lock);
      if (lock != 32'h000F_FFFF)
        fail($sformatf("BLOCK_LOCK reads %05h with 15 bad sync headers in every 64", lock));
      pattern_left = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (u_north.header_pattern[lane] > 0)
          pattern_left = 1'b1;
    end while (pattern_left);
    #(20.0 * block_ns);
    u_reg.check(REG_BLOCK_LOCK, 32'h000F_FFFF, "BLOCK_LOCK after 15 bad sync headers in every 64");
    u_reg.check(REG_AM_LOCK, 32'h000F_FFFF, "AM_LOCK after 15 bad sync headers in every 64");
    check_realigns(realigns, "after 15 bad sync headers in every 64");

    // A long burst drops block and marker lock on every lane. The reads must finish within
    // 64 blocks of the burst, because a lane can lock again after 64 good headers.
    for (int lane = 0; lane < LANES; lane++)
      u_north.spoil_headers[lane] = 60;
    for (int lane = 0; lane < LANES; lane++)
      wait (u_north.spoil_headers[lane] == 0);
    burst_end = $realtime;
    u_reg.check(REG_BLOCK_LOCK, 32'h0, "BLOCK_LOCK after 60 bad sync headers");
    u_reg.check(REG_AM_LOCK, 32'h0, "AM_LOCK after 60 bad sync headers");
    if ($realtime - burst_end > 60.0 * block_ns)
      fail($sformatf("lock reads took %0.1f ns after the burst, too long to be sure of the result",
                     $realtime - burst_end));
    wait_aligned(100000.0);
    disturb_finish();
    traffic_run = 1'b1;
    #(1000.0);
    read_counter(REG_REALIGNS, value);
    if (value != realigns + 1)
      fail($sformatf("REALIGNS went from %0d to %0d over a burst of bad sync headers", realigns, value));
  endtask

  // DROPPED BLOCK ON EVERY LANE
  // Each lane's next marker comes one block early and restarts the BIP there. That marker counts
  // a BIP error unless the dropped block's own BIP is zero, and the marker after it counts none.
  task automatic drop_cases();
    int expected [LANES];
    int value;
    real interval_ns;

    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    traffic_run = 1'b0;
    drain(20000.0);
    for (int i = 0; i < LANES; i++)
      u_reg.write(REG_BIP_ERRORS + 12'(i), 32'h0);

    disturb_begin();
    for (int lane = 0; lane < LANES; lane++)
      u_north.drop_blocks[lane] = 1;
    for (int lane = 0; lane < LANES; lane++)
      wait (u_north.drop_blocks[lane] == 0);
    for (int lane = 0; lane < LANES; lane++)
      wait (u_north.markers_sent[lane] >= u_north.slip_marker[lane] + 2);
    wait_aligned(4.0 * interval_ns);
    disturb_finish();
    #(500.0);

    for (int i = 0; i < LANES; i++)
      expected[i] = 0;
    for (int lane = 0; lane < LANES; lane++)
      expected[lane_status_bit(lane)] = u_north.drop_bip[lane] != 0;
    for (int i = 0; i < LANES; i++) begin
      read_counter(REG_BIP_ERRORS + 12'(i), value);
      if (value != expected[i])
        fail($sformatf("BIP_ERRORS[%0d] reads %0d after a dropped block on every lane, expected %0d", i, value,
                       expected[i]));
    end
    $display("drop: one block dropped on every lane, %0d BIP errors expected", expected.sum());
  endtask

  // DESKEW CASES
  bit poll_stop;

  task automatic partition_reset(int partition);
    drive_resets(8'(1 << (1 + partition)), 1'b0);
    #(reset_min[1 + partition]);
    drive_resets(8'(1 << (1 + partition)), 1'b1);
  endtask

  // STATUS.aligned must stay low until poll_stop is set
  task automatic poll_unaligned(string what);
    logic [31:0] status;
    #(100.0);
    while (!poll_stop) begin
      u_reg.read(REG_STATUS, status);
      if (status[0])
        fail($sformatf("STATUS.aligned set %s", what));
    end
  endtask

  task automatic check_realigns(int expected, string what);
    int value;
    logic [31:0] status;
    read_counter(REG_REALIGNS, value);
    if (value != expected)
      fail($sformatf("REALIGNS reads %0d %s, expected %0d", value, what, expected));
    u_reg.read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS.aligned low %s", what));
  endtask

  task automatic deskew_cases();
    int late;
    int early;
    int first;
    int second;
    int dead;
    int dead_late;
    int marker;
    logic [31:0] lock;
    real interval_ns;

    interval_ns = (am_interval + 1) * 66.0 * rx_period / 16.0;
    traffic_run = 1'b0;
    drain(20000.0);
    u_reg.write(REG_REALIGNS, 0);

    // Lanes for each case, from the applied skew
    late = latest_lane(4'hF);
    early = earliest_lane(4'hF);
    first = lane_partition(late);
    second = lane_partition(latest_lane(4'hF & ~(4'(1) << first)));
    dead = lane_partition(early);
    dead_late = latest_lane(4'(1) << dead);
    $display("deskew: latest lane %0d (partition %0d), earliest lane %0d (partition %0d), skew %0.1f ns", late,
             first, early, dead, applied_skew_ns());

    // A partition drops its lock just as the last lane of another gains it. The reset lands 24 ns after
    // the confirming marker starts to leave, which is within a few cycles of that lane's lock reaching the core.
    marker = u_north.markers_sent[late];
    wait (u_north.markers_sent[late] > marker);
    marker = u_north.markers_sent[late];
    disturb_begin();
    poll_stop = 1'b0;
    fork
      poll_unaligned("before every lane has relocked");
      begin
        partition_reset(first);
        wait (u_north.markers_sent[late] >= marker + 2);
        #(24.0);
        partition_reset(second);

        // Two or more lanes lose lock once they have recorded the first marker set after all lanes lock
        wait (u_north.markers_sent[early] >= marker + 5);
        #(80.0);
        partition_reset(dead);
        wait (u_north.markers_sent[dead_late] >= marker + 7);
        poll_stop = 1'b1;
      end
    join
    wait_aligned(4.0 * interval_ns);
    disturb_finish();
    traffic_run = 1'b1;
    #(1000.0 + interval_ns);
    check_realigns(1, "after lock losses while the lanes relocked");

    // Review case R3: the earliest lane loses block lock before marker k and relocks on marker k+1,
    // while the latest lane still holds marker k
    wait (u_north.rows_since_marker == am_interval - 40);
    disturb_begin();
    u_north.spoil_headers[early] = 40;
    marker = u_north.markers_sent[early] + 1;
    wait (u_north.markers_sent[early] >= marker);
    u_reg.read(REG_AM_LOCK, lock);
    if (lock[lane_status_bit(early)])
      fail($sformatf("AM_LOCK reads %05h after 40 bad sync headers on lane %0d", lock, early));
    poll_stop = 1'b0;
    fork
      poll_unaligned("while one lane is relocking");
      begin
        wait (u_north.markers_sent[early] >= marker + 2);
        poll_stop = 1'b1;
      end
    join
    wait_aligned(3.0 * interval_ns);
    disturb_finish();
    #(1000.0 + interval_ns);
    check_realigns(2, "after one lane relocked one marker later");
  endtask

  // TRANSMIT START
  task automatic test_txstart();
    int value;
    bring_up();
    traffic_run = 1'b1;
    #(2000.0);
    for (int trial = 0; trial < 4; trial++) begin
      #(($urandom % 2000) * 1.0 + 0.137 * trial);
      reset_pulse(8'(1 << RESET_TX), reset_min[RESET_TX] + 3.1 * trial);
      wait_aligned(50000.0);
      #(1000.0);
      disturb_finish();
      #(3000.0);
    end
    traffic_run = 1'b0;
    drain(20000.0);
    read_counter(REG_TX_RESTARTS, value);
    if (value != 0)
      fail($sformatf("TX_RESTARTS reads %0d", value));
    if (u_south.frames_checked < 100)
      fail($sformatf("only %0d frames checked", u_south.frames_checked));
  endtask

  // GRID
  function automatic void full_grid(ref fhr_section sections [$]);
    fhr_section section;
    sections.delete();
    section = new();
    section.section_id = 1;
    section.randomize_data(0, 53);
    sections.push_back(section);
    section = new();
    section.section_id = 2;
    section.randomize_data(53, 53);
    sections.push_back(section);
  endfunction

  // The link is held in reset with its clocks stopped while a case needs no traffic
  task automatic link_stop();
    disturb_begin();
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b0);
    #(reset_length(RESET_RX | 8'(1 << RESET_TX)));
    link_clocks(1'b0);
  endtask

  task automatic link_start();
    link_clocks(1'b1);
    #(reset_length(RESET_RX | 8'(1 << RESET_TX)));
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
    wait_aligned(100000.0);
    disturb_finish();
  endtask

  task automatic send_sections(int antenna, fhr_section sections [$], bit bad);
    pace(1);
    send_local(antenna, sections, bad);
  endtask

  task automatic test_grid();
    fhr_section sections [$];
    fhr_section section;
    longint strobe;
    int late;
    int muted;
    int dropped;
    int index;

    bring_up();
    u_axis1.spacing_check = 1'b0;
    u_axis2.spacing_check = 1'b0;

    // Symbol 0 writes
    sections.delete();
    section = new();
    section.section_id = 7;
    section.randomize_data(10, 40);
    sections.push_back(section);
    send_sections(0, sections, 1'b0);
    full_grid(sections);
    send_sections(1, sections, 1'b0);
    full_grid(sections);
    send_sections(2, sections, 1'b0);
    sections.delete();
    sections.push_back(random_section(20));
    send_sections(3, sections, 1'b0);
    sections.delete();
    sections.push_back(random_section(10));
    send_sections(3, sections, 1'b1);
    drain(20000.0);
    link_stop();

    // Stall, late and straddling sections
    wait_packets(0, 1);
    u_axis1.stop_at_element = 400;
    strobe = next_strobe_cycle(0);
    while (smp_cycles < strobe - 4500)
      @(posedge clk_smp);
    link_start();
    while (smp_cycles < strobe - win_close - 40)
      @(posedge clk_smp);
    full_grid(sections);
    void'(sections.pop_back());
    send_sections(0, sections, 1'b1);
    lenient_packet[4096 * packets_started[0] + 0] = 1'b1;
    while (smp_cycles < strobe - win_close / 2)
      @(posedge clk_smp);
    sections.delete();
    sections.push_back(random_section(3));
    index = packets_started[0];
    send_sections(0, sections, 1'b0);
    expected_grid.delete(4096 * index);
    grid_of(0, index).muted = 1'b1;

    // Writes into the cleared buffer
    wait_packets(0, 1);
    lenient_packet[4096 * (packets_started[1] - 1) + 1] = 1'b1;
    repeat (500) @(posedge clk_smp);
    u_axis1.ready_hold = 1'b0;
    repeat (1500) @(posedge clk_smp);
    sections.delete();
    section = new();
    section.section_id = 9;
    section.randomize_data(30, 3);
    sections.push_back(section);
    send_sections(1, sections, 1'b0);
    full_grid(sections);
    send_sections(2, sections, 1'b0);
    drain(20000.0);
    read_counter(REG_SECTIONS_LATE, late);
    read_counter(REG_SYMBOLS_MUTED, muted);
    read_counter(REG_WRITES_DROPPED, dropped);
    $display("grid: %0d sections late, %0d symbols muted, %0d writes dropped", late, muted, dropped);
    if (late == 0)
      fail("SECTIONS_LATE did not count the section sent after the window closed");
    if (muted == 0)
      fail("SYMBOLS_MUTED did not count the bad local frame");

    // The last case needs no link
    link_stop();

    // Core reset during a stall
    wait_packets(0, 1);
    u_axis2.stop_at_element = 600;
    repeat (1000) @(posedge clk_smp);
    reset_pulse(8'(1 << RESET_CORE));
    lenient_packet[4096 * (packets_started[2] - 1) + 2] = 1'b1;
    u_reg.check(REG_WIN_OPEN, 32'(win_open), "WIN_OPEN after core_rst_n alone");
    u_reg.check(REG_WIN_CLOSE, 32'(win_close), "WIN_CLOSE after core_rst_n alone");
    repeat (200) @(posedge clk_smp);
    u_axis2.ready_hold = 1'b0;
    repeat (1000) @(posedge clk_smp);
    for (int a = 0; a < 4; a++)
      if (packets_checked[a] < 3)
        fail($sformatf("antenna %0d: only %0d whole packets", a, packets_checked[a]));
    $display("grid: packets with data checked per antenna: %0d %0d %0d %0d", u_axis0.packets_nonzero,
             u_axis1.packets_nonzero, u_axis2.packets_nonzero, u_axis3.packets_nonzero);
  endtask

  // SECTION BURST
  // After a realignment the reorder drains the skew backlog at two blocks a cycle. A local frame of
  // 106 one-PRB sections follows every marker round until the port aligns, each frame for the
  // next antenna, so the frame that is relayed first comes out of that backlog.
  task automatic test_burst();
    fhr_section sections [$];
    fhr_section section;
    fhr_frame sent [$];
    fhr_frame relayed [$];
    fhr_frame frame;
    logic [31:0] status;
    int key [$];
    int dropped;
    int late;

    bring_up();
    wait_packets(0, 1);
    repeat (300) @(posedge clk_smp);
    link_stop();

    for (int i = 0; i < 32; i++) begin
      sections.delete();
      for (int prb = 0; prb < SYMBOL_PRBS; prb++) begin
        section = new();
        section.section_id = prb + 1;
        section.randomize_data(prb, 1);
        sections.push_back(section);
      end
      frame = ecpri_frame(next_serial, 1'b0, 16'h1000 + 16'(i % 4), 0, sections, 1'b0);
      next_serial++;
      expect_frame(frame);
      sent.push_back(frame);
      u_north.marker_frames.push_back(frame);
    end

    // Realign, and stop the frames once the port is aligned
    link_clocks(1'b1);
    #(reset_length(RESET_RX | 8'(1 << RESET_TX)));
    drive_resets(RESET_RX | 8'(1 << RESET_TX), 1'b1);
    do
      u_reg.read(REG_STATUS, status);
    while (!status[0]);
    u_north.marker_frames.delete();
    wait_aligned(100000.0);
    disturb_finish();

    // Frames never sent leave the scoreboard
    foreach (sent[i])
      if (sent[i].queued_time == 0.0) begin
        scoreboard.delete(sent[i].serial);
        void'(scoreboard_order.pop_back());
      end
    #(5000.0);
    foreach (sent[i])
      if (serial_relayed.exists(sent[i].serial))
        relayed.push_back(sent[i]);
    if (relayed.size() == 0)
      fail("no burst frame left the south port");
    if (smp_cycles - last_packet_cycle[0] > 8768 - 1500)
      fail("burst frames relayed too late in the symbol");
    foreach (relayed[i]) begin
      key.push_back(4096 * packets_started[relayed[i].antenna] + relayed[i].antenna);
      grid_write(relayed[i], packets_started[relayed[i].antenna]);
    end
    if (key.size() > 4)
      fail($sformatf("%0d burst frames relayed, more than one per antenna", key.size()));

    // Every PRB of each relayed frame at its place
    foreach (key[i]) begin
      while (!prbs_written.exists(key[i]))
        @(posedge clk_smp);
      $display("burst: frame %0d on antenna %0d: %0d PRBs written, %0d missing, %0d foreign", relayed[i].serial,
               relayed[i].antenna, prbs_written[key[i]], prbs_missing[key[i]], prbs_foreign[key[i]]);
      if (prbs_written[key[i]] != SYMBOL_PRBS)
        fail($sformatf("antenna %0d: %0d of %0d PRBs written as sent", relayed[i].antenna, prbs_written[key[i]],
                       SYMBOL_PRBS));
    end
    read_counter(REG_WRITES_DROPPED, dropped);
    read_counter(REG_SECTIONS_LATE, late);
    $display("burst: lane skew %0.1f ns, %0d frames relayed, WRITES_DROPPED %0d, SECTIONS_LATE %0d",
             applied_skew_ns(), relayed.size(), dropped, late);
    if (dropped != 0)
      fail($sformatf("WRITES_DROPPED reads %0d", dropped));
    if (late != 0)
      fail($sformatf("SECTIONS_LATE reads %0d", late));
  endtask

  // HANDSHAKE
  task automatic test_handshake();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] mask;

    // Link held in reset. With +slot the run starts with the slot boundary cases.
    if ($test$plusargs("slot")) begin
      slot_cases();
      #(reset_min[RESET_REG]);
      reg_rst_n = 1'b1;
    end else begin
      #(100.0);
      core_rst_n = 1'b1;
      #(reset_min[RESET_REG]);
      reg_rst_n = 1'b1;
      smp_rst_n = 1'b1;
      smp_release_cycle = smp_cycles;
    end
    u_axis0.checking = 1'b1;
    u_axis1.checking = 1'b1;
    u_axis2.checking = 1'b1;
    u_axis3.checking = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_reg.check(REG_ID, ID_VALUE, "ID");

    // smp_rst_n during an access
    value = $urandom;
    fork
      u_reg.write(REG_SCRATCH, value);
      begin
        wait (reg_req);
        #(13.0);
        reset_pulse(8'(1 << RESET_SMP));
        disturb_finish();
      end
    join
    u_reg.check(REG_SCRATCH, value, "SCRATCH after smp_rst_n");

    // smp_rst_n during a readout gives no strobe
    wait_packets(0, 1);
    repeat (301) @(posedge clk_smp);
    fork
      reset_pulse(8'(1 << RESET_SMP));
      begin
        wait (!smp_rst_n);
        wait (smp_rst_n);
        u_reg.check(REG_ID, ID_VALUE, "ID in the first cycle after smp_rst_n");
      end
    join
    disturb_finish();

    // Resets over a register write
    for (int trial = 0; trial < 41; trial++) begin
      mask = trial < 34 ? 8'(1 << RESET_CORE) : 8'(1 << RESET_REG);
      value = $urandom | 32'h1;
      fork
        u_reg.write(REG_SCRATCH, value);
        begin
          wait (reg_req);
          #(trial < 34 ? 3.0 * trial + 0.5 : 20.0 * (trial - 34) + 5.0);
          reset_pulse(mask);
          disturb_finish();
        end
      join
      u_reg.read(REG_SCRATCH, data);
      if (data != value && data != 0)
        fail($sformatf("SCRATCH reads %08h after a reset met its write of %08h", data, value));
    end

    // A finished write must not come back after core_rst_n, nor an extra one after reg_rst_n
    for (int trial = 0; trial < 4; trial++) begin
      value = $urandom | 32'h1;
      u_reg.write(REG_SCRATCH, value);
      repeat (trial) u_reg.read(REG_ID, data);
      #(100.0);
      reset_pulse(8'(1 << RESET_CORE));
      disturb_finish();
      u_reg.check(REG_SCRATCH, 32'h0, "SCRATCH after core_rst_n (replayed write)");
      u_reg.write(REG_SCRATCH, value);
      u_reg.write(REG_DEST_MAC_LO, ~value);
      repeat (trial) u_reg.read(REG_ID, data);
      #(100.0);
      reset_pulse(8'(1 << RESET_REG));
      disturb_finish();
      u_reg.check(REG_SCRATCH, value, "SCRATCH after reg_rst_n");
      u_reg.check(REG_DEST_MAC_LO, ~value, "DEST_MAC_LO after reg_rst_n");
    end

    // core_rst_n during a readout pads the packet, at another phase of a readout word
    wait_packets(0, 1);
    repeat (303) @(posedge clk_smp);
    fork
      reset_pulse(8'(1 << RESET_CORE));
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        u_reg.check(REG_ID, ID_VALUE, "ID in the first cycle after core_rst_n");
      end
    join
    disturb_finish();
    repeat (1400) @(posedge clk_smp);
    for (int a = 0; a < 4; a++)
      if (packets_checked[a] < 1)
        fail($sformatf("antenna %0d: no whole packet", a));
  endtask

  // MARKERS
  // With +bip the BIP cases run first, and the counts below start after them
  task automatic test_markers();
    int frames;
    int value;
    int restarts;
    int idle_restarts;
    int spanning;
    int met;
    frames = 300;
    void'($value$plusargs("frames=%d", frames));
    bring_up();
    if ($test$plusargs("bip"))
      bip_cases();
    u_north.gap_min = 1;
    u_north.gap_max = 2;
    traffic_max_prbs = 50;
    read_counter(REG_TX_RESTARTS, restarts);
    idle_restarts = u_south.idle_restarts;
    spanning = u_north.frames_spanning_marker;
    met = u_south.frames_met_marker;
    for (int i = 0; i < frames; i++) begin
      pace(2);
      send_frame(traffic_frame(i % 4 == 3 ? 2 : 0, 1'b0));
    end
    drain(20000.0);
    read_counter(REG_TX_RESTARTS, value);
    if (value != restarts)
      fail($sformatf("TX_RESTARTS went from %0d to %0d: the transmit FIFOs ran dry", restarts, value));
    if (u_south.idle_restarts != idle_restarts)
      fail("the south port went back to the idle pattern");
    spanning = u_north.frames_spanning_marker - spanning;
    met = u_south.frames_met_marker - met;
    $display("markers: %0d frames spanning a north marker, %0d meeting a south marker round, %0d checked",
             spanning, met, u_south.frames_checked);
    if (spanning < 10 || met < 10)
      fail("too few frames met a marker round");
  endtask

  // MARKER LOCK PAST A MARKER OF ANOTHER LANE
  // The rx resets are released just after a marker round, so every slot has block lock well before
  // the next round, which sets its candidate lane. A marker of another lane 8 rows later must not
  // move the candidate, so the round after that gives lock on every slot, seen 1 us later.
  task automatic wait_round();
    int round;
    round = u_north.rounds_made;
    while (u_north.rounds_made == round)
      @(posedge rx_clk0);
  endtask

  // The symbol timer starts with the candidate round, so that the link is up early in the first symbol
  task automatic decoy_bring_up();
    int value;
    #(50.0 + 50.0 * ($urandom % 100) / 100.0);
    core_rst_n = 1'b1;
    #(reset_min[RESET_REG]);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_reg.check(REG_ID, ID_VALUE, "ID");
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
    wait_aligned(200000.0);
    #(1000.0);
    u_south.checking = 1'b1;
    u_axis0.checking = 1'b1;
    u_axis1.checking = 1'b1;
    u_axis2.checking = 1'b1;
    u_axis3.checking = 1'b1;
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
    #(1000.0);
    while (u_north.frame_pending.size() < 120)
      @(posedge rx_clk0);
    reset_pulse(8'(1 << (partition + 1)));
    recover(1'b0);
    #(1000.0);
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

  // BIP errors in mixed traffic, then frames cut on partitions 0 and 3. The layouts are checked last,
  // once the first symbol has played.
  task automatic bip_cases();
    int value;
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
    cut_frames(0);
    cut_frames(3);
    check_layouts();
  endtask

  // MARKER INTERVAL ABOVE 511
  task automatic test_interval();
    decoy_bring_up();
    clear_counters();
    u_south.measure_latency = 1'b1;
    mixed_traffic(200, 5);
    u_south.measure_latency = 1'b0;
    check_latency("interval", 50);
    check_bad_frames(5, 5);
    cut_frames(1);
    check_layouts();
    $display("interval: %0d south marker rounds at %0d rows", u_south.marker_rounds, am_interval);
    if (u_south.marker_rounds < 4)
      fail("too few south marker rounds");
    if ($test$plusargs("frames"))
      frame_cases();
  endtask

  // RELAY LATENCY
  // Frames that meet a marker round are left out. A start block can still wait behind inserted
  // idles in the adapter's queue, a cycle a pair, so the bound allows 8 ns above the latency
  // run's. Outside the reserve window an insert is one or two pairs, and the interval run's
  // worst start reads 76.2 ns with the 16-pair queue.
  localparam real RELAY_LATENCY_NS = 80.0;
  localparam real INSERT_QUEUE_NS = 8.0;

  task automatic check_latency(string what, int samples_min);
    real limit_ns;
    limit_ns = RELAY_LATENCY_NS + INSERT_QUEUE_NS;
    $display("%s: %0d frames timed without a marker round, worst start-block latency %0.3f ns", what,
             u_south.latency_samples, u_south.latency_worst);
    if (u_south.latency_samples < samples_min)
      fail($sformatf("only %0d frames timed", u_south.latency_samples));
    else if (u_south.latency_worst > limit_ns)
      fail($sformatf("start-block latency %0.3f ns, over %0.1f ns", u_south.latency_worst, limit_ns));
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

  // FRAME CLOSED BY AN IDLE BLOCK
  // An idle block takes the place of a data block 30 blocks before the end of a frame. The frame must
  // leave ended by an error block, and every later data or terminate block, which then arrives outside
  // a frame, must leave as an error block too.
  task automatic stray_blocks();
    fhr_frame frame;
    int ordinal;
    int cut_before;
    int value;
    realtime start;
    read_counter(REG_FRAMES_CUT, cut_before);
    frame = plain_frame(next_serial, 1'b0, 8 * 60 + 5, 1'b0);
    next_serial++;
    make_expected(frame);
    ordinal = u_north.frames_sent + u_north.frames.size() + 1;
    u_south.vector_frames.push_back(frame);
    u_north.send(frame);
    while (u_north.frames_sent < ordinal)
      @(posedge rx_clk0 or posedge rx_clk1 or posedge rx_clk2 or posedge rx_clk3);
    #(0.01);
    u_north.frame_pending[u_north.frame_pending.size() - 30] = IDLE_BLOCK;
    while (frame.expected.size() > 8 * 31)
      void'(frame.expected.pop_back());
    start = $realtime;
    while ((u_north.backlog() > 0 || u_south.vector_frames.size() > 0) && $realtime - start < 20000.0)
      #(100.0);
    if (u_south.vector_frames.size() > 0)
      fail("the frame closed by an idle block never left the south port");
    u_south.vector_frames.delete();
    #(500.0);
    read_counter(REG_FRAMES_CUT, value);
    if (value != cut_before + 1)
      fail($sformatf("FRAMES_CUT went from %0d to %0d over a frame closed by an idle block", cut_before, value));
    $display("frames: a frame closed by an idle block, 29 blocks after it outside a frame");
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

  // RUNTS OF EVERY KIND
  // Kinds: 0 plain, 1 VLAN, 2 eCPRI IQ with a forwarded eAxC ID, 3 the same with a VLAN tag. The
  // expected bytes are the rewritten frame with its regenerated FCS, inverted and cut to the data
  // blocks for a frame under 64 bytes.
  function automatic fhr_frame kind_frame(int kind, int length);
    fhr_frame frame;
    int offset;
    int entry;
    frame = new();
    frame.serial = length;
    offset = kind % 2 == 1 ? 4 : 0;
    for (int i = 0; i < length - 4; i++)
      frame.bytes.push_back(8'($urandom));
    if (offset > 0 && length - 4 >= 16) begin
      frame.bytes[12] = 8'h81;
      frame.bytes[13] = 8'h00;
      frame.bytes[14] = 8'($urandom_range(0, 15));
    end
    if (length - 4 >= 14 + offset) begin
      frame.bytes[12 + offset] = kind >= 2 ? 8'hAE : 8'h08;
      frame.bytes[13 + offset] = kind >= 2 ? 8'hFE : 8'h00;
    end
    if (kind >= 2) begin
      frame.bytes[14 + offset] = 8'h10;
      frame.bytes[15 + offset] = 8'h00;
      frame.bytes[16 + offset] = 8'h00;
      frame.bytes[17 + offset] = 8'(length - 22 - offset);
      frame.bytes[18 + offset] = 8'h30;
      frame.bytes[19 + offset] = 8'h04 + 8'($urandom_range(0, 3));
    end
    append_fcs(frame.bytes, 1'b0);

    frame.expected = frame.bytes;
    for (int i = 0; i < 4; i++)
      void'(frame.expected.pop_back());
    for (int i = 0; i < 12 && i < length - 4; i++)
      frame.expected[i] = i < 6 ? cfg_dest_mac[47 - 8 * i -: 8] : cfg_src_mac[47 - 8 * (i - 6) -: 8];
    if (kind >= 2) begin
      entry = eaxc_lookup({frame.bytes[18 + offset], frame.bytes[19 + offset]});
      frame.expected[18 + offset] = eaxc_forward[entry][15:8];
      frame.expected[19 + offset] = eaxc_forward[entry][7:0];
    end
    append_fcs(frame.expected, length < 64);
    if (length < 64)
      while (frame.expected.size() > length - length % 8)
        void'(frame.expected.pop_back());
    return frame;
  endfunction

  // Frames compared in order at the south port, then the counters
  task automatic send_vector_frames(fhr_frame frames [$], string what);
    realtime start;
    foreach (frames[i]) begin
      pace(2);
      u_south.vector_frames.push_back(frames[i]);
      u_north.send(frames[i]);
    end
    start = $realtime;
    while ((u_north.backlog() > 0 || u_south.vector_frames.size() > 0) && $realtime - start < 20000.0)
      #(100.0);
    if (u_south.vector_frames.size() > 0)
      fail($sformatf("%0d %s never left the south port", u_south.vector_frames.size(), what));
    u_south.vector_frames.delete();
    #(500.0);
  endtask

  task automatic check_increase(logic [11:0] address, string name, int first, int increase, string what);
    int value;
    read_counter(address, value);
    $display("%s: %0d to %0d over %s", name, first, value, what);
    if (value != first + increase)
      fail($sformatf("%s went from %0d to %0d over %s, %0d expected", name, first, value, what, increase));
  endtask

  task automatic test_runts();
    fhr_frame frames [$];
    fhr_frame frame;
    int shortest [4] = '{8, 8, 24, 28};
    int frames_before;
    int errors_before;
    int runts;
    int checked;

    bring_up();
    read_counter(REG_FRAMES, frames_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    runts = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int length = shortest[kind]; length <= 64; length++)
        for (int parity = 0; parity < 2; parity++) begin
          frame = kind_frame(kind, length);
          frame.start_parity = parity;
          frames.push_back(frame);
          if (length < 64)
            runts++;
        end
    frames.shuffle();
    checked = u_south.vector_checked;
    send_vector_frames(frames, "runts");
    check_increase(REG_FRAMES, "FRAMES", frames_before, frames.size(), "the runts");
    check_increase(REG_FCS_ERRORS, "FCS_ERRORS", errors_before, runts, "the runts");
    $display("runts: %0d of %0d frames of 8 to 64 bytes as expected, %0d under 64 bytes",
             u_south.vector_checked - checked, frames.size(), runts);
  endtask

  // LOCAL FRAME, THEN A FRAME CLOSED IN ITS START PAIR
  // The start block is first in its pair, and an idle, an error block or a terminate with 0 to 7
  // bytes follows it there.
  task automatic test_frames_local();
    fhr_frame frames [$];
    fhr_frame frame;
    fhr_section sections [$];
    int frames_before;
    int local_before;
    int cut_before;
    int errors_before;
    int cuts;

    bring_up();
    read_counter(REG_FRAMES, frames_before);
    read_counter(REG_FRAMES_LOCAL, local_before);
    read_counter(REG_FRAMES_CUT, cut_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    cuts = 0;
    while (!local_safe())
      @(posedge clk_smp);
    for (int i = 0; i < 40; i++) begin
      sections.delete();
      sections.push_back(random_section(2));
      frame = ecpri_frame(next_serial, i % 2, 16'h1000 + 16'(i % 4), 0, sections, 1'b0);
      next_serial++;
      make_expected(frame);
      grid_write(frame, packets_started[frame.antenna]);
      frame.gap_after = i % 5;
      frames.push_back(frame);

      case (i % 10)
        0, 1: begin
          frame = new();
          frame.blocks.push_back(start_block());
          frame.blocks.push_back(IDLE_BLOCK);
          cuts++;
        end
        2, 3: begin
          frame = new();
          frame.blocks.push_back(start_block());
          frame.blocks.push_back(ERROR_BLOCK);
          cuts++;
        end
        default: frame = runt_frame(i % 8);
      endcase
      frame.serial = -1;
      frame.start_parity = 0;
      frames.push_back(frame);
    end
    send_vector_frames(frames, "frames");
    check_increase(REG_FRAMES_LOCAL, "FRAMES_LOCAL", local_before, 40, "40 local frames");
    check_increase(REG_FRAMES, "FRAMES", frames_before, 80, "80 frames");
    check_increase(REG_FRAMES_CUT, "FRAMES_CUT", cut_before, cuts, "the frames closed by an idle or error block");
    check_increase(REG_FCS_ERRORS, "FCS_ERRORS", errors_before, 40 - cuts, "the runts");
    $display("frames_local: 40 local frames, each followed by a frame closed in its start pair (%0d cut)", cuts);
  endtask

  // FRAMES OF 8 TO 15 BYTES
  task automatic test_short_frames();
    fhr_frame frames [$];
    fhr_frame frame;
    int frames_before;
    int errors_before;
    int early;

    bring_up();
    read_counter(REG_FRAMES, frames_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    for (int i = 0; i < 80; i++) begin
      frame = runt_frame(8 + i % 8);
      frame.gap_after = $urandom_range(1, 2);
      frames.push_back(frame);
    end
    send_vector_frames(frames, "short frames");
    check_increase(REG_FRAMES, "FRAMES", frames_before, 80, "80 short frames");
    check_increase(REG_FCS_ERRORS, "FCS_ERRORS", errors_before, 80, "80 short frames");
    // Start and data block in one pair, then a terminate with under four bytes
    early = 0;
    foreach (frames[i])
      if (frames[i].start_lane % 2 == 0 && frames[i].bytes.size() < 12)
        early++;
    $display("short_frames: 80 frames of 8 to 15 bytes, %0d with the CRC ending in the start pair", early);
    if (early < 5)
      fail("too few frames with the CRC ending in the start pair");
  endtask

  // PADDING AFTER THE ECPRI PAYLOAD
  // Zeros after the payload end read as a section of 106 PRBs at PRB 0, so one that is taken
  // overwrites PRB 0 of the antenna's first frame in the window. Each antenna has its own lane
  // parity and VLAN choice. The first window carries payloads of 4 to 14 bytes padded to 64
  // bytes, and one-PRB sections followed by a zero header that starts 0 to 6 bytes before the
  // payload end. The second carries the 8-byte payload cut to 20 to 63 bytes.
  function automatic fhr_frame padded_message(int antenna, bit vlan, int payload, fhr_section sections [$],
                                              int length);
    fhr_frame frame;
    int offset;
    frame = ecpri_frame(next_serial, vlan, 16'h1000 + 16'(antenna), 0, sections, 1'b0);
    next_serial++;
    offset = vlan ? 4 : 0;
    repeat (4) void'(frame.bytes.pop_back());
    while (frame.bytes.size() < length - 4)
      frame.bytes.push_back(8'h00);
    frame.bytes[16 + offset] = 8'(payload >> 8);
    frame.bytes[17 + offset] = 8'(payload);
    append_fcs(frame.bytes, 1'b0);
    make_expected(frame);
    return frame;
  endfunction

  // The cut frame's last four bytes stand as its FCS
  function automatic fhr_frame cut_message(fhr_frame message, int length);
    fhr_frame frame;
    frame = new();
    frame.serial = length;
    frame.start_parity = message.start_parity;
    frame.bad_fcs = 1'b1;
    for (int i = 0; i < length; i++)
      frame.bytes.push_back(message.bytes[i]);
    for (int i = 0; i < length - 4; i++)
      frame.expected.push_back(message.expected[i]);
    append_fcs(frame.expected, 1'b1);
    while (frame.expected.size() > length - length % 8)
      void'(frame.expected.pop_back());
    return frame;
  endfunction

  // A local frame for each antenna, then its messages, all in one window. Nothing past a payload
  // end may be written, and the cut messages must mute nothing.
  task automatic padding_window(bit cut);
    fhr_frame frames [$];
    fhr_frame frame;
    fhr_frame message;
    fhr_section sections [$];
    fhr_section section;
    int packet [4];
    int key;
    int muted_before;
    int errors_before;
    int muted;
    int runts;
    bit vlan;
    int parity;

    read_counter(REG_SYMBOLS_MUTED, muted_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    runts = 0;
    while (!local_safe())
      @(posedge clk_smp);
    for (int a = 0; a < 4; a++) begin
      vlan = a % 2;
      parity = a / 2;
      packet[a] = packets_started[a];

      // Three PRBs at PRB 0
      sections.delete();
      section = new();
      section.section_id = 40 + a;
      section.randomize_data(0, 3);
      sections.push_back(section);
      frame = padded_message(a, vlan, 8 + 6 + 3 * 28, sections, 0);
      frame.start_parity = parity;
      grid_write(frame, packet[a]);
      frames.push_back(frame);
      sections.delete();

      // The 8-byte payload cut short. With a VLAN tag the 27-byte cut is left out, because only
      // the first byte of its eAxC ID comes before the FCS.
      if (cut) begin
        message = padded_message(a, vlan, 8, sections, 64);
        message.start_parity = parity;
        for (int length = 20; length < 64; length++)
          if (!(vlan && length == 27)) begin
            frames.push_back(cut_message(message, length));
            runts++;
          end
        continue;
      end

      // Payload end at, after or inside the first section header
      for (int payload = 4; payload <= 14; payload++) begin
        frame = padded_message(a, vlan, payload, sections, 64);
        frame.start_parity = parity;
        frames.push_back(frame);
      end

      // One PRB at PRB 10, then a zero header that starts 0 to 6 bytes before the payload end
      for (int early = 0; early <= 6; early++) begin
        sections.delete();
        section = new();
        section.section_id = 50 + a;
        section.randomize_data(10, 1);
        sections.push_back(section);
        frame = padded_message(a, vlan, 8 + 34 + early, sections, 18 + 4 * vlan + 8 + 2 * 34 + 4);
        frame.start_parity = parity;
        grid_write(frame, packet[a]);
        frames.push_back(frame);
      end
    end
    send_vector_frames(frames, "padded frames");
    check_increase(REG_FCS_ERRORS, "FCS_ERRORS", errors_before, runts, "the cut messages");
    read_counter(REG_SYMBOLS_MUTED, muted);
    $display("padding: %0d frames, %0d of them cut, SYMBOLS_MUTED %0d to %0d", frames.size(), runts, muted_before,
             muted);
    if (muted != muted_before)
      fail($sformatf("SYMBOLS_MUTED went from %0d to %0d", muted_before, muted));

    // PRBs 0 to 2, and 10 where sent, of every antenna
    for (int a = 0; a < 4; a++) begin
      while (packets_started[a] <= packet[a] + 1)
        @(posedge clk_smp);
      key = 4096 * packet[a] + a;
      if (!prbs_written.exists(key)) begin
        fail($sformatf("antenna %0d: packet %0d not checked", a, packet[a]));
        continue;
      end
      $display("padding: antenna %0d: %0d PRBs written, %0d missing, %0d foreign", a, prbs_written[key],
               prbs_missing[key], prbs_foreign[key]);
      if (prbs_missing[key] != 0 || prbs_foreign[key] != 0 || prbs_written[key] != (cut ? 3 : 4))
        fail($sformatf("antenna %0d: %0d of %0d PRBs written as sent", a, prbs_written[key], cut ? 3 : 4));
    end
  endtask

  task automatic test_padding();
    bring_up();
    padding_window(1'b0);
    padding_window(1'b1);
  endtask

  // MAC WRITES IN TRAFFIC
  // Frames of 64 to 200 bytes, one idle block apart, while the host writes a random MAC register
  // with a new value at random times. The write of a register can land while any pair of a frame
  // passes the rewrite.
  function automatic void mac_allow(int register, logic [31:0] value);
    u_south.mac_values[{30'd0, 2'(register), value}] = 1'b1;
  endfunction

  task automatic test_mac_writes();
    logic [11:0] addresses [4] = '{REG_DEST_MAC_HI, REG_DEST_MAC_LO, REG_SRC_MAC_HI, REG_SRC_MAC_LO};
    fhr_frame frame;
    int writes;
    int register;
    logic [31:0] value;
    int frames_before;
    int errors_before;
    int frames_sent;
    int checked;
    bit writing;

    writes = 300;
    void'($value$plusargs("writes=%d", writes));
    u_north.gap_min = 1;
    u_north.gap_max = 1;
    bring_up();
    mac_allow(0, {16'd0, cfg_dest_mac[47:32]});
    mac_allow(1, cfg_dest_mac[31:0]);
    mac_allow(2, {16'd0, cfg_src_mac[47:32]});
    mac_allow(3, cfg_src_mac[31:0]);
    u_south.mac_open = 1'b1;
    read_counter(REG_FRAMES, frames_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    checked = u_south.frames_checked;
    frames_sent = 0;
    writing = 1'b1;
    fork
      while (writing) begin
        pace(2);
        frame = plain_frame(next_serial, $urandom_range(0, 3) == 0, $urandom_range(64, 200), 1'b0);
        next_serial = next_serial == 65535 ? 1 : next_serial + 1;
        send_frame(frame);
        frames_sent++;
      end
      begin
        #(2000.0);
        for (int w = 0; w < writes; w++) begin
          #(real'($urandom_range(0, 400)));
          register = $urandom_range(0, 3);
          value = $urandom;
          if (register % 2 == 0)
            value[31:16] = '0;
          mac_allow(register, value);
          u_reg.write(addresses[register], value);
          case (register)
            0: cfg_dest_mac[47:32] = value[15:0];
            1: cfg_dest_mac[31:0] = value;
            2: cfg_src_mac[47:32] = value[15:0];
            default: cfg_src_mac[31:0] = value;
          endcase
        end
        #(2000.0);
        writing = 1'b0;
      end
    join
    drain(20000.0);
    check_increase(REG_FRAMES, "FRAMES", frames_before, frames_sent, "the frames relayed during the writes");
    check_increase(REG_FCS_ERRORS, "FCS_ERRORS", errors_before, 0, "the frames relayed during the writes");
    $display("mac_writes: %0d MAC writes, %0d of %0d frames relayed with a good FCS, %0d with a bad FCS",
             writes, u_south.frames_checked - checked, frames_sent, u_south.fcs_errors);
    u_south.mac_open = 1'b0;
  endtask

  // RUNTS OF 8 TO 11 BYTES WITH A START ON AN EVEN PCS LANE
  // The start block and data block 0 share a pair, and the terminate with 0 to 3 bytes opens the
  // next one. Enough of them are sent that a pair of the reorder's output is often followed by a gap.
  task automatic test_short_runts();
    fhr_frame frames [$];
    fhr_frame frame;
    int count;
    int frames_before;
    int errors_before;
    int checked;

    count = 400;
    void'($value$plusargs("frames=%d", count));
    bring_up();
    read_counter(REG_FRAMES, frames_before);
    read_counter(REG_FCS_ERRORS, errors_before);
    for (int i = 0; i < count; i++) begin
      frame = runt_frame($urandom_range(8, 11));
      frame.start_parity = 0;
      frame.gap_after = $urandom_range(1, 3);
      frames.push_back(frame);
    end
    checked = u_south.vector_checked;
    send_vector_frames(frames, "short runts");
    check_increase(REG_FRAMES, "FRAMES", frames_before, count, "the short runts");
    check_increase(REG_FCS_ERRORS, "FCS_ERRORS", errors_before, count, "the short runts");
    $display("short_runts: %0d of %0d runts of 8 to 11 bytes with the inverted FCS in data block 0",
             u_south.vector_checked - checked, count);
  endtask

  // FRAMES AT THE LIMITS
  // Runt frames, a frame closed in mid-frame, frames over 16,376 bytes whose terminate block holds
  // four bytes or more, and sections that run past PRB 105 or start beyond it, which write only
  // PRBs 0 to 105
  task automatic frame_cases();
    fhr_frame frame;
    fhr_section sections [$];
    fhr_section section;
    int packet;
    int late;
    int dropped;
    int value;

    // The sections go first, so that their packet plays while the other frames are relayed
    read_counter(REG_SECTIONS_LATE, late);
    read_counter(REG_WRITES_DROPPED, dropped);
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

    send_runts();
    stray_blocks();
    long_frames('{17004, 17007});

    while (packets_checked[1] <= packet)
      @(posedge clk_smp);
    read_counter(REG_WRITES_DROPPED, value);
    if (value != dropped)
      fail($sformatf("WRITES_DROPPED went from %0d to %0d over PRBs beyond the symbol", dropped, value));
    read_counter(REG_SECTIONS_LATE, value);
    if (value != late)
      fail($sformatf("SECTIONS_LATE went from %0d to %0d over PRBs beyond the symbol", late, value));
  endtask

  // SLOT BOUNDARY
  // Symbol 0 of each slot is 8,896 clk_smp cycles and the others 8,768. The core is held in reset
  // with its clock stopped for most of the first slot, which only the timer needs, and is started
  // in time to play the packets after strobes 14 and 15. Their start cycles hold the length of
  // every symbol up to the first of the next slot. clk_reg stops too, since the register port
  // stays in reset.
  function automatic longint strobe_cycle(int strobe);
    longint cycle;
    cycle = 0;
    for (int i = 0; i < strobe; i++)
      cycle += i % 14 == 0 ? 8896 : 8768;
    return cycle;
  endfunction

  task automatic slot_cases();
    longint offset;
    int strobe;

    #(100.0);
    smp_rst_n = 1'b1;
    smp_release_cycle = smp_cycles;
    u_clock_core.armed = 1'b0;
    u_clock_reg.armed = 1'b0;
    while (smp_cycles - smp_release_cycle < strobe_cycle(14) - 1000)
      @(posedge clk_smp);
    u_clock_core.armed = 1'b1;
    u_clock_reg.armed = 1'b1;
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
      test_name = "workload";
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

    watchdog_us = 3000;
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
    // The lane slips and the clock phases are drawn apart, and the phases can leave the skew just
    // under 180 ns (179.5 ns at seed 3): the latest lane then slips a bit further at a time
    // until the skew reaches 180 ns
    if (skew_bits > 0)
      while (applied_skew_ns() < skew_floor_ns) begin
        int latest;
        latest = latest_lane(4'hF);
        lane_delay_bits[latest]++;
        u_north.slip_bits[latest] = lane_delay_bits[latest];
      end
    u_clock_rx0.start_ns = rx_phase[0];
    u_clock_rx1.start_ns = rx_phase[1];
    u_clock_rx2.start_ns = rx_phase[2];
    u_clock_rx3.start_ns = rx_phase[3];
    u_south.tx_period = tx_period;
    u_clock_core.armed = 1'b1;
    u_clock_smp.armed = 1'b1;
    u_clock_reg.armed = 1'b1;

    // The handshake run keeps the link in reset, and its clocks stopped to save simulation time
    if (test_name != "handshake" && test_name != "registers")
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
