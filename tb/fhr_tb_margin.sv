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
  bit enabled = 1'b0;               // set by +margin

  function automatic bit timing();
    return enabled || fhr_tb_pkg::hole_watch;
  endfunction
endpackage

// ADAPTER STATE
// A read counts as one with the relay stream once relay pairs have reached the adapter for
// 100 ns, with no pause of 16 cycles, which covers the blocks in flight. Otherwise, during
// start-up and while the north port is down, the south lanes run on inserted idles alone.
module fhr_tb_margin_adapter (
  input  logic       clk_core,
  input  logic       adapting,
  input  logic       rel_valid,
  input  logic       tx_start_core,
  input  logic       reserve,
  input  logic       insert,
  input  logic [9:0] fill_estimate
);
  import fhr_tb_margin_pkg::*;
  import fhr_tb_pkg::hole_time, fhr_tb_pkg::window_fill, fhr_tb_pkg::insert_fill, fhr_tb_pkg::window_pairs,
         fhr_tb_pkg::window_fill_high, fhr_tb_pkg::hole_fill_low, fhr_tb_pkg::hole_slack,
         fhr_tb_pkg::hole_underflows;

  int quiet = 16;
  bit flowing;
  logic started;
  bit in_window;
  int window_cycles;
  int hole_cycles;
  int last;

  initial
    if ($test$plusargs("margin"))
      enabled = 1'b1;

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

  // RESERVE WINDOWS
  always @(posedge clk_core) begin
    if (timing()) begin
      if (reserve && !in_window) begin
        hole_time.push_back(-1.0);
        window_fill.push_back(fill_estimate);
        insert_fill.push_back(-1);
        window_pairs.push_back(0);
        window_fill_high.push_back(0);
        hole_fill_low.push_back(1023);
        hole_slack.push_back(1.0e9);
        hole_underflows.push_back(0);
        window_cycles = 0;
      end
      last = hole_time.size() - 1;
      if (reserve && last >= 0) begin
        window_cycles++;
        if (window_cycles <= 32 && fill_estimate < window_fill[last])
          window_fill[last] = fill_estimate;
        if (insert) begin
          window_pairs[last]++;
          if (insert_fill[last] < 0)
            insert_fill[last] = fill_estimate;
        end
        if (insert_fill[last] >= 0 && fill_estimate > window_fill_high[last])
          window_fill_high[last] = fill_estimate;
      end
      if (!reserve && in_window && last >= 0) begin
        hole_time[last] = $realtime;
        hole_cycles = 300;
      end
      if (hole_cycles > 0 && last >= 0) begin
        hole_cycles--;
        if (fill_estimate < hole_fill_low[last])
          hole_fill_low[last] = fill_estimate;
      end
      in_window = reserve;
    end
  end

endmodule

// TX FIFO READ SLACK
// A block written on clk_core is readable on tx_clk three edges after the first tx_clk edge
// that follows the write: two synchronizer flops and the empty register. A slot that reads it
// at edge E therefore needed the write before edge E-3, and the time left before that edge is
// the read's slack. The smallest slack of a run, in blocks of the line rate (320 bits a tx_clk
// cycle), is the fill that the adapter could have lost without an underflow. The monitor runs
// with +margin, or in a run that sets hole_watch.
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

  real trace_below = 0.0;           // +margin_trace=BLOCKS prints every read under that slack

  initial
    void'($value$plusargs("margin_trace=%f", trace_below));

  if (WIDTH == 66) begin : g_transmit
    realtime written [DEPTH];
    realtime edge_time [4];
    real slack;
    real blocks;
    int kind;

    always @(posedge wr_clk) begin
      if (timing() && wr_take)
        written[wr_address] = $realtime;
    end

    always @(posedge rd_clk) begin
      if (timing()) begin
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
          if (kind == 0 && blocks < fhr_tb_pkg::relay_slack_low)
            fhr_tb_pkg::relay_slack_low = blocks;
          if (kind == 0 && fhr_tb_pkg::after_hole() &&
              blocks < fhr_tb_pkg::hole_slack[fhr_tb_pkg::hole_slack.size() - 1])
            fhr_tb_pkg::hole_slack[fhr_tb_pkg::hole_slack.size() - 1] = blocks;
        end
      end
    end

    final begin
      if (timing() && !reported) begin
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

  always @(posedge clk) begin
    if (timing() && !reset && underflow) begin
      underflows++;
      if (fhr_tb_pkg::after_hole())
        fhr_tb_pkg::hole_underflows[fhr_tb_pkg::hole_underflows.size() - 1]++;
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
  .tx_start_core (tx_start_core),
  .reserve       (reserve),
  .insert        (insert),
  .fill_estimate (fill_estimate)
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
