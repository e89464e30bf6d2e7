// Block floating point decompressor, six resource elements a cycle.
module fhr_extract_decompress (
  input  logic              clk,
  input  logic              rst_n,
  // PRB in
  input  logic              prb_ready,
  input  logic [223:0]      prb_data,
  input  logic [1:0]        prb_antenna,
  input  logic [6:0]        prb_number,
  input  logic              prb_buffer,
  output logic              prb_take,
  output logic              busy,         // the first half of a PRB is out, its second half is due
  // half PRB out: elements 0..5 or 6..11
  output logic              out_valid,
  output logic              out_half,
  output logic [5:0][31:0]  out_element,  // {Q, I}
  output logic [1:0]        out_antenna,
  output logic [8:0]        out_word,     // first grid word of the PRB
  output logic              out_buffer
);

  // PRB REGISTER
  logic         loaded;
  logic         half;
  logic [3:0]   exponent;
  logic [215:0] mantissas;                 // first mantissa in the top bits
  logic [1:0]   antenna;
  logic [6:0]   number;
  logic         buffer;

  assign prb_take = prb_ready && (!loaded || half);
  assign busy     = loaded && !half;

  always_ff @(posedge clk) begin
    if (prb_take) begin
      exponent <= prb_data[3:0];
      for (int b = 1; b < 28; b++) begin
        mantissas[215 - 8 * (b - 1) -: 8] <= prb_data[8 * b +: 8];
      end
      antenna <= prb_antenna;
      number  <= prb_number;
      buffer  <= prb_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      half   <= 1'b0;
    end else if (prb_take) begin
      loaded <= 1'b1;
      half   <= 1'b0;
    end else if (loaded && !half) begin
      half <= 1'b1;
    end else begin
      loaded <= 1'b0;
      half   <= 1'b0;
    end
  end

  // SHIFT AND SATURATE
  logic              shift_valid;
  logic              shift_half;
  logic [1:0]        shift_antenna;
  logic [8:0]        shift_word;
  logic              shift_buffer;
  logic [11:0][15:0] saturated;

  for (genvar m = 0; m < 12; m++) begin : g_mantissa
    logic [8:0]  selected;
    logic [23:0] shifted;

    assign selected = half ? mantissas[215 - 9 * (m + 12) -: 9] : mantissas[215 - 9 * m -: 9];

    always_ff @(posedge clk) begin
      shifted <= {{15{selected[8]}}, selected} << exponent;
    end

    always_comb begin
      if (shifted[23:15] == 9'h000 || shifted[23:15] == 9'h1ff) begin
        saturated[m] = shifted[15:0];
      end else begin
        saturated[m] = shifted[23] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_half    <= half;
    shift_antenna <= antenna;
    shift_word    <= {2'b00, number} + {1'b0, number, 1'b0};
    shift_buffer  <= buffer;
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    out_element <= saturated;
    out_half    <= shift_half;
    out_antenna <= shift_antenna;
    out_word    <= shift_word;
    out_buffer  <= shift_buffer;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= shift_valid;
    end
  end

endmodule
