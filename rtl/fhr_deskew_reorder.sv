// Reorder of the four read-ahead queues into logical lane pairs 2k and 2k+1.
module fhr_deskew_reorder (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             reading,
  input  logic [39:0]      lane_pair,
  input  logic [13:0]      am_interval,
  input  logic [3:0]       has_one,
  input  logic [3:0]       has_two,
  input  logic [263:0]     head_first,       // pair p at 66p
  input  logic [263:0]     head_second,
  output logic [7:0]       pop_count,        // pair p at 2p
  output logic [1:0][65:0] agg_data,
  output logic             agg_valid,
  output logic [3:0]       agg_pair,
  output logic [13:0]      agg_rows_to_marker,
  output logic             perf_pair_wait,   // reading, and both blocks of the next pair wait in the queues
  output logic             perf_pair_take    // and the pair left in that cycle
);

  // STEP AND ITS PAIRS

  logic [3:0] step;
  logic [1:0] first_pair;                      // holds lane 2k
  logic [1:0] second_pair;                     // holds lane 2k+1
  logic       same_pair;
  logic [1:0] next_first_pair;
  logic [1:0] next_second_pair;
  logic [3:0] step_after;
  logic       ready;
  logic       waiting;

  // pairs of the step after the next one, loaded when the next one becomes current
  assign step_after = (step >= 4'd8) ? step - 4'd8 : step + 4'd2;

  always_comb begin
    if (same_pair) begin
      waiting = has_two[first_pair];
    end else begin
      waiting = has_one[first_pair] & has_one[second_pair];
    end
  end

  assign ready = reading & waiting;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop_count[2*p +: 2] = 2'd0;
      if (ready && first_pair == 2'(p)) begin
        pop_count[2*p +: 2] = pop_count[2*p +: 2] + 2'd1;
      end
      if (ready && second_pair == 2'(p)) begin
        pop_count[2*p +: 2] = pop_count[2*p +: 2] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !reading) begin
      step <= 4'd0;
    end else if (ready) begin
      step <= (step == 4'd9) ? 4'd0 : step + 4'd1;
    end
  end

  // The lane map is static while reading, so it is loaded again every cycle until then.
  always_ff @(posedge clk_core) begin
    if (!reading) begin
      first_pair       <= lane_pair[1:0];
      second_pair      <= lane_pair[3:2];
      same_pair        <= lane_pair[1:0] == lane_pair[3:2];
      next_first_pair  <= lane_pair[5:4];
      next_second_pair <= lane_pair[7:6];
    end else if (ready) begin
      first_pair       <= next_first_pair;
      second_pair      <= next_second_pair;
      same_pair        <= next_first_pair == next_second_pair;
      next_first_pair  <= lane_pair[4*step_after +: 2];
      next_second_pair <= lane_pair[4*step_after + 2 +: 2];
    end
  end

  // ROWS TO THE NEXT MARKER HOLE
  // Row 0 is the row of the recorded markers, so a hole follows every am_interval rows.

  logic [13:0] rows_left;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !reading) begin
      rows_left <= am_interval - 14'd1;
    end else if (ready && step == 4'd9) begin
      if (rows_left == 14'd0) begin
        rows_left <= am_interval - 14'd1;
      end else begin
        rows_left <= rows_left - 14'd1;
      end
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      agg_valid          <= 1'b0;
      agg_pair           <= 4'd0;
      agg_rows_to_marker <= '0;
      perf_pair_wait     <= 1'b0;
      perf_pair_take     <= 1'b0;
    end else begin
      agg_valid      <= ready;
      // Outside alignment no pair is due, so blocks waiting then do not count
      perf_pair_wait <= reading & waiting;
      perf_pair_take <= waiting & ready;
      if (ready) begin
        agg_pair           <= step;
        agg_rows_to_marker <= rows_left;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (ready) begin
      agg_data[0] <= head_first[66*first_pair +: 66];
      if (same_pair) begin
        agg_data[1] <= head_second[66*first_pair +: 66];
      end else begin
        agg_data[1] <= head_first[66*second_pair +: 66];
      end
    end
  end

endmodule
