// AXI4-Stream output of one antenna on clk_smp, one element a beat.
module fhr_extract_axis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,   // clk_core side in reset, seen on clk_smp
  // readout FIFO
  input  logic [129:0] fifo_data,
  input  logic         fifo_empty,
  output logic         fifo_read,
  // stream
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  localparam logic [1:0] KIND_WORD  = 2'b00;
  localparam logic [1:0] KIND_FIRST = 2'b01;
  localparam logic [10:0] LAST_ELEMENT = 11'd1271;

  logic        packet_open;
  logic        padding;
  logic [10:0] element;

  logic [1:0]  kind;
  logic        word_start;
  logic        output_free;
  logic        packet_start;
  logic        discard;
  logic        pad_start;
  logic        data_beat;
  logic        pad_beat;
  logic        beat;

  assign kind        = fifo_data[129:128];
  assign word_start  = (element[1:0] == 2'd0);
  assign output_free = !m_axis_tvalid || m_axis_tready;

  // A packet opens only on the first word of a symbol. An abandon tag or another first
  // word at a word boundary of an open packet, or a clk_core reset, pads the packet
  // with zero elements up to its last element.
  assign packet_start = !packet_open && !fifo_empty && kind == KIND_FIRST && !core_in_reset && output_free;
  assign discard      = !packet_open && !fifo_empty && kind != KIND_FIRST;
  assign pad_start    = packet_open && !padding &&
                        (core_in_reset || (!fifo_empty && word_start && kind != KIND_WORD));
  assign data_beat    = packet_start ||
                        (packet_open && !padding && !pad_start && !fifo_empty && output_free);
  assign pad_beat     = padding && output_free;
  assign beat         = data_beat || pad_beat;

  assign fifo_read = (data_beat && element[1:0] == 2'd3) || discard ||
                     (pad_start && !core_in_reset && kind != KIND_FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open   <= 1'b0;
      padding       <= 1'b0;
      element       <= '0;
      m_axis_tdata  <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (pad_start) begin
        padding <= 1'b1;
      end

      if (beat) begin
        m_axis_tdata  <= data_beat ? fifo_data[32 * element[1:0] +: 32] : 32'd0;
        m_axis_tlast  <= (element == LAST_ELEMENT);
        m_axis_tvalid <= 1'b1;
        if (element == LAST_ELEMENT) begin
          element     <= '0;
          packet_open <= 1'b0;
          padding     <= 1'b0;
        end else begin
          element     <= element + 11'd1;
          packet_open <= 1'b1;
        end
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
