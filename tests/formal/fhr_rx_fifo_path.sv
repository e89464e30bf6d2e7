// One receive FIFO of a lane partition and the reader of all five, joined as in fhr_lane.
module fhr_rx_fifo_path (
  (* gclk *) input logic global_clock,
  input  logic             rx_clk,
  input  logic             rx_rst_sync_n,
  input  logic             wr_en,
  input  logic [71:0]      wr_data,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [4:0]       other_empty,    // the four other FIFOs, bit 3 unused
  input  logic [4:0][71:0] other_data,
  output logic [4:0]       fifo_read,
  output logic [65:0]      rxb_data,
  output logic [4:0]       rxb_lane,
  output logic             rxb_mark,
  output logic             rxb_valid
);

  // RESET LENGTH
  // Each reset starts asserted and lasts at least three rx_clk edges and then three clk_core edges
  logic       rx_before;
  logic       core_before;
  logic       core_reset_before;
  logic       rx_reset_before;
  logic [1:0] core_reset_rx_edges;
  logic [1:0] core_reset_core_edges;
  logic [1:0] rx_reset_rx_edges;
  logic [1:0] rx_reset_core_edges;
  logic       rx_rise;
  logic       core_rise;

  assign rx_rise   = rx_clk && !rx_before;
  assign core_rise = clk_core && !core_before;

  always_ff @(posedge global_clock) begin
    rx_before         <= rx_clk;
    core_before       <= clk_core;
    core_reset_before <= core_rst_n;
    rx_reset_before   <= rx_rst_sync_n;

    if (core_rst_n) begin
      core_reset_rx_edges   <= '0;
      core_reset_core_edges <= '0;
    end else begin
      if (rx_rise && core_reset_rx_edges != 2'd3)
        core_reset_rx_edges <= core_reset_rx_edges + 2'd1;
      if (core_rise && core_reset_rx_edges == 2'd3 && core_reset_core_edges != 2'd3)
        core_reset_core_edges <= core_reset_core_edges + 2'd1;
    end

    if (rx_rst_sync_n) begin
      rx_reset_rx_edges   <= '0;
      rx_reset_core_edges <= '0;
    end else begin
      if (rx_rise && rx_reset_rx_edges != 2'd3)
        rx_reset_rx_edges <= rx_reset_rx_edges + 2'd1;
      if (core_rise && rx_reset_rx_edges == 2'd3 && rx_reset_core_edges != 2'd3)
        rx_reset_core_edges <= rx_reset_core_edges + 2'd1;
    end
  end

  always_comb begin
    if (!core_reset_before && core_rst_n)
      assume (core_reset_rx_edges == 2'd3 && core_reset_core_edges == 2'd3);
    if (!rx_reset_before && rx_rst_sync_n)
      assume (rx_reset_rx_edges == 2'd3 && rx_reset_core_edges == 2'd3);
  end

  // FIFO OF SLOT 3 AND THE READER
  logic        rd_empty;
  logic [71:0] rd_data;
  logic [4:0]  fifo_empty;
  logic [71:0] fifo_data [5];

  fhr_async_fifo #(.WIDTH(72), .DEPTH(4)) u_fifo (
    .scan_mode (1'b0),
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_sync_n),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_full   (),
    .wr_level  (),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_en     (fifo_read[3]),
    .rd_data   (rd_data),
    .rd_empty  (rd_empty),
    .rd_level  ()
  );

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      fifo_empty[s] = other_empty[s];
      fifo_data[s]  = other_data[s];
    end
    fifo_empty[3] = rd_empty;
    fifo_data[3]  = rd_data;
  end

  fhr_lane_rx_arbiter u_rx_arbiter (
    .clk        (clk_core),
    .reset      (!core_rst_n),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_data),
    .fifo_read  (fifo_read),
    .rxb_data   (rxb_data),
    .rxb_lane   (rxb_lane),
    .rxb_mark   (rxb_mark),
    .rxb_valid  (rxb_valid)
  );

endmodule
