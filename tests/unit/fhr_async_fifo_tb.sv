`timescale 1ns/1ps
module fhr_async_fifo_tb;

  int errors = 0;

  for (genvar d = 4; d <= 8; d++) begin : g_depth
    logic wr_clk = 0;
    logic rd_clk = 0;
    logic wr_rst_n = 0;
    logic rd_rst_n = 0;
    logic wr_en = 0;
    logic rd_en = 0;
    logic [15:0] wr_data = 0;
    logic [15:0] rd_data;
    logic wr_full;
    logic rd_empty;
    logic [3:0] wr_level;
    logic [3:0] rd_level;
    logic [15:0] expected = 0;
    int received = 0;
    bit running = 1;

    fhr_async_fifo #(.WIDTH(16), .DEPTH(d)) dut (
      .scan_mode(1'b0),
      .wr_clk, .wr_rst_n, .wr_en, .wr_data, .wr_full, .wr_level,
      .rd_clk, .rd_rst_n, .rd_en, .rd_data, .rd_empty, .rd_level
    );

    // Fast writer against a slow reader, then the other way round
    real wr_half;
    real rd_half;
    initial begin
      wr_half = 0.5;
      rd_half = 1.55 + 0.01 * d;
    end
    always #(wr_half) wr_clk = !wr_clk;
    always #(rd_half) rd_clk = !rd_clk;

    always @(posedge wr_clk) begin
      if (wr_en && !wr_full) wr_data <= wr_data + 1;
      if (wr_level > 4'(d)) begin
        $error("depth %0d: write level %0d", d, wr_level);
        errors++;
      end
      wr_en <= running && ($urandom_range(0, 3) != 0);
    end

    always @(posedge rd_clk) begin
      if (rd_en && !rd_empty) begin
        if (rd_data !== expected) begin
          $error("depth %0d: read %h, expected %h", d, rd_data, expected);
          errors++;
        end
        expected <= expected + 1;
        received <= received + 1;
      end
      if (rd_level > 4'(d)) begin
        $error("depth %0d: read level %0d", d, rd_level);
        errors++;
      end
      rd_en <= ($urandom_range(0, 2) != 0);
    end

    initial begin
      repeat (8) @(posedge rd_clk);
      wr_rst_n = 1;
      rd_rst_n = 1;
      repeat (2000) @(posedge rd_clk);
      wr_half = 1.6;
      rd_half = 0.5;
      repeat (2000) @(posedge wr_clk);

      // Read side reset alone, after which both halves must be empty
      running = 0;
      @(posedge rd_clk);
      rd_rst_n = 0;
      repeat (8) @(posedge rd_clk);
      rd_rst_n = 1;
      repeat (4) @(posedge rd_clk);
      if (!rd_empty || rd_level != 0 || wr_level != 0) begin
        $error("depth %0d: not empty after read reset", d);
        errors++;
      end
      wait (!wr_full);
      @(posedge wr_clk);
      expected = wr_data;
      running = 1;
      repeat (500) @(posedge rd_clk);

      // Write side reset alone
      running = 0;
      @(posedge wr_clk);
      wr_rst_n = 0;
      repeat (8) @(posedge wr_clk);
      wr_rst_n = 1;
      repeat (4) @(posedge rd_clk);
      if (!rd_empty || rd_level != 0) begin
        $error("depth %0d: not empty after write reset", d);
        errors++;
      end
      wait (!wr_full);
      @(posedge wr_clk);
      expected = wr_data;
      running = 1;
      repeat (500) @(posedge rd_clk);
      if (received < 1000) begin
        $error("depth %0d: only %0d words", d, received);
        errors++;
      end
      $display("depth %0d: %0d words", d, received);
    end
  end

  initial begin
    #30000;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
