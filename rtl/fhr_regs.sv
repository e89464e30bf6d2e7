// Register port on clk_reg and register file on clk_core, joined by a toggle handshake.
module fhr_regs (
  input  logic              clk_reg,
  input  logic              reg_rst_n,          // synchronous to clk_reg
  input  logic              clk_core,
  input  logic              core_rst_n,         // synchronous to clk_core
  input  logic              scan_mode,
  input  logic              link_held,          // every rx and tx reset asserted, seen on clk_core
  input  logic              timer_held,         // smp_rst_n asserted, seen on clk_core

  // HOST PORT (clk_reg)
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // CONFIGURATION
  output logic [13:0]       cfg_am_interval,
  output logic [47:0]       cfg_dest_mac,
  output logic [47:0]       cfg_src_mac,
  output logic [13:0]       cfg_win_open,
  output logic [13:0]       cfg_win_close,
  output logic [15:0]       eaxc_valid,
  output logic [15:0][15:0] eaxc_match,
  output logic [15:0]       eaxc_local,
  output logic [15:0][1:0]  eaxc_antenna,
  output logic [15:0][15:0] eaxc_forward,

  // STATUS
  input  logic              aligned,
  input  logic              tx_started,
  input  logic              grid_ready,
  input  logic [3:0][4:0]   rxs_block_lock,
  input  logic [3:0][4:0]   rxs_am_lock,
  input  logic [3:0][4:0]   rxs_bip_error,

  // EVENTS (clk_core pulses)
  input  logic              ev_frame,
  input  logic              ev_fcs_error,
  input  logic              ev_frame_local,
  input  logic              ev_section_late,
  input  logic              ev_write_dropped,
  input  logic              ev_idle_inserted,   // one pulse per inserted pair
  input  logic              ev_idle_deleted,
  input  logic              ev_realign,
  input  logic              ev_tx_restart,
  input  logic              ev_frame_cut,
  input  logic              ev_symbol_muted,
  input  logic              perf_pair_wait,
  input  logic              perf_pair_take,
  input  logic              perf_prb_wait,
  input  logic              perf_prb_take
);

  localparam logic [31:0] ID_VALUE = 32'h4648_0001;

  // RESET CROSSINGS
  // Each side of the handshake is cleared while either reset is asserted. A reset reaches the
  // other side's clear one stage ahead of the toggle that it clears, so a cleared toggle is
  // never taken for a request or an answer.
  logic core_rst_at_reg_n;
  logic reg_rst_at_core_n;
  logic port_clear;
  logic file_clear;

  fhr_reset_sync u_core_rst_at_reg (
    .clk        (clk_reg),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_at_reg_n)
  );

  fhr_reset_sync u_reg_rst_at_core (
    .clk        (clk_core),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_at_core_n)
  );

  assign port_clear = !reg_rst_n || !core_rst_at_reg_n;
  assign file_clear = !core_rst_n || !reg_rst_at_core_n;

  // PORT SIDE (clk_reg)
  logic        request_toggle;
  logic        answer_toggle;
  logic        answer_at_reg;
  logic        busy;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_value;

  fhr_sync #(.WIDTH(1)) u_answer_sync (
    .clk (clk_reg),
    .d   (answer_toggle),
    .q   (answer_at_reg)
  );

  always_ff @(posedge clk_reg) begin
    if (port_clear) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else if (!busy && !reg_ack && reg_req) begin
      request_toggle <= !request_toggle;
      busy           <= 1'b1;
    end else if (busy && (answer_at_reg == request_toggle)) begin
      busy      <= 1'b0;
      reg_ack   <= 1'b1;
      reg_rdata <= read_value;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The request fields are held from capture until the answer returns
  always_ff @(posedge clk_reg) begin
    if (!port_clear && !busy && !reg_ack && reg_req) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // FILE SIDE HANDSHAKE (clk_core)
  logic        request_at_core;
  logic        request_seen;
  logic        command_valid;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        decode_valid;

  fhr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_at_core)
  );

  always_ff @(posedge clk_core) begin
    if (file_clear) begin
      request_seen  <= 1'b0;
      command_valid <= 1'b0;
      decode_valid  <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      request_seen  <= request_at_core;
      command_valid <= (request_at_core != request_seen);
      decode_valid  <= command_valid;
      if (decode_valid) begin
        answer_toggle <= !answer_toggle;
      end
    end
  end

  // Fields have been stable for at least two clk_core cycles when the toggle is seen
  always_ff @(posedge clk_core) begin
    if (request_at_core != request_seen) begin
      command_we    <= hold_we;
      command_addr  <= hold_addr;
      command_wdata <= hold_wdata;
    end
  end

  // ADDRESS DECODE
  logic        write_enable;
  logic        write_scratch;
  logic        write_am_interval;
  logic        write_dest_hi;
  logic        write_dest_lo;
  logic        write_src_hi;
  logic        write_src_lo;
  logic        write_win_open;
  logic        write_win_close;
  logic        write_perf_control;
  logic [19:0] clear_bip;
  logic [10:0] clear_event;
  logic [3:0]  clear_perf;
  logic [15:0] write_match;
  logic [15:0] write_action;

  assign write_enable = command_valid && command_we;

  // Counter clears are decoded without a register, so that a counter clears on the edge at
  // which the read mux samples it and no event falls between the two.
  always_comb begin
    for (int k = 0; k < 20; k++) begin
      clear_bip[k] = write_enable && (command_addr == 12'h020 + 12'(k));
    end
    for (int k = 0; k < 11; k++) begin
      clear_event[k] = write_enable && (command_addr == 12'h040 + 12'(k));
    end
    for (int k = 0; k < 4; k++) begin
      clear_perf[k] = write_enable && (command_addr == 12'h050 + 12'(k));
    end
  end

  always_ff @(posedge clk_core) begin
    if (file_clear) begin
      write_scratch     <= 1'b0;
      write_am_interval <= 1'b0;
      write_dest_hi     <= 1'b0;
      write_dest_lo     <= 1'b0;
      write_src_hi      <= 1'b0;
      write_src_lo      <= 1'b0;
      write_win_open    <= 1'b0;
      write_win_close   <= 1'b0;
      write_perf_control <= 1'b0;
      write_match       <= '0;
      write_action      <= '0;
    end else begin
      write_scratch     <= write_enable && (command_addr == 12'h001);
      write_am_interval <= write_enable && (command_addr == 12'h002);
      write_dest_hi     <= write_enable && (command_addr == 12'h004);
      write_dest_lo     <= write_enable && (command_addr == 12'h005);
      write_src_hi      <= write_enable && (command_addr == 12'h006);
      write_src_lo      <= write_enable && (command_addr == 12'h007);
      write_win_open    <= write_enable && (command_addr == 12'h008);
      write_win_close   <= write_enable && (command_addr == 12'h009);
      write_perf_control <= write_enable && (command_addr == 12'h054);
      for (int i = 0; i < 16; i++) begin
        write_match[i]  <= write_enable && (command_addr == 12'h100 + 12'(2 * i));
        write_action[i] <= write_enable && (command_addr == 12'h101 + 12'(2 * i));
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic [31:0] scratch;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      scratch      <= '0;
      cfg_dest_mac <= '0;
      cfg_src_mac  <= '0;
    end else begin
      if (write_scratch) begin
        scratch <= command_wdata;
      end
      if (write_dest_hi) begin
        cfg_dest_mac[47:32] <= command_wdata[15:0];
      end
      if (write_dest_lo) begin
        cfg_dest_mac[31:0] <= command_wdata;
      end
      if (write_src_hi) begin
        cfg_src_mac[47:32] <= command_wdata[15:0];
      end
      if (write_src_lo) begin
        cfg_src_mac[31:0] <= command_wdata;
      end
    end
  end

  // STATIC CONFIGURATION
  // Written or reset only while the consumers are held, so a write with a consumer running is
  // ignored and core_rst_n alone keeps the value that the consumers use.
  always_ff @(posedge clk_core) begin
    if (link_held) begin
      if (!core_rst_n) begin
        cfg_am_interval <= 14'd16383;
      end else if (write_am_interval) begin
        cfg_am_interval <= command_wdata[13:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (timer_held) begin
      if (!core_rst_n) begin
        cfg_win_open  <= '0;
        cfg_win_close <= 14'd74;
      end else begin
        if (write_win_open) begin
          cfg_win_open <= command_wdata[13:0];
        end
        if (write_win_close) begin
          cfg_win_close <= command_wdata[13:0];
        end
      end
    end
  end

  // EAXC TABLE
  // Each entry half has its own clock gate, opened for its write and during reset.
  // The write data is the command field, which holds still from capture to the
  // next request, so the gated flops never race their data.
  for (genvar i = 0; i < 16; i++) begin : g_eaxc
    logic        match_clk;
    logic        action_clk;
    logic        match_valid;
    logic [15:0] match_id;
    logic        action_local;
    logic [1:0]  action_antenna;
    logic [15:0] action_forward;

    fhr_clock_gate u_match_gate (
      .clk         (clk_core),
      .enable      (write_match[i] || !core_rst_n),
      .test_enable (scan_mode),
      .gated_clk   (match_clk)
    );

    fhr_clock_gate u_action_gate (
      .clk         (clk_core),
      .enable      (write_action[i] || !core_rst_n),
      .test_enable (scan_mode),
      .gated_clk   (action_clk)
    );

    always_ff @(posedge match_clk) begin
      if (!core_rst_n) begin
        match_valid <= 1'b0;
        match_id    <= '0;
      end else begin
        match_valid <= command_wdata[31];
        match_id    <= command_wdata[15:0];
      end
    end

    always_ff @(posedge action_clk) begin
      if (!core_rst_n) begin
        action_local   <= 1'b0;
        action_antenna <= '0;
        action_forward <= '0;
      end else begin
        action_local   <= command_wdata[31];
        action_antenna <= command_wdata[17:16];
        action_forward <= command_wdata[15:0];
      end
    end

    assign eaxc_valid[i]   = match_valid;
    assign eaxc_match[i]   = match_id;
    assign eaxc_local[i]   = action_local;
    assign eaxc_antenna[i] = action_antenna;
    assign eaxc_forward[i] = action_forward;
  end

  // COUNTERS
  // Events are registered once here. A clearing write still counts the event of
  // its own cycle, so no event is lost.
  logic [19:0]       bip_event;
  logic [10:0]       other_event;
  logic [19:0][15:0] bip_count;
  logic [10:0][15:0] event_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bip_event   <= '0;
      other_event <= '0;
    end else begin
      bip_event   <= rxs_bip_error;
      other_event <= {ev_symbol_muted, ev_frame_cut, ev_tx_restart, ev_realign, ev_idle_deleted,
                      ev_idle_inserted, ev_write_dropped, ev_section_late, ev_frame_local,
                      ev_fcs_error, ev_frame};
    end
  end

  for (genvar k = 0; k < 20; k++) begin : g_bip_counter
    fhr_regs_counter #(.STEP(1)) u_counter (
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .clear      (clear_bip[k]),
      .event_in   (bip_event[k]),
      .count      (bip_count[k])
    );
  end

  // IDLES_INSERTED (index 5) counts two blocks for every inserted pair
  for (genvar k = 0; k < 11; k++) begin : g_event_counter
    fhr_regs_counter #(.STEP((k == 5) ? 2 : 1)) u_counter (
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .clear      (clear_event[k]),
      .event_in   (other_event[k]),
      .count      (event_count[k])
    );
  end

  // THROUGHPUT COUNTERS
  // PERF_PAIR_BLOCKS counts two blocks for every pair taken while waiting
  // The four counters run together while PERF_CONTROL[0] is set, so a stopped set can be read
  // one register at a time and still give a consistent ratio.
  logic              perf_enable;
  logic [3:0]        perf_event;
  logic [3:0][31:0]  perf_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      perf_enable <= 1'b1;
    end else if (write_perf_control) begin
      perf_enable <= command_wdata[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      perf_event <= '0;
    end else begin
      perf_event <= {perf_prb_take, perf_prb_wait, perf_pair_take, perf_pair_wait} & {4{perf_enable}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_perf_counter
    fhr_regs_counter #(.WIDTH(32), .STEP((k == 1) ? 2 : 1)) u_counter (
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .clear      (clear_perf[k]),
      .event_in   (perf_event[k]),
      .count      (perf_count[k])
    );
  end

  // READ MUX
  // First stage picks within each address group, second stage picks the group.
  logic [31:0] misc_value;
  logic [31:0] bip_value;
  logic [31:0] event_value;
  logic [31:0] eaxc_value;
  // Kept binary because a one-hot recode would reuse the bit names with other meanings
  (* fsm_encoding = "none" *)
  logic [1:0]  group;
  logic [31:0] file_value;

  always_ff @(posedge clk_core) begin
    misc_value  <= '0;
    bip_value   <= '0;
    event_value <= '0;
    eaxc_value  <= '0;
    group       <= command_addr[8] ? 2'd3 : command_addr[6] ? 2'd2 : command_addr[5] ? 2'd1 : 2'd0;

    if (command_addr[11:5] == 7'd0) begin
      case (command_addr[4:0])
        5'h00: misc_value <= ID_VALUE;
        5'h01: misc_value <= scratch;
        5'h02: misc_value <= {18'd0, cfg_am_interval};
        5'h04: misc_value <= {16'd0, cfg_dest_mac[47:32]};
        5'h05: misc_value <= cfg_dest_mac[31:0];
        5'h06: misc_value <= {16'd0, cfg_src_mac[47:32]};
        5'h07: misc_value <= cfg_src_mac[31:0];
        5'h08: misc_value <= {18'd0, cfg_win_open};
        5'h09: misc_value <= {18'd0, cfg_win_close};
        5'h10: misc_value <= {29'd0, grid_ready, tx_started, aligned};
        5'h11: misc_value <= {12'd0, rxs_block_lock};
        5'h12: misc_value <= {12'd0, rxs_am_lock};
        default: misc_value <= '0;
      endcase
    end

    if ((command_addr[11:6] == 6'd0) && command_addr[5] && (command_addr[4:0] < 5'd20)) begin
      bip_value <= {16'd0, bip_count[command_addr[4:0]]};
    end

    if ((command_addr[11:4] == 8'h04) && (command_addr[3:0] < 4'd11)) begin
      event_value <= {16'd0, event_count[command_addr[3:0]]};
    end

    if ((command_addr[11:4] == 8'h05) && (command_addr[3:2] == 2'd0)) begin
      event_value <= perf_count[command_addr[1:0]];
    end

    if (command_addr == 12'h054) begin
      event_value <= {31'd0, perf_enable};
    end

    if (command_addr[11:5] == 7'h08) begin
      if (command_addr[0]) begin
        eaxc_value <= {eaxc_local[command_addr[4:1]], 13'd0, eaxc_antenna[command_addr[4:1]],
                       eaxc_forward[command_addr[4:1]]};
      end else begin
        eaxc_value <= {eaxc_valid[command_addr[4:1]], 15'd0, eaxc_match[command_addr[4:1]]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (decode_valid) begin
      case (group)
        2'd0: file_value <= misc_value;
        2'd1: file_value <= bip_value;
        2'd2: file_value <= event_value;
        default: file_value <= eaxc_value;
      endcase
    end
  end

  // The answer toggle and file_value change on the same edge; the port samples
  // file_value only after the toggle has crossed.
  assign read_value = file_value;

endmodule
