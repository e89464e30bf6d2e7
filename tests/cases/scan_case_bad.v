// Bad input of the scan shift self-test: chain 1 leaves out flop b2 of its clk_b domain,
// so it is one flop shorter than its domain. Chain 0 is correct and passes.
module scan_case (clk_a, clk_b, d_in, scan_mode, scan_en, scan_in, scan_out);
 input clk_a;
 input clk_b;
 input d_in;
 input scan_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_a_buffered;
 wire clk_a_gated;
 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;
 wire b3_qn;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk_a),
    .Y(clk_a_buffered));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_a_buffered),
    .ENA(d_in),
    .SE(scan_mode),
    .GCLK(clk_a_gated));
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk_a_gated),
    .D(d_in),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk_a_buffered),
    .D(a0_qn),
    .QN(a1_qn),
    .SE(scan_en),
    .SI(a0_qn));
 SDFHx1_ASAP7_75t_R a2 (.CLK(clk_a_gated),
    .D(a1_qn),
    .QN(a2_qn),
    .SE(scan_en),
    .SI(a1_qn));
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk_b),
    .D(d_in),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk_b),
    .D(b0_qn),
    .QN(b1_qn),
    .SE(scan_en),
    .SI(b0_qn));
 SDFHx1_ASAP7_75t_R b2 (.CLK(clk_b),
    .D(b1_qn),
    .QN(b2_qn),
    .SE(scan_en),
    .SI(d_in));
 SDFHx1_ASAP7_75t_R b3 (.CLK(clk_b),
    .D(b2_qn),
    .QN(b3_qn),
    .SE(scan_en),
    .SI(b1_qn));
 TAPCELL_ASAP7_75t_R tap ();
 assign scan_out[0] = a2_qn;
 assign scan_out[1] = b3_qn;
endmodule
