`timescale 1ns/1ps

module static_bad_tb;
  import fhr_tb_pkg::*;

  localparam logic [11:0] REG_AM_INTERVAL = 12'h002;
  localparam logic [11:0] REG_WIN_CLOSE = 12'h009;

  // CLOCKS
  logic clk_core;
  logic clk_smp;
  logic clk_reg;
  logic tx_clk;
  logic rx_clk;

  fhr_tb_clock u_clock_core (.clk(clk_core));
  fhr_tb_clock u_clock_smp (.clk(clk_smp));
  fhr_tb_clock u_clock_reg (.clk(clk_reg));
  fhr_tb_clock u_clock_tx (.clk(tx_clk));
  fhr_tb_clock u_clock_rx (.clk(rx_clk));

  // PORTS
  logic core_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic [3:0] rx_rst_n = 4'hF;
  logic [79:0] tx_data [4];
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0][31:0] m_axis_tdata;
  logic [3:0] m_axis_tvalid;
  logic [3:0] m_axis_tlast;
  logic [15:0] scan_out;

  initial #0.001 {core_rst_n, smp_rst_n, reg_rst_n, tx_rst_n, rx_rst_n} = '0;

  barbuda_fhr dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_smp       (clk_smp),
    .smp_rst_n     (smp_rst_n),
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .rx_clk0       (rx_clk),
    .rx_clk1       (rx_clk),
    .rx_clk2       (rx_clk),
    .rx_clk3       (rx_clk),
    .rx_rst0_n     (rx_rst_n[0]),
    .rx_rst1_n     (rx_rst_n[1]),
    .rx_rst2_n     (rx_rst_n[2]),
    .rx_rst3_n     (rx_rst_n[3]),
    .rx_data0      (80'h0),
    .rx_data1      (80'h0),
    .rx_data2      (80'h0),
    .rx_data3      (80'h0),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data0      (tx_data[0]),
    .tx_data1      (tx_data[1]),
    .tx_data2      (tx_data[2]),
    .tx_data3      (tx_data[3]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .m_axis0_tdata (m_axis_tdata[0]),
    .m_axis0_tvalid(m_axis_tvalid[0]),
    .m_axis0_tlast (m_axis_tlast[0]),
    .m_axis0_tready(1'b1),
    .m_axis1_tdata (m_axis_tdata[1]),
    .m_axis1_tvalid(m_axis_tvalid[1]),
    .m_axis1_tlast (m_axis_tlast[1]),
    .m_axis1_tready(1'b1),
    .m_axis2_tdata (m_axis_tdata[2]),
    .m_axis2_tvalid(m_axis_tvalid[2]),
    .m_axis2_tlast (m_axis_tlast[2]),
    .m_axis2_tready(1'b1),
    .m_axis3_tdata (m_axis_tdata[3]),
    .m_axis3_tvalid(m_axis_tvalid[3]),
    .m_axis3_tlast (m_axis_tlast[3]),
    .m_axis3_tready(1'b1),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  fhr_tb_reg u_reg (
    .clk_reg  (clk_reg),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  fhr_tb_static u_static (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .clk_smp   (clk_smp),
    .smp_rst_n (smp_rst_n),
    .clk_reg   (clk_reg),
    .rx_clk0   (rx_clk),
    .rx_clk1   (rx_clk),
    .rx_clk2   (rx_clk),
    .rx_clk3   (rx_clk),
    .rx_rst0_n (rx_rst_n[0]),
    .rx_rst1_n (rx_rst_n[1]),
    .rx_rst2_n (rx_rst_n[2]),
    .rx_rst3_n (rx_rst_n[3]),
    .tx_clk    (tx_clk),
    .tx_rst_n  (tx_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // CASES
  // Each bad case breaks one rule of the static crossings and must end in BENCH FAIL with the
  // checker's message. The case "good" keeps every rule.
  string name;
  logic [31:0] data;

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "good";
    u_clock_core.period_ns = 1.0;
    u_clock_smp.period_ns = 4.069;
    u_clock_reg.period_ns = 20.0;
    u_clock_tx.period_ns = 3.1029;
    u_clock_rx.period_ns = 3.1026;
    u_clock_smp.start_ns = 0.7;
    u_clock_reg.start_ns = 3.3;
    u_clock_tx.start_ns = 1.9;
    u_clock_rx.start_ns = 0.4;
    u_clock_core.armed = 1'b1;
    u_clock_smp.armed = 1'b1;
    u_clock_reg.armed = 1'b1;
    u_clock_tx.armed = 1'b1;
    u_clock_rx.armed = 1'b1;

    // Static configuration written with every consumer held in reset
    #100.0;
    core_rst_n = 1'b1;
    #650.0;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_reg.write(REG_WIN_CLOSE, 32'd100);
    u_reg.write(REG_AM_INTERVAL, 32'd200);
    #200.0;

    case (name)
      "good": begin
        smp_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        tx_rst_n = 1'b1;
        #500.0;
        u_reg.write(REG_WIN_CLOSE, 32'd120);
        u_reg.write(REG_AM_INTERVAL, 32'd300);
        core_rst_n = 1'b0;
        #64.0;
        core_rst_n = 1'b1;
        u_reg.read(REG_WIN_CLOSE, data);
        u_reg.read(REG_AM_INTERVAL, data);
      end

      // The register file holds these values by itself, so the bad cases force its hold open
      "window": begin
        smp_rst_n = 1'b1;
        #500.0;
        force dut.timer_held = 1'b1;
        u_reg.write(REG_WIN_CLOSE, 32'd120);
        release dut.timer_held;
        u_reg.read(REG_WIN_CLOSE, data);
      end
      "receive": begin
        rx_rst_n = 4'hF;
        #500.0;
        force dut.link_held = 1'b1;
        u_reg.write(REG_AM_INTERVAL, 32'd300);
        release dut.link_held;
        u_reg.read(REG_AM_INTERVAL, data);
      end
      "core": begin
        smp_rst_n = 1'b1;
        #500.0;
        force dut.timer_held = 1'b1;
        core_rst_n = 1'b0;
        #64.0;
        core_rst_n = 1'b1;
        #20.0;
        release dut.timer_held;
        u_reg.read(REG_WIN_CLOSE, data);
      end
      "transmit": begin
        tx_rst_n = 1'b1;
        #500.0;
        force dut.link_held = 1'b1;
        u_reg.write(REG_AM_INTERVAL, 32'd300);
        release dut.link_held;
        u_reg.read(REG_AM_INTERVAL, data);
      end

      // The lane transmit reset is made by the design, so these two cases force it
      "hold": begin
        tx_rst_n = 1'b1;
        #500.0;
        @(posedge tx_clk);
        #0.5;
        force dut.lane_tx_rst_n = 1'b0;
        repeat (2) @(posedge tx_clk);
        #0.5;
        release dut.lane_tx_rst_n;
      end
      "cleared": begin
        tx_rst_n = 1'b1;
        #500.0;
        force dut.u_lane0.tx_rst_core_n = 1'b1;
        @(posedge tx_clk);
        #0.5;
        force dut.lane_tx_rst_n = 1'b0;
        repeat (10) @(posedge tx_clk);
        #0.5;
        release dut.lane_tx_rst_n;
        #20.0;
        release dut.u_lane0.tx_rst_core_n;
      end
      default: fail($sformatf("unknown case %s", name));
    endcase

    #2000.0;
    $display("case %s: %0d errors", name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
