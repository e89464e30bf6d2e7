// One antenna's grid: two buffers of two 256x128 banks with their port selection.
module fhr_extract_grid (
  input  logic                       clk,
  input  logic                       sweep,
  input  logic [7:0]                 sweep_address,
  input  logic                       write_buffer,
  // writer, already qualified for this antenna and the current write buffer
  input  logic [1:0]                 write_enable,
  input  logic [1:0][7:0]            write_address,
  input  logic [1:0][1:0][127:0]     write_data,      // [buffer][bank], zero for the readout buffer
  // reader of the other buffer
  input  logic [1:0]                 read_enable,
  input  logic                       read_write,      // clear the word
  input  logic [7:0]                 read_address,
  output logic [1:0][1:0][127:0]     read_data        // [buffer][bank]
);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic       writing;
      logic       enable;
      logic       write;
      logic [7:0] address;

      assign writing = (write_buffer == 1'(b));
      assign enable  = sweep || (writing ? write_enable[k] : read_enable[k]);
      assign write   = sweep || writing || read_write;
      assign address = sweep ? sweep_address : writing ? write_address[k] : read_address;

      fhr_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[b][k]),
        .read_data  (read_data[b][k])
      );
    end
  end

endmodule
