// CRC-32 of IEEE 802.3 over a fixed number of bytes, built as one flat XOR network.
module fhr_relay_crc #(
  parameter int BYTES = 16
) (
  input  logic [31:0]        crc_in,   // reflected register, no initial or final inversion
  input  logic [8*BYTES-1:0] data,     // byte 0 first in time, bit 0 of each byte first
  output logic [31:0]        crc_out
);

  localparam int WIDTH = 32 + 8 * BYTES;
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Each output bit as a mask over {data, crc_in}, found by running the serial register symbolically
  function automatic logic [32*WIDTH-1:0] crc_matrix();
    logic [32*WIDTH-1:0] state;
    logic [WIDTH-1:0]    feedback;
    logic [WIDTH-1:0]    unit;
    state = '0;
    for (int i = 0; i < 32; i++) begin
      unit    = '0;
      unit[i] = 1'b1;
      state[i * WIDTH +: WIDTH] = unit;
    end
    for (int b = 0; b < 8 * BYTES; b++) begin
      feedback         = state[0 +: WIDTH];
      feedback[32 + b] = ~feedback[32 + b];
      for (int i = 0; i < 31; i++) begin
        state[i * WIDTH +: WIDTH] = POLY[i] ? (state[(i + 1) * WIDTH +: WIDTH] ^ feedback) :
                                              state[(i + 1) * WIDTH +: WIDTH];
      end
      state[31 * WIDTH +: WIDTH] = feedback;
    end
    return state;
  endfunction

  localparam logic [32*WIDTH-1:0] MATRIX = crc_matrix();

  logic [WIDTH-1:0] bits;

  assign bits = {data, crc_in};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_out[i] = ^(bits & MATRIX[i * WIDTH +: WIDTH]);
    end
  end

endmodule
