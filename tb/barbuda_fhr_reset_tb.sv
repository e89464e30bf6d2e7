`timescale 1ns/1ps

module barbuda_fhr_reset_tb;
  import fhr_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_AM_INTERVAL = 12'h002;
  localparam logic [11:0] REG_DEST_MAC_HI = 12'h004;
  localparam logic [11:0] REG_DEST_MAC_LO = 12'h005;
  localparam logic [11:0] REG_SRC_MAC_HI = 12'h006;
  localparam logic [11:0] REG_SRC_MAC_LO = 12'h007;
  localparam logic [11:0] REG_WIN_CLOSE = 12'h009;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_BLOCK_LOCK = 12'h011;
  localparam logic [11:0] REG_BIP_ERRORS = 12'h020;
  localparam logic [11:0] REG_FRAMES = 12'h040;
  localparam logic [11:0] REG_SECTIONS_LATE = 12'h043;
  localparam logic [11:0] REG_TX_RESTARTS = 12'h048;
  localparam logic [11:0] REG_EAXC = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4648_0001;

  // RESETS
  // Index 0 to 7 follow the ports, 8 is all of them together
  localparam int R_CORE = 0;
  localparam int R_TX = 5;
  localparam int R_SMP = 6;
  localparam int R_REG = 7;
  localparam int R_ALL = 8;
  localparam int RESETS = 9;

  // CROSSINGS
  localparam int X_REG = 0;
  localparam int X_STROBE = 1;
  localparam int X_WINDOW = 2;
  localparam int X_READOUT = 3;
  localparam int X_RX0 = 4;
  localparam int X_TX = 8;
  localparam int X_TXSTART = 9;
  localparam int X_TXRESTART = 10;
  localparam int CROSSINGS = 11;

  // Symbol lengths in clk_smp cycles, and the strobe edge after a release
  localparam int FIRST_SYMBOL = 8896;
  localparam int OTHER_SYMBOL = 8768;
  localparam int WIN_CLOSE = 74;
  localparam int STROBE_AFTER_RELEASE = 2 + FIRST_SYMBOL;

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

  // PORTS
  logic core_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic rx_rst0_n = 1'b1;
  logic rx_rst1_n = 1'b1;
  logic rx_rst2_n = 1'b1;
  logic rx_rst3_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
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

  // The stream models drive tready. Packets are judged by the bench below, since a reset can
  // leave a packet with one of two contents.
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

  // RUN SETTINGS
  string group_name;
  int seed = 1;
  int skip_hold = -1;               // self-test: this reset is left out of the cases, its checks still run
  bit sweeping = 1'b0;              // bring-up done, cases running
  bit full_sweep = 1'b0;            // every reset at every step, not only the resets of the crossing's domains
  int only_reset = -1;
  int cases_run;
  int cases_missed;

  string reset_name [RESETS] = '{"core_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n", "tx_rst_n",
                                 "smp_rst_n", "reg_rst_n", "all"};
  string crossing_key [CROSSINGS] = '{"reg", "strobe", "window", "readout", "rx0", "rx1", "rx2", "rx3", "tx",
                                      "txstart", "txrestart"};

  function automatic logic [7:0] reset_mask(int which);
    return which == R_ALL ? 8'hFF : 8'(1 << which);
  endfunction

  // CYCLE COUNTS
  longint reg_cycles = 0;
  longint tx_cycles = 0;

  always @(posedge clk_reg)
    reg_cycles++;

  always @(posedge tx_clk)
    tx_cycles++;

  // RESET DRIVE
  // held[] is what the bench asserts. The port checks follow it, so that a reset left out by
  // +skip_hold still has its checks.
  real reset_min [8];
  bit held [8];
  realtime held_since [8];
  longint reg_edge_at_assert [8];
  longint tx_edge_at_release = 0;

  function automatic void drive_port(int which, logic value);
    case (which)
      0: core_rst_n = value;
      1: rx_rst0_n = value;
      2: rx_rst1_n = value;
      3: rx_rst2_n = value;
      4: rx_rst3_n = value;
      5: tx_rst_n = value;
      6: smp_rst_n = value;
      default: reg_rst_n = value;
    endcase
  endfunction

  function automatic void hold_reset(int which);
    held[which] = 1'b1;
    held_since[which] = $realtime;
    reg_edge_at_assert[which] = reg_cycles;
    if (which != skip_hold || !sweeping) begin
      drive_port(which, 1'b0);
      if (which == R_CORE)
        relay_config_reset();
    end
  endfunction

  function automatic void free_reset(int which);
    held[which] = 1'b0;
    if (which == R_CORE)
      core_released = $realtime;
    if (which == R_TX)
      tx_edge_at_release = tx_cycles;
    drive_port(which, 1'b1);
  endfunction

  // Each reset of the mask is held for exactly its own minimum length
  int pulses_open = 0;

  task automatic reset_pulse(logic [7:0] mask);
    for (int r = 0; r < 8; r++)
      if (mask[r])
        hold_reset(r);
    for (int r = 0; r < 8; r++) begin
      if (mask[r]) begin
        pulses_open++;
        fork
          automatic int which = r;
          begin
            #(reset_min[which]);
            free_reset(which);
            pulses_open--;
          end
        join_none
      end
    end
    wait (pulses_open == 0);
  endtask

  // Deliberate disturbances of the link, one window at a time
  int disturb_depth = 0;

  function automatic void begin_disturbance();
    if (disturb_depth == 0)
      disturb_begin();
    disturb_depth++;
  endfunction

  function automatic void end_disturbance();
    if (disturb_depth > 0)
      disturb_finish();
    disturb_depth = 0;
  endfunction

  function automatic bit any_held(logic [7:0] mask);
    for (int r = 0; r < 8; r++)
      if (mask[r] && held[r])
        return 1'b1;
    return 1'b0;
  endfunction

  // CASE ACCOUNTING
  int case_errors_before;
  string case_label = "";
  string case_note;
  string case_first_miss;
  bit case_open = 1'b0;

  function automatic void miss(string message);
    if (case_first_miss.len() == 0)
      case_first_miss = message;
    fail(message);
  endfunction

  function automatic void open_case(string label);
    close_case();
    case_label = label;
    case_note = "";
    case_first_miss = "";
    case_errors_before = errors;
    case_open = 1'b1;
  endfunction

  // A case is judged when the next one opens, so that a frame it lost is counted to it
  function automatic void close_case();
    if (!case_open)
      return;
    case_open = 1'b0;
    cases_run++;
    if (errors == case_errors_before) begin
      $display("PASS  %s%s", case_label, case_note.len() > 0 ? {": ", case_note} : "");
    end else begin
      cases_missed++;
      $display("MISS  %s: %0d errors, first: %s", case_label, errors - case_errors_before,
               case_first_miss.len() > 0 ? case_first_miss : "see the ERROR lines above");
    end
  endfunction

  // PORT CHECKS DURING RESET
  // reg_ack: low from the second clk_reg edge after a clk_core or clk_reg reset reaches the port
  // side until two clk_reg edges after its release, while the port side is still in reset.
  int ack_quiet = 0;

  always @(posedge clk_reg) begin
    if (held[R_REG] || held[R_CORE])
      ack_quiet = 3;
    else if (ack_quiet > 0)
      ack_quiet--;
  end

  always @(negedge clk_reg) begin
    for (int r = R_CORE; r <= R_REG; r += R_REG) begin
      if (held[r] && reg_cycles > reg_edge_at_assert[r] + 1 && $realtime - held_since[r] > 12.0 + reg_period &&
          reg_ack !== 1'b0)
        miss($sformatf("reg_ack high while %s is asserted", reset_name[r]));
    end
    if (!held[R_REG] && !held[R_CORE] && ack_quiet > 1 && reg_ack !== 1'b0)
      miss("reg_ack high in the two clk_reg cycles after a reset of the register port ends");
  end

  // tvalid: low from the second clk_smp edge after smp_rst_n is asserted. Beats taken while the
  // core side is in reset carry zeros, since they are padding.
  logic [3:0] tvalid;
  logic [3:0] tlast;
  logic [3:0] tready;
  logic [31:0] tdata [4];

  assign tvalid = {m_axis3_tvalid, m_axis2_tvalid, m_axis1_tvalid, m_axis0_tvalid};
  assign tlast = {m_axis3_tlast, m_axis2_tlast, m_axis1_tlast, m_axis0_tlast};
  assign tready = {m_axis3_tready, m_axis2_tready, m_axis1_tready, m_axis0_tready};
  assign tdata[0] = m_axis0_tdata;
  assign tdata[1] = m_axis1_tdata;
  assign tdata[2] = m_axis2_tdata;
  assign tdata[3] = m_axis3_tdata;

  always @(negedge clk_smp) begin
    if (held[R_SMP] && $realtime - held_since[R_SMP] > 2.0 * smp_period && tvalid !== 4'b0000)
      miss($sformatf("m_axis tvalid %b while smp_rst_n is asserted", tvalid));
  end

  // tx_data: zeros from the first tx_clk edge after tx_rst_n is asserted, then the idle pattern
  // at the new block phase once the lanes leave reset. After tx_rst_n alone the first idle word
  // is the one presented from the 13th edge after the release.
  logic [79:0] tx_word [4];
  bit tx_zero_run = 1'b0;
  longint tx_zero_start;
  longint tx_zero_edges;
  bit tx_phase_pending = 1'b0;
  int tx_phase_words;
  bit tx_zero_alone = 1'b0;         // the zeros began in a transmit reset with clk_core running
  realtime core_released = -1.0e9;

  assign tx_word[0] = tx_data0;
  assign tx_word[1] = tx_data1;
  assign tx_word[2] = tx_data2;
  assign tx_word[3] = tx_data3;

  function automatic logic [15:0] slot_bits(logic [79:0] word, int slot);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++)
      bits[i] = word[5 * i + slot];
    return bits;
  endfunction

  // Bit i of the idle pattern of a lane whose first boundary falls stagger bits into its word
  function automatic logic idle_bit(int i, int stagger);
    int position;
    position = i - stagger;
    if (position < 0)
      position += 66;
    return IDLE_BLOCK[position % 66];
  endfunction

  function automatic void check_new_phase(int word_index);
    logic [15:0] bits;
    int lane;
    int stagger;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 5; s++) begin
        lane = 4 * s + p;
        stagger = 13 * lane / 5;
        bits = slot_bits(tx_word[p], s);
        for (int i = 0; i < 16; i++)
          if (bits[i] !== idle_bit(16 * word_index + i, stagger)) begin
            miss($sformatf("tx_data%0d slot %0d (lane %0d): word %0d after the transmit reset %s", p, s, lane,
                           word_index, "is not the idle pattern at the new phase"));
            return;
          end
      end
  endfunction

  always @(negedge tx_clk) begin
    logic all_zero;
    all_zero = tx_word[0] === '0 && tx_word[1] === '0 && tx_word[2] === '0 && tx_word[3] === '0;
    if (held[R_TX] && $realtime - held_since[R_TX] > tx_period && !all_zero)
      miss("tx_data not zero while tx_rst_n is asserted");
    if (all_zero && !tx_zero_run) begin
      tx_zero_run = 1'b1;
      tx_zero_start = tx_cycles;
      tx_zero_alone = held[R_TX];
    end else if (!all_zero && tx_zero_run) begin
      tx_zero_run = 1'b0;
      tx_zero_edges = tx_cycles - tx_edge_at_release;
      tx_phase_pending = 1'b1;
      tx_phase_words = 0;
      if (tx_zero_alone && tx_zero_edges != 13)
        miss($sformatf("tx_data zeros end %0d tx_clk edges after tx_rst_n alone, %s", tx_zero_edges,
                       "expected the word from the 13th to be the first idle word"));
    end
    if (tx_zero_run && (held[R_CORE] || $realtime - core_released < 2000.0))
      tx_zero_alone = 1'b0;
    // A reset asserted again at once starts a new zero run
    if (tx_phase_pending && all_zero)
      tx_phase_pending = 1'b0;
    if (tx_phase_pending) begin
      check_new_phase(tx_phase_words);
      tx_phase_words++;
      if (tx_phase_words == 2)
        tx_phase_pending = 1'b0;
    end
  end

  // Zeros must not last beyond the transmit restart
  always @(negedge tx_clk) begin
    if (tx_zero_run && !held[R_TX] && !held[R_CORE] && tx_cycles - tx_zero_start > 200 &&
        tx_cycles - tx_zero_start < 202)
      miss("tx_data still zero 200 tx_clk cycles after every reset was released");
  end

  // SYMBOL TIMING
  // The first strobe after smp_rst_n comes 8,896 clk_smp cycles after the synchronizer's second
  // edge, and the next ones every symbol length after it.
  longint smp_edges = 0;
  longint next_strobe_edge = STROBE_AFTER_RELEASE;
  int symbol = 0;
  realtime strobe_times [$];
  event strobe_event;

  always @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      smp_edges = 0;
      next_strobe_edge = STROBE_AFTER_RELEASE;
      symbol = 0;
    end else begin
      smp_edges++;
      if (smp_edges == next_strobe_edge) begin
        strobe_times.push_back($realtime);
        if (strobe_times.size() > 64)
          void'(strobe_times.pop_front());
        snapshot_grids();
        -> strobe_event;
        symbol = symbol == 13 ? 0 : symbol + 1;
        next_strobe_edge += symbol == 0 ? FIRST_SYMBOL : OTHER_SYMBOL;
      end
    end
  end

  function automatic realtime next_strobe_time();
    return $realtime + (next_strobe_edge - smp_edges) * smp_period;
  endfunction

  task automatic wait_smp_edge(longint target);
    while (smp_edges < target)
      @(posedge clk_smp);
  endtask

  // Time of the strobe that a packet starting now belongs to, or -1
  function automatic realtime strobe_of(realtime start);
    for (int i = strobe_times.size() - 1; i >= 0; i--)
      if (start - strobe_times[i] >= 0.0 && start - strobe_times[i] <= 120.0)
        return strobe_times[i];
    return -1.0;
  endfunction

  // An smp_rst_n that meets a strobe may come before or after the swap. The buffer written
  // before it then plays at the next strobe, or was played and cleared.
  function automatic bit near_strobe();
    if (next_strobe_time() - $realtime < 3.0 * smp_period + 1.0)
      return 1'b1;
    return strobe_times.size() > 0 && $realtime - strobe_times[strobe_times.size() - 1] < 60.0;
  endfunction

  // A strobe is clean when no reset of clk_core or clk_smp came near it, and then every antenna
  // must start a packet
  realtime unclean_until = 0.0;

  function automatic void mark_unclean(realtime moment);
    if (moment > unclean_until)
      unclean_until = moment;
  endfunction

  // GRIDS
  // written[a] is what the write buffer of antenna a holds. At each strobe it is taken as the
  // next packet's contents. After a reset near a strobe the packet may instead be zeros.
  fhr_grid written [4];
  fhr_grid at_strobe [4];
  bit at_strobe_alt [4];
  bit written_alt [4];
  bit packet_lenient [4];
  fhr_grid packet_grid [4];
  bit packet_alt [4];
  bit packet_open [4];
  int packet_element [4];
  logic [31:0] packet_data [4][GRID_ELEMENTS];
  realtime packet_start [4];
  int packets_seen [4];
  int packets_judged [4];
  int packets_with_data [4];
  bit grids_checking = 1'b0;
  event packet_event;

  // The buffer that swaps in for writing was cleared by its readout
  function automatic void snapshot_grids();
    for (int a = 0; a < 4; a++) begin
      at_strobe[a] = written[a];
      at_strobe_alt[a] = written_alt[a];
      clear_written(a);
    end
  endfunction

  function automatic void clear_written(int a);
    written[a] = new();
    written_alt[a] = 1'b0;
  endfunction

  // Local frame into the write buffer model
  function automatic void write_local(fhr_frame frame);
    logic [215:0] values;
    logic [3:0] exponent;
    int element;
    foreach (frame.sections[s])
      for (int p = 0; p < frame.sections[s].prbs && frame.sections[s].start_prb + p < SYMBOL_PRBS; p++) begin
        values = frame.sections[s].mantissa[p];
        exponent = frame.sections[s].exponent[p];
        for (int r = 0; r < 12; r++) begin
          element = 12 * (frame.sections[s].start_prb + p) + r;
          written[frame.antenna].element[element] = {decompress(values[9 * (2 * r + 1) +: 9], exponent),
                                                     decompress(values[9 * (2 * r) +: 9], exponent)};
        end
      end
    written[frame.antenna].written = 1'b1;
  endfunction

  function automatic void judge_packet(int a);
    int wrong;
    int first_wrong;
    bit zeros;
    bit padded;
    logic [31:0] want;
    wrong = 0;
    first_wrong = -1;
    zeros = 1'b1;
    padded = 1'b0;
    for (int e = 0; e < GRID_ELEMENTS; e++) begin
      want = packet_grid[a].element[e];
      if (packet_data[a][e] != 0)
        zeros = 1'b0;
      if (packet_data[a][e] != want && !padded) begin
        if (packet_lenient[a] && packet_data[a][e] == 0) begin
          padded = 1'b1;
        end else begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = e;
        end
      end else if (padded && packet_data[a][e] != 0) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = e;
      end
    end
    packets_judged[a]++;
    if (packet_grid[a].written && !padded && wrong == 0)
      packets_with_data[a]++;
    if (wrong > 0 && !(packet_alt[a] && zeros) && grids_checking)
      miss($sformatf("m_axis%0d: packet from %0.1f ns has %0d wrong elements, first %0d (%08h, expected %08h)", a,
                     packet_start[a], wrong, first_wrong, packet_data[a][first_wrong],
                     packet_grid[a].element[first_wrong]));
  endfunction

  // Packet monitor: one element a beat, tlast on the 1,272nd, packets only on a strobe
  always @(posedge clk_smp) begin
    realtime strobe;
    for (int a = 0; a < 4; a++) begin
      if (!smp_rst_n) begin
        packet_open[a] = 1'b0;
      end else if (tvalid[a] === 1'b1 && tready[a] === 1'b1) begin
        if (!packet_open[a]) begin
          packet_open[a] = 1'b1;
          packet_element[a] = 0;
          packet_start[a] = $realtime;
          packets_seen[a]++;
          strobe = strobe_of($realtime);
          if (strobe < 0.0 && grids_checking)
            miss($sformatf("m_axis%0d: packet started %0.1f ns after the last strobe", a,
                           strobe_times.size() > 0 ? $realtime - strobe_times[strobe_times.size() - 1] : -1.0));
          packet_grid[a] = at_strobe[a];
          packet_alt[a] = at_strobe_alt[a];
          packet_lenient[a] = any_held(8'h01) || $realtime < unclean_until;
          -> packet_event;
        end
        packet_data[a][packet_element[a]] = tdata[a];
        if (held[R_CORE] && $realtime - held_since[R_CORE] > 4.0 * smp_period + 1.0 && tdata[a] != 0 && grids_checking)
          miss($sformatf("m_axis%0d: data %08h at element %0d while core_rst_n is asserted", a, tdata[a],
                         packet_element[a]));
        if ((tlast[a] === 1'b1) != (packet_element[a] == GRID_ELEMENTS - 1) && grids_checking)
          miss($sformatf("m_axis%0d: tlast %b at element %0d", a, tlast[a], packet_element[a]));
        packet_element[a]++;
        if (packet_element[a] == GRID_ELEMENTS || tlast[a] === 1'b1) begin
          packet_open[a] = 1'b0;
          if (packet_element[a] == GRID_ELEMENTS)
            judge_packet(a);
        end
      end
    end
  end

  // Every clean strobe starts a packet on every antenna
  initial begin
    realtime strobe;
    int seen [4];
    forever begin
      @(strobe_event);
      strobe = $realtime;
      for (int a = 0; a < 4; a++)
        seen[a] = packets_seen[a];
      #(150.0);
      for (int a = 0; a < 4; a++)
        if (seen[a] == packets_seen[a] && strobe > unclean_until && grids_checking && !any_held(8'h41))
          miss($sformatf("m_axis%0d: no packet after the strobe at %0.1f ns", a, strobe));
    end
  end

  // OUTPUT DIGESTS
  // Sampled at every falling clk_core edge from the first reset on. Two random starts must give
  // the same digests, or an output depends on state that no reset cleared.
  longint unsigned digest_control = 64'hCBF2_9CE4_8422_2325;
  longint unsigned digest_data = 64'hCBF2_9CE4_8422_2325;
  bit digest_on = 1'b0;
  realtime digest_every = 1000.0;
  realtime digest_next = 0.0;
  realtime trace_from = -1.0;
  realtime trace_to = -1.0;

  function automatic longint unsigned mix(longint unsigned hash, longint unsigned value);
    return (hash ^ value) * 64'h0000_0100_0000_01B3;
  endfunction

  always @(negedge clk_core) begin
    if (digest_on) begin
      digest_control = mix(digest_control, {reg_ack, tvalid, tlast});
      for (int p = 0; p < 4; p++) begin
        digest_control = mix(digest_control, tx_word[p][63:0]);
        digest_control = mix(digest_control, 64'(tx_word[p][79:64]));
      end
      if ($realtime >= trace_from && $realtime <= trace_to)
        $display("TRACE %0.3f ack %b valid %b last %b tx %h %h %h %h", $realtime, reg_ack, tvalid, tlast, tx_word[0],
                 tx_word[1], tx_word[2], tx_word[3]);
      if (reg_ack === 1'b1)
        digest_data = mix(digest_data, reg_rdata);
      for (int a = 0; a < 4; a++)
        if (tvalid[a] === 1'b1)
          digest_data = mix(digest_data, tdata[a]);
      if ($realtime >= digest_next) begin
        $display("DIGEST %0.0f %016h %016h", digest_next, digest_control, digest_data);
        digest_next += digest_every;
      end
    end
  end

  // CONFIGURATION
  // The host's relay configuration is kept as its register writes. The package's cfg_* and eaxc_*
  // hold what the register file holds, and the expected rewrite is taken from them: the reset
  // values from core_rst_n on, then each register from the end of its write.
  logic [11:0] relay_addresses [$];
  logic [31:0] relay_values [$];

  function automatic void add_relay_write(logic [11:0] address, logic [31:0] value);
    relay_addresses.push_back(address);
    relay_values.push_back(value);
  endfunction

  function automatic void choose_config();
    logic [47:0] dest_mac;
    logic [47:0] src_mac;
    dest_mac = {8'h02, 40'($urandom) ^ 40'hA5_5A_00_11_22};
    src_mac = {8'h06, 40'($urandom) ^ 40'h3C_C3_44_55_66};
    relay_addresses.delete();
    relay_values.delete();
    add_relay_write(REG_DEST_MAC_HI, {16'h0, dest_mac[47:32]});
    add_relay_write(REG_DEST_MAC_LO, dest_mac[31:0]);
    add_relay_write(REG_SRC_MAC_HI, {16'h0, src_mac[47:32]});
    add_relay_write(REG_SRC_MAC_LO, src_mac[31:0]);
    for (int a = 0; a < 4; a++) begin
      add_relay_write(REG_EAXC + 12'(2 * a), {1'b1, 15'h0, 16'h1000 + 16'(a)});
      add_relay_write(REG_EAXC + 12'(2 * a + 1), {1'b1, 13'h0, 2'(a), 16'h2000 + 16'(a)});
    end
    for (int i = 4; i < 8; i++) begin
      add_relay_write(REG_EAXC + 12'(2 * i), {1'b1, 15'h0, 16'h3000 + 16'(i)});
      add_relay_write(REG_EAXC + 12'(2 * i + 1), {16'h0, 16'h4000 + 16'(i)});
    end
  endfunction

  // A frame whose start block has not yet entered the north stream has its header read after
  // the change, so its rewrite is taken again
  function automatic void retake_expected();
    foreach (scoreboard[serial])
      if (scoreboard[serial].queued_time == 0.0)
        make_expected(scoreboard[serial]);
  endfunction

  // core_rst_n clears the MAC registers and every eAxC entry
  function automatic void relay_config_reset();
    cfg_dest_mac = '0;
    cfg_src_mac = '0;
    eaxc_valid = '0;
    eaxc_local = '0;
    for (int i = 0; i < 16; i++) begin
      eaxc_match[i] = '0;
      eaxc_antenna[i] = '0;
      eaxc_forward[i] = '0;
    end
    retake_expected();
  endfunction

  function automatic void relay_config_written(logic [11:0] address, logic [31:0] value);
    int entry;
    entry = (int'(address) - int'(REG_EAXC)) / 2;
    case (address)
      REG_DEST_MAC_HI: cfg_dest_mac[47:32] = value[15:0];
      REG_DEST_MAC_LO: cfg_dest_mac[31:0] = value;
      REG_SRC_MAC_HI: cfg_src_mac[47:32] = value[15:0];
      REG_SRC_MAC_LO: cfg_src_mac[31:0] = value;
      default: begin
        if (entry < 0 || entry > 15) begin
          fail($sformatf("bench: %03h is not a relay configuration register", address));
        end else if (address[0] == 1'b0) begin
          eaxc_valid[entry] = value[31];
          eaxc_match[entry] = value[15:0];
        end else begin
          eaxc_local[entry] = value[31];
          eaxc_antenna[entry] = value[17:16];
          eaxc_forward[entry] = value[15:0];
        end
      end
    endcase
    retake_expected();
  endfunction

  // The writes are made with traffic stopped and the link realigning, so no frame header is
  // read between a write and the end of its access
  task automatic write_relay_config();
    foreach (relay_addresses[i]) begin
      u_reg.write(relay_addresses[i], relay_values[i]);
      relay_config_written(relay_addresses[i], relay_values[i]);
    end
  endtask

  // AM_INTERVAL may only change with every rx and tx reset asserted
  task automatic restore_config();
    for (int r = 1; r <= R_TX; r++)
      hold_reset(r);
    repeat (2) @(posedge clk_reg);
    u_reg.write(REG_AM_INTERVAL, 32'(am_interval));
    for (int r = 1; r <= R_TX; r++)
      if ($realtime - held_since[r] < reset_min[r])
        #(reset_min[r] - ($realtime - held_since[r]));
    for (int r = 1; r <= R_TX; r++)
      free_reset(r);
    write_relay_config();
  endtask

  // TRAFFIC
  bit traffic_run = 1'b0;
  int next_serial = 1;
  int frames_sent = 0;

  function automatic fhr_frame relay_frame();
    fhr_section sections [$];
    fhr_section section;
    int serial;
    int kind;
    bit vlan;
    serial = next_serial;
    next_serial = next_serial == 65535 ? 1 : next_serial + 1;
    vlan = $urandom_range(0, 9) < 3;
    kind = $urandom_range(0, 2);
    if (kind == 2)
      return plain_frame(serial, vlan, $urandom_range(64, 400), 1'b0);
    section = new();
    section.section_id = $urandom_range(0, 4095);
    section.randomize_data($urandom_range(0, 90), $urandom_range(1, 12));
    sections.push_back(section);
    return ecpri_frame(serial, vlan, kind == 0 ? 16'h3004 + 16'($urandom_range(0, 3)) : 16'h6000, 0, sections,
                       1'b0);
  endfunction

  task automatic send_frame(fhr_frame frame);
    expect_frame(frame);
    frames_sent++;
    u_north.send(frame);
  endtask

  task automatic pace(int depth);
    while (u_north.backlog() >= depth)
      @(posedge rx_clk0);
  endtask

  initial begin
    forever begin
      wait (traffic_run);
      pace(2);
      if (traffic_run)
        send_frame(relay_frame());
    end
  end

  task automatic drain(real limit_ns);
    realtime start;
    start = $realtime;
    while ((u_north.backlog() > 0 || scoreboard.size() > 0) && $realtime - start < limit_ns)
      #(100.0);
  endtask

  // One local frame for each antenna, written into the buffer that plays at the next strobe.
  // The bench waits until all four have left, so that no later reset cuts one.
  bit link_ok = 1'b0;
  bit locals_sent = 1'b0;

  task automatic send_locals();
    fhr_section sections [$];
    fhr_section section;
    fhr_frame frame;
    int serials [$];
    realtime start;
    bit waiting;
    bit traffic_before;
    traffic_before = traffic_run;
    traffic_run = 1'b0;
    for (int a = 0; a < 4; a++) begin
      sections.delete();
      section = new();
      section.section_id = $urandom_range(0, 4095);
      section.randomize_data($urandom_range(0, 80), $urandom_range(2, 20));
      sections.push_back(section);
      frame = ecpri_frame(next_serial, $urandom_range(0, 1), 16'h1000 + 16'(a), 0, sections, 1'b0);
      next_serial = next_serial == 65535 ? 1 : next_serial + 1;
      pace(2);
      send_frame(frame);
      write_local(frame);
      serials.push_back(frame.serial);
    end
    traffic_run = traffic_before;
    start = $realtime;
    do begin
      #(100.0);
      waiting = 1'b0;
      foreach (serials[i])
        if (scoreboard.exists(serials[i]))
          waiting = 1'b1;
    end while (waiting && $realtime - start < 5000.0);
    if (waiting)
      miss("local frames still in flight 5 us after they were sent");
  endtask

  // LINK STATE
  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_aligned(real limit_ns, output bit up);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      #(300.0);
      u_reg.read(REG_STATUS, status);
    end while ((status[1:0] != 2'b11 || !u_south.aligned) && $realtime - start < limit_ns);
    up = status[1:0] == 2'b11 && u_south.aligned;
    if (!up)
      miss($sformatf("link not up %0.0f ns after the reset, STATUS %08h, south model aligned %0d", limit_ns, status,
                     u_south.aligned));
  endtask

  // After a reset that touched the link, the link realigns and, after clk_core, the
  // configuration is written again
  task automatic recover(logic [7:0] mask);
    bit up;
    traffic_run = 1'b0;
    if (mask[R_CORE])
      restore_config();
    if (mask[R_CORE] || mask[5:1] != 0) begin
      wait_aligned(60000.0, up);
      link_ok = up;
    end
    #(300.0);
    end_disturbance();
    traffic_run = 1'b1;
  endtask

  // REGISTER PORT
  // Each access completes once: one rise of reg_ack while reg_req is held
  int access_acks = 0;
  logic req_before = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] scratch_value = '0;
  bit scratch_write_done = 1'b0;
  realtime scratch_acked_at = 0.0;

  always @(posedge clk_reg) begin
    if (reg_req === 1'b1 && req_before !== 1'b1)
      access_acks = 0;
    if (reg_ack === 1'b1 && ack_before !== 1'b1)
      access_acks++;
    if (reg_req !== 1'b1 && req_before === 1'b1 && access_acks != 1)
      miss($sformatf("register access at %03h saw %0d rises of reg_ack", reg_addr, access_acks));
    req_before = reg_req;
    ack_before = reg_ack;
  end

  // The first rise of reg_ack for a write of SCRATCH. The host sees it half a clk_reg cycle later
  // and drops reg_req, so the write is not made again.
  always @(posedge reg_ack) begin
    if (reg_req === 1'b1 && reg_we === 1'b1 && reg_addr == REG_SCRATCH && !scratch_write_done) begin
      scratch_write_done = 1'b1;
      scratch_acked_at = $realtime;
    end
  end

  task automatic write_scratch(logic [31:0] value);
    scratch_write_done = 1'b0;
    scratch_value = value;
    u_reg.write(REG_SCRATCH, value);
  endtask

  // A clk_reg reset alone must not make a finished access again. The last access before it
  // clears FRAMES, which counts every relayed frame, so a repeated clear shows as a count below
  // the frames that reached the south port between the clear and the reset.
  int frames_mark = -1;
  int frames_expected = -1;

  task automatic clear_frames();
    u_reg.write(REG_FRAMES, 32'h0);
    frames_mark = -1;
    fork
      begin
        #(300.0);
        frames_mark = u_south.frames_checked;
      end
    join_none
  endtask

  task automatic check_frames();
    logic [31:0] data;
    if (frames_expected < 4)
      return;
    u_reg.read(REG_FRAMES, data);
    if (data < frames_expected)
      miss($sformatf("FRAMES reads %0d after reg_rst_n, and %0d frames reached the south port between %s", data,
                     frames_expected, "its clear and the reset, so the clear was made again"));
  endtask

  // The access in the first clk_reg cycle after the reset ends. SCRATCH keeps the value written
  // before the case, unless clk_core was reset.
  task automatic first_access(string what, bit cleared);
    logic [31:0] data;
    logic [31:0] expected;
    realtime requested;
    requested = $realtime;
    u_reg.read(REG_SCRATCH, data);
    expected = cleared ? 32'h0 : scratch_value;
    if (data !== expected)
      miss($sformatf("SCRATCH reads %08h in the first access after %s, expected %08h", data, what, expected));
    if ($realtime - requested > 16.0 * reg_period)
      miss($sformatf("the first access after %s took %0.1f ns", what, $realtime - requested));
    case_note = $sformatf("first access answered in %0.0f ns", $realtime - requested);
  endtask

  // STEPS OF A TRANSFER
  // A step is an edge of a clock named by the crossing, counted from the transfer's anchor,
  // and a delay after that edge. The crossings that run without pause (the lane FIFOs and a
  // readout in progress) are swept over one transfer period in clk_core cycles, which puts the
  // reset in every cycle of a transfer on both sides.
  typedef struct {
    int edge_shift;
    real delay;
    string what;
  } step_t;

  function automatic void steps_of(int crossing, ref step_t steps [$]);
    steps.delete();
    case (crossing)
      X_REG: begin
        steps.push_back('{-1, 0.5, "clk_reg cycle in which reg_req rises"});
        for (int k = 0; k < 8; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d after the capture edge", k)});
        for (int j = 1; j <= 5; j++)
          steps.push_back('{j, 0.5, $sformatf("clk_reg cycle %0d after the capture edge", j)});
      end
      X_STROBE: begin
        steps.push_back('{-2, 0.5, "second clk_smp cycle before the strobe edge"});
        steps.push_back('{-1, 0.5, "clk_smp cycle before the strobe edge"});
        for (int k = 0; k < 9; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d after the strobe edge", k)});
      end
      X_WINDOW: begin
        steps.push_back('{-1, 0.5, "clk_smp cycle before the window closes"});
        for (int k = 0; k < 5; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d after the window closes", k)});
      end
      X_READOUT: begin
        for (int k = 0; k < 17; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d of a readout word", k)});
      end
      X_TXSTART: begin
        for (int k = 0; k < 18; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d after the lanes leave reset", k)});
        for (int k = 19; k < 32; k += 2)
          steps.push_back('{0, 0.5 + k, $sformatf("%0d ns after the lanes leave reset", k)});
      end
      X_TXRESTART: begin
        for (int k = 0; k < 24; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d after core_rst_n drops the start", k)});
      end
      default: begin
        for (int k = 0; k < 16; k++)
          steps.push_back('{0, 0.5 + k, $sformatf("clk_core cycle %0d of a block period", k)});
      end
    endcase
  endfunction

  // The resets of a crossing's own two domains, and all together, are swept over every step.
  // Every other reset is applied at the middle step, or at every step with +full. A clk_core
  // reset or all of them together reach the RX FIFOs of every partition at once, so they are
  // swept once, against partition 0.
  function automatic bit own_reset(int crossing, int which);
    case (crossing)
      X_REG: return which == R_REG || which == R_CORE || which == R_ALL;
      X_STROBE, X_WINDOW, X_READOUT: return which == R_SMP || which == R_CORE || which == R_ALL;
      X_TX, X_TXSTART: return which == R_TX || which == R_CORE || which == R_ALL;
      X_TXRESTART: return which == R_TX;
      X_RX0: return which == 1 || which == R_CORE || which == R_ALL;
      default: return which == crossing - X_RX0 + 1;
    endcase
  endfunction

  // The restart is caused by core_rst_n, which cannot be asserted again inside it
  function automatic bit reset_applies(int crossing, int which);
    return !(crossing == X_TXRESTART && (which == R_CORE || which == R_ALL));
  endfunction

  typedef struct {
    int crossing;
    int reset;
    int step;
    int steps;
    int tries;
  } sweep_case_t;

  function automatic void add_cases(int crossing, ref sweep_case_t list [$]);
    step_t steps [$];
    steps_of(crossing, steps);
    for (int r = 0; r < RESETS; r++) begin
      if (!reset_applies(crossing, r) || only_reset >= 0 && r != only_reset)
        continue;
      for (int s = 0; s < steps.size(); s++)
        if (full_sweep || own_reset(crossing, r) || s == steps.size() / 2)
          list.push_back('{crossing, r, s, steps.size(), 0});
    end
  endfunction

  function automatic string case_name(sweep_case_t c, string what);
    return $sformatf("%s %s step %0d/%0d (%s)", crossing_key[c.crossing], reset_name[c.reset], c.step + 1, c.steps,
                     what);
  endfunction

  // CASE EXECUTION
  // The reset is asserted in the cycle of the step and held for its minimum length. The
  // register access follows in the first clk_reg cycle after it ends. extra names a reset that
  // started the transfer, whose recovery is owed too.
  task automatic apply_case(sweep_case_t c, logic [7:0] extra);
    logic [7:0] mask;
    realtime start;
    mask = reset_mask(c.reset);
    start = $realtime;
    if (mask[R_CORE] || mask[5:1] != 0)
      begin_disturbance();
    if (mask[R_CORE] || mask[R_SMP])
      mark_unclean($realtime + 900.0);
    if (mask[R_CORE]) begin
      for (int a = 0; a < 4; a++) begin
        clear_written(a);
        if (packet_open[a])
          packet_lenient[a] = 1'b1;
      end
    end else if (mask[R_SMP] && near_strobe()) begin
      for (int a = 0; a < 4; a++)
        written_alt[a] = 1'b1;
    end
    frames_expected = mask == reset_mask(R_REG) && !extra[R_CORE] && frames_mark >= 0 ?
                      u_south.frames_checked - frames_mark : -1;
    reset_pulse(mask);
    if (c.crossing == X_REG)
      check_held_write(mask, start);
    else
      first_access(reset_name[c.reset], mask[R_CORE] || extra[R_CORE]);
    check_frames();
    recover(mask | extra);
  endtask

  // The write held on the port across the reset completes once. A clk_core reset clears it
  // only if reg_ack had already risen for it.
  logic [31:0] reg_case_value;
  bit reg_case_done;

  task automatic check_held_write(logic [7:0] mask, realtime start);
    logic [31:0] data;
    wait (reg_case_done);
    u_reg.read(REG_SCRATCH, data);
    // A clk_core reset reaches the port side on the first clk_reg edge after its two clk_core
    // edges, and no reg_ack rises after that edge
    if (mask[R_CORE] && scratch_acked_at <= start + 2.0 * core_period + reg_period) begin
      if (data !== 32'h0)
        miss($sformatf("SCRATCH reads %08h after core_rst_n met a finished write", data));
      case_note = "write finished before the reset, cleared by it";
    end else begin
      if (data !== reg_case_value)
        miss($sformatf("SCRATCH reads %08h after the reset, the write held on the port was %08h", data,
                       reg_case_value));
      case_note = $sformatf("write acknowledged %0.1f ns after the reset was asserted", scratch_acked_at - start);
    end
  endtask

  // Cases outside the symbol cycle: the register handshake, the lane FIFOs and the transmit start
  task automatic run_link_case(sweep_case_t c);
    step_t steps [$];
    step_t step;
    steps_of(c.crossing, steps);
    step = steps[c.step];
    write_scratch($urandom);
    frames_mark = -1;
    if (c.reset == R_REG) begin
      clear_frames();
      #(2500.0);
    end
    open_case(case_name(c, step.what));
    case (c.crossing)
      X_REG: begin
        reg_case_value = $urandom | 32'h1;
        reg_case_done = 1'b0;
        fork
          begin
            write_scratch(reg_case_value);
            reg_case_done = 1'b1;
          end
          begin
            wait (reg_req === 1'b1);
            if (step.edge_shift >= 0) begin
              @(posedge clk_reg);
              repeat (step.edge_shift) @(posedge clk_reg);
            end
            #(step.delay);
            apply_case(c, 8'h00);
          end
        join
      end
      X_TX: begin
        @(posedge tx_clk);
        #(step.delay);
        apply_case(c, 8'h00);
      end
      X_TXSTART: begin
        transmit_trigger();
        repeat (start_edges) @(posedge tx_clk);
        #(step.delay);
        apply_case(c, reset_mask(R_TX));
        u_north.hold = 1'b0;
      end
      X_TXRESTART: begin
        traffic_run = 1'b0;
        begin_disturbance();
        mark_unclean($realtime + 900.0);
        for (int a = 0; a < 4; a++) begin
          clear_written(a);
          if (packet_open[a])
            packet_lenient[a] = 1'b1;
        end
        fork
          reset_pulse(reset_mask(R_CORE));
          begin
            #(step.delay);
            apply_case(c, reset_mask(R_CORE));
          end
        join
      end
      default: begin
        case (c.crossing - X_RX0)
          0: @(posedge rx_clk0);
          1: @(posedge rx_clk1);
          2: @(posedge rx_clk2);
          default: @(posedge rx_clk3);
        endcase
        #(step.delay);
        apply_case(c, 8'h00);
      end
    endcase
  endtask

  // TRANSMIT START
  // The trigger is a transmit reset with the north port idle, so that the first row is written
  // as soon as the lanes are ready. start_edges counts the tx_clk edges from the release to
  // the one at which the lanes leave reset, measured on a trigger alone.
  int start_edges = 11;

  task automatic transmit_trigger();
    traffic_run = 1'b0;
    u_north.hold = 1'b1;
    drain(3000.0);
    begin_disturbance();
    reset_pulse(reset_mask(R_TX));
  endtask

  task automatic measure_transmit_start();
    open_case("txstart calibration: tx_rst_n alone");
    transmit_trigger();
    wait (!tx_zero_run && tx_cycles - tx_edge_at_release > 4);
    start_edges = int'(tx_zero_edges) - 2;
    case_note = $sformatf("zeros end %0d tx_clk edges after the release, so the lanes leave reset on edge %0d",
                          tx_zero_edges, start_edges);
    if (start_edges != 11)
      miss($sformatf("the lanes left reset %0d tx_clk edges after tx_rst_n, expected 11", start_edges));
    u_north.hold = 1'b0;
    recover(reset_mask(R_TX));
    close_case();
  endtask

  // Cases on the symbol cycle: strobe, window close and readout. A readout case needs the packet
  // of its strobe, and without one it waits for the next strobe.
  task automatic run_symbol_case(sweep_case_t c, output bit done);
    step_t steps [$];
    step_t step;
    longint strobe_edge;
    bit started;
    steps_of(c.crossing, steps);
    step = steps[c.step];
    done = 1'b1;
    write_scratch($urandom);
    frames_mark = -1;
    if (c.reset == R_REG)
      clear_frames();
    strobe_edge = next_strobe_edge;
    case (c.crossing)
      X_STROBE: wait_smp_edge(strobe_edge + step.edge_shift);
      X_WINDOW: wait_smp_edge(strobe_edge - WIN_CLOSE + step.edge_shift);
      default: begin
        wait_smp_edge(strobe_edge);
        started = 1'b0;
        fork
          begin
            @(packet_event);
            started = 1'b1;
          end
          #(300.0);
        join_any
        disable fork;
        if (!started) begin
          done = 1'b0;
          return;
        end
        repeat (400) @(posedge clk_smp);
      end
    endcase
    open_case(case_name(c, step.what));
    #(step.delay);
    apply_case(c, 8'h00);
  endtask

  // SCHEDULE
  // A symbol case takes one strobe. Link cases fill the time between, as long as each can end
  // before the next symbol case needs the strobe.
  sweep_case_t symbol_cases [$];
  sweep_case_t link_cases [$];

  function automatic real case_budget(sweep_case_t c);
    logic [7:0] mask;
    mask = reset_mask(c.reset);
    if (mask[R_CORE] || c.crossing == X_TXRESTART)
      return 16000.0;
    if (mask[4:1] != 0)
      return 10000.0;
    if (mask[R_TX] || c.crossing == X_TXSTART)
      return 8000.0;
    return 2500.0;
  endfunction

  always @(posedge clk_smp)
    if (!smp_rst_n || smp_edges + 1 == next_strobe_edge)
      locals_sent <= 1'b0;

  // Local frames go out once per symbol while the link is up, after the link cases and well
  // ahead of the window close
  task automatic symbol_duties();
    if (locals_sent || !link_ok || next_strobe_time() - $realtime < 4000.0)
      return;
    locals_sent = 1'b1;
    send_locals();
  endtask

  task automatic run_schedule();
    realtime anchor;
    sweep_case_t c;
    bit done;
    while (symbol_cases.size() > 0 || link_cases.size() > 0) begin
      if (symbol_cases.size() == 0) begin
        symbol_duties();
        c = link_cases.pop_front();
        run_link_case(c);
        continue;
      end
      anchor = next_strobe_time() - (WIN_CLOSE + 4) * smp_period - 4500.0;
      while (link_cases.size() > 0 && $realtime + case_budget(link_cases[0]) < anchor) begin
        c = link_cases.pop_front();
        run_link_case(c);
      end
      if (next_strobe_time() - $realtime < (WIN_CLOSE + 4) * smp_period + 100.0) begin
        @(strobe_event);
        #(1000.0);
        continue;
      end
      symbol_duties();
      c = symbol_cases.pop_front();
      run_symbol_case(c, done);
      if (!done) begin
        c.tries++;
        if (c.tries < 3)
          symbol_cases.push_front(c);
        else
          miss($sformatf("no readout to reset in for %s after 3 strobes", case_name(c, "")));
      end
      #(500.0);
    end
    close_case();
  endtask

  // RANDOM START
  // Every flop starts at random (+verilator+rand+reset+2) and so does every SRAM word (the
  // models' own fill). The resets fall just after time 0, so that the reset synchronizers see an
  // edge. The reset under test is released at its minimum. With one reset alone, the port resets
  // of clk_core, clk_smp and clk_reg are released at 2 us and the lane resets stay asserted.
  task automatic power_up(int alone);
    #(0.001);
    for (int r = 0; r < 8; r++)
      hold_reset(r);
    for (int r = 0; r < 8; r++) begin
      if (r == alone || alone == R_ALL || r == R_CORE || r >= R_SMP) begin
        fork
          automatic int which = r;
          begin
            #(which == alone || alone == R_ALL ? reset_min[which] : 2000.0);
            free_reset(which);
          end
        join_none
      end
    end
    // Outputs are followed once each output's clock has had an edge in reset
    fork
      @(posedge clk_reg);
      @(posedge clk_smp);
      @(posedge tx_clk);
    join
    #(1.0);
    digest_on = 1'b1;
    digest_next = digest_every;
  endtask

  // STARTUP
  // One reset at its minimum length from a random start, with the others held long. The
  // register file is read, and the link and the grid come up where they can: with a lane reset
  // alone the lanes keep the reset AM_INTERVAL, which the north port does not use, so the receive
  // side reaches block lock only and the transmit side sends idles.
  task automatic run_startup(int alone);
    logic [31:0] data;
    logic [31:0] status;
    bit up;
    open_case($sformatf("startup %s at its minimum from a random start", reset_name[alone]));
    power_up(alone);
    wait (!held[R_REG] && !held[R_CORE]);
    first_access(reset_name[alone], 1'b1);
    u_reg.check(REG_ID, ID_VALUE, "ID after the startup reset");
    u_reg.check(REG_AM_INTERVAL, 32'd16383, "AM_INTERVAL after the startup reset");
    u_reg.check(REG_WIN_CLOSE, 32'd74, "WIN_CLOSE after the startup reset");
    u_reg.check(REG_TX_RESTARTS, 32'h0, "TX_RESTARTS after the startup reset");
    if (alone >= 1 && alone <= R_TX) begin
      wait_until(12000.0);
      u_reg.read(REG_BLOCK_LOCK, data);
      u_reg.read(REG_STATUS, status);
      case_note = $sformatf("BLOCK_LOCK %05h, STATUS %08h", data, status);
      if (alone != R_TX && data != 32'(5'h1F) << (5 * (alone - 1)))
        miss($sformatf("BLOCK_LOCK reads %05h after %s alone", data, reset_name[alone]));
      if (alone == R_TX && status[1] != 1'b1)
        miss($sformatf("STATUS reads %08h: the transmit path did not start after tx_rst_n alone", status));
      wait_until(20000.0);
    end else begin
      restore_config();
      wait_until(15000.0);
      u_reg.read(REG_STATUS, status);
      if (status[1:0] != 2'b11)
        miss($sformatf("link not up 15 us after the startup reset, STATUS %08h", status));
      link_ok = status[1:0] == 2'b11;
      u_south.checking = 1'b1;
      grids_checking = 1'b1;
      traffic_run = 1'b1;
      send_locals();
      while (strobe_times.size() == 0)
        @(posedge clk_smp);
      #(6000.0);
      traffic_run = 1'b0;
      drain(5000.0);
      for (int a = 0; a < 4; a++)
        if (packets_with_data[a] == 0)
          miss($sformatf("m_axis%0d: no whole packet with data after the startup reset", a));
      case_note = $sformatf("first strobe at %0.1f ns", strobe_times[0]);
    end
    close_case();
  endtask

  // BRING-UP FOR THE SWEEPS
  task automatic bring_up();
    bit up;
    open_case("all resets together at their minimum from a random start");
    power_up(R_ALL);
    while (any_held(8'hFF))
      #(1.0);
    first_access("every reset", 1'b1);
    restore_config();
    wait_aligned(60000.0, up);
    link_ok = up;
    u_south.checking = 1'b1;
    grids_checking = 1'b1;
    traffic_run = 1'b1;
    #(1000.0);
    close_case();
    sweeping = 1'b1;
  endtask

  task automatic final_checks();
    logic [31:0] data;
    fhr_frame frame;
    traffic_run = 1'b0;
    drain(20000.0);
    open_case("end of run: counters and frames");
    u_reg.read(REG_TX_RESTARTS, data);
    if (data != 0)
      miss($sformatf("TX_RESTARTS reads %0d: a restart that a reset caused was counted", data));
    for (int i = 0; i < LANES; i++) begin
      u_reg.read(REG_BIP_ERRORS + 12'(i), data);
      if (data != 0)
        miss($sformatf("BIP_ERRORS[%0d] reads %0d", i, data));
    end
    u_reg.read(REG_SECTIONS_LATE, data);
    if (data != 0)
      miss($sformatf("SECTIONS_LATE reads %0d, and every local section was sent inside the window", data));
    foreach (scoreboard[serial]) begin
      frame = scoreboard[serial];
      if (!disturbed(frame.queued_time, $realtime))
        miss($sformatf("frame %0d never left the south port", serial));
    end
    case_note = $sformatf("%0d frames sent, %0d checked, %0d lost and %0d cut in resets", frames_sent,
                          u_south.frames_checked, u_south.frames_lost, u_south.frames_cut);
    case_note = $sformatf("%s, packets judged %0d %0d %0d %0d, %0d %0d %0d %0d with data", case_note,
                          packets_judged[0], packets_judged[1], packets_judged[2], packets_judged[3],
                          packets_with_data[0], packets_with_data[1], packets_with_data[2], packets_with_data[3]);
    close_case();
  endtask

  // MAIN
  initial begin
    string text;
    int watchdog_us;

    if (!$value$plusargs("group=%s", group_name))
      group_name = "startup_all";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    full_sweep = $test$plusargs("full");
    if ($value$plusargs("skip_hold=%s", text))
      for (int r = 0; r < 8; r++)
        if (reset_name[r] == text)
          skip_hold = r;
    if ($value$plusargs("reset=%s", text))
      for (int r = 0; r < RESETS; r++)
        if (reset_name[r] == text)
          only_reset = r;
    void'($value$plusargs("digest_every=%f", digest_every));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    error_limit = 1000;
    disturb_margin = 1500.0;

    // Minimum reset lengths, held exactly
    reset_min[R_CORE] = 64.0;
    for (int r = 1; r <= 4; r++)
      reset_min[r] = 32.0 * rx_period;
    reset_min[R_TX] = 32.0 * tx_period;
    reset_min[R_SMP] = 32.0 * smp_period;
    reset_min[R_REG] = 32.0 * reg_period;

    for (int a = 0; a < 4; a++) begin
      clear_written(a);
      at_strobe[a] = written[a];
      at_strobe_alt[a] = 1'b0;
      packet_grid[a] = written[a];
    end
    am_interval = 127;
    choose_config();

    watchdog_us = full_sweep ? 16000 : 4000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("watchdog: group %s still busy at %0d us in case %s", group_name, watchdog_us, case_label);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_clocks();
    run_group();
    $display("DIGEST end %016h %016h", digest_control, digest_data);
    $display("summary: group %s, %0d cases, %0d missed, %0d errors", group_name, cases_run, cases_missed, errors);
    if (errors == 0 && cases_missed == 0 && cases_run > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  function automatic bit has_key(string list, string key);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == key)
          return 1'b1;
        start = i + 1;
      end
    return 1'b0;
  endfunction

  // A run is a startup (+group=startup_NAME) or a list of crossing keys (+group=reg,txstart)
  task automatic run_group();
    int alone;
    if (group_name.len() > 8 && group_name.substr(0, 7) == "startup_") begin
      alone = -1;
      for (int r = 0; r < RESETS; r++)
        if (group_name.substr(8, group_name.len() - 1) == reset_name[r])
          alone = r;
      if (alone < 0) begin
        fail($sformatf("unknown reset in %s", group_name));
        return;
      end
      if (alone >= 1 && alone <= R_TX)
        am_interval = 16383;
      run_startup(alone);
      return;
    end

    for (int x = 0; x < CROSSINGS; x++)
      if (has_key(group_name, crossing_key[x])) begin
        if (x >= X_STROBE && x <= X_READOUT)
          add_cases(x, symbol_cases);
        else
          add_cases(x, link_cases);
      end
    if (symbol_cases.size() + link_cases.size() == 0) begin
      fail($sformatf("no case in group %s", group_name));
      return;
    end
    $display("group %s: %0d symbol cases, %0d link cases", group_name, symbol_cases.size(), link_cases.size());
    bring_up();
    if (has_key(group_name, "txstart"))
      measure_transmit_start();
    run_schedule();
    final_checks();
  endtask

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
    u_clock_rx0.start_ns = 0.1 + rx_period * ($urandom % 1000) / 1000.0;
    u_clock_rx1.start_ns = 0.1 + rx_period * ($urandom % 1000) / 1000.0;
    u_clock_rx2.start_ns = 0.1 + rx_period * ($urandom % 1000) / 1000.0;
    u_clock_rx3.start_ns = 0.1 + rx_period * ($urandom % 1000) / 1000.0;
    u_south.tx_period = tx_period;
    u_clock_core.armed = 1'b1;
    u_clock_smp.armed = 1'b1;
    u_clock_reg.armed = 1'b1;
    u_clock_tx.armed = 1'b1;
    u_clock_rx0.armed = 1'b1;
    u_clock_rx1.armed = 1'b1;
    u_clock_rx2.armed = 1'b1;
    u_clock_rx3.armed = 1'b1;
  endtask

endmodule
