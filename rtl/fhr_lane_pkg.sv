// Block constants and helper functions shared by the lane partition.
package fhr_lane_pkg;

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

  // Clause 82 marker code {M0, M1, M2} of a PCS lane
  function automatic logic [23:0] marker_code(input logic [4:0] lane);
    case (lane)
      5'd0:    return 24'hC16821;
      5'd1:    return 24'h9D718E;
      5'd2:    return 24'h594BE8;
      5'd3:    return 24'h4D957B;
      5'd4:    return 24'hF50709;
      5'd5:    return 24'hDD14C2;
      5'd6:    return 24'h9A4A26;
      5'd7:    return 24'h7B4566;
      5'd8:    return 24'hA02476;
      5'd9:    return 24'h68C9FB;
      5'd10:   return 24'hFD6C99;
      5'd11:   return 24'hB99155;
      5'd12:   return 24'h5CB9B2;
      5'd13:   return 24'h1AF8BD;
      5'd14:   return 24'h83C7CA;
      5'd15:   return 24'h3536CD;
      5'd16:   return 24'hC4314C;
      5'd17:   return 24'hADD6B7;
      5'd18:   return 24'h5F662A;
      default: return 24'hC0F0E5;
    endcase
  endfunction

  // Payload bytes M0 M1 M2 BIP3 ~M0 ~M1 ~M2 ~BIP3, control header
  function automatic logic [65:0] marker_block(input logic [23:0] code, input logic [7:0] bip);
    return {~bip, ~code[7:0], ~code[15:8], ~code[23:16], bip, code[7:0], code[15:8], code[23:16], 2'b01};
  endfunction

  // BIP-8 contribution of one block, bit assignment of clause 82 table 82-4
  function automatic logic [7:0] block_parity(input logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int k = 0; k < 8; k++) begin
      parity ^= block[2 + 8 * k +: 8];
    end
    parity[3] ^= block[0];
    parity[4] ^= block[1];
    return parity;
  endfunction

  // Transmit stagger in bits behind lane 0, floor(13 L / 5)
  function automatic logic [5:0] stagger_bits(input logic [4:0] lane);
    logic [8:0] product;
    product = 9'(lane) * 9'd13;
    return 6'(product / 9'd5);
  endfunction

endpackage
