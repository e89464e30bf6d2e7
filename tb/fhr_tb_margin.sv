`timescale 1ns/1ps

package fhr_tb_margin_pkg;
  // Reads by what the adapter was doing: 0 relay stream, 1 inserted idles alone, 2 the first
  // 200 ns after a transmit start
  string kind_name [3] = '{"relay", "idle", "start"};
  real worst_ns [3] = '{1.0e9, 1.0e9, 1.0e9};
  real worst_blocks [3] = '{1.0e9, 1.0e9, 1.0e9};
  longint reads [3];
  longint reads_under_block;
  int early_reads;
  int underflows;
  bit relay_flowing;
  realtime relay_since;
  realtime start_time = -1.0e9;
  bit reported = 1'b0;
endpackage

// ADAPTER STATE
// A read counts as one with the relay stream once relay pairs have reached the adapter for
// 100 ns, with no pause of 16 cycles, which covers the blocks in flight. Otherwise, during
// start-up and while the north port is down, the south lanes run on inserted idles alone.
module fhr_tb_margin_adapter (
  input  logic clk_core,
  input  logic adapting,
  input  logic rel_valid,
  input  logic tx_start_core
);
  import fhr_tb_margin_pkg::*;

  int quiet = 16;
  bit flowing;
  logic started;

  always @(posedge clk_core) begin
    if (rel_valid)
      quiet = 0;
    else if (quiet < 16)
      quiet++;
    flowing = adapting && quiet < 16;
    if (flowing && !relay_flowing)
      relay_since = $realtime;
    relay_flowing = flowing;
    if (tx_start_core && !started)
      start_time = $realtime;
    started = tx_start_core;
  end

endmodule

// TX FIFO READ SLACK
// A block written on clk_core is readable on tx_clk three edges after the first tx_clk edge
// that follows the write: two synchronizer flops and the empty register. A slot that reads it
// at edge E therefore needed the write before edge E-3, and the time left before that edge is
// the read's slack. The smallest slack of a run, in blocks of the line rate (320 bits a tx_clk
// cycle), is the fill that the adapter could have lost without an underflow. The monitor runs
// with +margin only.
module fhr_tb_margin #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 6
) (
  input  logic       wr_clk,
  input  logic       rd_clk,
  input  logic       wr_take,
  input  logic [2:0] wr_address,
  input  logic       rd_take,
  input  logic [2:0] rd_address
);
  import fhr_tb_margin_pkg::*;

  bit enabled;
  real trace_below = 0.0;           // +margin_trace=BLOCKS prints every read under that slack

  initial begin
    enabled = $test$plusargs("margin");
    void'($value$plusargs("margin_trace=%f", trace_below));
  end

  if (WIDTH == 66) begin : g_transmit
    realtime written [DEPTH];
    realtime edge_time [4];
    real slack;
    real blocks;
    int kind;

    always @(posedge wr_clk) begin
      if (enabled && wr_take)
        written[wr_address] = $realtime;
    end

    always @(posedge rd_clk) begin
      if (enabled) begin
        edge_time[0] = edge_time[1];
        edge_time[1] = edge_time[2];
        edge_time[2] = edge_time[3];
        edge_time[3] = $realtime;
        if (rd_take && edge_time[0] > 0.0) begin
          slack = edge_time[0] - written[rd_address];
          blocks = slack * 4.0 * 80.0 / 66.0 / (edge_time[3] - edge_time[2]);
          if ($realtime - start_time < 200.0)
            kind = 2;
          else if (relay_flowing && $realtime - relay_since > 100.0)
            kind = 0;
          else
            kind = 1;
          reads[kind]++;
          if (slack <= 0.0)
            early_reads++;
          if (blocks < 1.0)
            reads_under_block++;
          if (blocks < trace_below)
            $display("[%0t] margin: %s read with %0.3f ns, %0.2f blocks at %m", $time, kind_name[kind],
                     slack, blocks);
          if (slack < worst_ns[kind]) begin
            worst_ns[kind] = slack;
            worst_blocks[kind] = blocks;
          end
        end
      end
    end

    final begin
      if (enabled && !reported) begin
        reported = 1'b1;
        $display("margin: %0d TX FIFO reads with the relay stream, %0d on idles alone, %0d after a start, %0d with under one block of slack",
                 reads[0], reads[1], reads[2], reads_under_block);
        if (early_reads > 0)
          $display("margin: ERROR %0d reads of a block written too late to be visible, the slack model is wrong",
                   early_reads);
        $display("FIGURE tx_underflows %0d", underflows);
        for (int k = 0; k < 3; k++)
          if (reads[k] > 0) begin
            $display("FIGURE tx_fill_margin_%s_ps %0d", kind_name[k], longint'(worst_ns[k] * 1000.0));
            $display("FIGURE tx_fill_margin_%s_blocks %0.2f", kind_name[k], worst_blocks[k]);
          end
      end
    end
  end

endmodule

// TX SLOT UNDERFLOWS
// A read instant that finds the FIFO empty has no slack to measure, so it is counted here.
module fhr_tb_margin_slot (
  input  logic clk,
  input  logic reset,
  input  logic underflow
);
  import fhr_tb_margin_pkg::*;

  bit enabled;

  initial enabled = $test$plusargs("margin");

  always @(posedge clk) begin
    if (enabled && !reset && underflow) begin
      underflows++;
      if ($test$plusargs("margin_trace"))
        $display("[%0t] margin: underflow at %m", $time);
    end
  end

endmodule

// These binds reach inside the design, so only the project's own bench runs carry them
bind fhr_txpath fhr_tb_margin_adapter u_margin (
  .clk_core      (clk_core),
  .adapting      (adapting),
  .rel_valid     (rel_valid),
  .tx_start_core (tx_start_core)
);

bind fhr_async_fifo fhr_tb_margin #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_margin (
  .wr_clk     (wr_clk),
  .rd_clk     (rd_clk),
  .wr_take    (wr_take),
  .wr_address (wr_address),
  .rd_take    (rd_take),
  .rd_address (rd_address)
);

bind fhr_lane_tx_slot fhr_tb_margin_slot u_margin (
  .clk       (clk),
  .reset     (reset),
  .underflow (underflow)
);
