// Reads one antenna's finished buffer into its readout FIFO and clears it behind.
module fhr_extract_reader (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_in_reset,   // clk_smp side in reset, seen on clk_core
  input  logic                   start,          // buffers swap
  input  logic                   start_buffer,   // buffer that has just been written
  input  logic                   start_mute,
  input  logic                   abandon,        // window close
  // grid ports of the readout buffer
  output logic [1:0]             read_enable,
  output logic                   read_write,
  output logic [7:0]             read_address,
  input  logic [1:0][1:0][127:0] read_data,
  // readout FIFO
  input  logic                   fifo_full,
  output logic                   fifo_write,
  output logic [129:0]           fifo_data
);

  localparam logic [1:0] KIND_WORD    = 2'b00;
  localparam logic [1:0] KIND_FIRST   = 2'b01;
  localparam logic [1:0] KIND_ABANDON = 2'b10;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] CLEAR = 2'd2;

  localparam logic [8:0] WORDS = 9'd318;
  localparam logic [7:0] LAST_ADDRESS = 8'd158;

  logic [1:0]   state;
  logic [1:0]   phase;
  logic [8:0]   word;
  logic         buffer;
  logic         mute;
  logic         abandon_pending;
  logic         marker_pending;
  logic         pushed_last;
  logic [127:0] word_data;

  // PUSH
  // A push needs a free FIFO entry and a cycle without a push before it, because
  // wr_full takes one cycle to count a push.
  logic can_push;
  logic word_push;
  logic marker_push;

  assign can_push    = !fifo_full && !pushed_last && !smp_in_reset;
  assign word_push   = (state == READ) && (phase == 2'd3);
  assign marker_push = marker_pending && can_push && !word_push;

  assign fifo_write = word_push || marker_push;

  always_comb begin
    if (marker_push) begin
      fifo_data = {KIND_ABANDON, 128'd0};
    end else begin
      fifo_data[129:128] = (word == 9'd0) ? KIND_FIRST : KIND_WORD;
      fifo_data[127:0]   = mute ? 128'd0 : word_data;
    end
  end

  // SEQUENCE
  // Phase 0 decides, phase 1 reads, phase 2 clears the word and takes the read data,
  // phase 3 pushes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      phase           <= '0;
      word            <= '0;
      buffer          <= 1'b0;
      mute            <= 1'b0;
      abandon_pending <= 1'b0;
      marker_pending  <= 1'b0;
      pushed_last     <= 1'b0;
      read_enable     <= '0;
      read_write      <= 1'b0;
      read_address    <= '0;
    end else begin
      pushed_last <= fifo_write;

      if (start) begin
        // An unfinished readout at the swap has missed its window close
        state           <= READ;
        phase           <= '0;
        word            <= '0;
        buffer          <= start_buffer;
        mute            <= start_mute;
        abandon_pending <= 1'b0;
        marker_pending  <= !smp_in_reset && ((marker_pending && !marker_push) || (state == READ && (word != 9'd0 || word_push)));
        read_enable     <= '0;
        read_write      <= 1'b0;
      end else begin
        if (marker_push || smp_in_reset) begin
          marker_pending <= 1'b0;
        end
        if (abandon && state == READ) begin
          abandon_pending <= 1'b1;
        end

        case (state)
          READ: begin
            case (phase)
              2'd0: begin
                if (word == WORDS) begin
                  state <= IDLE;
                end else if (abandon_pending || abandon || smp_in_reset) begin
                  state           <= CLEAR;
                  abandon_pending <= 1'b0;
                  read_enable     <= 2'b11;
                  read_write      <= 1'b1;
                  read_address    <= word[8:1];
                  if (!smp_in_reset && word != 9'd0) begin
                    marker_pending <= 1'b1;
                  end
                end else if (can_push && !marker_pending) begin
                  phase                <= 2'd1;
                  read_enable[word[0]] <= 1'b1;
                  read_write           <= 1'b0;
                  read_address         <= word[8:1];
                end
              end
              2'd1: begin
                phase      <= 2'd2;
                read_write <= 1'b1;
              end
              2'd2: begin
                phase       <= 2'd3;
                read_enable <= '0;
                read_write  <= 1'b0;
              end
              default: begin
                phase <= 2'd0;
                word  <= word + 9'd1;
              end
            endcase
          end
          CLEAR: begin
            if (read_address == LAST_ADDRESS) begin
              state       <= IDLE;
              read_enable <= '0;
              read_write  <= 1'b0;
            end else begin
              read_address <= read_address + 8'd1;
            end
          end
          default: begin
            read_enable <= '0;
            read_write  <= 1'b0;
          end
        endcase
      end
    end
  end

  // Read data is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (state == READ && phase == 2'd2) begin
      case ({buffer, word[0]})
        2'b00:   word_data <= read_data[0][0];
        2'b01:   word_data <= read_data[0][1];
        2'b10:   word_data <= read_data[1][0];
        default: word_data <= read_data[1][1];
      endcase
    end
  end

endmodule
