module case_part (clk_a, clk_b, d_in, q_out);
  input clk_a;
  input clk_b;
  input d_in;
  output q_out;

  wire cka;
  wire ckb;
  wire g0;
  wire g1;
  wire m0;
  wire m1;
  wire r0;
  wire r1;
  wire s0;
  wire s1;
  wire n0;
  wire n1;

  // CLOCK ROOTS
  BUFx2_ASAP7_75t_L cka_root (.A(clk_a), .Y(cka));
  BUFx2_ASAP7_75t_L ckb_root (.A(clk_b), .Y(ckb));

  // WRITE POINTER, CLK_A TO CLK_B
  DFFHQNx1_ASAP7_75t_L \u_fifo.wr_gray[0]$_DFF_P_  (.D(d_in), .CLK(cka), .QN(g0));
  DFFHQNx1_ASAP7_75t_L \u_fifo.wr_gray[1]$_DFF_P_  (.D(d_in), .CLK(cka), .QN(g1));
  DFFHQNx1_ASAP7_75t_L \u_fifo.g_wr_gray_sync[0].u_sync.meta$_DFF_P_  (.D(g0), .CLK(ckb), .QN(m0));
  DFFHQNx1_ASAP7_75t_L \u_fifo.g_wr_gray_sync[1].u_sync.meta$_DFF_P_  (.D(g1), .CLK(ckb), .QN(m1));

  // READ POINTER, CLK_B TO CLK_A
  DFFHQNx1_ASAP7_75t_L \u_fifo.rd_gray[0]$_DFF_P_  (.D(m0), .CLK(ckb), .QN(r0));
  DFFHQNx1_ASAP7_75t_L \u_fifo.rd_gray[1]$_DFF_P_  (.D(m1), .CLK(ckb), .QN(r1));
  DFFHQNx1_ASAP7_75t_L \u_fifo.g_rd_gray_sync[0].u_sync.meta$_DFF_P_  (.D(r0), .CLK(cka), .QN(s0));
  DFFHQNx1_ASAP7_75t_L \u_fifo.g_rd_gray_sync[1].u_sync.meta$_DFF_P_  (.D(r1), .CLK(cka), .QN(s1));
  DFFHQNx1_ASAP7_75t_L \u_fifo.rd_seen[0]$_DFF_P_  (.D(s0), .CLK(cka), .QN(n0));
  DFFHQNx1_ASAP7_75t_L \u_fifo.rd_seen[1]$_DFF_P_  (.D(s1), .CLK(cka), .QN(n1));

  // OUTPUT
  BUFx2_ASAP7_75t_Q out_buffer (.A(r0), .Y(q_out));
endmodule
