// Four-state check of the lane partition's netlist through and after its resets, for Icarus.
`timescale 1ps/1ps

module fhr_lane_xcheck_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #500 clk_core = ~clk_core;
  always #1551 tx_clk = ~tx_clk;

  // rx_clk runs at the tx_clk rate 700 ps behind it, for the loopback below
  initial begin
    #700;
    forever #1551 rx_clk = ~rx_clk;
  end

  // PORTS
  // Resets and core-side inputs start unknown, as they are before the top's own reset.
  logic        rx_rst_n = 1'bx;
  logic        core_rst_n = 1'bx;
  logic        tx_rst_n = 1'bx;
  logic [79:0] rx_data = '0;
  wire  [79:0] tx_data;
  wire  [65:0] rxb_data;
  wire  [4:0]  rxb_lane;
  wire         rxb_mark;
  wire         rxb_valid;
  logic [65:0] txb_data = 'x;
  logic [2:0]  txb_slot = 'x;
  logic        txb_valid = 1'bx;
  wire  [19:0] txb_level;
  wire         txb_ready;
  logic        txb_start = 1'bx;
  wire         txs_underflow;
  wire  [4:0]  rxs_block_lock;
  wire  [4:0]  rxs_am_lock;
  wire  [24:0] rxs_lane_id;
  wire  [4:0]  rxs_bip_error;
  logic [13:0] cfg_am_interval = 14'd31;    // short, so the loopback locks early in the run
  logic [1:0]  cfg_lane_index = 2'd0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = '0;
  wire  [2:0]  scan_out;

  fhr_lane dut (.*);

  // LOOPBACK
  // The receive half takes the transmit lane back, so that it locks and its outputs are
  // judged while qualified. An unknown bit is received as 0, as a SerDes would see a level.
  always @(posedge rx_clk) begin
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      rx_data[bit_index] <= tx_data[bit_index] === 1'b1;
    end
  end

  // RESET LENGTHS
  // Each reset is held for exactly the specification's minimum length.
  localparam int TX_RESET_EDGES = 32;
  localparam int RX_RESET_EDGES = 32;
  localparam int CORE_RESET_EDGES = 64;
  localparam int START_EDGES = 16;      // tx_clk edges from release to txb_start

  // tx_data is a port register whose clear takes tx_rst_n straight from the pin, with no
  // synchronizer, so the first tx_clk edge that sees the reset must load zeros.
  localparam int TX_FIRST_EDGE = 1;

  // TRANSMIT LINE
  // tx_data is sampled half a cycle after every tx_clk edge from TX_FIRST_EDGE after the
  // assertion, in two phases: the edges that see tx_rst_n low, and every edge after release.
  logic asserted = 1'b0;
  int   tx_edge = 0;
  int   release_edge = 0;
  int   line_phase;                // 0 in reset, 1 after release
  int   line_samples [2];
  int   line_misses [2];
  int   line_first [2];
  int   line_last [2];
  int   line_from [2];
  int   line_to [2];

  initial begin
    for (int phase = 0; phase < 2; phase++) begin
      line_samples[phase] = 0;
      line_misses[phase] = 0;
      line_first[phase] = -1;
      line_last[phase] = -1;
      line_from[phase] = -1;
      line_to[phase] = -1;
    end
  end

  always @(posedge tx_clk) begin
    if (asserted) begin
      tx_edge++;
      if (tx_rst_n === 1'b1 && release_edge == 0) begin
        release_edge = tx_edge;
      end
    end
  end

  always @(negedge tx_clk) begin
    if (asserted && tx_edge >= TX_FIRST_EDGE) begin
      line_phase = release_edge == 0 ? 0 : 1;
      line_samples[line_phase]++;
      if (line_from[line_phase] < 0) begin
        line_from[line_phase] = tx_edge;
      end
      line_to[line_phase] = tx_edge;
      if ($isunknown(tx_data)) begin
        line_misses[line_phase]++;
        if (line_first[line_phase] < 0) begin
          line_first[line_phase] = tx_edge;
        end
        line_last[line_phase] = tx_edge;
      end
    end
  end

  // SAMPLED OUTPUTS
  // Control outputs must be known in every sample after the last release. Data outputs are
  // sampled only while their qualifier is high, which the loopback makes happen. scan_out is
  // not sampled: in functional operation it follows the last flop of its chain, which may be a
  // FIFO entry without reset, and it carries meaning only in shift mode.
  localparam int PORTS = 15;
  logic [PORTS-1:0] unknown;
  logic [PORTS-1:0] qualified;
  string names [PORTS];
  int samples [PORTS];
  int misses [PORTS];
  longint first_miss [PORTS];

  initial begin
    names[0] = "rxb_valid";
    names[1] = "txb_ready";
    names[2] = "txs_underflow";
    names[3] = "txb_level";
    names[4] = "rxs_block_lock";
    names[5] = "rxs_am_lock";
    names[6] = "rxs_bip_error";
    names[7] = "rxb_data";
    names[8] = "rxb_lane";
    names[9] = "rxb_mark";
    for (int slot = 0; slot < 5; slot++) begin
      names[10 + slot] = $sformatf("rxs_lane_id[%0d:%0d]", 5 * slot + 4, 5 * slot);
    end
  end

  always_comb begin
    unknown[0] = $isunknown(rxb_valid);
    unknown[1] = $isunknown(txb_ready);
    unknown[2] = $isunknown(txs_underflow);
    unknown[3] = $isunknown(txb_level);
    unknown[4] = $isunknown(rxs_block_lock);
    unknown[5] = $isunknown(rxs_am_lock);
    unknown[6] = $isunknown(rxs_bip_error);
    unknown[7] = $isunknown(rxb_data);
    unknown[8] = $isunknown(rxb_lane);
    unknown[9] = $isunknown(rxb_mark);
    for (int slot = 0; slot < 5; slot++) begin
      unknown[10 + slot] = $isunknown(rxs_lane_id[5 * slot +: 5]);
    end
    qualified = '1;
    qualified[7] = rxb_valid === 1'b1;
    qualified[8] = rxb_valid === 1'b1;
    qualified[9] = rxb_valid === 1'b1;
    for (int slot = 0; slot < 5; slot++) begin
      qualified[10 + slot] = rxs_am_lock[slot] === 1'b1;
    end
  end

  logic checking = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      samples[port] = 0;
      misses[port] = 0;
      first_miss[port] = -1;
    end
  end

  // Sampled half a cycle after the core edge, away from the other clocks' edges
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

  function automatic string kind(input int port);
    return port < 10 ? "control" : "qualified";
  endfunction

  // TRANSMIT TRAFFIC
  // After the resets the core side keeps every slot's FIFO at about half its depth, and the
  // slots start reading START_EDGES tx_clk edges after release. Block data is unknown
  // whenever txb_valid is low.
  logic        writing = 1'b0;
  logic [2:0]  next_slot = '0;
  logic [63:0] payload = 64'h0123_4567_89AB_CDEF;
  int          written = 0;
  int          start_edge = 0;
  int          underflows = 0;

  always @(negedge clk_core) begin
    if (writing) begin
      if (txb_ready === 1'b1 && txb_level[4 * next_slot +: 4] < 4'd3) begin
        written++;
        txb_valid <= 1'b1;
        txb_slot <= next_slot;
        txb_data <= {payload, 2'b10};
        payload <= {payload[62:0], payload[63] ^ payload[62] ^ payload[60] ^ payload[59]};
      end else begin
        txb_valid <= 1'b0;
        txb_slot <= '0;
        txb_data <= 'x;
      end
      next_slot <= next_slot == 3'd4 ? 3'd0 : next_slot + 3'd1;
    end
  end

  always @(negedge tx_clk) begin
    if (checking && txs_underflow === 1'b1) begin
      underflows++;
    end
  end

  // SEQUENCE
  int run_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 5000;
    end
    if (!$value$plusargs("lane_index=%d", cfg_lane_index)) begin
      cfg_lane_index = 2'd0;
    end

    // Every flop powers up unknown while the clocks run and the resets are unknown
    repeat (8) @(posedge tx_clk);

    // tx_rst_n and rx_rst_n are asserted between clock edges, core_rst_n on the core clock
    #1000;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    txb_start = 1'b0;
    asserted = 1'b1;
    $display("XCHECK_ASSERT %0t", $time);
    fork
      begin
        repeat (TX_RESET_EDGES) @(posedge tx_clk);
        #100 tx_rst_n = 1'b1;
        repeat (START_EDGES) @(posedge tx_clk);
        #100 txb_start = 1'b1;
        start_edge = tx_edge + 1;
      end
      begin
        repeat (RX_RESET_EDGES) @(posedge rx_clk);
        #400 rx_rst_n = 1'b1;
      end
      begin
        @(negedge clk_core);
        core_rst_n = 1'b0;
        txb_valid = 1'b0;
        txb_slot = '0;
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        writing = 1'b1;
      end
      begin
        wait (tx_rst_n === 1'b1 && rx_rst_n === 1'b1 && core_rst_n === 1'b1);
        @(negedge clk_core);
        checking = 1'b1;
        $display("XCHECK_START %0t", $time);
      end
    join

    repeat (run_cycles) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;
    asserted = 1'b0;

    for (int port = 0; port < PORTS; port++) begin
      $display("XCHECK_PORT %s %s %0d %0d %0d", names[port], kind(port),
               samples[port], misses[port], first_miss[port]);
    end
    $display("XCHECK_LINE tx_data reset %0d %0d %0d %0d %0d %0d", line_from[0], line_to[0],
             line_samples[0], line_misses[0], line_first[0], line_last[0]);
    $display("XCHECK_LINE tx_data release %0d %0d %0d %0d %0d %0d", line_from[1], line_to[1],
             line_samples[1], line_misses[1], line_first[1], line_last[1]);
    $display("XCHECK_RELEASE %0d", release_edge);
    $display("XCHECK_TRAFFIC %0d %0d %0d", written, start_edge, underflows);
    $display("XCHECK_END %0t", $time);
    $finish;
  end

endmodule
