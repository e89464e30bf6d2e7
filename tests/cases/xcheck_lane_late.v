// Bad input of the partition's four-state check: tx_data is cleared through a register on
// the tx_rst_n path, so it reads zeros one tx_clk edge late and is unknown after the first edge
// in reset only. Every other output is defined after the resets.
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
 wire core_reset;
 wire reset_last_qn;
 wire line_d;
 wire line_qn;
 wire valid_d;
 wire valid_qn;

 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
 TIEHIx1_ASAP7_75t_R tie_high_cell (.H(tie_high));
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
 SDFHx1_ASAP7_75t_R reset_last_reg (.CLK(tx_clk),
    .D(tx_rst_n),
    .QN(reset_last_qn),
    .SE(scan_en),
    .SI(scan_in[2]));
 OR2x2_ASAP7_75t_R line_gate (.A(reset_last_qn),
    .B(line_qn),
    .Y(line_d));
 SDFHx1_ASAP7_75t_R line_reg (.CLK(tx_clk),
    .D(line_d),
    .QN(line_qn),
    .SE(scan_en),
    .SI(reset_last_qn));
 assign tx_data = {80{line_qn}};
 assign txb_ready = tie_high;
 assign rxb_valid = valid_qn;
 assign rxb_data = {66{tie_low}};
 assign rxb_lane = {5{tie_low}};
 assign rxb_mark = tie_low;
 assign txb_level = {20{tie_low}};
 assign txs_underflow = tie_low;
 assign rxs_block_lock = {5{tie_high}};
 assign rxs_am_lock = {5{tie_high}};
 assign rxs_lane_id = {25{tie_low}};
 assign rxs_bip_error = {5{tie_low}};
 assign scan_out = {3{tie_low}};
endmodule
