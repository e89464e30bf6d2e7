// The relay hands the PRB aligner at most one 16-byte word a beat.
module fhr_relay_count (
  input logic [4:0] lx_count
);

  always_comb assert (lx_count <= 5'd16);

endmodule

bind fhr_relay fhr_relay_count u_count (.lx_count(lx_count));
