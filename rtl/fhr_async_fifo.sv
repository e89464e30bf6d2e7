// Asynchronous FIFO in flops with Gray pointers and first-word fall-through reads.
module fhr_async_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 6
) (
  input  logic             scan_mode,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [3:0]       wr_level,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [3:0]       rd_level
);

  // Pointers run 0..2*DEPTH-1. The Gray code takes the first DEPTH and the last DEPTH
  // codes of the 16-entry reflected code, so it changes one bit per step for any DEPTH,
  // including the wrap.
  localparam int SPAN = 2 * DEPTH;
  localparam int SKIP = 16 - SPAN;

  function automatic logic [3:0] gray_of(input logic [3:0] index);
    logic [3:0] code;
    code = (index < 4'(DEPTH)) ? index : index + 4'(SKIP);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [3:0] index_of(input logic [3:0] gray);
    logic [3:0] code;
    code[3] = gray[3];
    code[2] = code[3] ^ gray[2];
    code[1] = code[2] ^ gray[1];
    code[0] = code[1] ^ gray[0];
    return (code < 4'(DEPTH)) ? code : code - 4'(SKIP);
  endfunction

  function automatic logic [3:0] step(input logic [3:0] index);
    return (index == 4'(SPAN - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // Fill as (head - tail) modulo SPAN
  function automatic logic [3:0] distance(input logic [3:0] head, input logic [3:0] tail);
    logic [4:0] difference;
    difference = {1'b0, head} - {1'b0, tail};
    return difference[4] ? difference[3:0] + 4'(SPAN) : difference[3:0];
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray;

  // RESETS
  // Each side is cleared while either reset is asserted. The far reset clears this side one or
  // two edges after it is asserted, and so before the far pointer, which the same reset clears,
  // has crossed its two stages to change the fill.
  logic rd_rst_at_wr_n;
  logic wr_rst_at_rd_n;
  logic wr_clear;
  logic rd_clear;

  fhr_reset_sync u_rd_rst_at_wr (
    .clk        (wr_clk),
    .rst_n      (rd_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rd_rst_at_wr_n)
  );

  fhr_reset_sync u_wr_rst_at_rd (
    .clk        (rd_clk),
    .rst_n      (wr_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (wr_rst_at_rd_n)
  );

  assign wr_clear = !wr_rst_n || !rd_rst_at_wr_n;
  assign rd_clear = !rd_rst_n || !wr_rst_at_rd_n;

  // WRITE SIDE
  logic [3:0] wr_index;
  logic [2:0] wr_address;
  logic [3:0] rd_gray_at_wr;
  logic [3:0] rd_index_at_wr;
  logic [3:0] wr_fill;
  logic       wr_take;

  for (genvar b = 0; b < 4; b++) begin : g_rd_gray_sync
    fhr_sync #(.WIDTH(1)) u_sync (
      .clk (wr_clk),
      .d   (rd_gray[b]),
      .q   (rd_gray_at_wr[b])
    );
  end

  assign wr_take = wr_en && !wr_full;
  assign wr_fill = distance(wr_index, rd_index_at_wr);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_index       <= '0;
      wr_gray        <= '0;
      wr_address     <= '0;
      rd_index_at_wr <= '0;
      wr_level       <= '0;
      wr_full        <= 1'b1;
    end else begin
      rd_index_at_wr <= index_of(rd_gray_at_wr);
      if (wr_take) begin
        wr_index   <= step(wr_index);
        wr_gray    <= gray_of(step(wr_index));
        wr_address <= (wr_address == 3'(DEPTH - 1)) ? 3'd0 : wr_address + 3'd1;
        wr_level   <= wr_fill + 4'd1;
        wr_full    <= (wr_fill == 4'(DEPTH - 1));
      end else begin
        wr_level <= wr_fill;
        wr_full  <= (wr_fill == 4'(DEPTH));
      end
    end
  end

  // STORAGE
  // Each entry has its own clock gate in place of a load enable on every bit, which
  // removes a multiplexer per stored bit.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    fhr_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_take && wr_address == 3'(e)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign storage[e] = entry;
  end

  // READ SIDE
  logic [3:0] rd_index;
  logic [3:0] rd_next_gray;
  logic [2:0] rd_address;
  logic [3:0] wr_gray_at_rd;
  logic [3:0] wr_index_at_rd;
  logic [3:0] rd_fill;
  logic       rd_take;

  for (genvar b = 0; b < 4; b++) begin : g_wr_gray_sync
    fhr_sync #(.WIDTH(1)) u_sync (
      .clk (rd_clk),
      .d   (wr_gray[b]),
      .q   (wr_gray_at_rd[b])
    );
  end

  assign rd_take      = rd_en && !rd_empty;
  assign rd_next_gray = gray_of(step(rd_index));
  assign rd_fill      = distance(wr_index_at_rd, rd_index);

  // Empty compares Gray codes straight from the synchronizer to save a cycle of latency.
  // The level takes one more register and so can lag rd_empty by a cycle.
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_index       <= '0;
      rd_gray        <= '0;
      rd_address     <= '0;
      wr_index_at_rd <= '0;
      rd_level       <= '0;
      rd_empty       <= 1'b1;
    end else begin
      wr_index_at_rd <= index_of(wr_gray_at_rd);
      if (rd_take) begin
        rd_index   <= step(rd_index);
        rd_gray    <= rd_next_gray;
        rd_address <= (rd_address == 3'(DEPTH - 1)) ? 3'd0 : rd_address + 3'd1;
        rd_level   <= (rd_fill == 4'd0) ? 4'd0 : rd_fill - 4'd1;
        rd_empty   <= (rd_next_gray == wr_gray_at_rd);
      end else begin
        rd_level   <= rd_fill;
        rd_empty   <= (rd_gray == wr_gray_at_rd);
      end
    end
  end

  assign rd_data = storage[rd_address];

endmodule
