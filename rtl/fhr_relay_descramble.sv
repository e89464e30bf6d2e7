// Descrambler for the aggregate block pair and decoding of the 64b/66b block types.
module fhr_relay_descramble (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [1:0][65:0] agg_data,
  input  logic             take,           // agg_valid while aligned
  input  logic             inject,         // enter an error and idle pair instead (frame cut by a realign)
  input  logic [13:0]      agg_rows_to_marker,
  output logic             s1_valid,
  output logic [1:0][65:0] s1_block,       // descrambled
  output logic [13:0]      s1_rows,
  output logic [1:0]       s1_data,
  output logic [1:0]       s1_start,
  output logic [1:0]       s1_term,
  output logic [1:0][2:0]  s1_term_k,      // data bytes in the terminate block
  output logic [1:0]       s1_idle,        // 0x1E with eight idle characters
  output logic [1:0]       s1_ctrl         // other legal control block (error, ordered set)
);

  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};
  localparam logic [65:0] IDLE_BLOCK  = {56'd0, 8'h1E, 2'b01};

  logic [57:0]      state;
  logic [127:0]     scrambled;
  logic [185:0]     history;
  logic [127:0]     plain;
  logic [1:0][65:0] block;

  // DESCRAMBLE
  assign scrambled = {agg_data[1][65:2], agg_data[0][65:2]};
  assign history   = {scrambled, state};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      plain[i] = scrambled[i] ^ history[i + 19] ^ history[i];
    end
  end

  assign block[0] = {plain[63:0], agg_data[0][1:0]};
  assign block[1] = {plain[127:64], agg_data[1][1:0]};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state <= '0;
    end else if (take && !inject) begin
      state <= scrambled[127:70];
    end
  end

  // BLOCK TYPES
  logic [1:0]      is_data;
  logic [1:0]      is_start;
  logic [1:0]      is_term;
  logic [1:0][2:0] term_k;
  logic [1:0]      is_idle;
  logic [1:0]      is_ctrl;

  for (genvar j = 0; j < 2; j++) begin : g_type
    logic       control;
    logic [7:0] kind;

    assign control     = block[j][1:0] == 2'b01;
    assign kind        = block[j][9:2];
    assign is_data[j]  = block[j][1:0] == 2'b10;
    assign is_start[j] = control && kind == 8'h78;
    assign is_idle[j]  = control && kind == 8'h1E && block[j][65:10] == '0;
    assign is_ctrl[j]  = control && ((kind == 8'h1E && block[j][65:10] != '0) || kind == 8'h4B);

    always_comb begin
      is_term[j] = control;
      term_k[j]  = 3'd0;
      case (kind)
        8'h87:   term_k[j] = 3'd0;
        8'h99:   term_k[j] = 3'd1;
        8'hAA:   term_k[j] = 3'd2;
        8'hB4:   term_k[j] = 3'd3;
        8'hCC:   term_k[j] = 3'd4;
        8'hD2:   term_k[j] = 3'd5;
        8'hE1:   term_k[j] = 3'd6;
        8'hFF:   term_k[j] = 3'd7;
        default: is_term[j] = 1'b0;
      endcase
    end
  end

  // STAGE 1
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take || inject;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_rows <= agg_rows_to_marker;
    if (inject) begin
      s1_block  <= {IDLE_BLOCK, ERROR_BLOCK};
      s1_data   <= 2'b00;
      s1_start  <= 2'b00;
      s1_term   <= 2'b00;
      s1_term_k <= '0;
      s1_idle   <= 2'b10;
      s1_ctrl   <= 2'b01;
    end else begin
      s1_block  <= block;
      s1_data   <= is_data;
      s1_start  <= is_start;
      s1_term   <= is_term;
      s1_term_k <= term_k;
      s1_idle   <= is_idle;
      s1_ctrl   <= is_ctrl;
    end
  end

endmodule
