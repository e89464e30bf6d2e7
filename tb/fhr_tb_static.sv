`timescale 1ns/1ps

// AM_INTERVAL, WIN_OPEN and WIN_CLOSE cross unsynchronized into rx_clk, tx_clk and clk_smp, so
// each may change only while its consumers are held in reset. The bench cannot look inside the
// design, so the register contents are followed from the register port and the consumer resets
// from the reset ports, each window taken at its widest.
module fhr_tb_static (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        clk_reg,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst0_n,
  input  logic        rx_rst1_n,
  input  logic        rx_rst2_n,
  input  logic        rx_rst3_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack
);
  import fhr_tb_pkg::*;

  localparam int INTERVAL = 0;
  localparam int OPEN = 1;
  localparam int CLOSE = 2;
  localparam logic [11:0] ADDRESS [3] = '{12'h002, 12'h008, 12'h009};
  localparam logic [13:0] RESET_VALUE [3] = '{14'd16383, 14'd0, 14'd74};
  localparam string NAME [3] = '{"AM_INTERVAL", "WIN_OPEN", "WIN_CLOSE"};

  // REGISTER CONTENTS
  // A write takes effect between the request and reg_ack. core_rst_n restores the reset values
  // until the fourth clk_core edge after its release, through the synchronizer and the pipeline
  // flop in front of the file.
  logic [13:0] value [3] = RESET_VALUE;
  logic [13:0] written [3];
  bit          write_pending [3];
  bit          reset_pending [3];
  logic        request_before = 1'b0;
  logic        ack_before = 1'b0;
  int          reset_tail = 0;

  always @(posedge clk_reg) begin
    if (reg_req && !request_before && reg_we)
      for (int k = 0; k < 3; k++)
        if (reg_addr == ADDRESS[k] && reg_wdata[13:0] != value[k]) begin
          write_pending[k] = 1'b1;
          written[k] = reg_wdata[13:0];
        end
    if ((reg_ack && !ack_before) || !reg_req)
      for (int k = 0; k < 3; k++)
        if (write_pending[k]) begin
          write_pending[k] = 1'b0;
          if (reg_ack)
            value[k] = written[k];
        end
    request_before = reg_req;
    ack_before = reg_ack;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_tail = 4;
      for (int k = 0; k < 3; k++)
        if (value[k] != RESET_VALUE[k])
          reset_pending[k] = 1'b1;
    end else if (reset_tail > 0) begin
      reset_tail--;
      if (reset_tail == 0)
        for (int k = 0; k < 3; k++)
          if (reset_pending[k]) begin
            reset_pending[k] = 1'b0;
            value[k] = RESET_VALUE[k];
          end
    end
  end

  function automatic bit changing(int k);
    return write_pending[k] || reset_pending[k];
  endfunction

  // One report for each change that meets a running consumer
  bit told [3];

  always @(posedge clk_core) begin
    for (int k = 0; k < 3; k++)
      if (!changing(k))
        told[k] = 1'b0;
  end

  // A change fails the run under +static only. The core reset alone changes these values while
  // their consumers run, which the sign-off runs would all fail on, so those runs print it and
  // the project's own static check runs them again with +static.
  bit enabled;

  initial enabled = $test$plusargs("static");

  function automatic void report(int k, string consumer);
    string text;
    text = $sformatf("static: %s changes from %0d to %0d while %s runs", NAME[k], value[k],
                     write_pending[k] ? written[k] : RESET_VALUE[k], consumer);
    if (!told[k] && enabled)
      fail(text);
    else if (!told[k])
      $display("[%0t] note: %s", $time, text);
    told[k] = 1'b1;
  endfunction

  // CONSUMERS
  // Each reset port passes two flops of its consumer's clock, as in fhr_reset_sync, so a
  // consumer first runs on the third edge after its port rises
  logic [3:0] rx_meta_n;
  logic [3:0] rx_live_n;
  logic [3:0] rx_rst_n;
  logic [3:0] rx_clk;
  logic       tx_meta_n;
  logic       tx_live_n;
  logic       smp_meta_n;
  logic       smp_live_n;

  assign rx_rst_n = {rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  for (genvar n = 0; n < 4; n++) begin : g_receive
    always @(posedge rx_clk[n] or negedge rx_rst_n[n]) begin
      if (!rx_rst_n[n]) begin
        rx_meta_n[n] <= 1'b0;
        rx_live_n[n] <= 1'b0;
      end else begin
        rx_meta_n[n] <= 1'b1;
        rx_live_n[n] <= rx_meta_n[n];
      end
    end

    always @(posedge rx_clk[n]) begin
      if (rx_live_n[n] && changing(INTERVAL))
        report(INTERVAL, $sformatf("lane %0d's receive side", n));
    end
  end

  // The partitions' transmit sides leave reset at least 8 tx_clk edges after this point
  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_meta_n <= 1'b0;
      tx_live_n <= 1'b0;
    end else begin
      tx_meta_n <= 1'b1;
      tx_live_n <= tx_meta_n;
    end
  end

  always @(posedge tx_clk) begin
    if (tx_live_n && changing(INTERVAL))
      report(INTERVAL, "the transmit side");
  end

  always @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_meta_n <= 1'b0;
      smp_live_n <= 1'b0;
    end else begin
      smp_meta_n <= 1'b1;
      smp_live_n <= smp_meta_n;
    end
  end

  always @(posedge clk_smp) begin
    for (int k = OPEN; k <= CLOSE; k++)
      if (smp_live_n && changing(k))
        report(k, "the symbol timer");
  end

endmodule
