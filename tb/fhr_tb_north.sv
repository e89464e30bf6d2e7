`timescale 1ns/1ps

module fhr_tb_north (
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  output logic [79:0] rx_data0,
  output logic [79:0] rx_data1,
  output logic [79:0] rx_data2,
  output logic [79:0] rx_data3
);
  import fhr_tb_pkg::*;

  // SETTINGS
  int lane_map [LANES];             // PCS lane sent on physical lane N, slot s at 5N+s
  int phys_delay [4];               // bits of the 80-bit stream, below 80
  int slip_bits [LANES];            // zero bits still to insert on a PCS lane
  int corrupt_markers [LANES];      // markers still to spoil on a PCS lane
  logic [65:0] marker_flips [LANES]; // bits to invert in the next marker of a PCS lane
  bit marker_swap_armed [LANES];    // send marker_swap in place of the next marker of a PCS lane
  logic [65:0] marker_swap [LANES];
  logic [65:0] marker_swapped [LANES]; // marker last replaced on a PCS lane
  int drop_blocks [LANES];          // data blocks still to leave out of a PCS lane
  int repeat_blocks [LANES];        // data blocks still to send twice on a PCS lane
  int slip_marker [LANES];          // markers sent on a PCS lane before its last drop or repeat
  realtime slip_time [LANES];
  logic [7:0] drop_bip [LANES];     // BIP of the last block left out of a PCS lane
  int spoil_headers [LANES];        // data blocks still to send with a bad sync header
  int header_pattern [LANES];       // blocks still to send with 15 bad sync headers in every 64
  int gap_min = 1;
  int gap_max = 3;
  bit hold = 1'b0;                  // send idles only
  bit release_at_marker = 1'b0;     // end the hold two idle blocks after the next marker round
  int release_round = -1;           // marker round that ended the hold
  bit step_start_lane = 1'b0;       // start each frame on the lane after the last one, plus 7
  int decoy_round = -1;             // marker round followed, 8 rows on, by another lane's marker on every lane
  int start_lane_next;

  // TRAFFIC
  fhr_frame frames [$];
  fhr_frame marker_frames [$];      // each leaves two idles after the next marker round
  logic [65:0] frame_pending [$];
  int pending_serial = -1;
  int gap_left;
  scrambler scram = new();

  // Marker rounds, counters
  int rows_since_marker;
  logic [7:0] lane_bip [LANES];
  longint rows_sent;
  longint data_blocks_sent;
  longint frame_blocks_sent;
  int frames_sent;
  int frames_spanning_marker;
  int markers_sent [LANES];         // markers whose first bit has left on each PCS lane
  int rounds_made = 0;
  realtime round_times [$];         // when each marker round was made

  // PER-LANE STREAMS
  localparam int RING = 64;
  logic [65:0] lane_ring [LANES][RING];
  int lane_tag_ring [LANES][RING];
  int lane_head [LANES];
  int lane_fill [LANES];
  logic [255:0] lane_buffer [LANES];
  int lane_count [LANES];
  int start_position [LANES * 8];  // start blocks still in a lane's bit buffer
  int start_serial [LANES * 8];
  int start_count [LANES];
  logic [79:0] previous_word [4];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_map[lane] = (7 * lane + 3) % LANES;
      slip_bits[lane] = 0;
      corrupt_markers[lane] = 0;
      marker_flips[lane] = '0;
      marker_swap_armed[lane] = 1'b0;
      marker_swap[lane] = '0;
      marker_swapped[lane] = '0;
      drop_blocks[lane] = 0;
      repeat_blocks[lane] = 0;
      slip_marker[lane] = 0;
      slip_time[lane] = 0.0;
      drop_bip[lane] = '0;
      spoil_headers[lane] = 0;
      header_pattern[lane] = 0;
      markers_sent[lane] = 0;
      lane_bip[lane] = '0;
      lane_buffer[lane] = '0;
      lane_count[lane] = 0;
      lane_head[lane] = 0;
      lane_fill[lane] = 0;
      start_count[lane] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      phys_delay[n] = 0;
      previous_word[n] = '0;
    end
    rx_data0 = '0;
    rx_data1 = '0;
    rx_data2 = '0;
    rx_data3 = '0;
  end

  // Flips the lowest bit of each chosen code byte of a marker: M0 to M2, then their complements
  function automatic logic [65:0] code_byte_flips(logic [5:0] bytes);
    logic [65:0] flips;
    flips = '0;
    for (int b = 0; b < 6; b++)
      if (bytes[b])
        flips[(b < 3 ? 2 : 10) + 8 * b] = 1'b1;
    return flips;
  endfunction

  task automatic send(fhr_frame frame);
    frames.push_back(frame);
  endtask

  function automatic int backlog();
    return frames.size() + (frame_pending.size() > 0 ? 1 : 0);
  endfunction

  // AGGREGATE STREAM
  function automatic bit wrong_parity(int lane);
    if (frames.size() == 0)
      return 1'b0;
    return frames[0].start_parity >= 0 && lane % 2 != frames[0].start_parity;
  endfunction

  function automatic logic [65:0] next_block(input int lane, output int tag);
    fhr_frame frame;
    tag = -1;
    if (frame_pending.size() == 0) begin
      if (gap_left > 0 || hold || frames.size() == 0 || step_start_lane && lane != start_lane_next ||
          wrong_parity(lane)) begin
        if (gap_left > 0)
          gap_left--;
        return IDLE_BLOCK;
      end
      frame = frames.pop_front();

      // A frame meets a north marker round when one falls from 1 us before its start block to 66
      // rows after it: the transmit reserve is held for 64 rows before a north marker, and in the
      // 1 us after one the adapter may not yet have deleted all of the reserve that it inserted.
      frame.north_marker_near = am_interval - rows_since_marker <= 66 ||
                                round_times.size() > 0 && $realtime - round_times[$] <= 1000.0;
      if (frame.blocks.size() > 0)
        frame_pending = frame.blocks;
      else
        frame_blocks(frame, frame_pending);
      tag = frame.serial;
      frame.queued_time = $realtime;
      frame.start_lane = lane;
      frame.start_block = data_blocks_sent + lane;
      gap_left = frame.gap_after >= 0 ? frame.gap_after : $urandom_range(gap_min, gap_max);
      start_lane_next = (lane + 7) % LANES;
      frames_sent++;
    end
    frame_blocks_sent++;
    return frame_pending.pop_front();
  endfunction

  function automatic void make_row();
    logic [65:0] block;
    int tag;
    if (rows_since_marker == am_interval) begin
      if (frame_pending.size() > 0)
        frames_spanning_marker++;
      for (int row_lane = 0; row_lane < LANES; row_lane++) begin
        block = marker_block(row_lane, lane_bip[row_lane]);
        lane_bip[row_lane] = BIP_COUNTS_MARKER ? block_bip(block) : 8'h00;
        if (corrupt_markers[row_lane] > 0) begin
          corrupt_markers[row_lane]--;
          block[9:2] = ~block[9:2];
        end
        block ^= marker_flips[row_lane];
        marker_flips[row_lane] = '0;
        if (marker_swap_armed[row_lane]) begin
          marker_swapped[row_lane] = block;
          block = marker_swap[row_lane];
          marker_swap_armed[row_lane] = 1'b0;
        end
        lane_push(row_lane, block, -2);
        if (header_pattern[row_lane] > 0)
          header_pattern[row_lane]--;
      end
      rows_since_marker = 0;
      rounds_made++;
      round_times.push_back($realtime);
      if (marker_frames.size() > 0 && frame_pending.size() == 0) begin
        frames.push_front(marker_frames.pop_front());
        gap_left = 2;
      end
      if (release_at_marker) begin
        release_at_marker = 1'b0;
        release_round = rounds_made;
        hold = 1'b0;
        gap_left = 2;
      end
    end else if (rounds_made == decoy_round && rows_since_marker == 8) begin
      // Markers out of place take a whole row, so no frame loses a block
      for (int row_lane = 0; row_lane < LANES; row_lane++) begin
        block = marker_block((row_lane + 1) % LANES, 8'h00);
        lane_bip[row_lane] ^= block_bip(block);
        lane_push(row_lane, block, -1);
      end
      rows_since_marker++;
      data_blocks_sent += LANES;
    end else begin
      for (int row_lane = 0; row_lane < LANES; row_lane++) begin
        block = next_block(row_lane, tag);
        block[65:2] = scram.scramble(block[65:2]);
        if (spoil_headers[row_lane] > 0) begin
          spoil_headers[row_lane]--;
          block[1:0] = 2'b11;
        end
        if (header_pattern[row_lane] > 0) begin
          if (header_pattern[row_lane] % 64 < 15)
            block[1:0] = 2'b11;
          header_pattern[row_lane]--;
        end
        lane_bip[row_lane] ^= block_bip(block);
        lane_push(row_lane, block, tag);
        if (tag >= 0 && scoreboard.exists(tag))
          scoreboard[tag].start_lane = row_lane;
      end
      rows_since_marker++;
      data_blocks_sent += LANES;
    end
    rows_sent++;
  endfunction

  function automatic void lane_push(int lane, logic [65:0] block, int tag);
    int slot;
    slot = (lane_head[lane] + lane_fill[lane]) % RING;
    lane_ring[lane][slot] = block;
    lane_tag_ring[lane][slot] = tag;
    lane_fill[lane]++;
  endfunction

  // 16 bits of one PCS lane, first in time in bit 0
  function automatic logic [15:0] lane_bits(int lane);
    logic [15:0] bits;
    logic [65:0] block;
    int tag;
    int count;
    while (lane_count[lane] < 16) begin
      if (slip_bits[lane] > 0) begin
        count = slip_bits[lane] > 64 ? 64 : slip_bits[lane];
        lane_count[lane] += count;
        slip_bits[lane] -= count;
      end else begin
        if (lane_fill[lane] == 0)
          make_row();
        block = lane_ring[lane][lane_head[lane]];
        tag = lane_tag_ring[lane][lane_head[lane]];
        lane_head[lane] = (lane_head[lane] + 1) % RING;
        lane_fill[lane]--;

        // Whole blocks only, so the lane keeps its block lock. A frame's start block is never
        // dropped or repeated, to keep its bookkeeping.
        if (tag == -1 && drop_blocks[lane] > 0) begin
          drop_blocks[lane]--;
          drop_bip[lane] = block_bip(block);
          slip_marker[lane] = markers_sent[lane];
          slip_time[lane] = $realtime;
          continue;
        end
        if (tag == -1 && repeat_blocks[lane] > 0) begin
          repeat_blocks[lane]--;
          slip_marker[lane] = markers_sent[lane];
          slip_time[lane] = $realtime;
          lane_buffer[lane] = lane_buffer[lane] | (256'(block) << lane_count[lane]);
          lane_count[lane] += 66;
        end
        lane_buffer[lane] = lane_buffer[lane] | (256'(block) << lane_count[lane]);
        if (tag == -2)
          markers_sent[lane]++;
        if (tag >= 0) begin
          start_position[lane * 8 + start_count[lane]] = lane_count[lane];
          start_serial[lane * 8 + start_count[lane]] = tag;
          start_count[lane]++;
        end
        lane_count[lane] += 66;
      end
    end
    bits = lane_buffer[lane][15:0];
    lane_buffer[lane] = lane_buffer[lane] >> 16;
    lane_count[lane] -= 16;
    for (int i = 0; i < start_count[lane]; i++) begin
      start_position[lane * 8 + i] -= 16;
      if (start_position[lane * 8 + i] < 0) begin
        if (scoreboard.exists(start_serial[lane * 8 + i]))
          scoreboard[start_serial[lane * 8 + i]].north_time = $realtime;
        for (int j = i; j < start_count[lane] - 1; j++) begin
          start_position[lane * 8 + j] = start_position[lane * 8 + j + 1];
          start_serial[lane * 8 + j] = start_serial[lane * 8 + j + 1];
        end
        start_count[lane]--;
        i--;
      end
    end
    return bits;
  endfunction

  function automatic logic [79:0] lane_word(int physical);
    logic [79:0] word;
    logic [159:0] joined;
    logic [15:0] bits;
    for (int slot = 0; slot < 5; slot++) begin
      bits = lane_bits(lane_map[5 * physical + slot]);
      for (int i = 0; i < 16; i++)
        word[5 * i + slot] = bits[i];
    end
    joined = {word, previous_word[physical]};
    previous_word[physical] = word;
    return joined[80 - phys_delay[physical] +: 80];
  endfunction

  // PHYSICAL LANES
  always @(posedge rx_clk0)
    rx_data0 <= lane_word(0);

  always @(posedge rx_clk1)
    rx_data1 <= lane_word(1);

  always @(posedge rx_clk2)
    rx_data2 <= lane_word(2);

  always @(posedge rx_clk3)
    rx_data3 <= lane_word(3);

endmodule
