// Packs decompressed half PRBs into grid words and drives the two bank write ports.
module fhr_extract_grid_write (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_half,
  input  logic [5:0][31:0]      in_element,
  input  logic [1:0]            in_antenna,
  input  logic [8:0]            in_word,
  input  logic                  in_buffer,
  output logic [1:0]            write_enable,    // per bank
  output logic [1:0][7:0]       write_address,
  output logic [1:0][127:0]     write_data,
  output logic [1:0]            write_antenna,
  output logic                  write_buffer_tag,
  output logic                  write_last       // last write of a PRB
);

  // Word 3p takes elements 0..3, word 3p+1 elements 4..7 and word 3p+2 elements 8..11.
  // Elements 4 and 5 are held until the second half arrives.
  logic [1:0][31:0] held;
  logic             bank_first;
  logic [7:0]       address_first;
  logic [7:0]       address_next;

  assign bank_first    = in_word[0];
  assign address_first = in_word[8:1];
  assign address_next  = in_word[8:1] + 8'd1;

  always_ff @(posedge clk) begin
    if (in_valid && !in_half) begin
      held <= in_element[5:4];
    end
  end

  // Word 3p+2 shares the bank of word 3p, word 3p+1 sits in the other bank
  logic [7:0]   address_same;
  logic [7:0]   address_other;
  logic [127:0] word_same;
  logic [127:0] word_other;

  assign address_same  = in_half ? address_next : address_first;
  assign address_other = bank_first ? address_next : address_first;
  assign word_same     = in_half ? in_element[5:2] : in_element[3:0];
  assign word_other    = {in_element[1:0], held};

  always_ff @(posedge clk) begin
    write_antenna    <= in_antenna;
    write_buffer_tag <= in_buffer;
    write_address[0] <= bank_first ? address_other : address_same;
    write_address[1] <= bank_first ? address_same : address_other;
    write_data[0]    <= bank_first ? word_other : word_same;
    write_data[1]    <= bank_first ? word_same : word_other;
    if (!rst_n) begin
      write_enable <= '0;
      write_last   <= 1'b0;
    end else begin
      write_enable[0] <= in_valid && (in_half || !bank_first);
      write_enable[1] <= in_valid && (in_half || bank_first);
      write_last      <= in_valid && in_half;
    end
  end

endmodule
