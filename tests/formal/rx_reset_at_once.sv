// RX FIFO of the proof with the core reset taken at once on its write side.
module fhr_rx_fifo_path_at_once;
  defparam fhr_rx_fifo_path.u_fifo.u_rd_rst_at_wr.ASSERT_AT_ONCE = 1'b1;
endmodule
