// Packs the bytes of local sections into 28-byte PRBs tagged with their PRB number.
module fhr_extract_prb_align (
  input  logic         clk,
  input  logic         rst_n,
  // section bytes from the relay
  input  logic [127:0] lx_data,
  input  logic [4:0]   lx_count,
  input  logic         lx_valid,
  input  logic         lx_sop,
  input  logic [4:0]   lx_split,         // with lx_sop: bytes below it end the open section
  input  logic [1:0]   lx_antenna,
  input  logic [9:0]   lx_start_prb,
  input  logic [7:0]   lx_num_prb,
  input  logic         lx_frame_end,
  input  logic         lx_frame_bad,
  // grid state
  input  logic         win_open,
  input  logic         grid_ready,
  input  logic         write_buffer,
  // PRB out to the decompressor
  input  logic         prb_take,
  output logic         prb_ready,
  output logic [223:0] prb_data,         // byte i in [8i +: 8], byte 0 is the exponent
  output logic [1:0]   prb_antenna,
  output logic [6:0]   prb_number,       // PRB of the symbol, 0..105
  output logic         prb_buffer,
  // frame and section results
  output logic [3:0]   mute_request,     // bad frame wrote this antenna's current buffer
  output logic         ev_section_late,
  output logic         ev_overrun
);

  localparam int SLOTS = 4;
  localparam int RING_BYTES = 28 * SLOTS;

  // INPUT REGISTER
  logic [127:0] in_data;
  logic [4:0]   in_count;
  logic         in_valid;
  logic         in_sop;
  logic         in_join;
  logic [4:0]   in_split;
  logic [1:0]   in_antenna;
  logic [9:0]   in_start_prb;
  logic [7:0]   in_num_prb;
  logic         in_frame_end;
  logic         in_frame_bad;
  logic         in_window;
  logic         in_buffer;

  always_ff @(posedge clk) begin
    in_data      <= lx_data;
    in_count     <= lx_count;
    in_split     <= lx_split;
    in_antenna   <= lx_antenna;
    in_start_prb <= lx_start_prb;
    in_num_prb   <= lx_num_prb;
    in_frame_bad <= lx_frame_bad;
    in_buffer    <= write_buffer;
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_sop       <= 1'b0;
      in_join      <= 1'b0;
      in_frame_end <= 1'b0;
      in_window    <= 1'b0;
    end else begin
      in_valid     <= lx_valid;
      in_sop       <= lx_valid && lx_sop;
      in_join      <= lx_valid && lx_sop && lx_split != 5'd0;
      in_frame_end <= lx_frame_end;
      in_window    <= win_open && grid_ready;
    end
  end

  // SECTION LIMITS
  // PRBs past numPrbu or past PRB 105 of the symbol are not written. The smaller of the
  // two counts is formed a stage later, where it only loads the remaining count.
  logic [7:0] room;
  logic [7:0] num_prb;
  logic       start_over;
  logic       limit_one;

  assign room       = 8'd106 - in_start_prb[7:0];
  assign num_prb    = (in_num_prb == 8'd0) ? 8'd106 : in_num_prb;
  assign start_over = (in_start_prb > 10'd105);
  assign limit_one  = !start_over && (in_num_prb == 8'd1 || in_start_prb == 10'd105);

  logic [127:0] sec_data;
  logic [4:0]   sec_count;
  logic         sec_valid;
  logic         sec_sop;
  logic         sec_join;
  logic [4:0]   sec_split;
  logic         sec_accept_new;
  logic [7:0]   sec_room;
  logic [7:0]   sec_num_prb;
  logic         sec_start_over;
  logic         sec_limit_one;
  logic [6:0]   sec_first_prb;
  logic [1:0]   sec_antenna;
  logic         sec_buffer;
  logic         sec_frame_end;
  logic         sec_frame_bad;

  always_ff @(posedge clk) begin
    sec_data       <= in_data;
    sec_count      <= in_count;
    sec_split      <= in_split;
    sec_room       <= room;
    sec_num_prb    <= num_prb;
    sec_start_over <= start_over;
    sec_limit_one  <= limit_one;
    sec_first_prb  <= in_start_prb[6:0];
    sec_antenna    <= in_antenna;
    sec_buffer     <= in_buffer;
    sec_frame_bad  <= in_frame_bad;
    sec_accept_new <= in_window;
    if (!rst_n) begin
      sec_valid       <= 1'b0;
      sec_sop         <= 1'b0;
      sec_join        <= 1'b0;
      sec_frame_end   <= 1'b0;
      ev_section_late <= 1'b0;
    end else begin
      sec_valid       <= in_valid;
      sec_sop         <= in_sop;
      sec_join        <= in_join;
      sec_frame_end   <= in_frame_end;
      ev_section_late <= in_sop && !in_window;
    end
  end

  logic       num_smaller;
  logic [6:0] sec_limit;
  logic [6:0] sec_limit_less;

  assign num_smaller    = (sec_num_prb < sec_room);
  assign sec_limit      = num_smaller ? sec_num_prb[6:0] : sec_room[6:0];
  assign sec_limit_less = num_smaller ? sec_num_prb[6:0] - 7'd1 : sec_room[6:0] - 7'd1;

  // SLOT CONTROL
  // The writer fills slot write_slot from write_offset. A slot is occupied from its
  // completion until the decompressor takes it. A partial PRB left by a short section
  // is dropped by restarting the same slot at offset 0. In a join beat the bytes below
  // sec_split end the open section and the rest open the next one at offset 0.
  logic [1:0] write_slot;
  logic [4:0] write_offset;
  logic [2:0] occupied;
  logic       accept;
  logic [6:0] remaining;
  logic [6:0] prb;
  logic [1:0] antenna;
  logic       buffer;
  logic [7:0] frame_wrote;                // bit {antenna, buffer}

  logic       release_slot;
  logic [4:0] offset_now;
  logic       accept_now;
  logic [6:0] remaining_now;
  logic [6:0] prb_now;
  logic [1:0] antenna_now;
  logic       buffer_now;
  logic [5:0] sum;
  logic       slot_busy;
  logic       write_ok;
  logic       complete;
  logic       spill;
  logic       last_prb;
  logic       carry;
  logic       overrun;
  logic [4:0] count_now;
  logic [4:0] skip_now;
  logic [6:0] slot_base;
  logic [6:0] byte_position;
  logic [7:0] wrote_now;
  logic       opens;
  logic       open_accept;

  assign opens       = sec_sop && !sec_join;
  assign open_accept = sec_accept_new && !sec_start_over;

  assign offset_now    = opens ? 5'd0 : write_offset;
  assign accept_now    = opens ? open_accept : accept;
  assign remaining_now = opens ? (sec_start_over ? 7'd0 : sec_limit) : remaining;
  assign prb_now       = opens ? sec_first_prb : prb;
  assign antenna_now   = opens ? sec_antenna : antenna;
  assign buffer_now    = opens ? sec_buffer : buffer;

  // A slot taken by the decompressor in this cycle counts as free
  logic next_free;

  assign next_free = (occupied < 3'(SLOTS - 1)) || (occupied == 3'(SLOTS - 1) && release_slot);

  assign sum       = opens ? {1'b0, sec_count} : {1'b0, write_offset} + {1'b0, sec_count};
  assign slot_busy = (occupied == 3'(SLOTS)) && !release_slot;
  assign write_ok  = sec_valid && accept_now && !slot_busy;
  assign spill     = (sum > 6'd28);
  assign last_prb  = opens ? sec_limit_one : (remaining == 7'd1);

  // Join beat
  logic [5:0] tail_sum;
  logic       tail_complete;
  logic       head_room;
  logic       head_write;
  logic [4:0] head_count;

  assign tail_sum      = {1'b0, write_offset} + {1'b0, sec_split};
  assign tail_complete = write_ok && (tail_sum >= 6'd28);
  assign head_room     = tail_complete ? (tail_sum == 6'd28 && next_free) : !slot_busy;
  assign head_write    = open_accept && head_room;
  assign head_count    = sec_count - sec_split;

  logic run_complete;

  assign run_complete = write_ok && (sum >= 6'd28);
  assign complete     = sec_join ? tail_complete : run_complete;
  assign carry        = !sec_join && run_complete && spill && !last_prb && next_free;
  assign overrun      = sec_join ? (sec_valid && accept && slot_busy) || (open_accept && !head_room) :
                                   sec_valid && accept_now && (slot_busy || (run_complete && spill && !last_prb && !carry));

  // A head written alone is placed sec_split bytes early, and its leading bytes are masked
  assign count_now = sec_join ? (head_write ? sec_count : tail_complete ? 5'd28 - write_offset : 5'd0) :
                     !write_ok ? 5'd0 : (complete && !carry) ? 5'd28 - offset_now : sec_count;
  assign skip_now  = (sec_join && !tail_complete) ? sec_split : 5'd0;
  assign slot_base = 7'd28 * {5'd0, write_slot};

  always_comb begin
    if (sec_join && !tail_complete) begin
      byte_position = (write_slot == 2'd0) ? 7'd112 - {2'b00, sec_split} : slot_base - {2'b00, sec_split};
    end else begin
      byte_position = slot_base + {2'b00, offset_now};
    end
  end

  always_comb begin
    wrote_now = frame_wrote;
    if (sec_sop && open_accept) begin
      wrote_now[{sec_antenna, sec_buffer}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= '0;
      write_offset <= '0;
      occupied     <= '0;
      accept       <= 1'b0;
      remaining    <= '0;
      prb          <= '0;
      antenna      <= '0;
      buffer       <= 1'b0;
      frame_wrote  <= '0;
      mute_request <= '0;
      ev_overrun   <= 1'b0;
    end else begin
      if (complete) begin
        write_slot <= write_slot + 2'd1;
      end
      if (sec_join) begin
        write_offset <= head_write ? head_count : 5'd0;
      end else if (complete) begin
        write_offset <= carry ? 5'(sum - 6'd28) : 5'd0;
      end else if (write_ok) begin
        write_offset <= sum[4:0];
      end else begin
        write_offset <= offset_now;
      end

      occupied <= occupied + {2'b00, complete} - {2'b00, release_slot};

      if (sec_join) begin
        accept    <= head_write && !sec_frame_end;
        remaining <= sec_start_over ? 7'd0 : sec_limit;
        prb       <= sec_first_prb;
        antenna   <= sec_antenna;
        buffer    <= sec_buffer;
      end else begin
        accept <= accept_now && !overrun && !(complete && last_prb) && !sec_frame_end;
        if (complete) begin
          remaining <= opens ? sec_limit_less : remaining - 7'd1;
        end else begin
          remaining <= remaining_now;
        end
        prb     <= prb_now + {6'd0, complete};
        antenna <= antenna_now;
        buffer  <= buffer_now;
      end

      // Frame end follows any bytes of the same beat
      if (sec_frame_end) begin
        for (int a = 0; a < 4; a++) begin
          mute_request[a] <= sec_frame_bad && wrote_now[{2'(a), write_buffer}];
        end
        frame_wrote <= '0;
      end else begin
        mute_request <= '0;
        frame_wrote  <= wrote_now;
      end

      ev_overrun <= overrun;
    end
  end

  // Tag of each completed slot
  logic [1:0] slot_antenna [SLOTS];
  logic [6:0] slot_prb [SLOTS];
  // Mapped as a memory, so flop slot_buffer[k] holds slot k as in the RTL
  (* ram_style = "logic" *)
  logic       slot_buffer [SLOTS];

  always_ff @(posedge clk) begin
    if (complete) begin
      slot_antenna[write_slot] <= antenna_now;
      slot_prb[write_slot]     <= prb_now;
      slot_buffer[write_slot]  <= buffer_now;
    end
  end

  // BYTE RING
  logic [127:0] ring_data;
  logic [4:0]   ring_count;
  logic [4:0]   ring_skip;
  logic [6:0]   ring_position;
  logic         ring_complete;

  always_ff @(posedge clk) begin
    ring_data     <= sec_data;
    ring_count    <= count_now;
    ring_skip     <= skip_now;
    ring_position <= byte_position;
    if (!rst_n) begin
      ring_complete <= 1'b0;
    end else begin
      ring_complete <= complete;
    end
  end

  // Rotate so that input byte i lands on lane (position + i) mod 16. The bytes that pass
  // lane 15 go to the next group of 16, which wraps from group 6 to group 0.
  wire  [8*RING_BYTES-1:0] ring;
  logic [3:0]  lane_offset;
  logic [2:0]  group_first;
  logic [2:0]  group_second;
  logic [15:0] lane_used;

  assign lane_offset  = ring_position[3:0];
  assign group_first  = ring_position[6:4];
  assign group_second = (group_first == 3'd6) ? 3'd0 : group_first + 3'd1;

  // Four rotate stages of 1, 2, 4 and 8 bytes cost far less than a 16-way select per lane
  logic [4:0][127:0] rotate_stage;

  assign rotate_stage[0] = ring_data;

  for (genvar b = 0; b < 4; b++) begin : g_rotate
    localparam int BITS = 8 << b;

    assign rotate_stage[b + 1] = lane_offset[b] ?
                                 {rotate_stage[b][127 - BITS:0], rotate_stage[b][127 -: BITS]} :
                                 rotate_stage[b];
  end

  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [3:0] index;
    logic [7:0] rotated;
    logic [2:0] group;

    assign index        = 4'(l) - lane_offset;
    assign rotated      = rotate_stage[4][8 * l +: 8];
    assign lane_used[l] = ({1'b0, index} >= ring_skip) && ({1'b0, index} < ring_count);
    assign group        = (4'(l) >= lane_offset) ? group_first : group_second;

    for (genvar g = 0; g < RING_BYTES / 16; g++) begin : g_group
      logic [7:0] stored;

      always_ff @(posedge clk) begin
        if (lane_used[l] && group == 3'(g)) begin
          stored <= rotated;
        end
      end

      assign ring[8 * (16 * g + l) +: 8] = stored;
    end
  end

  // SLOT READOUT
  logic [1:0] read_slot;
  logic [2:0] ready_slots;

  assign prb_ready    = (ready_slots != 3'd0);
  assign release_slot = prb_take && prb_ready;
  assign prb_data     = ring[224 * read_slot +: 224];
  assign prb_antenna  = slot_antenna[read_slot];
  assign prb_number   = slot_prb[read_slot];
  assign prb_buffer   = slot_buffer[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot   <= '0;
      ready_slots <= '0;
    end else begin
      if (release_slot) begin
        read_slot <= read_slot + 2'd1;
      end
      ready_slots <= ready_slots + {2'b00, ring_complete} - {2'b00, release_slot};
    end
  end

endmodule
