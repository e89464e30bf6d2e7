// Local extract: local sections decompressed into the antenna grids and played out on clk_smp.
module fhr_extract (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             clk_smp,
  input  logic             smp_rst_n,
  input  logic             scan_mode,
  // local section bytes, clk_core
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
  // symbol timing, clk_core
  input  logic             sym_strobe,
  input  logic             win_open,
  // grid streams, clk_smp
  output logic [3:0][31:0] m_axis_tdata,
  output logic [3:0]       m_axis_tvalid,
  output logic [3:0]       m_axis_tlast,
  input  logic [3:0]       m_axis_tready,
  // events and status, clk_core
  output logic             ev_section_late,
  output logic             ev_write_dropped,
  output logic             ev_symbol_muted,
  output logic             grid_ready,
  output logic             perf_prb_wait,     // a PRB waits at the decompressor input or is in it
  output logic             perf_prb_take      // the decompressor took a PRB
);

  localparam int FIFO_DEPTH = 4;

  // RESET VIEWS ACROSS DOMAINS
  // Both resets are synchronous levels in their own domain, so two flops are enough.
  // Minimum reset lengths cover the two-cycle delay.
  logic smp_rst_at_core_n;
  logic core_rst_at_smp_n;
  logic smp_in_reset;
  logic core_in_reset;

  fhr_sync #(.WIDTH(1)) u_smp_rst_sync (
    .clk (clk_core),
    .d   (smp_rst_n),
    .q   (smp_rst_at_core_n)
  );

  fhr_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (clk_smp),
    .d   (core_rst_n),
    .q   (core_rst_at_smp_n)
  );

  assign smp_in_reset  = !smp_rst_at_core_n;
  assign core_in_reset = !core_rst_at_smp_n;

  // GRID CONTROL
  logic       sweep;
  logic [7:0] sweep_address;
  logic       swap;
  logic       write_buffer;
  logic [3:0] mute_finished;
  logic       win_close;
  logic [3:0] mute_request;

  fhr_extract_grid_control u_grid_control (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .sym_strobe      (sym_strobe),
    .win_open        (win_open),
    .mute_request    (mute_request),
    .sweep           (sweep),
    .sweep_address   (sweep_address),
    .grid_ready      (grid_ready),
    .swap            (swap),
    .write_buffer    (write_buffer),
    .mute_finished   (mute_finished),
    .win_close       (win_close),
    .ev_symbol_muted (ev_symbol_muted)
  );

  // PRB ALIGNER
  logic         prb_take;
  logic         prb_ready;
  logic         decompress_busy;
  logic [223:0] prb_data;
  logic [1:0]   prb_antenna;
  logic [6:0]   prb_number;
  logic         prb_buffer;
  logic         ev_overrun;

  fhr_extract_prb_align u_prb_align (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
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

  // DECOMPRESSOR
  logic             half_valid;
  logic             half_second;
  logic [5:0][31:0] half_element;
  logic [1:0]       half_antenna;
  logic [8:0]       half_word;
  logic             half_buffer;

  fhr_extract_decompress u_decompress (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .prb_ready   (prb_ready),
    .prb_data    (prb_data),
    .prb_antenna (prb_antenna),
    .prb_number  (prb_number),
    .prb_buffer  (prb_buffer),
    .prb_take    (prb_take),
    .busy        (decompress_busy),
    .out_valid   (half_valid),
    .out_half    (half_second),
    .out_element (half_element),
    .out_antenna (half_antenna),
    .out_word    (half_word),
    .out_buffer  (half_buffer)
  );

  // GRID WRITE
  logic [1:0]        write_enable;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] write_data;
  logic [1:0]        write_antenna;
  logic              write_buffer_tag;
  logic              write_last;

  fhr_extract_grid_write u_grid_write (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .in_valid         (half_valid),
    .in_half          (half_second),
    .in_element       (half_element),
    .in_antenna       (half_antenna),
    .in_word          (half_word),
    .in_buffer        (half_buffer),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_antenna    (write_antenna),
    .write_buffer_tag (write_buffer_tag),
    .write_last       (write_last)
  );

  // A write tagged with the other buffer would land after its swap, so it is dropped.
  logic write_current;

  assign write_current = (write_buffer_tag == write_buffer);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ev_write_dropped <= 1'b0;
    end else begin
      ev_write_dropped <= (write_last && !write_current) || ev_overrun;
    end
  end

  // Only the write buffer sees write data, so the readout buffer clears to zero
  logic [1:0][1:0][127:0] buffer_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer_data
    for (genvar k = 0; k < 2; k++) begin : g_bank_data
      assign buffer_data[b][k] = (grid_ready && write_buffer == 1'(b)) ? write_data[k] : 128'd0;
    end
  end

  // ANTENNAS
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [1:0]             antenna_write;
    logic [1:0]             read_enable;
    logic                   read_write;
    logic [7:0]             read_address;
    logic [1:0][1:0][127:0] read_data;
    logic                   fifo_full;
    logic                   fifo_write;
    logic [129:0]           fifo_write_data;
    logic                   fifo_read;
    logic [129:0]           fifo_read_data;
    logic                   fifo_empty;

    assign antenna_write = write_enable & {2{write_antenna == 2'(a) && write_current}};

    fhr_extract_grid u_grid (
      .clk           (clk_core),
      .sweep         (sweep),
      .sweep_address (sweep_address),
      .write_buffer  (write_buffer),
      .write_enable  (antenna_write),
      .write_address (write_address),
      .write_data    (buffer_data),
      .read_enable   (read_enable),
      .read_write    (read_write),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    fhr_extract_reader u_reader (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .smp_in_reset (smp_in_reset),
      .start        (swap),
      .start_buffer (write_buffer),
      .start_mute   (mute_finished[a]),
      .abandon      (win_close),
      .read_enable  (read_enable),
      .read_write   (read_write),
      .read_address (read_address),
      .read_data    (read_data),
      .fifo_full    (fifo_full),
      .fifo_write   (fifo_write),
      .fifo_data    (fifo_write_data)
    );

    fhr_async_fifo #(.WIDTH(130), .DEPTH(FIFO_DEPTH)) u_fifo (
      .scan_mode (scan_mode),
      .wr_clk    (clk_core),
      .wr_rst_n  (core_rst_n),
      .wr_en     (fifo_write),
      .wr_data   (fifo_write_data),
      .wr_full   (fifo_full),
      .wr_level  (),
      .rd_clk    (clk_smp),
      .rd_rst_n  (smp_rst_n),
      .rd_en     (fifo_read),
      .rd_data   (fifo_read_data),
      .rd_empty  (fifo_empty),
      .rd_level  ()
    );

    fhr_extract_axis u_axis (
      .clk           (clk_smp),
      .rst_n         (smp_rst_n),
      .core_in_reset (core_in_reset),
      .fifo_data     (fifo_read_data),
      .fifo_empty    (fifo_empty),
      .fifo_read     (fifo_read),
      .m_axis_tdata  (m_axis_tdata[a]),
      .m_axis_tvalid (m_axis_tvalid[a]),
      .m_axis_tlast  (m_axis_tlast[a]),
      .m_axis_tready (m_axis_tready[a])
    );
  end

  // THROUGHPUT COUNTS
  // A PRB counts as waiting from its arrival at the decompressor input until its second half
  // leaves, so the count measures capacity (two cycles a PRB) and not the aligner's supply.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      perf_prb_wait <= 1'b0;
      perf_prb_take <= 1'b0;
    end else begin
      perf_prb_wait <= prb_ready | decompress_busy;
      perf_prb_take <= prb_take;
    end
  end

endmodule
