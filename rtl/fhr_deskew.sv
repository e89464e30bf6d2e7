// Deskew, alignment and reorder of the 20 north PCS lanes into block pairs.
module fhr_deskew (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [3:0][65:0] rxb_data,
  input  logic [3:0][4:0]  rxb_lane,
  input  logic [3:0]       rxb_mark,
  input  logic [3:0]       rxb_valid,
  input  logic [3:0][4:0]  rxs_am_lock,
  input  logic [3:0][24:0] rxs_lane_id,
  input  logic [13:0]      cfg_am_interval,
  output logic [1:0][65:0] agg_data,
  output logic             agg_valid,
  output logic [3:0]       agg_pair,
  output logic [13:0]      agg_rows_to_marker,
  output logic             aligned,
  output logic             realign,
  output logic             perf_pair_wait,
  output logic             perf_pair_take
);

  logic [13:0]      am_interval;
  logic [99:0]      slot_lane;
  logic [59:0]      rank_slot;
  logic [39:0]      lane_pair;
  logic             clear;
  logic             armed;
  logic             reading;
  logic [3:0]       recorded_any;
  logic [3:0]       recorded_all;
  logic [3:0]       pair_error;
  logic [263:0]     head_first;
  logic [263:0]     head_second;
  logic [3:0]       has_one;
  logic [3:0]       has_two;
  logic [7:0]       pop_count;
  logic             pair_valid;

  // static, written only while the receive side is in reset
  always_ff @(posedge clk_core) begin
    am_interval <= cfg_am_interval;
  end

  fhr_deskew_align u_align (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .rxs_am_lock       (rxs_am_lock),
    .rxs_lane_id       (rxs_lane_id),
    .am_interval       (am_interval),
    .pair_recorded_any (recorded_any),
    .pair_recorded_all (recorded_all),
    .pair_error        (pair_error),
    .slot_lane         (slot_lane),
    .rank_slot         (rank_slot),
    .lane_pair         (lane_pair),
    .clear             (clear),
    .armed             (armed),
    .reading           (reading),
    .aligned           (aligned),
    .realign           (realign)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pair
    fhr_deskew_pair u_pair (
      .clk_core     (clk_core),
      .core_rst_n   (core_rst_n),
      .rxb_data     (rxb_data[p]),
      .rxb_lane     (rxb_lane[p]),
      .rxb_mark     (rxb_mark[p]),
      .rxb_valid    (rxb_valid[p]),
      .slot_lane    (slot_lane[25*p +: 25]),
      .rank_slot    (rank_slot[15*p +: 15]),
      .am_interval  (am_interval),
      .clear        (clear),
      .armed        (armed),
      .reading      (reading),
      .recorded_any (recorded_any[p]),
      .recorded_all (recorded_all[p]),
      .error        (pair_error[p]),
      .head_first   (head_first[66*p +: 66]),
      .head_second  (head_second[66*p +: 66]),
      .has_one      (has_one[p]),
      .has_two      (has_two[p]),
      .pop_count    (pop_count[2*p +: 2])
    );
  end

  fhr_deskew_reorder u_reorder (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .reading            (reading),
    .lane_pair          (lane_pair),
    .am_interval        (am_interval),
    .has_one            (has_one),
    .has_two            (has_two),
    .head_first         (head_first),
    .head_second        (head_second),
    .pop_count          (pop_count),
    .agg_data           (agg_data),
    .agg_valid          (pair_valid),
    .agg_pair           (agg_pair),
    .agg_rows_to_marker (agg_rows_to_marker),
    .perf_pair_wait     (perf_pair_wait),
    .perf_pair_take     (perf_pair_take)
  );

  // aligned falls with the realign pulse, so no pair is offered in that cycle
  assign agg_valid = pair_valid & aligned;

endmodule
