// Symbol timer on clk_smp with its strobe and write window crossed to clk_core.
module fhr_symbol_timer (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [13:0] cfg_win_open,   // static, changed only while smp_rst_n is asserted
  input  logic [13:0] cfg_win_close,
  output logic        sym_strobe,
  output logic        win_open
);

  localparam logic [13:0] FIRST_LENGTH = 14'd8896;
  localparam logic [13:0] OTHER_LENGTH = 14'd8768;

  // SYMBOL COUNT
  logic [13:0] cycle;
  logic [3:0]  symbol;
  logic [13:0] length;
  logic        symbol_end;

  assign length     = (symbol == 4'd0) ? FIRST_LENGTH : OTHER_LENGTH;
  assign symbol_end = (cycle == length - 14'd1);

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      cycle  <= '0;
      symbol <= '0;
    end else if (symbol_end) begin
      cycle  <= '0;
      symbol <= (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
    end else begin
      cycle <= cycle + 14'd1;
    end
  end

  // WINDOW
  // Open and close are kept at least one cycle away from the strobe, so the window
  // never reaches clk_core ahead of the strobe that starts its symbol.
  logic [13:0] open_at;
  logic [13:0] close_at;
  logic [13:0] cycle_next;
  logic        window;

  assign open_at    = (cfg_win_open == 14'd0) ? 14'd1 : cfg_win_open;
  assign close_at   = length - ((cfg_win_close == 14'd0) ? 14'd1 : cfg_win_close);
  assign cycle_next = symbol_end ? 14'd0 : cycle + 14'd1;

  always_ff @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      window <= 1'b0;
    end else begin
      window <= !symbol_end && (cycle_next >= open_at) && (cycle_next < close_at);
    end
  end

  // STROBE TOGGLE
  // The toggle is cleared two cycles into smp_rst_n, after clk_core has seen the reset,
  // so that the clear is never taken for a strobe.
  logic reset_delay_1_n;
  logic reset_delay_2_n;
  logic toggle;

  always_ff @(posedge clk_smp) begin
    reset_delay_1_n <= smp_rst_n;
    reset_delay_2_n <= reset_delay_1_n;
  end

  always_ff @(posedge clk_smp) begin
    if (!reset_delay_2_n) begin
      toggle <= 1'b0;
    end else if (symbol_end && smp_rst_n) begin
      toggle <= !toggle;
    end
  end

  // CLK_CORE SIDE
  logic [2:0] synced;
  logic       toggle_seen;

  fhr_sync #(.WIDTH(3)) u_sync (
    .clk (clk_core),
    .d   ({smp_rst_n, window, toggle}),
    .q   (synced)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !synced[2]) begin
      toggle_seen <= synced[0];
      sym_strobe  <= 1'b0;
      win_open    <= 1'b0;
    end else begin
      toggle_seen <= synced[0];
      sym_strobe  <= (synced[0] != toggle_seen);
      win_open    <= synced[1];
    end
  end

endmodule
