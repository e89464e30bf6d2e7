// Lane partition carrying the five PCS lane slots of one physical lane each way.
module fhr_lane #(
  parameter int FIFO_DEPTH = 4              // receive elastic FIFO, per PCS lane
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [79:0] rx_data,
  output logic [79:0] tx_data,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [65:0] rxb_data,
  output logic [4:0]  rxb_lane,
  output logic        rxb_mark,
  output logic        rxb_valid,
  input  logic [65:0] txb_data,
  input  logic [2:0]  txb_slot,
  input  logic        txb_valid,
  output logic [19:0] txb_level,
  output logic        txb_ready,
  input  logic        txb_start,
  output logic        txs_underflow,
  output logic [4:0]  rxs_block_lock,
  output logic [4:0]  rxs_am_lock,
  output logic [24:0] rxs_lane_id,
  output logic [4:0]  rxs_bip_error,
  input  logic [13:0] cfg_am_interval,
  input  logic [1:0]  cfg_lane_index,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // The transmit FIFOs hold the rate adapter's fill target plus the north-marker
  // reserve and one south marker round, so their depth does not follow FIFO_DEPTH.
  localparam int TX_FIFO_DEPTH = 6;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // RECEIVE RESET AND INPUT REGISTER
  logic        rx_rst_sync_n;
  logic        rx_reset;
  logic [79:0] rx_word;

  fhr_reset_sync #(.ASSERT_AT_ONCE(1'b1)) u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_rst_sync_n)
  );

  assign rx_reset = !rx_rst_sync_n;

  always_ff @(posedge rx_clk) begin
    rx_word <= rx_data;
  end

  // RECEIVE SLOTS
  logic [4:0]  rx_write;
  logic [71:0] rx_entry [5];
  logic [4:0]  rx_block_lock;
  logic [4:0]  rx_am_lock;
  logic [24:0] rx_lane_id;
  logic [4:0]  rx_bip_toggle;
  logic [4:0]  rx_empty;
  logic [4:0]  rx_read;
  logic [71:0] rx_head [5];

  for (genvar s = 0; s < 5; s++) begin : g_rx
    logic [15:0] slot_word;

    for (genvar j = 0; j < 16; j++) begin : g_bit
      assign slot_word[j] = rx_word[5 * j + s];
    end

    fhr_lane_rx_slot u_slot (
      .clk             (rx_clk),
      .reset           (rx_reset),
      .word            (slot_word),
      .cfg_am_interval (cfg_am_interval),
      .fifo_write      (rx_write[s]),
      .fifo_data       (rx_entry[s]),
      .block_lock      (rx_block_lock[s]),
      .am_lock         (rx_am_lock[s]),
      .lane            (rx_lane_id[5 * s +: 5]),
      .bip_toggle      (rx_bip_toggle[s])
    );

    fhr_async_fifo #(.WIDTH(72), .DEPTH(FIFO_DEPTH)) u_fifo (
      .scan_mode (scan_mode),
      .wr_clk    (rx_clk),
      .wr_rst_n  (rx_rst_sync_n),
      .wr_en     (rx_write[s]),
      .wr_data   (rx_entry[s]),
      .wr_full   (),
      .wr_level  (),
      .rd_clk    (clk_core),
      .rd_rst_n  (core_rst_n),
      .rd_en     (rx_read[s]),
      .rd_data   (rx_head[s]),
      .rd_empty  (rx_empty[s]),
      .rd_level  ()
    );
  end

  // RECEIVE BLOCK STREAM AND STATUS
  fhr_lane_rx_arbiter u_rx_arbiter (
    .clk        (clk_core),
    .reset      (!core_rst_n),
    .fifo_empty (rx_empty),
    .fifo_data  (rx_head),
    .fifo_read  (rx_read),
    .rxb_data   (rxb_data),
    .rxb_lane   (rxb_lane),
    .rxb_mark   (rxb_mark),
    .rxb_valid  (rxb_valid)
  );

  fhr_lane_status u_status (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .rx_rst_sync_n  (rx_rst_sync_n),
    .scan_mode      (scan_mode),
    .block_lock     (rx_block_lock),
    .am_lock        (rx_am_lock),
    .lane_id        (rx_lane_id),
    .bip_toggle     (rx_bip_toggle),
    .rxs_block_lock (rxs_block_lock),
    .rxs_am_lock    (rxs_am_lock),
    .rxs_lane_id    (rxs_lane_id),
    .rxs_bip_error  (rxs_bip_error)
  );

  // TRANSMIT BLOCK INPUT
  logic [65:0] txb_data_q;
  logic [2:0]  txb_slot_q;
  logic        txb_valid_q;
  logic        tx_rst_core_n;
  logic        tx_ready_early;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      txb_valid_q <= 1'b0;
    end else begin
      txb_valid_q <= txb_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    txb_data_q <= txb_data;
    txb_slot_q <= txb_slot;
  end

  // Ready rises one cycle after the FIFOs' own view of the transmit reset, which can
  // resolve a cycle later than this synchronizer.
  fhr_reset_sync u_tx_reset_core (
    .clk        (clk_core),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tx_rst_core_n)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !tx_rst_core_n) begin
      tx_ready_early <= 1'b0;
      txb_ready      <= 1'b0;
    end else begin
      tx_ready_early <= 1'b1;
      txb_ready      <= tx_ready_early;
    end
  end

  // TRANSMIT START
  logic       tx_reset;
  logic       tx_reset_last;
  logic       rephase;
  logic       started;
  logic [2:0] start_age;

  assign tx_reset = !tx_rst_n;

  always_ff @(posedge tx_clk) begin
    tx_reset_last <= tx_reset;
  end

  // The gearboxes hold the new block phase through the reset and the first edge after it
  assign rephase = tx_reset || tx_reset_last;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      started   <= 1'b0;
      start_age <= '0;
    end else begin
      started <= started || txb_start;
      if (started && start_age != 3'd4) begin
        start_age <= start_age + 3'd1;
      end
    end
  end

  // TRANSMIT SLOTS
  logic [15:0] tx_word [5];
  logic [4:0]  tx_underflow;

  for (genvar s = 0; s < 5; s++) begin : g_tx
    logic [65:0] head;
    logic        empty;
    logic        read;

    fhr_async_fifo #(.WIDTH(66), .DEPTH(TX_FIFO_DEPTH)) u_fifo (
      .scan_mode (scan_mode),
      .wr_clk    (clk_core),
      .wr_rst_n  (core_rst_n),
      .wr_en     (txb_valid_q && txb_slot_q == 3'(s)),
      .wr_data   (txb_data_q),
      .wr_full   (),
      .wr_level  (txb_level[4 * s +: 4]),
      .rd_clk    (tx_clk),
      .rd_rst_n  (tx_rst_n),
      .rd_en     (read),
      .rd_data   (head),
      .rd_empty  (empty),
      .rd_level  ()
    );

    fhr_lane_tx_slot #(.SLOT(s)) u_slot (
      .clk             (tx_clk),
      .reset           (tx_reset),
      .rephase         (rephase),
      .started         (started),
      .start_age       (start_age),
      .cfg_lane_index  (cfg_lane_index),
      .cfg_am_interval (cfg_am_interval),
      .fifo_data       (head),
      .fifo_empty      (empty),
      .fifo_read       (read),
      .word            (tx_word[s]),
      .underflow       (tx_underflow[s])
    );
  end

  // TRANSMIT OUTPUT
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      txs_underflow <= 1'b0;
    end else begin
      txs_underflow <= |tx_underflow;
    end
  end

  // Zeros while the gearboxes hold their phase, so the lane is defined from the first edge in reset
  always_ff @(posedge tx_clk) begin
    if (rephase) begin
      tx_data <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        for (int s = 0; s < 5; s++) begin
          tx_data[5 * j + s] <= tx_word[s][j];
        end
      end
    end
  end

endmodule
