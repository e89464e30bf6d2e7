// Deskew buffer of one partition: an SRAM pair, its five lane regions and its read-ahead queue.
module fhr_deskew_pair #(
  parameter int DEPTH = 6
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [65:0] rxb_data,
  input  logic [4:0]  rxb_lane,
  input  logic        rxb_mark,
  input  logic        rxb_valid,
  input  logic [24:0] slot_lane,
  input  logic [14:0] rank_slot,
  input  logic [13:0] am_interval,
  input  logic        clear,
  input  logic        armed,
  input  logic        reading,
  output logic        recorded_any,
  output logic        recorded_all,
  output logic        error,
  output logic [65:0] head_first,
  output logic [65:0] head_second,
  output logic        has_one,
  output logic        has_two,
  input  logic [1:0]  pop_count
);

  localparam int WORDS = 51;                   // SRAM words per slot
  localparam int PTR = 3;                      // queue pointer width, DEPTH up to 8

  // INPUT REGISTER

  logic        in_valid;
  logic [65:0] in_data;
  logic [4:0]  in_lane;
  logic        in_mark;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rxb_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= rxb_data;
    in_lane <= rxb_lane;
    in_mark <= rxb_mark;
  end

  // SLOT STATE

  logic [4:0]  recorded;
  logic [7:0]  write_address [5];
  logic [7:0]  read_address [5];
  logic [5:0]  fill [5];
  logic [13:0] remaining [5];                  // blocks before the next marker
  logic [4:0]  nonempty;
  logic [4:0]  hit;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      hit[s]      = in_lane == slot_lane[5*s +: 5];
      nonempty[s] = fill[s] != 6'd0;
    end
  end

  // READ CURSOR

  logic [2:0]  rank;
  logic [2:0]  rank_next;
  logic [4:0]  cursor;                         // one-hot slot at the read point
  logic [4:0]  cursor_next;
  logic [4:0]  cursor_first;

  assign rank_next = (rank == 3'd4) ? 3'd0 : rank + 3'd1;

  always_comb begin
    cursor_next  = '0;
    cursor_first = '0;
    cursor_next[rank_slot[3*rank_next +: 3]] = 1'b1;
    cursor_first[rank_slot[2:0]] = 1'b1;
  end

  // PORT DECISIONS
  // Any valid input takes the port, even one that is dropped, so the read needs no decode. A
  // block at its lane's read point goes straight into the queue, except in a cycle in which a
  // read returns, because the queue takes one entry a cycle. It is then read from the SRAM.

  logic         read_pending;
  logic [PTR:0] count;
  logic [4:0]   accept;
  logic         store;
  logic         cursor_ready;
  logic         space;
  logic         through;
  logic         issue;
  logic         advance;

  assign accept       = {5{in_valid & armed}} & hit & (recorded | {5{in_mark}});
  assign store        = |accept;
  assign cursor_ready = |(cursor & nonempty);
  assign space        = 32'(count) + 32'(read_pending) < DEPTH;
  assign through      = reading & (|(accept & cursor)) & !cursor_ready & !read_pending & space;
  assign issue        = reading & !in_valid & cursor_ready & space;
  assign advance      = through | issue;

  // ERRORS
  // A marker must arrive exactly every am_interval blocks after the recorded one, a region must
  // never overrun its read point, and every block must belong to one of the five slots.

  logic [4:0] mismatch;
  logic [4:0] overflow;
  logic       unknown;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      mismatch[s] = in_valid & armed & hit[s] & recorded[s] & (in_mark != (remaining[s] == 14'd0));
      overflow[s] = accept[s] & (fill[s] == 6'(WORDS));
    end
  end

  assign unknown = in_valid & armed & !(|hit);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear) begin
      error <= 1'b0;
    end else begin
      error <= (|mismatch) | (|overflow) | unknown;
    end
  end

  assign recorded_any = |recorded;
  assign recorded_all = &recorded;

  // SLOT REGIONS

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 5; s++) begin
      if (!core_rst_n || clear) begin
        recorded[s]      <= 1'b0;
        write_address[s] <= 8'(WORDS * s);
        read_address[s]  <= 8'(WORDS * s);
        fill[s]          <= '0;
      end else begin
        if (accept[s]) begin
          recorded[s] <= 1'b1;
          if (write_address[s] == 8'(WORDS * s + WORDS - 1)) begin
            write_address[s] <= 8'(WORDS * s);
          end else begin
            write_address[s] <= write_address[s] + 8'd1;
          end
        end

        if (advance && cursor[s]) begin
          if (read_address[s] == 8'(WORDS * s + WORDS - 1)) begin
            read_address[s] <= 8'(WORDS * s);
          end else begin
            read_address[s] <= read_address[s] + 8'd1;
          end
        end

        if (accept[s] && !(through && cursor[s])) begin
          fill[s] <= fill[s] + 6'd1;
        end else if (issue && cursor[s]) begin
          fill[s] <= fill[s] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 5; s++) begin
      if (accept[s]) begin
        if (in_mark) begin
          remaining[s] <= am_interval - 14'd1;
        end else begin
          remaining[s] <= remaining[s] - 14'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear) begin
      rank   <= 3'd0;
      cursor <= cursor_first;
    end else if (advance) begin
      rank   <= rank_next;
      cursor <= cursor_next;
    end
  end

  // SRAM PAIR
  // The two macros form one 68-bit word. Read data is valid only in the cycle after an enabled
  // read, and it is taken straight into the queue in that cycle.

  logic [7:0]  write_slot_address;
  logic [7:0]  read_slot_address;
  logic [7:0]  address;
  logic [67:0] read_word;

  always_comb begin
    write_slot_address = '0;
    read_slot_address  = '0;
    for (int s = 0; s < 5; s++) begin
      write_slot_address = write_slot_address | ({8{hit[s]}} & write_address[s]);
      read_slot_address  = read_slot_address | ({8{cursor[s]}} & read_address[s]);
    end
  end

  assign address = in_valid ? write_slot_address : read_slot_address;

  fhr_sram_256x34 u_sram_low (
    .clk        (clk_core),
    .enable     (store | issue),
    .write      (store),
    .address    (address),
    .write_data (in_data[33:0]),
    .read_data  (read_word[33:0])
  );

  fhr_sram_256x34 u_sram_high (
    .clk        (clk_core),
    .enable     (store | issue),
    .write      (store),
    .address    (address),
    .write_data ({2'b00, in_data[65:34]}),
    .read_data  (read_word[67:34])
  );

  // READ RETURN

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  // READ-AHEAD QUEUE

  logic [65:0]    entries [DEPTH];
  logic [PTR-1:0] write_pointer;
  logic [PTR-1:0] read_pointer;
  logic [PTR-1:0] read_pointer_plus;
  logic           push;
  logic [65:0]    push_data;

  assign push      = read_pending | through;
  assign push_data = read_pending ? read_word[65:0] : in_data;

  function automatic logic [PTR-1:0] step_pointer(input logic [PTR-1:0] pointer, input int amount);
    int sum;
    sum = int'(pointer) + amount;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return PTR'(sum);
  endfunction

  always_ff @(posedge clk_core) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      read_pointer_plus <= PTR'(1);
      count             <= '0;
    end else begin
      if (push) begin
        write_pointer <= step_pointer(write_pointer, 1);
      end
      if (pop_count != 2'd0) begin
        read_pointer      <= step_pointer(read_pointer, int'(pop_count));
        read_pointer_plus <= step_pointer(read_pointer_plus, int'(pop_count));
      end
      count <= count + (PTR+1)'(push) - (PTR+1)'(pop_count);
    end
  end

  assign head_first  = entries[read_pointer];
  assign head_second = entries[read_pointer_plus];
  assign has_one     = count != '0;
  assign has_two     = count > (PTR+1)'(1);

endmodule
