// Round-robin read of the five RX FIFOs onto the receive block stream.
module fhr_lane_rx_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  fifo_empty,
  input  logic [71:0] fifo_data [5],
  output logic [4:0]  fifo_read,
  output logic [65:0] rxb_data,
  output logic [4:0]  rxb_lane,
  output logic        rxb_mark,
  output logic        rxb_valid
);

  logic [4:0]  last;                 // one-hot, slot granted last
  logic [4:0]  grant;                // one-hot, slot read in this cycle
  logic [4:0]  request;
  logic [4:0]  next_grant;
  logic [71:0] entry;

  // Slots that come after slot "from" and before slot "to" in the round
  function automatic logic [4:0] ahead(input int from, input int to);
    logic [4:0] mask;
    mask = '0;
    for (int d = 1; d < 5; d++) begin
      if ((from + d) % 5 == to) begin
        break;
      end
      mask[(from + d) % 5] = 1'b1;
    end
    return mask;
  endfunction

  // The grant is registered and read in the next cycle, so the wide data select starts
  // from a flop. The slot being read is left out of the next grant because its empty
  // flag does not yet show the read, which limits one slot to every other cycle. A FIFO
  // cleared by the receive reset between grant and read gives no block.
  assign request = ~fifo_empty & ~grant;

  // GRANT
  always_comb begin
    next_grant = '0;
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < 5; p++) begin
        if (last[p] && request[s] && (request & ahead(p, s)) == '0) begin
          next_grant[s] = 1'b1;
        end
      end
    end
  end

  assign fifo_read = grant;

  always_comb begin
    entry = '0;
    for (int s = 0; s < 5; s++) begin
      entry = entry | (fifo_data[s] & {72{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last      <= 5'b10000;
      grant     <= '0;
      rxb_valid <= 1'b0;
    end else begin
      grant     <= next_grant;
      rxb_valid <= |(grant & ~fifo_empty);
      if (|next_grant) begin
        last <= next_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    rxb_mark <= entry[71];
    rxb_lane <= entry[70:66];
    rxb_data <= entry[65:0];
  end

endmodule
