`timescale 1ns/1ps

module fhr_tb_axis #(
  parameter int ANTENNA = 0
) (
  input  logic        clk_smp,
  input  logic        smp_rst_n,        // raw port, for the checks only
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  import fhr_tb_pkg::*;

  // READY PATTERN
  int ready_percent = 100;
  bit ready_hold = 1'b0;            // tready low while set
  int stop_at_element = -1;         // drop tready once this many elements are taken
  bit checking = 1'b0;
  bit spacing_check = 1'b1;
  bit in_reset_check = 1'b0;        // tvalid must be low

  // STATE
  logic [31:0] received [GRID_ELEMENTS];
  int element;
  int packet_index;
  bit in_packet;
  longint cycle;
  longint release_cycle = -1;
  bit stalled;
  logic [31:0] stalled_data;
  logic stalled_last;
  int packets_good;
  int packets_nonzero;
  int packets_padded;
  longint beats;

  initial begin
    tready = 1'b0;
    element = 0;
    in_packet = 1'b0;
  end

  function automatic void packet_end();
    int key;
    fhr_grid grid;
    bit lenient;
    bit padding;
    int mismatches;
    logic [31:0] want;
    int packet;
    bit same;
    bit zero;
    bit expected_zero;

    packet = packet_index;
    packets_checked[ANTENNA]++;
    key = 4096 * packet + ANTENNA;
    lenient = lenient_packet.exists(key);
    if (expected_grid.exists(key))
      grid = expected_grid[key];
    else
      grid = new();
    padding = 1'b0;
    mismatches = 0;
    for (int e = 0; e < GRID_ELEMENTS; e++) begin
      want = grid.muted ? 32'h0 : grid.element[e];
      if (received[e] != want) begin
        if (lenient && received[e] == 32'h0 && !padding) begin
          padding = 1'b1;
          for (int rest = e; rest < GRID_ELEMENTS; rest++)
            if (received[rest] != 32'h0)
              mismatches++;
          break;
        end
        mismatches++;
        if (checking && mismatches <= 3)
          fail($sformatf("axis%0d: packet %0d element %0d is %08h, expected %08h", ANTENNA, packet, e,
                         received[e], want));
      end
    end
    if (grid.written && !grid.muted) begin
      prbs_written[key] = 0;
      prbs_missing[key] = 0;
      prbs_foreign[key] = 0;
      for (int prb = 0; prb < GRID_ELEMENTS / 12; prb++) begin
        same = 1'b1;
        zero = 1'b1;
        expected_zero = 1'b1;
        for (int e = 12 * prb; e < 12 * prb + 12; e++) begin
          same &= received[e] == grid.element[e];
          zero &= received[e] == 32'h0;
          expected_zero &= grid.element[e] == 32'h0;
        end
        if (expected_zero)
          continue;
        if (same)
          prbs_written[key]++;
        else if (zero)
          prbs_missing[key]++;
        else
          prbs_foreign[key]++;
      end
    end
    if (padding)
      packets_padded++;
    if (mismatches == 0)
      packets_good++;
    else if (checking && padding)
      fail($sformatf("axis%0d: packet %0d has %0d non-zero elements after its padding", ANTENNA, packet,
                     mismatches));
    if (grid.written && !grid.muted)
      packets_nonzero++;
  endfunction

  always @(posedge clk_smp) begin
    cycle++;

    if (!smp_rst_n) begin
      in_packet = 1'b0;
      element = 0;
      stalled = 1'b0;
      release_cycle = -1;
    end else if (release_cycle < 0) begin
      release_cycle = cycle;
    end

    if (in_reset_check && tvalid)
      fail($sformatf("axis%0d: tvalid high while smp_rst_n is asserted", ANTENNA));

    // A waiting beat must stay put until it is taken
    if (stalled && smp_rst_n) begin
      if (!tvalid)
        fail($sformatf("axis%0d: tvalid dropped before the beat was taken", ANTENNA));
      else if (tdata != stalled_data || tlast != stalled_last)
        fail($sformatf("axis%0d: beat changed while tready was low", ANTENNA));
    end

    if (tvalid && tready && smp_rst_n) begin
      beats++;
      if (!in_packet) begin
        in_packet = 1'b1;
        element = 0;
        if (spacing_check && checking) begin
          if (packets_started[ANTENNA] > 0 && cycle - last_packet_cycle[ANTENNA] < 8000 &&
              last_packet_cycle[ANTENNA] > release_cycle)
            fail($sformatf("axis%0d: packet started %0d cycles after the previous one", ANTENNA,
                           cycle - last_packet_cycle[ANTENNA]));
          if (cycle - release_cycle < 8000)
            fail($sformatf("axis%0d: packet started %0d cycles after smp_rst_n released", ANTENNA,
                           cycle - release_cycle));
        end
        packet_index = packets_started[ANTENNA];
        packets_started[ANTENNA]++;
        last_packet_start[ANTENNA] = $realtime;
        last_packet_cycle[ANTENNA] = cycle;
      end
      received[element] = tdata;
      element++;
      if (tlast != (element == GRID_ELEMENTS) && checking)
        fail($sformatf("axis%0d: tlast %0d at element %0d", ANTENNA, tlast, element));
      if (tlast || element == GRID_ELEMENTS) begin
        if (element == GRID_ELEMENTS)
          packet_end();
        in_packet = 1'b0;
        element = 0;
      end
    end

    stalled = tvalid && !tready && smp_rst_n;
    stalled_data = tdata;
    stalled_last = tlast;

    // Next ready
    if (stop_at_element >= 0 && in_packet && element >= stop_at_element) begin
      ready_hold = 1'b1;
      stop_at_element = -1;
    end
    if (ready_hold)
      tready <= 1'b0;
    else
      tready <= $urandom_range(1, 100) <= ready_percent;
  end

endmodule
