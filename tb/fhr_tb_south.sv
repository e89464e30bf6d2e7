`timescale 1ns/1ps

module fhr_tb_south (
  input  logic        tx_clk,
  input  logic [79:0] tx_data0,
  input  logic [79:0] tx_data1,
  input  logic [79:0] tx_data2,
  input  logic [79:0] tx_data3
);
  import fhr_tb_pkg::*;

  localparam byte KIND_DATA = 0;
  localparam byte KIND_MARKER = 1;
  localparam byte KIND_START = 2;

  bit checking = 1'b0;              // compare frames and report stream errors
  realtime tx_period = 3.1029;
  realtime skew_limit = 180.0;      // widest marker set accepted for alignment, in ns

  // RESULTS
  int frames_checked;
  int frames_bad_expected;
  int frames_lost;
  int frames_cut;
  int fcs_errors;
  int duplicates;
  int stream_errors;
  int traced;
  int parse_lane;
  int bip_errors;
  int realigns;
  int sync_losses;
  int idle_restarts;
  longint data_rows;
  longint frame_rows;
  longint marker_rounds;
  int frames_met_marker;
  realtime latency_worst = 0.0;
  realtime latency_marker_worst = 0.0;
  int latency_samples;
  int latency_marker_samples;
  bit lane_position_seen [LANES];
  realtime lane_position_worst [LANES];
  bit measure_latency = 1'b0;

  // SLOTS
  logic [255:0] slot_buffer [LANES];
  int slot_count [LANES];
  longint slot_position [LANES];    // stream position of slot_buffer bit 0
  bit slot_locked [LANES];
  int slot_good [LANES];
  int slot_window [LANES];
  int slot_bad [LANES];
  int slot_lane [LANES];
  bit slot_idle [LANES];
  logic [7:0] slot_bip [LANES];
  bit slot_bip_valid [LANES];
  bit slot_am_lock [LANES];
  int slot_am_count [LANES];        // blocks since the last marker position, -1 before a first marker
  int slot_am_code [LANES];
  int slot_am_miss [LANES];
  longint start_position_lane0 = -1;  // stream position of the last start block on lane 0
  int stagger_checked = 0;
  realtime word_time [256];
  longint words;

  // LOGICAL LANES
  localparam int RING = 512;
  logic [65:0] ring_block [LANES][RING];
  byte ring_kind [LANES][RING];
  bit ring_locked [LANES][RING];    // marker lock held on the lane when the block arrived
  realtime ring_time [LANES][RING];
  int ring_head [LANES];
  int ring_fill [LANES];
  bit aligned;
  int rows_since_marker;
  int grace_rows;
  scrambler descram = new();
  int sets_refused;
  int aligned_on_start;
  int aligned_on_markers;

  // REFERENCE VECTORS
  fhr_frame vector_frames [$];      // compared in order, ahead of the scoreboard
  int vector_checked;

  // MAC FIELDS WRITTEN IN TRAFFIC
  // Key {register, value}, registers DEST_MAC_HI, DEST_MAC_LO, SRC_MAC_HI and SRC_MAC_LO as 0 to 3
  bit mac_open = 1'b0;
  bit mac_values [longint];
  int mac_frames;

  // FRAME PARSER
  bit in_frame;
  byte unsigned frame_bytes [$];
  realtime frame_time;

  // Raw bits kept while the transmit reset is checked
  bit idle_watch = 1'b0;
  logic [2047:0] idle_bits [LANES];
  int idle_count [LANES];

  initial begin
    for (int slot = 0; slot < LANES; slot++) begin
      slot_buffer[slot] = '0;
      slot_count[slot] = 0;
      slot_position[slot] = 0;
      slot_locked[slot] = 1'b0;
      slot_good[slot] = 0;
      slot_lane[slot] = 4 * (slot % 5) + slot / 5;
      slot_idle[slot] = 1'b0;
      slot_bip_valid[slot] = 1'b0;
      slot_am_lock[slot] = 1'b0;
      slot_am_count[slot] = -1;
      slot_am_miss[slot] = 0;
      idle_count[slot] = 0;
      idle_bits[slot] = '0;
      ring_head[slot] = 0;
      ring_fill[slot] = 0;
    end
  end

  function automatic void stream_error(string message);
    stream_errors++;
    if (checking)
      traced++;
    if ($test$plusargs("trace_south") && (stream_errors < 40 || checking && traced < 40))
      $display("[%0t] south trace: %s (row %0d after marker, lane %0d, in frame %0d, %0d bytes)", $time, message,
               rows_since_marker, parse_lane, in_frame, frame_bytes.size());
    if (checking && !disturbed($realtime, $realtime))
      fail($sformatf("south: %s", message));
  endfunction

  // FRAME CHECK
  function automatic void frame_done(bit error_end);
    int serial;
    int lost;
    fhr_frame frame;
    int expected_length;
    bit match;
    realtime latency;
    bit near_marker;

    serial = get_serial(frame_bytes);
    if (!checking)
      return;
    if (vector_frames.size() > 0) begin
      vector_done(error_end);
      return;
    end
    // A damaged frame's serial is not trusted, since a transmit reset zeros the rest of its bytes
    if (serial < 0 || !scoreboard.exists(serial)) begin
      if (error_end || !fcs_good(frame_bytes)) begin
        frames_cut++;
        if (!disturbed(frame_time - 2000.0, $realtime))
          fail($sformatf("south: damaged frame of %0d bytes with unknown serial", frame_bytes.size()));
      end else if (serial >= 0 && serial_seen.exists(serial)) begin
        duplicates++;
        fail($sformatf("south: frame %0d received twice", serial));
      end else begin
        fail($sformatf("south: unexpected frame, serial %0d, %0d bytes", serial, frame_bytes.size()));
      end
      return;
    end

    // Lost frames
    lost = 0;
    while (scoreboard_order.size() > 0 && scoreboard_order[0] != serial) begin
      frame = scoreboard[scoreboard_order[0]];
      frames_lost++;
      if ($test$plusargs("trace_south") && frames_lost < 400)
        $display("[%0t] south trace: frame %0d lost, sent at %0.0f ns", $time, frame.serial, frame.queued_time);
      if (!disturbed(frame.queued_time, $realtime))
        fail($sformatf("south: frame %0d lost", frame.serial));
      scoreboard.delete(frame.serial);
      serial_seen[frame.serial] = 1'b1;
      void'(scoreboard_order.pop_front());
    end
    frame = scoreboard[serial];
    scoreboard.delete(serial);
    serial_seen[serial] = 1'b1;
    serial_relayed[serial] = 1'b1;
    if (scoreboard_order.size() > 0)
      void'(scoreboard_order.pop_front());

    if (frame.bad_fcs) begin
      // The error block takes the place of the terminate block and of the bytes it held
      expected_length = frame.expected.size() - frame.expected.size() % 8;
      match = error_end && frame_bytes.size() == expected_length;
      for (int i = 0; match && i < expected_length; i++)
        match = frame_bytes[i] == frame.expected[i];
      if (match)
        frames_bad_expected++;
      else if (!disturbed(frame.queued_time, $realtime))
        fail($sformatf("south: frame %0d with a bad FCS not ended by an error block as expected (%0d bytes, error end %0d)",
                       serial, frame_bytes.size(), error_end));
      return;
    end

    if (error_end) begin
      frames_cut++;
      if (!disturbed(frame.queued_time, $realtime))
        fail($sformatf("south: frame %0d ended by an error block", serial));
      return;
    end

    if (mac_open && !mac_taken(frame))
      return;
    match = frame_bytes.size() == frame.expected.size();
    for (int i = 0; match && i < frame_bytes.size(); i++)
      match = frame_bytes[i] == frame.expected[i];
    if (!match) begin
      if (fcs_good(frame_bytes)) begin
        fail($sformatf("south: frame %0d differs from the expected rewrite but has a good FCS", serial));
      end else begin
        fcs_errors++;
        if (!disturbed(frame.queued_time, $realtime))
          fail($sformatf("south: frame %0d has a bad FCS (%0d bytes, %0d expected)", serial,
                         frame_bytes.size(), frame.expected.size()));
      end
      return;
    end
    frames_checked++;

    // Start-block latency
    if (measure_latency && frame.north_time > 0.0) begin
      latency = frame_time - frame.north_time;
      // The transmit path holds a round in reserve for 64 rows before a north marker, and gives the
      // rounds of a south marker back only in later gaps, so both count as meeting a marker round.
      near_marker = frame.north_marker_near ||
                    marker_near(south_marker_times, frame.north_time - 1000.0, frame_time);
      if (near_marker) begin
        latency_marker_samples++;
        if (latency > latency_marker_worst)
          latency_marker_worst = latency;
      end else begin
        latency_samples++;
        if (frame.start_lane >= 0) begin
          lane_position_seen[frame.start_lane] = 1'b1;
          if (latency > lane_position_worst[frame.start_lane])
            lane_position_worst[frame.start_lane] = latency;
        end
        if (latency > latency_worst)
          latency_worst = latency;
      end
    end
  endfunction

  // Each MAC field of the frame must hold a value written whole to its register. The expected
  // frame then takes those fields and the FCS regenerated over them.
  function automatic bit mac_taken(fhr_frame frame);
    logic [47:0] dest;
    logic [47:0] src;
    if (frame_bytes.size() < 12 || frame.expected.size() < 16)
      return 1'b1;
    for (int i = 0; i < 6; i++) begin
      dest = {dest[39:0], frame_bytes[i]};
      src = {src[39:0], frame_bytes[6 + i]};
    end
    if (!mac_values.exists({30'd0, 2'd0, 16'd0, dest[47:32]}) || !mac_values.exists({30'd0, 2'd1, dest[31:0]}) ||
        !mac_values.exists({30'd0, 2'd2, 16'd0, src[47:32]}) || !mac_values.exists({30'd0, 2'd3, src[31:0]})) begin
      fail($sformatf("south: frame %0d carries a MAC field never written whole (DA %012h, SA %012h)",
                     frame.serial, dest, src));
      return 1'b0;
    end
    for (int i = 0; i < 4; i++)
      void'(frame.expected.pop_back());
    for (int i = 0; i < 12; i++)
      frame.expected[i] = frame_bytes[i];
    append_fcs(frame.expected, frame.bad_fcs);
    mac_frames++;
    return 1'b1;
  endfunction

  // A vector frame with a bad received FCS keeps a length that is a multiple of 8, so every byte is listed
  function automatic void vector_done(bit error_end);
    fhr_frame frame;
    bit bad;
    bit match;
    frame = vector_frames.pop_front();
    bad = !fcs_good(frame.expected);
    match = error_end == bad && frame_bytes.size() == frame.expected.size();
    for (int i = 0; match && i < frame_bytes.size(); i++)
      match = frame_bytes[i] == frame.expected[i];
    if (match)
      vector_checked++;
    else
      fail($sformatf("south: vector frame %0d differs from model_frames_out (%0d bytes, %0d expected, error end %0d, start lane %0d)",
                     frame.serial, frame_bytes.size(), frame.expected.size(), error_end, frame.start_lane));
  endfunction

  function automatic void frame_cut(string reason);
    if (in_frame) begin
      in_frame = 1'b0;
      frame_done(1'b1);
      stream_error($sformatf("frame interrupted by %s", reason));
    end
  endfunction

  // Frame parser
  function automatic void parse_block(logic [65:0] block, realtime time_first);
    logic [7:0] kind;
    int count;
    if (block[1:0] == 2'b10) begin
      if (in_frame) begin
        for (int k = 0; k < 8; k++)
          frame_bytes.push_back(block[2 + 8 * k +: 8]);
      end else if (grace_rows == 0) begin
        stream_error("data block outside a frame");
      end
      return;
    end
    if (block[1:0] != 2'b01) begin
      frame_cut("a bad sync header");
      if (grace_rows == 0)
        stream_error("bad sync header after reorder");
      return;
    end
    kind = block[9:2];
    if (kind == 8'h78) begin
      frame_cut("a start block");
      if (block[65:10] != 56'hD5_55_55_55_55_55_55)
        stream_error("start block with a bad preamble");
      in_frame = 1'b1;
      frame_bytes.delete();
      frame_time = time_first;
      return;
    end
    count = terminate_count(kind);
    if (count >= 0) begin
      if (in_frame) begin
        for (int k = 0; k < count; k++)
          frame_bytes.push_back(block[10 + 8 * k +: 8]);
        in_frame = 1'b0;
        frame_done(1'b0);
      end else if (grace_rows == 0) begin
        stream_error("terminate block outside a frame");
      end
      return;
    end
    if (kind == 8'h1E) begin
      if (block[65:10] == '0) begin
        frame_cut("an idle block");
      end else if (in_frame) begin
        in_frame = 1'b0;
        frame_done(1'b1);
      end
      return;
    end
    frame_cut("an unknown control block");
    if (grace_rows == 0)
      stream_error($sformatf("unknown block type %02h", kind));
  endfunction

  // DESKEW AND REORDER
  function automatic byte head_kind(int lane);
    return ring_kind[lane][ring_head[lane]];
  endfunction

  function automatic realtime head_time(int lane);
    return ring_time[lane][ring_head[lane]];
  endfunction

  function automatic realtime set_spread();
    realtime earliest;
    realtime latest;
    earliest = head_time(0);
    latest = head_time(0);
    for (int lane = 1; lane < LANES; lane++) begin
      if (head_time(lane) < earliest)
        earliest = head_time(lane);
      if (head_time(lane) > latest)
        latest = head_time(lane);
    end
    return latest - earliest;
  endfunction

  function automatic void drop(int lane);
    ring_head[lane] = (ring_head[lane] + 1) % RING;
    ring_fill[lane]--;
  endfunction

  function automatic void realign(string reason);
    if (aligned && checking) begin
      realigns++;
      stream_error($sformatf("south lanes lost alignment: %s", reason));
    end
    aligned = 1'b0;
    frame_cut("realignment");
  endfunction

  function automatic void reorder();
    byte anchor;
    bit ready;
    int markers;
    logic [65:0] block;
    realtime time_first;
    realtime latest;

    if (!aligned) begin
      // Markers count only where the lane holds marker lock
      ready = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        while (ring_fill[lane] > 0 && (head_kind(lane) == KIND_DATA ||
               head_kind(lane) == KIND_MARKER && !ring_locked[lane][ring_head[lane]]))
          drop(lane);
        if (ring_fill[lane] == 0)
          ready = 1'b0;
      end

      // A marker or start older than the widest set accepted has no partner still to come
      if (!ready) begin
        for (int lane = 0; lane < LANES; lane++)
          if (ring_fill[lane] > 0 && $realtime - head_time(lane) > skew_limit + 2.0 * 66.0 * tx_period / 16.0)
            drop(lane);
        return;
      end

      // A marker anywhere outranks a start seen on some lanes only
      anchor = head_kind(0);
      for (int lane = 1; lane < LANES; lane++)
        if (head_kind(lane) != anchor)
          anchor = KIND_MARKER;
      for (int lane = 0; lane < LANES; lane++)
        if (head_kind(lane) != anchor) begin
          drop(lane);
          ready = 1'b0;
        end
      if (!ready)
        return;

      // One set only: refuse a set wider than the limit and drop its early heads
      latest = head_time(0);
      for (int lane = 1; lane < LANES; lane++)
        if (head_time(lane) > latest)
          latest = head_time(lane);
      for (int lane = 0; lane < LANES; lane++)
        if (latest - head_time(lane) > skew_limit) begin
          drop(lane);
          ready = 1'b0;
        end
      if (!ready) begin
        sets_refused++;
        if ($test$plusargs("trace_south"))
          $display("[%0t] south trace: %s set refused, heads up to %0.1f ns apart", $time,
                   anchor == KIND_MARKER ? "marker" : "start", set_spread());
        return;
      end

      for (int lane = 0; lane < LANES; lane++)
        drop(lane);
      aligned = 1'b1;
      rows_since_marker = 0;
      in_frame = 1'b0;
      if (anchor == KIND_START) begin
        aligned_on_start++;
        descram.state = '0;
        grace_rows = 1;
      end else begin
        aligned_on_markers++;
        grace_rows = 2;
      end
    end

    forever begin
      for (int lane = 0; lane < LANES; lane++)
        if (ring_fill[lane] == 0)
          return;
      markers = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (head_kind(lane) != KIND_DATA)
          markers++;
      if (markers == LANES) begin
        for (int lane = 0; lane < LANES; lane++)
          if (head_kind(lane) != KIND_MARKER)
            markers = 0;
        if (markers == 0) begin
          realign("start of transmission on a subset of lanes");
          return;
        end
        if (set_spread() > skew_limit) begin
          realign($sformatf("marker round spread over %0.1f ns", set_spread()));
          return;
        end
        if (rows_since_marker != am_interval)
          stream_error($sformatf("marker round after %0d rows", rows_since_marker));
        south_marker_times.push_back(ring_time[0][ring_head[0]]);
        if (south_marker_times.size() > 64)
          void'(south_marker_times.pop_front());
        marker_rounds++;
        if (in_frame)
          frames_met_marker++;
        rows_since_marker = 0;
        for (int lane = 0; lane < LANES; lane++)
          drop(lane);
        continue;
      end
      if (markers != 0) begin
        realign("marker or start on only some lanes");
        return;
      end
      if (rows_since_marker == am_interval)
        stream_error("marker round missing");
      for (int lane = 0; lane < LANES; lane++) begin
        block = ring_block[lane][ring_head[lane]];
        time_first = ring_time[lane][ring_head[lane]];
        drop(lane);
        parse_lane = lane;
        block[65:2] = descram.descramble(block[65:2]);
        if (in_frame || block[1:0] == 2'b10 || block[9:2] == 8'h78)
          frame_rows++;
        parse_block(block, time_first);
      end
      data_rows++;
      rows_since_marker++;
      if (grace_rows > 0)
        grace_rows--;
    end
  endfunction

  // BLOCK LOCK AND MARKERS PER SLOT
  function automatic void push_lane(int lane, logic [65:0] block, byte kind, realtime time_first,
                                    bit locked = 1'b0);
    int slot;
    if (ring_fill[lane] == RING) begin
      stream_error($sformatf("lane %0d backlog overflow in the receiver model", lane));
      drop(lane);
    end
    slot = (ring_head[lane] + ring_fill[lane]) % RING;
    ring_block[lane][slot] = block;
    ring_kind[lane][slot] = kind;
    ring_locked[lane][slot] = locked;
    ring_time[lane][slot] = time_first;
    ring_fill[lane]++;
  endfunction

  // MARKER LOCK PER SLOT
  function automatic void marker_unlock(int slot);
    slot_am_lock[slot] = 1'b0;
    slot_am_count[slot] = -1;
    slot_am_miss[slot] = 0;
  endfunction

  // A marker with the same code one interval after the last gives lock, and four bad ones in a row lose it
  function automatic void marker_position(int slot, int found);
    if (slot_am_count[slot] == am_interval) begin
      if (found >= 0 && found == slot_am_code[slot]) begin
        slot_am_lock[slot] = 1'b1;
        slot_am_miss[slot] = 0;
      end else if (slot_am_lock[slot]) begin
        slot_am_miss[slot]++;
        if (slot_am_miss[slot] == 4) begin
          marker_unlock(slot);
          if (aligned)
            realign($sformatf("slot %0d lost marker lock", slot));
          stream_error($sformatf("slot %0d lost marker lock", slot));
        end
      end
      slot_am_count[slot] = 0;
      if (found >= 0 && !slot_am_lock[slot])
        slot_am_code[slot] = found;
    end else if (found >= 0 && !slot_am_lock[slot]) begin
      slot_am_count[slot] = 0;
      slot_am_code[slot] = found;
    end else if (slot_am_count[slot] >= 0) begin
      slot_am_count[slot]++;
    end
  endfunction

  // Every slot leaves tx reset on the same word, and lane L starts its blocks floor(13L/5) bits
  // after lane 0, in the same round. A lane 0 start more than a block back belongs to an earlier
  // start, so it is not compared.
  function automatic void start_stagger(int lane, longint position);
    longint offset;
    int expected;
    if (lane == 0) begin
      start_position_lane0 = position;
      return;
    end
    offset = position - start_position_lane0;
    if (start_position_lane0 < 0 || offset < 0 || offset >= 66)
      return;
    expected = (13 * lane) / 5;
    stagger_checked++;
    if (offset != longint'(expected))
      fail($sformatf("south: lane %0d starts its blocks %0d bits after lane 0, expected %0d", lane, offset,
                     expected));
  endfunction

  function automatic void slot_block(int slot, logic [65:0] block, realtime time_first);
    int lane;
    int found;

    lane = slot_lane[slot];

    // Idle pattern
    if (block == IDLE_BLOCK) begin
      if (!slot_idle[slot] && checking)
        idle_restarts++;
      slot_idle[slot] = 1'b1;
      slot_bip_valid[slot] = 1'b0;
      marker_unlock(slot);
      ring_fill[lane] = 0;
      if (aligned)
        realign("idle pattern");
      return;
    end
    if (slot_idle[slot]) begin
      slot_idle[slot] = 1'b0;
      start_stagger(lane, slot_position[slot]);
      slot_bip[slot] = '0;
      slot_bip_valid[slot] = 1'b1;
      push_lane(lane, block, KIND_START, time_first);
      push_lane(lane, block, KIND_DATA, time_first);
      slot_bip[slot] ^= block_bip(block);
      return;
    end

    found = marker_lane(block);
    marker_position(slot, found);
    if (found >= 0) begin
      if (found != lane) begin
        stream_error($sformatf("slot %0d carries lane %0d, expected lane %0d", slot, found, lane));
        slot_lane[slot] = found;
        lane = found;
      end
      if (slot_bip_valid[slot] && block[33:26] != slot_bip[slot]) begin
        bip_errors++;
        stream_error($sformatf("BIP mismatch on lane %0d", lane));
      end
      slot_bip[slot] = BIP_COUNTS_MARKER ? block_bip(block) : 8'h00;
      slot_bip_valid[slot] = 1'b1;
      push_lane(lane, block, KIND_MARKER, time_first, slot_am_lock[slot]);
      return;
    end
    slot_bip[slot] ^= block_bip(block);
    push_lane(lane, block, KIND_DATA, time_first);
  endfunction

  // Bits to skip to the next idle block when a block is the idle pattern at another phase, else 0
  function automatic int idle_rotation(logic [65:0] block);
    if ($countones(block) != 5 || block == IDLE_BLOCK)
      return 0;
    for (int r = 1; r < 66; r++)
      if (block == ((IDLE_BLOCK >> r) | (IDLE_BLOCK << (66 - r))))
        return 66 - r;
    return 0;
  endfunction

  function automatic void slot_bits(int slot, logic [15:0] bits);
    logic [65:0] block;
    bit header_good;
    realtime time_first;
    int shift;

    slot_buffer[slot] = slot_buffer[slot] | (256'(bits) << slot_count[slot]);
    slot_count[slot] += 16;
    while (slot_count[slot] >= 66) begin
      block = slot_buffer[slot][65:0];
      header_good = block[0] ^ block[1];

      // The lane sends zeros while tx_rst_n is held, and then the idle pattern at its new block
      // phase. The first set bit after the zeros is the sync header of an idle block, since an
      // idle block ends in 56 zeros and no lane's stagger is longer. The lane keeps its lock,
      // because the 64 headers of a normal relock would miss the start that comes soon after.
      if (block == '0) begin
        if (slot_count[slot] < 132)
          break;
        shift = 66;
        for (int k = 131; k >= 66; k--)
          if (slot_buffer[slot][k])
            shift = k;
        if (!slot_idle[slot] && checking)
          idle_restarts++;
        slot_idle[slot] = 1'b1;
        slot_bip_valid[slot] = 1'b0;
        marker_unlock(slot);
        ring_fill[slot_lane[slot]] = 0;
        if (aligned)
          realign("transmit reset");
        slot_buffer[slot] = slot_buffer[slot] >> shift;
        slot_count[slot] -= shift;
        slot_position[slot] += shift;
        continue;
      end

      // The idle pattern shows good sync headers at bit offsets 0, 2, 6 and 65. Move to its own block
      // phase, because a lock at another offset misses the start of transmission.
      shift = idle_rotation(block);
      if (shift > 0) begin
        slot_buffer[slot] = slot_buffer[slot] >> shift;
        slot_count[slot] -= shift;
        slot_position[slot] += shift;
        continue;
      end

      if (!slot_locked[slot] && !header_good) begin
        slot_good[slot] = 0;
        slot_buffer[slot] = slot_buffer[slot] >> 1;
        slot_count[slot] -= 1;
        slot_position[slot] += 1;
        continue;
      end
      time_first = word_time[(slot_position[slot] / 16) % 256];
      slot_buffer[slot] = slot_buffer[slot] >> 66;
      slot_count[slot] -= 66;
      slot_position[slot] += 66;
      if (!slot_locked[slot]) begin
        slot_good[slot]++;
        if (slot_good[slot] == 64) begin
          slot_locked[slot] = 1'b1;
          slot_window[slot] = 0;
          slot_bad[slot] = 0;
        end
        continue;
      end
      slot_window[slot]++;
      if (!header_good) begin
        slot_bad[slot]++;
        if (slot_bad[slot] == 16) begin
          slot_locked[slot] = 1'b0;
          slot_good[slot] = 0;
          if (checking)
            sync_losses++;
          marker_unlock(slot);
          if (aligned)
            realign($sformatf("slot %0d lost block lock", slot));
          stream_error($sformatf("slot %0d lost block lock", slot));
          continue;
        end
      end
      if (slot_window[slot] == 64) begin
        slot_window[slot] = 0;
        slot_bad[slot] = 0;
      end
      slot_block(slot, block, time_first);
    end
  endfunction

  // Zeros during tx_rst_n
  function automatic void idle_check();
    for (int slot = 0; slot < LANES; slot++) begin
      if (idle_count[slot] == 0)
        fail($sformatf("south: slot %0d was not watched while tx_rst_n was asserted", slot));
      else if (idle_bits[slot] != '0)
        fail($sformatf("south: slot %0d did not send zeros while tx_rst_n was asserted", slot));
      idle_count[slot] = 0;
      idle_bits[slot] = '0;
    end
  endfunction

  // RECEIVE
  logic [79:0] word [4];

  always @(posedge tx_clk) begin
    word[0] = tx_data0;
    word[1] = tx_data1;
    word[2] = tx_data2;
    word[3] = tx_data3;
    word_time[words % 256] = $realtime - tx_period;
    for (int physical = 0; physical < 4; physical++)
      for (int slot = 0; slot < 5; slot++) begin
        logic [15:0] bits;
        for (int i = 0; i < 16; i++)
          bits[i] = word[physical][5 * i + slot];
        if (idle_watch && idle_count[5 * physical + slot] < 2048 - 16) begin
          idle_bits[5 * physical + slot] = idle_bits[5 * physical + slot] |
                                           (2048'(bits) << idle_count[5 * physical + slot]);
          idle_count[5 * physical + slot] += 16;
        end
        slot_bits(5 * physical + slot, bits);
      end
    words++;
    reorder();
  end

endmodule
