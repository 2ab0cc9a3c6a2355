// Transmitter: flit packing, link layer and replay, gearbox, transmit FIFO and the lane schedule.
module spa_transmitter (
  input  logic         core_clk,
  input  logic         core_rst,

  // REQUEST ENGINE
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic         slot_last,
  output logic         msg_room,

  // RESPONSE BUFFERS
  input  logic [2:0]   cmp_credit_count,

  // RECEIVE PATH
  input  logic         rx_ack_valid,
  input  logic [6:0]   rx_ack,
  input  logic         rx_retry_valid,
  input  logic [6:0]   rx_retry_seq,
  input  logic         rx_init_valid,
  input  logic [6:0]   expected_seq,
  input  logic         send_retry,

  // CONFIGURATION AND STATUS
  input  logic [4:0]   cfg_cmp_credits,
  input  logic [15:0]  cfg_quiet_cycles,
  output logic         link_init,
  output logic         link_active,
  output logic         quiet,
  output logic         replay_started,

  // TRANSMIT CLOCK SIDE
  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic [7:0]   lane_take,
  output logic [255:0] lane_word,
  output logic [15:0]  lane_kind,
  output logic [7:0]   lane_first,
  output logic [6:0]   phase
);

  logic         leave_init;
  logic         close;
  logic         flit_ready;
  logic [511:0] flit_slots;
  logic [15:0]  flit_crc;
  logic         flush;
  logic         flit_valid;
  logic [543:0] flit;
  logic         flit_take;
  logic         flit_done;
  logic         wr_valid;
  logic         wr_ready;
  logic [255:0] wr_data;
  logic         wr_open;
  logic         wr_peer_reset;
  logic         rd_valid;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic         rd_open;
  logic         rd_peer_reset;

  // SLOTS INTO FLITS
  spa_tx_packer u_packer (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .slot_last        (slot_last),
    .msg_room         (msg_room),
    .link_init        (link_init),
    .leave_init       (leave_init),
    .cfg_cmp_credits  (cfg_cmp_credits),
    .cmp_credit_count (cmp_credit_count),
    .close            (close),
    .flit_ready       (flit_ready),
    .flit_slots       (flit_slots),
    .flit_crc         (flit_crc)
  );

  // LINK LAYER
  // While the FIFO is closed for a reset on either side, the flits on their
  // way are dropped and the gearbox starts again at a flit boundary.
  assign flush = ~wr_open | wr_peer_reset;

  spa_tx_link u_link (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack           (rx_ack),
    .rx_retry_valid   (rx_retry_valid),
    .rx_retry_seq     (rx_retry_seq),
    .rx_init_valid    (rx_init_valid),
    .expected_seq     (expected_seq),
    .send_retry       (send_retry),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .link_init        (link_init),
    .link_active      (link_active),
    .quiet            (quiet),
    .leave_init       (leave_init),
    .flit_ready       (flit_ready),
    .flit_slots       (flit_slots),
    .flit_crc         (flit_crc),
    .close            (close),
    .flush            (flush),
    .flit_take        (flit_take),
    .flit_done        (flit_done),
    .out_valid        (flit_valid),
    .out_flit         (flit),
    .replay_started   (replay_started)
  );

  // FLITS INTO WORDS
  spa_tx_gearbox u_gearbox (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .flush      (flush),
    .flit_valid (flit_valid),
    .flit       (flit),
    .flit_take  (flit_take),
    .flit_done  (flit_done),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready)
  );

  // TRANSMIT FIFO
  spa_async_fifo #(
    .WIDTH      (256),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk        (core_clk),
    .wr_rst        (core_rst),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_open       (wr_open),
    .wr_peer_reset (wr_peer_reset),
    .rd_clk        (tx_clk),
    .rd_rst        (tx_rst),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_open       (rd_open),
    .rd_peer_reset (rd_peer_reset)
  );

  // LANE SCHEDULE
  spa_tx_schedule u_schedule (
    .tx_clk        (tx_clk),
    .tx_rst        (tx_rst),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_open       (rd_open),
    .rd_peer_reset (rd_peer_reset),
    .lane_take     (lane_take),
    .lane_word     (lane_word),
    .lane_kind     (lane_kind),
    .lane_first    (lane_first),
    .phase         (phase)
  );

endmodule
