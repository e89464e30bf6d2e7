// Lane map, marker-set acquisition and loss of alignment for the deskew.
module fhr_deskew_align (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [19:0]      rxs_am_lock,       // slot s of pair p at 5p+s
  input  logic [99:0]      rxs_lane_id,       // at 25p+5s
  input  logic [13:0]      am_interval,
  input  logic [3:0]       pair_recorded_any,
  input  logic [3:0]       pair_recorded_all,
  input  logic [3:0]       pair_error,
  output logic [99:0]      slot_lane,         // logical lane of pair p slot s at 25p+5s
  output logic [59:0]      rank_slot,         // slot read at rank r of pair p at 15p+3r
  output logic [39:0]      lane_pair,         // pair that holds logical lane l at 2l
  output logic             clear,
  output logic             armed,
  output logic             reading,
  output logic             aligned,
  output logic             realign
);

  localparam logic [1:0] WAIT_LOCK = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] ALIGNED   = 2'd2;

  // STATUS INPUT REGISTER

  logic [19:0] lock_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lock_q <= '0;
    end else begin
      lock_q <= rxs_am_lock;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_lane <= rxs_lane_id;
  end

  // LANE MAP

  logic [19:0] present;
  logic [39:0] pair_of;
  logic [59:0] slot_rank;                     // rank of pair p slot s at 15p+3s

  always_comb begin
    for (int l = 0; l < 20; l++) begin
      present[l] = 1'b0;
      pair_of[2*l +: 2] = 2'd0;
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 5; s++) begin
          if (lock_q[5*p + s] && slot_lane[25*p + 5*s +: 5] == 5'(l)) begin
            present[l] = 1'b1;
            pair_of[2*l +: 2] = pair_of[2*l +: 2] | 2'(p);
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 5; s++) begin
        slot_rank[15*p + 3*s +: 3] = 3'd0;
        for (int t = 0; t < 5; t++) begin
          if (slot_lane[25*p + 5*t +: 5] < slot_lane[25*p + 5*s +: 5]) begin
            slot_rank[15*p + 3*s +: 3] = slot_rank[15*p + 3*s +: 3] + 3'd1;
          end
        end
      end
    end
  end

  logic [19:0] present_q;
  logic        lock_all_q;
  logic [59:0] slot_rank_q;
  logic        all_locked;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      present_q  <= '0;
      lock_all_q <= 1'b0;
      all_locked <= 1'b0;
    end else begin
      present_q  <= present;
      lock_all_q <= &lock_q;
      all_locked <= lock_all_q & (&present_q);
    end
  end

  always_ff @(posedge clk_core) begin
    lane_pair   <= pair_of;
    slot_rank_q <= slot_rank;
  end

  // read order of each pair, slots by increasing logical lane
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 5; r++) begin
        rank_slot[15*p + 3*r +: 3] <= 3'd0;
        for (int s = 0; s < 5; s++) begin
          if (slot_rank_q[15*p + 3*s +: 3] == 3'(r)) begin
            rank_slot[15*p + 3*r +: 3] <= 3'(s);
          end
        end
      end
    end
  end

  // ACQUISITION WINDOW
  // The window is 512 cycles (40 block times), and shorter for a short marker interval so that
  // it always stays below half an interval and a second marker set cannot fall inside it.

  logic [1:0] state;
  logic [9:0] window_limit;
  logic [9:0] window_count;
  logic       any_recorded;
  logic       all_recorded;
  logic       any_error;

  always_ff @(posedge clk_core) begin
    if (am_interval > 14'd85) begin
      window_limit <= 10'd512;
    end else begin
      window_limit <= {1'b0, am_interval[6:0], 2'b00} + {2'b00, am_interval[6:0], 1'b0};
    end
  end

  // Cleared in WAIT_LOCK as well, so that flags of the last attempt cannot reach the next one.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || state == WAIT_LOCK) begin
      any_recorded <= 1'b0;
      all_recorded <= 1'b0;
      any_error    <= 1'b0;
    end else begin
      any_recorded <= |pair_recorded_any;
      all_recorded <= &pair_recorded_all;
      any_error    <= |pair_error;
    end
  end

  // STATE

  logic       window_expired;

  assign window_expired = window_count == window_limit;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state   <= WAIT_LOCK;
      realign <= 1'b0;
    end else begin
      realign <= 1'b0;
      case (state)
        WAIT_LOCK: begin
          if (all_locked) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (!all_locked || any_error || window_expired) begin
            state <= WAIT_LOCK;
          end else if (all_recorded) begin
            state <= ALIGNED;
          end
        end
        default: begin
          if (!all_locked || any_error) begin
            state   <= WAIT_LOCK;
            realign <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || state != ARMED || !any_recorded) begin
      window_count <= '0;
    end else if (!window_expired) begin
      window_count <= window_count + 10'd1;
    end
  end

  assign clear   = state == WAIT_LOCK;
  assign armed   = state != WAIT_LOCK;
  assign reading = state == ALIGNED;
  assign aligned = state == ALIGNED;

endmodule
