`timescale 1ns/1ps

module fhr_tb_clock (
  output logic clk
);

  real period_ns = 10.0;
  real start_ns = 0.1;
  bit armed = 1'b0;                 // set once the period and phase are chosen, cleared to stop the clock

  // Edges are placed from an exact running sum so that rounding to the time precision never
  // shifts the mean frequency (a 3.1026 ns clock rounded per edge would be 190 ppm off).
  initial begin
    realtime next_edge;
    clk = 1'b0;
    wait (armed);
    #(start_ns);
    next_edge = $realtime;
    forever begin
      if (!armed) begin
        clk = 1'b0;
        wait (armed);
        next_edge = $realtime;
      end
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

endmodule
