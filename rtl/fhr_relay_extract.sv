// Local extract stream: sends the section bytes of each local pair in one beat.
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
  output logic [4:0]   lx_split,
  output logic [1:0]   lx_antenna,
  output logic [9:0]   lx_start_prb,
  output logic [7:0]   lx_num_prb,
  output logic         lx_frame_end,
  output logic         lx_frame_bad
);

  typedef struct packed {
    logic [127:0] view;
    logic         tail;
    logic         tail_sop;
    logic [4:0]   tail_low;
    logic [4:0]   tail_count;
    logic         head;
    logic [4:0]   head_shift;
    logic [4:0]   head_count;
    logic [9:0]   start_prb;
    logic [7:0]   num_prb;
    logic [1:0]   antenna;
  } segment_t;

  // STAGES 5 AND 6
  // A tail that opens its section cannot share a pair with a head, since a PRB is longer than
  // the rest of the pair. Should a malformed frame do it, the tail is dropped, as it cannot
  // make a whole PRB.
  segment_t   s4_entry;
  segment_t   s5_entry;
  segment_t   s6_entry;
  logic [4:0] s4_tail_count;
  logic       s4_tail_used;
  logic [1:0] local_valid;

  assign s4_tail_count = s4_tail_high - s4_tail_low;
  assign s4_tail_used  = s4_tail && !(s4_tail_sop && s4_head);

  always_comb begin
    s4_entry.view       = s4_view;
    s4_entry.tail       = s4_tail_used;
    s4_entry.tail_sop   = s4_tail_sop;
    s4_entry.tail_low   = s4_tail_low;
    s4_entry.tail_count = s4_tail_used ? s4_tail_count : 5'd0;
    s4_entry.head       = s4_head;
    s4_entry.head_shift = s4_tail_used ? s4_head_low - s4_tail_count : s4_head_low;
    s4_entry.head_count = s4_head ? s4_head_high - s4_head_low : 5'd0;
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

  // STAGE 7
  // Tail and head bytes are shifted apart here and joined in the output register, so that a
  // pair that ends one section and opens the next leaves in a single beat.
  logic         s7_valid;
  logic         s7_sop;
  logic         s7_end;
  logic         s7_bad;
  logic [127:0] s7_tail_bytes;
  logic [127:0] s7_head_bytes;
  logic [4:0]   s7_tail_count;
  logic [4:0]   s7_count;
  logic [4:0]   s7_split;
  logic [9:0]   s7_start_prb;
  logic [7:0]   s7_num_prb;
  logic [1:0]   s7_antenna;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s7_valid <= 1'b0;
      s7_sop   <= 1'b0;
      s7_end   <= 1'b0;
    end else begin
      s7_valid <= local_valid[1] && (s6_entry.tail || s6_entry.head);
      s7_sop   <= local_valid[1] && (s6_entry.head || (s6_entry.tail && s6_entry.tail_sop));
      s7_end   <= local_valid[1] && s6_frame_done;
    end
  end

  always_ff @(posedge clk_core) begin
    s7_bad        <= s6_frame_bad;
    s7_tail_bytes <= s6_entry.view >> {s6_entry.tail_low[3:0], 3'b000};
    s7_head_bytes <= s6_entry.view >> {s6_entry.head_shift[3:0], 3'b000};
    s7_tail_count <= s6_entry.tail_count;
    s7_count      <= s6_entry.tail_count + s6_entry.head_count;
    s7_split      <= s6_entry.head ? s6_entry.tail_count : 5'd0;
    s7_start_prb  <= s6_entry.start_prb;
    s7_num_prb    <= s6_entry.num_prb;
    s7_antenna    <= s6_entry.antenna;
  end

  // OUTPUT
  logic [127:0] joined;

  for (genvar i = 0; i < 16; i++) begin : g_join
    assign joined[8 * i +: 8] = (5'(i) < s7_tail_count) ? s7_tail_bytes[8 * i +: 8] : s7_head_bytes[8 * i +: 8];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lx_valid     <= 1'b0;
      lx_sop       <= 1'b0;
      lx_frame_end <= 1'b0;
      lx_frame_bad <= 1'b0;
    end else begin
      lx_valid     <= s7_valid;
      lx_sop       <= s7_sop;
      lx_frame_end <= s7_end;
      lx_frame_bad <= s7_end && s7_bad;
    end
  end

  always_ff @(posedge clk_core) begin
    lx_data      <= joined;
    lx_count     <= s7_valid ? s7_count : 5'd0;
    lx_split     <= s7_split;
    lx_antenna   <= s7_antenna;
    lx_start_prb <= s7_start_prb;
    lx_num_prb   <= s7_num_prb;
  end

endmodule
