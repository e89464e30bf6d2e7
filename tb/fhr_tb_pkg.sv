`timescale 1ns/1ps

package fhr_tb_pkg;

  // LINE AND GRID CONSTANTS
  localparam int LANES = 20;
  localparam int GRID_ELEMENTS = 1272;
  localparam int SYMBOL_PRBS = 106;
  localparam int PRB_BYTES = 28;

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // Marker codes M0 M1 M2, M0 in the top byte
  localparam logic [23:0] MARKER_CODE [LANES] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5};

  // The BIP of a marker period covers the previous marker and the blocks after it, as in
  // clause 82. Setting this to 0 leaves the previous marker out.
  localparam bit BIP_COUNTS_MARKER = 1'b1;

  // RUN CONFIGURATION
  logic [47:0] cfg_dest_mac;
  logic [47:0] cfg_src_mac;
  logic [15:0] eaxc_valid;
  logic [15:0] eaxc_match [16];
  logic [15:0] eaxc_local;
  logic [1:0]  eaxc_antenna [16];
  logic [15:0] eaxc_forward [16];
  int          am_interval = 16383;

  // ERROR ACCOUNTING
  int errors;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Deliberate disturbances
  realtime disturb_start [$];
  realtime disturb_end [$];
  realtime disturb_margin = 2000.0;

  function automatic void disturb_begin();
    if ($test$plusargs("trace_south"))
      $display("[%0t] disturbance begins", $time);
    disturb_start.push_back($realtime);
    disturb_end.push_back(1.0e12);
  endfunction

  function automatic void disturb_finish();
    if ($test$plusargs("trace_south"))
      $display("[%0t] disturbance ends", $time);
    if (disturb_end.size() > 0)
      disturb_end[disturb_end.size() - 1] = $realtime;
  endfunction

  function automatic bit disturbed(realtime first, realtime last);
    for (int i = 0; i < disturb_start.size(); i++)
      if (last >= disturb_start[i] && first <= disturb_end[i] + disturb_margin)
        return 1'b1;
    return 1'b0;
  endfunction

  // BLOCKS
  function automatic logic [65:0] control_block(logic [7:0] kind, logic [55:0] rest);
    return {rest, kind, 2'b01};
  endfunction

  function automatic logic [65:0] data_block(logic [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic logic [65:0] start_block();
    return control_block(8'h78, 56'hD5_55_55_55_55_55_55);
  endfunction

  function automatic logic [7:0] terminate_type(int count);
    case (count)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int terminate_count(logic [7:0] kind);
    case (kind)
      8'h87: return 0;
      8'h99: return 1;
      8'hAA: return 2;
      8'hB4: return 3;
      8'hCC: return 4;
      8'hD2: return 5;
      8'hE1: return 6;
      8'hFF: return 7;
      default: return -1;
    endcase
  endfunction

  function automatic logic [65:0] marker_block(int lane, logic [7:0] bip);
    logic [23:0] code;
    code = MARKER_CODE[lane];
    return {~bip, ~code[7:0], ~code[15:8], ~code[23:16], bip, code[7:0], code[15:8], code[23:16], 2'b01};
  endfunction

  // Lane number of a marker block, or -1
  function automatic int marker_lane(logic [65:0] block);
    logic [23:0] code;
    if (block[1:0] != 2'b01)
      return -1;
    code = {block[9:2], block[17:10], block[25:18]};
    if ({block[41:34], block[49:42], block[57:50]} != ~{block[9:2], block[17:10], block[25:18]})
      return -1;
    if (block[65:58] != ~block[33:26])
      return -1;
    for (int lane = 0; lane < LANES; lane++)
      if (MARKER_CODE[lane] == code)
        return lane;
    return -1;
  endfunction

  // Bit-interleaved parity contribution of one block (table 82-4 bit assignment)
  function automatic logic [7:0] block_bip(logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int k = 0; k < 8; k++)
      parity ^= block[2 + 8 * k +: 8];
    parity[3] ^= block[0];
    parity[4] ^= block[1];
    return parity;
  endfunction

  // SCRAMBLER
  class scrambler;
    logic [57:0] state = '0;

    function logic [63:0] scramble(logic [63:0] payload);
      logic [63:0] result;
      for (int i = 0; i < 64; i++) begin
        result[i] = payload[i] ^ state[38] ^ state[57];
        state = {state[56:0], result[i]};
      end
      return result;
    endfunction

    function logic [63:0] descramble(logic [63:0] payload);
      logic [63:0] result;
      for (int i = 0; i < 64; i++) begin
        result[i] = payload[i] ^ state[38] ^ state[57];
        state = {state[56:0], payload[i]};
      end
      return result;
    endfunction
  endclass

  // CRC-32 AS 802.3
  function automatic logic [31:0] crc32(const ref byte unsigned data [$], input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref byte unsigned data [$], input bit invert);
    logic [31:0] fcs;
    fcs = crc32(data, data.size());
    if (invert)
      fcs = ~fcs;
    for (int i = 0; i < 4; i++)
      data.push_back(fcs[8 * i +: 8]);
  endfunction

  function automatic bit fcs_good(const ref byte unsigned data [$]);
    logic [31:0] fcs;
    if (data.size() < 5)
      return 1'b0;
    fcs = crc32(data, data.size() - 4);
    for (int i = 0; i < 4; i++)
      if (data[data.size() - 4 + i] != fcs[8 * i +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // BLOCK FLOATING POINT
  function automatic logic [15:0] decompress(logic [8:0] mantissa, logic [3:0] exponent);
    int value;
    value = int'($signed(mantissa)) <<< exponent;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return 16'(value);
  endfunction

  // A PRB of 28 bytes: exponent, then 24 mantissas of 9 bits, most significant bit first
  function automatic void append_prb(ref byte unsigned data [$], input logic [3:0] exponent,
                                     input logic [215:0] mantissa);
    logic [215:0] packed_bits;
    data.push_back({4'h0, exponent});
    packed_bits = '0;
    for (int m = 0; m < 24; m++)
      packed_bits = (packed_bits << 9) | 216'(mantissa[9 * m +: 9]);
    for (int b = 0; b < 27; b++)
      data.push_back(packed_bits[215 - 8 * b -: 8]);
  endfunction

  // SECTIONS AND FRAMES
  class fhr_section;
    int section_id;
    int start_prb;
    int prbs;
    logic [3:0] exponent [$];
    logic [215:0] mantissa [$];       // mantissa m of a PRB in [9m +: 9]

    function void randomize_data(int start, int count);
      logic [215:0] values;
      start_prb = start;
      prbs = count;
      exponent.delete();
      mantissa.delete();
      for (int p = 0; p < count; p++) begin
        exponent.push_back(4'($urandom_range(0, 9)));
        for (int m = 0; m < 24; m++)
          values = (values << 9) | 216'(9'($urandom));
        mantissa.push_back(values);
      end
    endfunction
  endclass

  class fhr_frame;
    int serial;
    byte unsigned bytes [$];          // as sent north, FCS included
    byte unsigned expected [$];       // as the south port must send it
    bit bad_fcs;
    bit is_local;
    int antenna;
    fhr_section sections [$];
    realtime north_time = 0.0;        // first bit of the start block at the north pins
    realtime queued_time = 0.0;
    int start_lane = -1;
    longint start_block = -1;         // position of the start block among the north data blocks
    bit north_marker_near;
    int start_parity = -1;            // PCS lane parity of the start block, -1 for any
    int gap_after = -1;               // idle blocks after the frame, -1 for the north model's range
    logic [65:0] blocks [$];          // sent in place of the frame's own blocks when not empty
  endclass

  // eAxC lookup as the relay does it: lowest valid index wins
  function automatic int eaxc_lookup(logic [15:0] eaxc);
    for (int i = 0; i < 16; i++)
      if (eaxc_valid[i] && eaxc_match[i] == eaxc)
        return i;
    return -1;
  endfunction

  function automatic int header_offset(const ref byte unsigned data [$]);
    return (data[12] == 8'h81 && data[13] == 8'h00) ? 4 : 0;
  endfunction

  function automatic bit is_ecpri_iq(const ref byte unsigned data [$]);
    int offset;
    offset = header_offset(data);
    return data[12 + offset] == 8'hAE && data[13 + offset] == 8'hFE &&
           data[14 + offset][7:4] == 4'h1 && data[15 + offset] == 8'h00;
  endfunction

  // Expected south frame
  function automatic void make_expected(fhr_frame frame);
    int offset;
    int entry;
    frame.expected = frame.bytes;
    for (int i = 0; i < 4; i++)
      void'(frame.expected.pop_back());
    for (int i = 0; i < 6; i++) begin
      frame.expected[i] = cfg_dest_mac[47 - 8 * i -: 8];
      frame.expected[6 + i] = cfg_src_mac[47 - 8 * i -: 8];
    end
    frame.is_local = 1'b0;
    if (is_ecpri_iq(frame.bytes)) begin
      offset = header_offset(frame.bytes);
      entry = eaxc_lookup({frame.bytes[18 + offset], frame.bytes[19 + offset]});
      if (entry >= 0) begin
        frame.expected[18 + offset] = eaxc_forward[entry][15:8];
        frame.expected[19 + offset] = eaxc_forward[entry][7:0];
        frame.is_local = eaxc_local[entry];
        frame.antenna = eaxc_antenna[entry];
      end
    end
    append_fcs(frame.expected, frame.bad_fcs);
  endfunction

  function automatic fhr_frame new_frame(int serial, bit vlan, logic [15:0] ethertype, int length);
    fhr_frame frame;
    frame = new();
    frame.serial = serial;
    for (int i = 0; i < 12; i++)
      frame.bytes.push_back(8'($urandom));
    if (vlan) begin
      frame.bytes.push_back(8'h81);
      frame.bytes.push_back(8'h00);
      frame.bytes.push_back(8'($urandom_range(0, 15)));
      frame.bytes.push_back(8'($urandom));
    end
    frame.bytes.push_back(ethertype[15:8]);
    frame.bytes.push_back(ethertype[7:0]);
    while (frame.bytes.size() < length)
      frame.bytes.push_back(8'($urandom));
    return frame;
  endfunction

  // The serial sits where an eCPRI frame carries ecpriSeqid, for every kind of frame
  function automatic void put_serial(fhr_frame frame);
    int offset;
    offset = header_offset(frame.bytes);
    frame.bytes[20 + offset] = 8'(frame.serial >> 8);
    frame.bytes[21 + offset] = 8'(frame.serial);
  endfunction

  function automatic int get_serial(const ref byte unsigned data [$]);
    int offset;
    if (data.size() < 26)
      return -1;
    offset = header_offset(data);
    return {data[20 + offset], data[21 + offset]};
  endfunction

  // eCPRI IQ data frame with O-RAN U-plane sections
  function automatic fhr_frame ecpri_frame(int serial, bit vlan, logic [15:0] eaxc, int message_type,
                                           fhr_section sections [$], bit bad_fcs);
    fhr_frame frame;
    int payload_start;
    logic [215:0] values;
    frame = new_frame(serial, vlan, 16'hAEFE, 0);
    payload_start = frame.bytes.size();
    frame.bytes.push_back(8'h10);
    frame.bytes.push_back(8'(message_type));
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(eaxc[15:8]);
    frame.bytes.push_back(eaxc[7:0]);
    frame.bytes.push_back(8'(serial >> 8));
    frame.bytes.push_back(8'(serial));
    frame.bytes.push_back(8'h90);
    frame.bytes.push_back(8'($urandom));
    frame.bytes.push_back(8'($urandom));
    frame.bytes.push_back(8'($urandom_range(0, 13)));
    foreach (sections[s]) begin
      frame.bytes.push_back(8'(sections[s].section_id >> 4));
      frame.bytes.push_back({4'(sections[s].section_id), 2'b00, 2'(sections[s].start_prb >> 8)});
      frame.bytes.push_back(8'(sections[s].start_prb));
      frame.bytes.push_back(sections[s].prbs == SYMBOL_PRBS ? 8'h00 : 8'(sections[s].prbs));
      frame.bytes.push_back(8'h91);
      frame.bytes.push_back(8'h00);
      for (int p = 0; p < sections[s].prbs; p++) begin
        values = sections[s].mantissa[p];
        append_prb(frame.bytes, sections[s].exponent[p], values);
      end
      frame.sections.push_back(sections[s]);
    end
    while (frame.bytes.size() < 60)
      frame.bytes.push_back(8'h00);
    frame.bytes[payload_start + 2] = 8'((frame.bytes.size() - payload_start - 4) >> 8);
    frame.bytes[payload_start + 3] = 8'(frame.bytes.size() - payload_start - 4);
    frame.bad_fcs = bad_fcs;
    append_fcs(frame.bytes, bad_fcs);
    return frame;
  endfunction

  function automatic fhr_frame plain_frame(int serial, bit vlan, int length, bit bad_fcs);
    fhr_frame frame;
    frame = new_frame(serial, vlan, 16'h0800, length - 4);
    put_serial(frame);
    frame.bad_fcs = bad_fcs;
    append_fcs(frame.bytes, bad_fcs);
    return frame;
  endfunction

  // Unscrambled block sequence of a frame: start, data, terminate
  function automatic void frame_blocks(fhr_frame frame, ref logic [65:0] blocks [$]);
    int index;
    logic [63:0] payload;
    logic [55:0] rest;
    int remaining;
    blocks.delete();
    blocks.push_back(start_block());
    index = 0;
    while (frame.bytes.size() - index >= 8) begin
      payload = '0;
      for (int k = 0; k < 8; k++)
        payload = payload | (64'(frame.bytes[index + k]) << (8 * k));
      blocks.push_back(data_block(payload));
      index += 8;
    end
    remaining = frame.bytes.size() - index;
    rest = '0;
    for (int k = 0; k < remaining; k++)
      rest = rest | (56'(frame.bytes[index + k]) << (8 * k));
    blocks.push_back(control_block(terminate_type(remaining), rest));
  endfunction

  // SCOREBOARD
  fhr_frame scoreboard [int];       // frames sent north and not yet seen south, by serial
  int scoreboard_order [$];
  bit serial_seen [int];
  bit serial_relayed [int];         // frames that left the south port as expected or bad
  realtime south_marker_times [$];

  function automatic void expect_frame(fhr_frame frame);
    make_expected(frame);
    scoreboard[frame.serial] = frame;
    scoreboard_order.push_back(frame.serial);
  endfunction

  function automatic bit marker_near(const ref realtime times [$], input realtime first, input realtime last);
    foreach (times[i])
      if (times[i] >= first && times[i] <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  // RESERVE WINDOWS
  // One entry per window before a north marker hole, as the transmit path sees it. The TX FIFO
  // margin monitor fills them while hole_watch is set, so a bench without that monitor has none.
  localparam real HOLE_SPAN_NS = 1500.0;
  bit hole_watch = 1'b0;
  realtime hole_time [$];           // first relay pair after the hole, -1 while the window is open
  int window_fill [$];              // lowest F in the window's first 32 cycles
  int insert_fill [$];              // F at the first insert in the window, -1 for none
  int window_pairs [$];             // idle pairs inserted in the window
  int window_fill_high [$];         // highest F from the first insert to the hole
  int hole_fill_low [$];            // lowest F in the 300 cycles after the hole
  real hole_slack [$];              // lowest relay read slack within HOLE_SPAN_NS after the hole, in blocks
  int hole_underflows [$];          // slot underflows within HOLE_SPAN_NS after the hole
  real relay_slack_low = 1.0e9;     // lowest read slack of the run with the relay stream, in blocks

  function automatic bit after_hole();
    return hole_time.size() > 0 && hole_time[hole_time.size() - 1] >= 0.0 &&
           $realtime - hole_time[hole_time.size() - 1] < HOLE_SPAN_NS;
  endfunction

  // GRID EXPECTATIONS
  class fhr_grid;
    logic [31:0] element [GRID_ELEMENTS];
    bit muted;
    bit written;

    function new();
      foreach (element[e])
        element[e] = '0;
    endfunction
  endclass

  fhr_grid expected_grid [int];     // key 4096 * packet index + antenna
  int prbs_written [int];           // same key: PRBs of a written packet as expected
  int prbs_missing [int];           // zero where data was expected
  int prbs_foreign [int];           // neither the expected data nor zero
  bit lenient_packet [int];         // same key: the packet may end early in zero padding
  int packets_started [4];
  int packets_checked [4];
  realtime last_packet_start [4];
  longint last_packet_cycle [4];

  function automatic fhr_grid grid_of(int antenna, int packet);
    int key;
    key = 4096 * packet + antenna;
    if (!expected_grid.exists(key))
      expected_grid[key] = new();
    return expected_grid[key];
  endfunction

  // Grid expectation of a local frame
  function automatic void grid_write(fhr_frame frame, int packet);
    fhr_grid grid;
    logic [215:0] values;
    int element;
    if (!frame.is_local)
      return;
    grid = grid_of(frame.antenna, packet);
    grid.written = 1'b1;
    if (frame.bad_fcs) begin
      grid.muted = 1'b1;
      return;
    end
    // PRBs past the end of the symbol are dropped
    foreach (frame.sections[s])
      for (int p = 0; p < frame.sections[s].prbs && frame.sections[s].start_prb + p < SYMBOL_PRBS; p++) begin
        values = frame.sections[s].mantissa[p];
        for (int r = 0; r < 12; r++) begin
          element = 12 * (frame.sections[s].start_prb + p) + r;
          grid.element[element] = {decompress(values[9 * (2 * r + 1) +: 9], frame.sections[s].exponent[p]),
                                   decompress(values[9 * (2 * r) +: 9], frame.sections[s].exponent[p])};
        end
      end
  endfunction

endpackage
