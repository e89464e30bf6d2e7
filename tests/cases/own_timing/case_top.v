module case_top (clk_a0, clk_a1, clk_b, d_in, q_out0, q_out1);
  input clk_a0;
  input clk_a1;
  input clk_b;
  input d_in;
  output q_out0;
  output q_out1;

  wire ckb;
  wire p0;
  wire p1;
  wire t0;
  wire t1;
  wire u0;
  wire u1;

  // CLOCK ROOT
  BUFx2_ASAP7_75t_L ckb_top (.A(clk_b), .Y(ckb));

  // PARTITIONS
  case_part u_part0 (.clk_a(clk_a0), .clk_b(ckb), .d_in(d_in), .q_out(p0));
  case_part u_part1 (.clk_a(clk_a1), .clk_b(ckb), .d_in(d_in), .q_out(p1));

  // OUTPUT REGISTERS
  DFFHQNx1_ASAP7_75t_L \out_reg[0]$_DFF_P_  (.D(p0), .CLK(ckb), .QN(q_out0));
  DFFHQNx1_ASAP7_75t_L \out_reg[1]$_DFF_P_  (.D(p1), .CLK(ckb), .QN(q_out1));

  // TOP POINTER, CLK_B TO CLK_A0
  DFFHQNx1_ASAP7_75t_L \u_top_fifo.wr_gray[0]$_DFF_P_  (.D(d_in), .CLK(ckb), .QN(t0));
  DFFHQNx1_ASAP7_75t_L \u_top_fifo.wr_gray[1]$_DFF_P_  (.D(d_in), .CLK(ckb), .QN(t1));
  DFFHQNx1_ASAP7_75t_L \u_top_fifo.g_wr_gray_sync[0].u_sync.meta$_DFF_P_  (.D(t0), .CLK(clk_a0), .QN(u0));
  DFFHQNx1_ASAP7_75t_L \u_top_fifo.g_wr_gray_sync[1].u_sync.meta$_DFF_P_  (.D(t1), .CLK(clk_a0), .QN(u1));
endmodule
