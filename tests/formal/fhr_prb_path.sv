// PRB aligner and decompressor joined as in fhr_extract, the smallest block whose outputs are sampled every cycle.
module fhr_prb_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [127:0]     lx_data,
  input  logic [4:0]       lx_count,
  input  logic             lx_valid,
  input  logic             lx_sop,
  input  logic [4:0]       lx_split,
  input  logic [1:0]       lx_antenna,
  input  logic [9:0]       lx_start_prb,
  input  logic [7:0]       lx_num_prb,
  input  logic             lx_frame_end,
  input  logic             lx_frame_bad,
  input  logic             win_open,
  input  logic             grid_ready,
  input  logic             write_buffer,
  output logic [3:0]       mute_request,
  output logic             ev_section_late,
  output logic             ev_overrun,
  output logic             prb_ready,
  output logic             prb_take,
  output logic             busy,
  output logic             out_valid,
  output logic             out_half,
  output logic [5:0][31:0] out_element,
  output logic [1:0]       out_antenna,
  output logic [8:0]       out_word,
  output logic             out_buffer
);

  logic [223:0] prb_data;
  logic [1:0]   prb_antenna;
  logic [6:0]   prb_number;
  logic         prb_buffer;

  // The relay hands over at most one 16-byte word a beat
  always_comb assume (lx_count <= 5'd16);
  always_comb assume (lx_split <= lx_count);
  always_comb assume (lx_split == 5'd0 || lx_sop);

  fhr_extract_prb_align u_prb_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .lx_data         (lx_data),
    .lx_count        (lx_count),
    .lx_valid        (lx_valid),
    .lx_sop          (lx_sop),
    .lx_split        (lx_split),
    .lx_antenna      (lx_antenna),
    .lx_start_prb    (lx_start_prb),
    .lx_num_prb      (lx_num_prb),
    .lx_frame_end    (lx_frame_end),
    .lx_frame_bad    (lx_frame_bad),
    .win_open        (win_open),
    .grid_ready      (grid_ready),
    .write_buffer    (write_buffer),
    .prb_take        (prb_take),
    .prb_ready       (prb_ready),
    .prb_data        (prb_data),
    .prb_antenna     (prb_antenna),
    .prb_number      (prb_number),
    .prb_buffer      (prb_buffer),
    .mute_request    (mute_request),
    .ev_section_late (ev_section_late),
    .ev_overrun      (ev_overrun)
  );

  fhr_extract_decompress u_decompress (
    .clk         (clk),
    .rst_n       (rst_n),
    .prb_ready   (prb_ready),
    .prb_data    (prb_data),
    .prb_antenna (prb_antenna),
    .prb_number  (prb_number),
    .prb_buffer  (prb_buffer),
    .prb_take    (prb_take),
    .busy        (busy),
    .out_valid   (out_valid),
    .out_half    (out_half),
    .out_element (out_element),
    .out_antenna (out_antenna),
    .out_word    (out_word),
    .out_buffer  (out_buffer)
  );

endmodule
