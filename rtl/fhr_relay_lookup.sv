// eAxC table lookup: compare in one stage, lowest matching entry and its action in the next.
module fhr_relay_lookup (
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic [15:0]       eaxc_valid,
  input  logic [15:0][15:0] eaxc_match,
  input  logic [15:0]       eaxc_local,
  input  logic [15:0][1:0]  eaxc_antenna,
  input  logic [15:0][15:0] eaxc_forward,
  // stage 2
  input  logic [15:0]       eaxc_id,
  // stage 4
  output logic              s4_hit,
  output logic [15:0]       s4_forward,
  output logic              s4_local,
  output logic [1:0]        s4_antenna
);

  // COMPARE
  logic [15:0] s3_match;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s3_match <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        s3_match[i] <= eaxc_valid[i] && eaxc_match[i] == eaxc_id;
      end
    end
  end

  // LOWEST INDEX WINS
  logic [15:0] winner;
  logic [15:0] forward;
  logic        local_entry;
  logic [1:0]  antenna;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      winner[i] = s3_match[i] && (s3_match & ((16'd1 << i) - 16'd1)) == 16'd0;
    end
  end

  always_comb begin
    forward     = '0;
    local_entry = 1'b0;
    antenna     = '0;
    for (int i = 0; i < 16; i++) begin
      forward     = forward | ({16{winner[i]}} & eaxc_forward[i]);
      local_entry = local_entry | (winner[i] & eaxc_local[i]);
      antenna     = antenna | ({2{winner[i]}} & eaxc_antenna[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s4_hit     <= 1'b0;
      s4_forward <= '0;
      s4_local   <= 1'b0;
      s4_antenna <= '0;
    end else begin
      s4_hit     <= s3_match != 16'd0;
      s4_forward <= forward;
      s4_local   <= local_entry;
      s4_antenna <= antenna;
    end
  end

endmodule
