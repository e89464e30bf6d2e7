// Bad input of the partition's four-state check: count_reg and held_reg are cleared through
// logic that four-state simulation leaves unknown. count_reg loads 0 in reset whatever it held,
// but held_reg keeps its value unless stuck_reg, which has no reset, is high, so txs_underflow
// stays unknown. Every other output is defined after the resets.
module fhr_lane (rx_clk, rx_rst_n, rx_data, tx_data, clk_core, core_rst_n, tx_clk, tx_rst_n,
    rxb_data, rxb_lane, rxb_mark, rxb_valid, txb_data, txb_slot, txb_valid, txb_level, txb_ready,
    txb_start, txs_underflow, rxs_block_lock, rxs_am_lock, rxs_lane_id, rxs_bip_error,
    cfg_am_interval, cfg_lane_index, scan_mode, scan_en, scan_in, scan_out);
 input rx_clk;
 input rx_rst_n;
 input [79:0] rx_data;
 output [79:0] tx_data;
 input clk_core;
 input core_rst_n;
 input tx_clk;
 input tx_rst_n;
 output [65:0] rxb_data;
 output [4:0] rxb_lane;
 output rxb_mark;
 output rxb_valid;
 input [65:0] txb_data;
 input [2:0] txb_slot;
 input txb_valid;
 output [19:0] txb_level;
 output txb_ready;
 input txb_start;
 output txs_underflow;
 output [4:0] rxs_block_lock;
 output [4:0] rxs_am_lock;
 output [24:0] rxs_lane_id;
 output [4:0] rxs_bip_error;
 input [13:0] cfg_am_interval;
 input [1:0] cfg_lane_index;
 input scan_mode;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire tx_reset;
 wire core_reset;
 wire line_d;
 wire line_qn;
 wire valid_d;
 wire valid_qn;
 wire count_q;
 wire count_clear_n;
 wire count_d;
 wire count_qn;
 wire stuck_qn;
 wire held_q;
 wire held_clear_n;
 wire held_d;
 wire held_qn;

 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
 TIEHIx1_ASAP7_75t_R tie_high_cell (.H(tie_high));
 INVx1_ASAP7_75t_R tx_reset_inverter (.A(tx_rst_n),
    .Y(tx_reset));
 INVx1_ASAP7_75t_R core_reset_inverter (.A(core_rst_n),
    .Y(core_reset));
 OR2x2_ASAP7_75t_R valid_gate (.A(core_reset),
    .B(valid_qn),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_R valid_reg (.CLK(clk_core),
    .D(valid_d),
    .QN(valid_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 OR2x2_ASAP7_75t_R line_gate (.A(tx_reset),
    .B(line_qn),
    .Y(line_d));
 SDFHx1_ASAP7_75t_R line_reg (.CLK(tx_clk),
    .D(line_d),
    .QN(line_qn),
    .SE(scan_en),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R count_inverter (.A(count_qn),
    .Y(count_q));
 NAND2xp5_ASAP7_75t_R count_clear_gate (.A(core_reset),
    .B(count_q),
    .Y(count_clear_n));
 AND2x2_ASAP7_75t_R count_gate (.A(count_q),
    .B(count_clear_n),
    .Y(count_d));
 SDFHx1_ASAP7_75t_R count_reg (.CLK(clk_core),
    .D(count_d),
    .QN(count_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R stuck_reg (.CLK(clk_core),
    .D(stuck_qn),
    .QN(stuck_qn),
    .SE(scan_en),
    .SI(count_qn));
 INVx1_ASAP7_75t_R held_inverter (.A(held_qn),
    .Y(held_q));
 NAND2xp5_ASAP7_75t_R held_clear_gate (.A(core_reset),
    .B(stuck_qn),
    .Y(held_clear_n));
 AND2x2_ASAP7_75t_R held_gate (.A(held_q),
    .B(held_clear_n),
    .Y(held_d));
 SDFHx1_ASAP7_75t_R held_reg (.CLK(clk_core),
    .D(held_d),
    .QN(held_qn),
    .SE(scan_en),
    .SI(stuck_qn));
 assign tx_data = {80{line_qn}};
 assign txb_ready = count_qn;
 assign txs_underflow = held_qn;
 assign rxb_valid = valid_qn;
 assign rxb_data = {66{tie_low}};
 assign rxb_lane = {5{tie_low}};
 assign rxb_mark = tie_low;
 assign txb_level = {20{tie_low}};
 assign rxs_block_lock = {5{tie_high}};
 assign rxs_am_lock = {5{tie_high}};
 assign rxs_lane_id = {25{tie_low}};
 assign rxs_bip_error = {5{tie_low}};
 assign scan_out = {3{tie_low}};
endmodule
