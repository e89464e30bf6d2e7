// Block lock on the 64b/66b sync headers of one PCS lane.
module fhr_lane_block_lock (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] header,
  input  logic       valid,
  output logic       locked,
  output logic       slip
);

  logic       header_good;
  logic [5:0] good_count;            // headers in a row while searching
  logic [5:0] window;                // headers in the current window of 64
  logic [3:0] bad_count;             // bad headers in the current window

  assign header_good = header[0] ^ header[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      locked     <= 1'b0;
      slip       <= 1'b0;
      good_count <= '0;
      window     <= '0;
      bad_count  <= '0;
    end else begin
      slip <= 1'b0;
      if (valid) begin
        if (!locked) begin
          // SEARCH
          if (!header_good) begin
            good_count <= '0;
            slip       <= 1'b1;
          end else if (good_count == 6'd63) begin
            locked     <= 1'b1;
            good_count <= '0;
            window     <= '0;
            bad_count  <= '0;
          end else begin
            good_count <= good_count + 6'd1;
          end
        end else begin
          // LOCKED
          window <= window + 6'd1;
          if (!header_good && bad_count == 4'd15) begin
            locked <= 1'b0;
          end else if (window == 6'd63) begin
            bad_count <= '0;
          end else if (!header_good) begin
            bad_count <= bad_count + 4'd1;
          end
        end
      end
    end
  end

endmodule
