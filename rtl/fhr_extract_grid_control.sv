// Zero sweep, buffer swap, window close and symbol mute for the grid.
module fhr_extract_grid_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sym_strobe,
  input  logic       win_open,
  input  logic [3:0] mute_request,
  output logic       sweep,
  output logic [7:0] sweep_address,
  output logic       grid_ready,
  output logic       swap,            // buffers swap at the end of this cycle
  output logic       write_buffer,    // 0: buffer A (banks 0, 1), 1: buffer B (banks 2, 3)
  output logic [3:0] mute_finished,   // mute of the buffer that is swapping to readout
  output logic       win_close,
  output logic       ev_symbol_muted
);

  // ZERO SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep         <= 1'b1;
      sweep_address <= '0;
      grid_ready    <= 1'b0;
    end else if (sweep) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep      <= 1'b0;
        grid_ready <= 1'b1;
      end
    end
  end

  // SWAP
  assign swap = sym_strobe && grid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
    end else if (swap) begin
      write_buffer <= !write_buffer;
    end
  end

  // WINDOW CLOSE
  logic win_open_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_open_last <= 1'b0;
    end else begin
      win_open_last <= win_open;
    end
  end

  assign win_close = win_open_last && !win_open;

  // MUTE
  // A request in the swap cycle still belongs to the buffer that is swapping out. A request in
  // the cycle after was formed against that buffer too, which has already gone to readout, so it
  // is dropped rather than applied to the new buffer.
  logic       swap_last;
  logic [3:0] mute;
  logic [3:0] mute_valid;
  logic [3:0] mute_new;
  logic [3:0] mute_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_last <= 1'b0;
    end else begin
      swap_last <= swap;
    end
  end

  assign mute_valid    = swap_last ? 4'b0000 : mute_request;
  assign mute_finished = mute | mute_valid;
  assign mute_new      = mute_valid & ~mute;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute <= '0;
    end else if (swap) begin
      mute <= '0;
    end else begin
      mute <= mute | mute_valid;
    end
  end

  // One counter pulse per muted antenna symbol, so requests that meet are queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute_count      <= '0;
      ev_symbol_muted <= 1'b0;
    end else begin
      mute_count      <= (mute_count & (mute_count - 4'd1)) | mute_new;
      ev_symbol_muted <= (mute_count != 4'd0);
    end
  end

endmodule
