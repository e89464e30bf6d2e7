`timescale 1ns/1ps

// AM_INTERVAL, WIN_OPEN and WIN_CLOSE cross unsynchronized into rx_clk, tx_clk and clk_smp. The
// register file takes a write or the core reset of one of them only while every consumer reset
// of that value is asserted, as seen on clk_core, and otherwise keeps the value. The bench cannot
// look inside the design, so the contents are followed from the register and reset ports, and
// every access to these addresses must return the followed value.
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
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import fhr_tb_pkg::*;

  localparam int INTERVAL = 0;
  localparam int OPEN = 1;
  localparam int CLOSE = 2;
  localparam logic [11:0] ADDRESS [3] = '{12'h002, 12'h008, 12'h009};
  localparam logic [13:0] RESET_VALUE [3] = '{14'd16383, 14'd0, 14'd74};
  localparam string NAME [3] = '{"AM_INTERVAL", "WIN_OPEN", "WIN_CLOSE"};

  // CONSUMER RESETS AT THE REGISTER FILE
  // Each reset port passes two clk_core flops, as in fhr_reset_sync, of which only the first is
  // cleared at once. AM_INTERVAL is held while every rx and tx reset is seen, the window offsets
  // while smp_rst_n is.
  logic [5:0] port_n;
  logic [5:0] core_meta_n;
  logic [5:0] core_seen_n;
  bit         held [3];

  assign port_n = {smp_rst_n, tx_rst_n, rx_rst3_n, rx_rst2_n, rx_rst1_n, rx_rst0_n};

  for (genvar n = 0; n < 6; n++) begin : g_seen
    always @(posedge clk_core or negedge port_n[n]) begin
      if (!port_n[n]) begin
        core_meta_n[n] <= 1'b0;
      end else begin
        core_meta_n[n] <= 1'b1;
      end
    end

    always @(posedge clk_core) begin
      core_seen_n[n] <= core_meta_n[n];
    end
  end

  always_comb begin
    held[INTERVAL] = core_seen_n[4:0] == 5'b00000;
    held[OPEN] = !core_seen_n[5];
    held[CLOSE] = !core_seen_n[5];
  end

  // REGISTER CONTENTS
  // A write lands between the request and reg_ack, and core_rst_n acts until the fourth clk_core
  // edge after its release, through the synchronizer and the pipeline flop in front of the file.
  // Where the consumers were held for part of that time only, either outcome is allowed until
  // the next access to the address shows which one it was.
  logic [13:0] value [3] = RESET_VALUE;
  logic [13:0] other [3];
  bit          unsure [3];
  logic [13:0] written [3];
  bit          write_open [3];
  bit          write_all [3];
  bit          write_any [3];
  bit          reset_all [3];
  bit          reset_any [3];
  bit          resetting = 1'b0;
  int          reset_tail = 0;
  bit          access_open = 1'b0;
  logic [11:0] access_addr;
  logic        request_before = 1'b0;
  logic        ack_before = 1'b0;

  function automatic void settle(int k, bit all, bit any, logic [13:0] next);
    if (all) begin
      value[k] = next;
      unsure[k] = 1'b0;
    end else if (any && next != value[k]) begin
      other[k] = next;
      unsure[k] = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin
    for (int k = 0; k < 3; k++)
      if (write_open[k]) begin
        write_all[k] &= held[k];
        write_any[k] |= held[k];
      end
    if (!core_rst_n && !resetting) begin
      resetting = 1'b1;
      for (int k = 0; k < 3; k++) begin
        reset_all[k] = 1'b1;
        reset_any[k] = 1'b0;
      end
    end
    if (resetting) begin
      for (int k = 0; k < 3; k++) begin
        reset_all[k] &= held[k];
        reset_any[k] |= held[k];
      end
      if (!core_rst_n) begin
        reset_tail = 4;
      end else begin
        reset_tail--;
        if (reset_tail == 0) begin
          resetting = 1'b0;
          for (int k = 0; k < 3; k++)
            settle(k, reset_all[k], reset_any[k], RESET_VALUE[k]);
        end
      end
    end
  end

  // A change that the followed value does not show fails the run under +static, and is
  // otherwise printed, as the sign-off runs check these registers with reads of their own.
  bit enabled;

  initial enabled = $test$plusargs("static");

  function automatic string running(int k);
    if (k == INTERVAL) begin
      for (int n = 0; n < 4; n++)
        if (rx_live_n[n])
          return $sformatf("lane %0d's receive side", n);
      if (tx_live_n)
        return "the transmit side";
    end else if (smp_live_n) begin
      return "the symbol timer";
    end
    return "";
  endfunction

  function automatic void compare(int k, logic [13:0] data);
    string text;
    string consumer;
    if (unsure[k] && (data == value[k] || data == other[k])) begin
      value[k] = data;
      unsure[k] = 1'b0;
      return;
    end
    if (data == value[k])
      return;
    consumer = running(k);
    if (consumer != "")
      text = $sformatf("static: %s changes from %0d to %0d while %s runs", NAME[k], value[k], data, consumer);
    else
      text = $sformatf("static: %s reads %0d, expected %0d", NAME[k], data, value[k]);
    if (enabled)
      fail(text);
    else
      $display("[%0t] note: %s", $time, text);
    value[k] = data;
    unsure[k] = 1'b0;
  endfunction

  // For a write, reg_rdata holds the contents just before the write took effect
  always @(posedge clk_reg) begin
    if (reg_req && !request_before) begin
      access_open = 1'b1;
      access_addr = reg_addr;
      for (int k = 0; k < 3; k++)
        if (reg_we && reg_addr == ADDRESS[k]) begin
          written[k] = reg_wdata[13:0];
          write_open[k] = 1'b1;
          write_all[k] = 1'b1;
          write_any[k] = 1'b0;
        end
    end
    if (access_open && ((reg_ack && !ack_before) || !reg_req)) begin
      for (int k = 0; k < 3; k++)
        if (access_addr == ADDRESS[k]) begin
          if (reg_ack)
            compare(k, reg_rdata[13:0]);
          if (write_open[k] && reg_ack)
            settle(k, write_all[k], write_any[k], written[k]);
          write_open[k] = 1'b0;
        end
      access_open = 1'b0;
    end
    request_before = reg_req;
    ack_before = reg_ack;
  end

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
  end

  always @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_meta_n <= 1'b0;
      tx_live_n <= 1'b0;
    end else begin
      tx_meta_n <= 1'b1;
      tx_live_n <= tx_meta_n;
    end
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

endmodule
