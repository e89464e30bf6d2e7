// Local extract stream: queues the section bytes of local frames and sends them one segment a cycle.
module fhr_relay_extract (
  input  logic         clk_core,
  input  logic         core_rst_n,
  // stage 4
  input  logic         s4_valid,
  input  logic [127:0] s4_view,
  input  logic         s4_tail,
  input  logic         s4_tail_sop,
  input  logic [4:0]   s4_tail_low,
  input  logic [4:0]   s4_tail_high,
  input  logic         s4_head,
  input  logic [4:0]   s4_head_low,
  input  logic [4:0]   s4_head_high,
  input  logic [9:0]   s4_start_prb,
  input  logic [7:0]   s4_num_prb,
  input  logic         s4_frame_local,
  input  logic [1:0]   s4_frame_antenna,
  // stage 6
  input  logic         s6_frame_done,
  input  logic         s6_frame_bad,
  // local extract stream
  output logic [127:0] lx_data,
  output logic [4:0]   lx_count,
  output logic         lx_valid,
  output logic         lx_sop,
  output logic [1:0]   lx_antenna,
  output logic [9:0]   lx_start_prb,
  output logic [7:0]   lx_num_prb,
  output logic         lx_frame_end,
  output logic         lx_frame_bad
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [127:0] view;
    logic         tail;
    logic         tail_sop;
    logic [4:0]   tail_low;
    logic [4:0]   tail_count;
    logic         head;
    logic [4:0]   head_low;
    logic [4:0]   head_count;
    logic [9:0]   start_prb;
    logic [7:0]   num_prb;
    logic [1:0]   antenna;
  } segment_t;

  // STAGES 5 AND 6
  segment_t   s4_entry;
  segment_t   s5_entry;
  segment_t   s6_entry;
  logic [1:0] local_valid;

  always_comb begin
    s4_entry.view       = s4_view;
    s4_entry.tail       = s4_tail;
    s4_entry.tail_sop   = s4_tail_sop;
    s4_entry.tail_low   = s4_tail_low;
    s4_entry.tail_count = s4_tail_high - s4_tail_low;
    s4_entry.head       = s4_head;
    s4_entry.head_low   = s4_head_low;
    s4_entry.head_count = s4_head_high - s4_head_low;
    s4_entry.start_prb  = s4_start_prb;
    s4_entry.num_prb    = s4_num_prb;
    s4_entry.antenna    = s4_frame_antenna;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      local_valid <= '0;
    end else begin
      local_valid <= {local_valid[0], s4_valid && s4_frame_local};
    end
  end

  always_ff @(posedge clk_core) begin
    s5_entry <= s4_entry;
    s6_entry <= s5_entry;
  end

  // QUEUE
  logic [DEPTH-1:0][$bits(segment_t)+1:0] queue;
  logic [2:0]                             write_ptr;
  logic [2:0]                             read_ptr;
  logic [3:0]                             level;
  logic                                   push;
  logic                                   pop;

  assign push = local_valid[1] && (s6_entry.tail || s6_entry.head || s6_frame_done) && level != 4'(DEPTH);

  always_ff @(posedge clk_core) begin
    if (push) begin
      queue[write_ptr] <= {s6_entry, s6_frame_done, s6_frame_bad};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      case ({push, pop})
        2'b10:   level <= level + 4'd1;
        2'b01:   level <= level - 4'd1;
        default: level <= level;
      endcase
    end
  end

  // SEQUENCER
  segment_t   entry;
  logic       entry_end;
  logic       entry_bad;
  logic [2:0] pending;
  logic [2:0] sent;
  logic [2:0] pick;
  logic [4:0] low;
  logic [4:0] count;

  assign {entry, entry_end, entry_bad} = queue[read_ptr];

  assign pending = (level != 4'd0) ? ({entry_end, entry.head, entry.tail} & ~sent) : 3'b000;
  assign pick    = {pending[2] && pending[1:0] == 2'b00, pending[1] && !pending[0], pending[0]};
  assign pop     = pending == 3'b001 || pending == 3'b010 || pending == 3'b100;
  assign low     = pick[1] ? entry.head_low : entry.tail_low;
  assign count   = pick[1] ? entry.head_count : entry.tail_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sent <= '0;
    end else if (pop) begin
      sent <= '0;
    end else begin
      sent <= sent | pick;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lx_valid     <= 1'b0;
      lx_sop       <= 1'b0;
      lx_frame_end <= 1'b0;
      lx_frame_bad <= 1'b0;
    end else begin
      lx_valid     <= pick[0] || pick[1];
      lx_sop       <= pick[1] || (pick[0] && entry.tail_sop);
      lx_frame_end <= pick[2];
      lx_frame_bad <= pick[2] && entry_bad;
    end
  end

  always_ff @(posedge clk_core) begin
    lx_data      <= entry.view >> {low[3:0], 3'b000};
    lx_count     <= (pick[0] || pick[1]) ? count : 5'd0;
    lx_antenna   <= entry.antenna;
    lx_start_prb <= entry.start_prb;
    lx_num_prb   <= entry.num_prb;
  end

endmodule
