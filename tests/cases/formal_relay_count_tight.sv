// A bound one byte short of the word, which the relay must be able to break.
module fhr_relay_count (
  input logic [4:0] lx_count
);

  always_comb assert (lx_count <= 5'd15);

endmodule

bind fhr_relay fhr_relay_count u_count (.lx_count(lx_count));
