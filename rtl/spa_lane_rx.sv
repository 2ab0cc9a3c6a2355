// Lane receiver: block alignment, descrambling and the elastic buffer.
module spa_lane_rx #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        word_ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_marker,
  output logic        locked
);

  // INPUT REGISTER
  logic [31:0] rx_word;

  always_ff @(posedge rx_clk) begin
    rx_word <= rx_data;
  end

  // ALIGNMENT
  logic        data_valid;
  logic [31:0] data_scrambled;
  logic        data_first;
  logic        skp_end;
  logic        rx_locked;

  spa_block_align u_align (
    .clk        (rx_clk),
    .rst        (rx_rst),
    .rx_word    (rx_word),
    .data_valid (data_valid),
    .data_word  (data_scrambled),
    .data_first (data_first),
    .skp_end    (skp_end),
    .locked     (rx_locked)
  );

  // DESCRAMBLING
  logic [31:0] data_plain;

  spa_descrambler #(
    .LANE (LANE)
  ) u_descrambler (
    .clk      (rx_clk),
    .restart  (skp_end),
    .advance  (data_valid),
    .data_in  (data_scrambled),
    .data_out (data_plain)
  );

  // ELASTIC BUFFER
  // The receive path cannot stall, so a word that meets a closed or full
  // buffer is dropped and deskew finds the gap at the next marker.
  logic        buffer_wr_ready;
  logic        buffer_wr_open;
  logic        buffer_wr_peer_reset;
  logic        buffer_rd_valid;
  logic        buffer_rd_ready;
  logic [32:0] buffer_rd_data;
  logic        buffer_rd_open;
  logic        buffer_rd_peer_reset;

  spa_async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (3)
  ) u_elastic_buffer (
    .wr_clk        (rx_clk),
    .wr_rst        (rx_rst),
    .wr_valid      (data_valid),
    .wr_ready      (buffer_wr_ready),
    .wr_data       ({data_first, data_plain}),
    .wr_open       (buffer_wr_open),
    .wr_peer_reset (buffer_wr_peer_reset),
    .rd_clk        (core_clk),
    .rd_rst        (core_rst),
    .rd_valid      (buffer_rd_valid),
    .rd_ready      (buffer_rd_ready),
    .rd_data       (buffer_rd_data),
    .rd_open       (buffer_rd_open),
    .rd_peer_reset (buffer_rd_peer_reset)
  );

  // Status outputs of the buffer are not needed: its own ports already
  // close during either reset.
  logic unused_buffer_status;
  assign unused_buffer_status = ^{buffer_wr_ready, buffer_wr_open, buffer_wr_peer_reset,
                                  buffer_rd_open, buffer_rd_peer_reset};

  // OUTPUT REGISTER
  // The buffer is read through a register in the lane slot, so the crossing
  // ends here and the trip to deskew is a plain core_clk path.
  assign buffer_rd_ready = ~word_valid | word_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
    end
    else if (buffer_rd_ready) begin
      word_valid <= buffer_rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (buffer_rd_ready) begin
      {word_marker, word_data} <= buffer_rd_data;
    end
  end

  // LOCK STATUS
  // The lock flag is decoded from the aligner's state, so it is registered before it crosses:
  // the decode could glitch into the synchronizer's first stage.
  logic rx_locked_q;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_locked_q <= 1'b0;
    end
    else begin
      rx_locked_q <= rx_locked;
    end
  end

  spa_sync u_sync_locked (
    .clk (core_clk),
    .d   (rx_locked_q),
    .q   (locked)
  );

endmodule
