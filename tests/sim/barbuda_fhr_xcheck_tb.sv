// Four-state check of the top's outputs after reset, for Icarus.
`timescale 1ps/1ps

module barbuda_fhr_xcheck_tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst0_n = 1'b0;
  logic rx_rst1_n = 1'b0;
  logic rx_rst2_n = 1'b0;
  logic rx_rst3_n = 1'b0;

  always #500 clk_core = ~clk_core;
  always #2035 clk_smp = ~clk_smp;
  always #10000 clk_reg = ~clk_reg;
  always #1551 tx_clk = ~tx_clk;
  always #1551 rx_clk0 = ~rx_clk0;
  always #1552 rx_clk1 = ~rx_clk1;
  always #1550 rx_clk2 = ~rx_clk2;
  always #1553 rx_clk3 = ~rx_clk3;

  // PORTS
  logic [79:0] rx_data0 = '0;
  logic [79:0] rx_data1 = '0;
  logic [79:0] rx_data2 = '0;
  logic [79:0] rx_data3 = '0;
  logic [79:0] tx_data0;
  logic [79:0] tx_data1;
  logic [79:0] tx_data2;
  logic [79:0] tx_data3;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] m_axis0_tdata;
  logic [31:0] m_axis1_tdata;
  logic [31:0] m_axis2_tdata;
  logic [31:0] m_axis3_tdata;
  logic        m_axis0_tvalid;
  logic        m_axis1_tvalid;
  logic        m_axis2_tvalid;
  logic        m_axis3_tvalid;
  logic        m_axis0_tlast;
  logic        m_axis1_tlast;
  logic        m_axis2_tlast;
  logic        m_axis3_tlast;
  logic        m_axis0_tready = 1'b1;
  logic        m_axis1_tready = 1'b1;
  logic        m_axis2_tready = 1'b1;
  logic        m_axis3_tready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  barbuda_fhr dut (.*);

  // Line data keeps the receive lanes toggling, as a SerDes does before lock.
  always @(posedge rx_clk0) rx_data0 <= {rx_data0[78:0], ~rx_data0[79] ^ rx_data0[56]};
  always @(posedge rx_clk1) rx_data1 <= {rx_data1[78:0], ~rx_data1[79] ^ rx_data1[41]};
  always @(posedge rx_clk2) rx_data2 <= {rx_data2[78:0], ~rx_data2[79] ^ rx_data2[23]};
  always @(posedge rx_clk3) rx_data3 <= {rx_data3[78:0], ~rx_data3[79] ^ rx_data3[7]};

  // SAMPLED OUTPUTS
  // Control outputs and the line outputs (tx_data, which has no qualifier) must be known in
  // every sample. Data outputs are sampled only while their qualifier is high.
  localparam int PORTS = 34;
  logic [PORTS-1:0] unknown;
  logic [PORTS-1:0] qualified;
  string names [PORTS];
  int samples [PORTS];
  int misses [PORTS];
  longint first_miss [PORTS];

  initial begin
    names[0] = "reg_ack";
    names[1] = "m_axis0_tvalid";
    names[2] = "m_axis1_tvalid";
    names[3] = "m_axis2_tvalid";
    names[4] = "m_axis3_tvalid";
    names[5] = "m_axis0_tlast";
    names[6] = "m_axis1_tlast";
    names[7] = "m_axis2_tlast";
    names[8] = "m_axis3_tlast";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      names[9 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    names[25] = "tx_data0";
    names[26] = "tx_data1";
    names[27] = "tx_data2";
    names[28] = "tx_data3";
    names[29] = "reg_rdata";
    names[30] = "m_axis0_tdata";
    names[31] = "m_axis1_tdata";
    names[32] = "m_axis2_tdata";
    names[33] = "m_axis3_tdata";
  end

  always_comb begin
    unknown[0] = $isunknown(reg_ack);
    unknown[1] = $isunknown(m_axis0_tvalid);
    unknown[2] = $isunknown(m_axis1_tvalid);
    unknown[3] = $isunknown(m_axis2_tvalid);
    unknown[4] = $isunknown(m_axis3_tvalid);
    unknown[5] = $isunknown(m_axis0_tlast);
    unknown[6] = $isunknown(m_axis1_tlast);
    unknown[7] = $isunknown(m_axis2_tlast);
    unknown[8] = $isunknown(m_axis3_tlast);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      unknown[9 + bit_index] = $isunknown(scan_out[bit_index]);
    end
    unknown[25] = $isunknown(tx_data0);
    unknown[26] = $isunknown(tx_data1);
    unknown[27] = $isunknown(tx_data2);
    unknown[28] = $isunknown(tx_data3);
    unknown[29] = $isunknown(reg_rdata);
    unknown[30] = $isunknown(m_axis0_tdata);
    unknown[31] = $isunknown(m_axis1_tdata);
    unknown[32] = $isunknown(m_axis2_tdata);
    unknown[33] = $isunknown(m_axis3_tdata);
    qualified = '1;
    qualified[29] = reg_ack === 1'b1;
    qualified[30] = m_axis0_tvalid === 1'b1;
    qualified[31] = m_axis1_tvalid === 1'b1;
    qualified[32] = m_axis2_tvalid === 1'b1;
    qualified[33] = m_axis3_tvalid === 1'b1;
  end

  logic checking = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      samples[port] = 0;
      misses[port] = 0;
      first_miss[port] = -1;
    end
  end

  // Sampled half a cycle after the core edge, away from every clock's edge race
  always @(negedge clk_core) begin
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if (qualified[port]) begin
          samples[port]++;
          if (unknown[port]) begin
            misses[port]++;
            if (first_miss[port] < 0) begin
              first_miss[port] = $time;
            end
          end
        end
      end
    end
  end

  // REGISTER READS
  task automatic read_register(input logic [11:0] address);
    @(posedge clk_reg);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64 && reg_ack !== 1'b1; wait_cycles++) begin
      @(posedge clk_reg);
    end
    $display("XCHECK_READ 0x%03h ack %b data 0x%08h", address, reg_ack, reg_rdata);
    reg_req <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64 && reg_ack !== 1'b0; wait_cycles++) begin
      @(posedge clk_reg);
    end
  endtask

  function automatic string kind(input int port);
    if (port < 25) begin
      return "control";
    end
    if (port < 29) begin
      return "line";
    end
    return "qualified";
  endfunction

  // SEQUENCE
  // With +skip_reset the resets are never asserted, which the self-test uses as its bad input.
  int run_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 2000;
    end
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      smp_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      rx_rst0_n = 1'b1;
      rx_rst1_n = 1'b1;
      rx_rst2_n = 1'b1;
      rx_rst3_n = 1'b1;
    end

    // 32 cycles of clk_reg, the slowest clock, covers every minimum length
    #640000;
    core_rst_n = 1'b1;
    #3100 tx_rst_n = 1'b1;
    #2035 smp_rst_n = 1'b1;
    #7000 reg_rst_n = 1'b1;
    rx_rst0_n = 1'b1;
    #1100 rx_rst1_n = 1'b1;
    #1200 rx_rst2_n = 1'b1;
    #1300 rx_rst3_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK_START %0t", $time);

    fork
      repeat (run_cycles) @(posedge clk_core);
      begin
        repeat (20) @(posedge clk_reg);
        read_register(12'h000);
        read_register(12'h010);
        read_register(12'h011);
      end
    join

    checking = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      $display("XCHECK_PORT %s %s %0d %0d %0d", names[port], kind(port),
               samples[port], misses[port], first_miss[port]);
    end
    $display("XCHECK_END %0t", $time);
    $finish;
  end

endmodule
