`timescale 1ns/1ps
module fhr_relay_tb;

  // FRAME RECORDS
  class frame_t;
    byte unsigned bytes[$];       // as received, with FCS
    byte unsigned expect_out[$];  // as it must leave, with FCS
    bit           ecpri;
    bit           vlan;
    bit           matched;
    bit           local_frame;
    int           antenna;
    bit           bad_fcs;
    int           cut_kind;       // 0 none, 1 error block, 2 realign
    int           delivered;      // bytes delivered before a cut
    int           section_start[$];
    int           section_length[$];
    int           section_prb[$];
    int           section_num[$];
  endclass

  class lx_item_t;
    bit           frame_end;
    bit           frame_bad;
    int           antenna;
    int           start_prb;
    int           num_prb;
    byte unsigned bytes[$];
  endclass

  // DUT
  logic              clk_core = 1'b0;
  logic              core_rst_n = 1'b0;
  logic [1:0][65:0]  agg_data = '0;
  logic              agg_valid = 1'b0;
  logic [3:0]        agg_pair = '0;
  logic [13:0]       agg_rows_to_marker = '0;
  logic              aligned = 1'b0;
  logic              realign = 1'b0;
  logic [47:0]       cfg_dest_mac;
  logic [47:0]       cfg_src_mac;
  logic [15:0]       eaxc_valid;
  logic [15:0][15:0] eaxc_match;
  logic [15:0]       eaxc_local;
  logic [15:0][1:0]  eaxc_antenna;
  logic [15:0][15:0] eaxc_forward;
  logic [1:0][65:0]  rel_data;
  logic              rel_valid;
  logic [1:0]        rel_idle;
  logic              rel_in_frame;
  logic [13:0]       rel_rows_to_marker;
  logic [127:0]      lx_data;
  logic [4:0]        lx_count;
  logic              lx_valid;
  logic              lx_sop;
  logic [4:0]        lx_split;
  logic [1:0]        lx_antenna;
  logic [9:0]        lx_start_prb;
  logic [7:0]        lx_num_prb;
  logic              lx_frame_end;
  logic              lx_frame_bad;
  logic              ev_frame;
  logic              ev_fcs_error;
  logic              ev_frame_local;
  logic              ev_frame_cut;

  fhr_relay dut (.*);

  always #0.5 clk_core = ~clk_core;

  // HELPERS
  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};
  localparam byte unsigned TERM_TYPE[8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  int errors = 0;
  int seed = 1;
  int frame_count = 200;
  bit short_sections = 1'b0;

  function automatic logic [31:0] crc32(input byte unsigned data[$], input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref byte unsigned data[$], input logic [31:0] fcs);
    for (int i = 0; i < 4; i++) begin
      data.push_back(fcs[8 * i +: 8]);
    end
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 60) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // STIMULUS STREAM
  logic [65:0] blocks[$];        // unscrambled
  int          realign_at[$];    // block index (even) at which alignment is lost
  int          start_blocks[$];  // index of every start block
  frame_t      frames[$];
  lx_item_t    lx_expect[$];
  int          terminate_seen[16];       // per data byte count and block of the pair

  function automatic logic [65:0] data_block(ref byte unsigned data[$], input int offset);
    logic [65:0] block = {64'd0, 2'b10};
    for (int b = 0; b < 8; b++) begin
      block[2 + 8 * b +: 8] = data[offset + b];
    end
    return block;
  endfunction

  task automatic add_idles(input int count);
    for (int i = 0; i < count; i++) begin
      blocks.push_back(IDLE_BLOCK);
    end
  endtask

  task automatic pad_to_pair();
    if (blocks.size() % 2 != 0) begin
      blocks.push_back(IDLE_BLOCK);
    end
  endtask

  function automatic frame_t build_frame(input bit ecpri, input bit vlan, input int table_pick);
    frame_t      f = new();
    int          size;
    int          sections;
    int          offset;
    logic [15:0] eaxc;
    f.ecpri = ecpri;
    f.vlan  = vlan;
    for (int i = 0; i < 12; i++) begin
      f.bytes.push_back(8'($urandom));
    end
    if (vlan) begin
      f.bytes.push_back(8'h81);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(8'($urandom));
      f.bytes.push_back(8'($urandom));
    end
    if (!ecpri) begin
      f.bytes.push_back(8'h08);
      f.bytes.push_back(8'h00);
      size = 46 + $urandom_range(0, 150);
      for (int i = 0; i < size; i++) begin
        f.bytes.push_back(8'($urandom));
      end
    end else begin
      if (table_pick >= 0) begin
        eaxc = eaxc_match[table_pick];
      end else begin
        eaxc = 16'hF000 | 16'($urandom_range(0, 255));
      end
      sections = short_sections ? $urandom_range(4, 12) : $urandom_range(1, 4);
      f.bytes.push_back(8'hAE);
      f.bytes.push_back(8'hFE);
      f.bytes.push_back(8'h10);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(eaxc[15:8]);
      f.bytes.push_back(eaxc[7:0]);
      for (int i = 0; i < 6; i++) begin
        f.bytes.push_back(8'($urandom));
      end
      for (int s = 0; s < sections; s++) begin
        int          prbs;
        logic [9:0]  start;
        logic [11:0] section_id;
        logic [7:0]  num;
        prbs       = ($urandom_range(0, 9) == 0) ? $urandom_range(7, 20) : $urandom_range(1, 4);
        if (short_sections) begin
          prbs = 1;
        end
        num        = 8'(prbs);
        if ($urandom_range(0, 40) == 0 && !short_sections) begin
          prbs = 106;
          num  = 8'd0;
        end
        start      = 10'($urandom_range(0, 105));
        section_id = 12'($urandom);
        f.bytes.push_back(section_id[11:4]);
        f.bytes.push_back({section_id[3:0], 2'($urandom), start[9:8]});
        f.bytes.push_back(start[7:0]);
        f.bytes.push_back(num);
        f.bytes.push_back(8'h91);
        f.bytes.push_back(8'h00);
        f.section_start.push_back(f.bytes.size());
        f.section_length.push_back(28 * prbs);
        f.section_prb.push_back(int'(start));
        f.section_num.push_back(int'(num));
        for (int i = 0; i < 28 * prbs; i++) begin
          f.bytes.push_back(8'($urandom));
        end
      end
      offset = vlan ? 18 : 14;
      size   = f.bytes.size() - offset - 4;
      // padding after the eCPRI payload moves the frame end through every block position
      repeat ($urandom_range(0, 7)) f.bytes.push_back(8'($urandom));
      f.bytes[offset + 2] = 8'(size >> 8);
      f.bytes[offset + 3] = 8'(size);
    end
    return f;
  endfunction

  // Rewrite as the relay must, with the FCS over the rewritten bytes
  task automatic expect_rewrite(frame_t f);
    logic [31:0] fcs;
    int offset;
    int length;
    f.expect_out = f.bytes;
    for (int i = 0; i < 6; i++) begin
      f.expect_out[i]     = cfg_dest_mac[47 - 8 * i -: 8];
      f.expect_out[6 + i] = cfg_src_mac[47 - 8 * i -: 8];
    end
    f.matched     = 1'b0;
    f.local_frame = 1'b0;
    if (f.ecpri) begin
      logic [15:0] eaxc;
      offset = f.vlan ? 22 : 18;
      eaxc   = {f.bytes[offset], f.bytes[offset + 1]};
      for (int i = 15; i >= 0; i--) begin
        if (eaxc_valid[i] && eaxc_match[i] == eaxc) begin
          f.matched     = 1'b1;
          f.local_frame = eaxc_local[i];
          f.antenna     = int'(eaxc_antenna[i]);
          f.expect_out[offset]     = eaxc_forward[i][15:8];
          f.expect_out[offset + 1] = eaxc_forward[i][7:0];
        end
      end
    end
    length = f.bytes.size();
    f.expect_out = f.expect_out[0:length - 5];
    fcs = crc32(f.expect_out, length - 4);
    append_fcs(f.expect_out, f.bad_fcs ? ~fcs : fcs);
  endtask

  task automatic expect_sections(frame_t f, input int delivered);
    lx_item_t item;
    if (!f.local_frame) begin
      return;
    end
    for (int s = 0; s < f.section_start.size(); s++) begin
      int first = f.section_start[s];
      int last  = f.section_start[s] + f.section_length[s];
      if (last > delivered) begin
        last = delivered;
      end
      if ($test$plusargs("debug")) begin
        $display("expect lx %0d: frame length %0d vlan %0d section at %0d length %0d delivered %0d",
                 lx_expect.size(), f.bytes.size(), f.vlan, first, f.section_length[s], delivered);
      end
      if (last > first) begin
        item           = new();
        item.antenna   = f.antenna;
        item.start_prb = f.section_prb[s];
        item.num_prb   = f.section_num[s];
        for (int i = first; i < last; i++) begin
          item.bytes.push_back(f.bytes[i]);
        end
        lx_expect.push_back(item);
      end
    end
    item           = new();
    item.frame_end = 1'b1;
    item.frame_bad = f.bad_fcs || f.cut_kind != 0;
    lx_expect.push_back(item);
  endtask

  task automatic add_frame(frame_t f);
    int length = f.bytes.size();
    int blocks_full;
    int cut_blocks;
    logic [65:0] block;
    frames.push_back(f);
    start_blocks.push_back(blocks.size());
    blocks.push_back({8'hD5, {6{8'h55}}, 8'h78, 2'b01});
    if (f.cut_kind != 0) begin
      cut_blocks  = $urandom_range(5, length / 8 - 2);
      f.delivered = 8 * cut_blocks;
      for (int i = 0; i < cut_blocks; i++) begin
        blocks.push_back(data_block(f.bytes, 8 * i));
      end
      if (f.cut_kind == 1) begin
        blocks.push_back(ERROR_BLOCK);
      end else begin
        pad_to_pair();
        realign_at.push_back(blocks.size());
      end
      expect_sections(f, f.delivered);
      return;
    end
    f.delivered = length;
    blocks_full = length / 8;
    for (int i = 0; i < blocks_full; i++) begin
      blocks.push_back(data_block(f.bytes, 8 * i));
    end
    terminate_seen[2 * (length % 8) + (blocks.size() % 2)]++;
    block = {64'd0, 2'b01};
    block[9:2] = TERM_TYPE[length % 8];
    for (int b = 0; b < length % 8; b++) begin
      block[10 + 8 * b +: 8] = f.bytes[8 * blocks_full + b];
    end
    blocks.push_back(block);
    expect_sections(f, length);
  endtask

  // SCRAMBLE AND FEED
  logic [57:0] scrambler = '1;
  int          fed_blocks = 0;
  longint      cycle = 0;
  longint      start_cycles[$];
  int          start_rows[$];
  int          start_wait[$];    // cycles that a start pair waits for the next pair
  bit          start_cut[$];     // a realignment ended that wait
  int          next_start = 0;
  int          gap_percent = 22;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic logic [65:0] scramble(input logic [65:0] block);
    logic [65:0] out = block;
    for (int i = 0; i < 64; i++) begin
      logic bit_out;
      bit_out = block[2 + i] ^ scrambler[38] ^ scrambler[57];
      out[2 + i] = bit_out;
      scrambler = {scrambler[56:0], bit_out};
    end
    return out;
  endfunction

  // A pair with a start block and then a data block waits in the delineation until the next pair
  // arrives, in case that one opens with a short terminate, or until a realignment flushes it.
  task automatic feed();
    int          realign_next = 0;
    logic [13:0] rows;
    bit          waiting = 1'b0;
    longint      wait_from;
    while (fed_blocks < blocks.size()) begin
      @(negedge clk_core);
      agg_valid <= 1'b0;
      realign   <= 1'b0;
      if (realign_next < realign_at.size() && realign_at[realign_next] == fed_blocks) begin
        if (waiting) begin
          start_wait[start_wait.size() - 1] = int'(cycle - wait_from) - 1;
          start_cut[start_cut.size() - 1] = 1'b1;
          waiting = 1'b0;
        end
        realign_next++;
        realign <= 1'b1;
        aligned <= 1'b0;
        repeat ($urandom_range(1, 6)) @(negedge clk_core);
        realign <= 1'b0;
        repeat ($urandom_range(0, 6)) @(negedge clk_core);
        aligned <= 1'b1;
      end else if ($urandom_range(0, 99) >= gap_percent) begin
        agg_data[0]        <= scramble(blocks[fed_blocks]);
        agg_data[1]        <= scramble(blocks[fed_blocks + 1]);
        agg_valid          <= 1'b1;
        rows                = 14'($urandom);
        agg_rows_to_marker <= rows;
        agg_pair           <= 4'((fed_blocks / 2) % 10);
        if (waiting) begin
          start_wait[start_wait.size() - 1] = int'(cycle - wait_from) - 1;
          waiting = 1'b0;
        end
        for (int j = 0; j < 2; j++) begin
          if (next_start < start_blocks.size() && start_blocks[next_start] == fed_blocks + j) begin
            next_start++;
            start_cycles.push_back(cycle);
            start_rows.push_back(int'(rows));
            start_wait.push_back(0);
            start_cut.push_back(1'b0);
            if (j == 0 && blocks[fed_blocks + 1][1:0] == 2'b10) begin
              waiting   = 1'b1;
              wait_from = cycle;
            end
          end
        end
        fed_blocks += 2;
      end else if ($urandom_range(0, 30) == 0) begin
        repeat ($urandom_range(2, 14)) @(negedge clk_core);
      end
    end
    @(negedge clk_core);
    agg_valid <= 1'b0;
  endtask

  // OUTPUT CHECK
  bit           out_open = 1'b0;
  byte unsigned out_bytes[$];
  int           frames_checked = 0;
  int           latency_max = 0;
  int           starts_waited = 0;
  int           ev_counts[4] = '{0, 0, 0, 0};

  task automatic close_frame(input bit terminated);
    frame_t f;
    int     expect_length;
    bit     expect_terminated;
    if (frames.size() == 0) begin
      fail("frame out with none expected");
      return;
    end
    f = frames.pop_front();
    frames_checked++;
    expect_terminated = f.cut_kind == 0 && !f.bad_fcs;
    if (f.cut_kind != 0) begin
      expect_length = f.delivered;
    end else if (f.bad_fcs) begin
      expect_length = 8 * (f.bytes.size() / 8);
    end else begin
      expect_length = f.bytes.size();
    end
    if (terminated != expect_terminated) begin
      fail($sformatf("frame %0d: terminated %0d, expected %0d", frames_checked, terminated, expect_terminated));
    end
    if (out_bytes.size() != expect_length) begin
      fail($sformatf("frame %0d: %0d bytes, expected %0d", frames_checked, out_bytes.size(), expect_length));
      return;
    end
    for (int i = 0; i < expect_length; i++) begin
      if (out_bytes[i] != f.expect_out[i]) begin
        fail($sformatf("frame %0d byte %0d: %02x, expected %02x (length %0d, bad %0d, cut %0d)",
                       frames_checked, i, out_bytes[i], f.expect_out[i], f.bytes.size(), f.bad_fcs, f.cut_kind));
        break;
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      ev_counts[0] += int'(ev_frame);
      ev_counts[1] += int'(ev_fcs_error);
      ev_counts[2] += int'(ev_frame_local);
      ev_counts[3] += int'(ev_frame_cut);
    end
    if (core_rst_n && rel_valid) begin
      for (int j = 0; j < 2; j++) begin
        logic [65:0] block;
        logic [7:0]  kind;
        bit          is_idle;
        block   = rel_data[j];
        kind    = block[9:2];
        is_idle = block[1:0] == 2'b01 && kind == 8'h1E && block[65:10] == '0 && !out_open;
        if (rel_idle[j] != is_idle) begin
          fail($sformatf("rel_idle[%0d] = %0d", j, rel_idle[j]));
        end
        if (block[1:0] == 2'b10) begin
          if (!out_open) begin
            fail("data block outside a frame");
          end
          for (int b = 0; b < 8; b++) begin
            out_bytes.push_back(block[2 + 8 * b +: 8]);
          end
        end else if (block[1:0] == 2'b01 && kind == 8'h78) begin
          if (out_open) begin
            fail("start inside a frame");
          end
          out_open = 1'b1;
          out_bytes.delete();
          if (start_cycles.size() != 0) begin
            int latency;
            int wait_cycles;
            bit cut_wait;
            latency     = int'(cycle - start_cycles.pop_front());
            wait_cycles = start_wait.pop_front();
            cut_wait    = start_cut.pop_front();
            if (wait_cycles > 0) begin
              starts_waited++;
            end
            if (cut_wait ? (latency < 7 || latency > 7 + wait_cycles) : latency != 7 + wait_cycles) begin
              fail($sformatf("start block latency %0d cycles, %0d waiting (%0d)", latency, wait_cycles, cycle));
            end
            if (int'(rel_rows_to_marker) != start_rows.pop_front()) begin
              fail("rel_rows_to_marker not delayed with its pair");
            end
          end
        end else if (block[1:0] == 2'b01 && out_open) begin
          int k;
          k = -1;
          for (int t = 0; t < 8; t++) begin
            if (kind == TERM_TYPE[t]) begin
              k = t;
            end
          end
          if (k >= 0) begin
            for (int b = 0; b < k; b++) begin
              out_bytes.push_back(block[10 + 8 * b +: 8]);
            end
          end
          out_open = 1'b0;
          close_frame(k >= 0);
        end
      end
      if (rel_in_frame != out_open) begin
        fail("rel_in_frame differs from the stream");
      end
    end
  end

  // LOCAL EXTRACT CHECK
  lx_item_t lx_open;
  int       lx_checked = 0;

  task automatic lx_compare(lx_item_t got);
    lx_item_t want;
    if (lx_expect.size() == 0) begin
      fail("lx item with none expected");
      return;
    end
    want = lx_expect.pop_front();
    lx_checked++;
    if (got.frame_end != want.frame_end || got.frame_bad != want.frame_bad) begin
      fail($sformatf("lx item %0d: end %0d bad %0d, expected end %0d bad %0d", lx_checked,
                     got.frame_end, got.frame_bad, want.frame_end, want.frame_bad));
      return;
    end
    if (got.frame_end) begin
      return;
    end
    if (got.antenna != want.antenna || got.start_prb != want.start_prb || got.num_prb != want.num_prb) begin
      fail($sformatf("lx section %0d: antenna %0d start %0d num %0d, expected %0d %0d %0d", lx_checked,
                     got.antenna, got.start_prb, got.num_prb, want.antenna, want.start_prb, want.num_prb));
    end
    if (got.bytes != want.bytes) begin
      fail($sformatf("lx section %0d: %0d bytes, expected %0d, or different", lx_checked,
                     got.bytes.size(), want.bytes.size()));
    end
  endtask

  always @(posedge clk_core) begin
    if (core_rst_n && lx_valid) begin
      if (lx_sop) begin
        // Bytes below lx_split end the open section
        if (lx_split != 5'd0 && lx_open == null) begin
          fail("lx join beat with no open section");
        end
        if (lx_open != null) begin
          for (int i = 0; i < int'(lx_split); i++) begin
            lx_open.bytes.push_back(lx_data[8 * i +: 8]);
          end
          lx_compare(lx_open);
        end
        lx_open           = new();
        lx_open.antenna   = int'(lx_antenna);
        lx_open.start_prb = int'(lx_start_prb);
        lx_open.num_prb   = int'(lx_num_prb);
      end
      if (lx_open == null) begin
        fail("lx bytes before a start of section");
      end else begin
        for (int i = lx_sop ? int'(lx_split) : 0; i < int'(lx_count); i++) begin
          lx_open.bytes.push_back(lx_data[8 * i +: 8]);
        end
      end
    end
    if (core_rst_n && lx_frame_end) begin
      lx_item_t item;
      item = new();
      if (lx_open != null) begin
        lx_compare(lx_open);
        lx_open = null;
      end
      item.frame_end = 1'b1;
      item.frame_bad = lx_frame_bad;
      lx_compare(item);
    end
  end

  // TEST
  initial begin
    int expect_frames;
    int expect_bad;
    int expect_local;
    int expect_cut;
    expect_frames = 0;
    expect_bad    = 0;
    expect_local  = 0;
    expect_cut    = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_count));
    void'($value$plusargs("gap=%d", gap_percent));
    short_sections = $test$plusargs("short");
    void'($urandom(seed));

    cfg_dest_mac = {$urandom, $urandom};
    cfg_src_mac  = {$urandom, $urandom};
    for (int i = 0; i < 16; i++) begin
      eaxc_valid[i]   = $urandom_range(0, 3) != 0;
      eaxc_match[i]   = 16'($urandom_range(0, 7) * 16'h0111);
      eaxc_local[i]   = $urandom_range(0, 1) != 0;
      eaxc_antenna[i] = 2'($urandom);
      eaxc_forward[i] = 16'($urandom);
    end

    add_idles(4);
    for (int n = 0; n < frame_count; n++) begin
      frame_t      f;
      logic [31:0] fcs;
      int          pick;
      pick = $urandom_range(0, 9);
      f = build_frame(pick != 0, $urandom_range(0, 2) == 0, (pick >= 3) ? $urandom_range(0, 15) : -1);
      f.bad_fcs  = $urandom_range(0, 9) == 0;
      f.cut_kind = ($urandom_range(0, 11) == 0) ? $urandom_range(1, 2) : 0;
      if (f.cut_kind != 0) begin
        f.bad_fcs = 1'b0;
      end
      fcs = crc32(f.bytes, f.bytes.size());
      append_fcs(f.bytes, fcs);
      if (f.bad_fcs) begin
        int position;
        position = f.bytes.size() - 1 - $urandom_range(0, 3);
        f.bytes[position] = f.bytes[position] ^ 8'(1 << $urandom_range(0, 7));
      end
      expect_rewrite(f);
      add_frame(f);
      expect_frames++;
      expect_bad   += int'(f.bad_fcs);
      expect_local += int'(f.local_frame);
      expect_cut   += int'(f.cut_kind != 0);
      add_idles($urandom_range(1, 5));
    end
    add_idles(8);
    pad_to_pair();

    repeat (8) @(posedge clk_core);
    core_rst_n <= 1'b1;
    aligned    <= 1'b1;
    repeat (4) @(posedge clk_core);
    feed();
    repeat (40) @(posedge clk_core);

    if (frames.size() != 0) begin
      fail($sformatf("%0d frames did not come out", frames.size()));
    end
    if (lx_expect.size() != 0) begin
      fail($sformatf("%0d lx items did not come out", lx_expect.size()));
    end
    if (ev_counts[0] != expect_frames || ev_counts[1] != expect_bad || ev_counts[2] != expect_local ||
        ev_counts[3] != expect_cut) begin
      fail($sformatf("events %0d %0d %0d %0d, expected %0d %0d %0d %0d", ev_counts[0], ev_counts[1],
                     ev_counts[2], ev_counts[3], expect_frames, expect_bad, expect_local, expect_cut));
    end
    foreach (terminate_seen[i]) begin
      if (terminate_seen[i] == 0 && frame_count >= 60) begin
        fail($sformatf("no terminate with %0d data bytes in block %0d of a pair", i / 2, i % 2));
      end
    end
    $display("frames %0d, bad FCS %0d, local %0d, cut %0d, lx items %0d", frames_checked, expect_bad,
             expect_local, expect_cut, lx_checked);
    $display("start blocks that waited for the next pair %0d", starts_waited);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
