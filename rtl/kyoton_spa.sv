// CXL.mem speed adapter between the emulated host stream and an x8 link to a memory expander.
module kyoton_spa #(
  parameter int TRACKER_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         emu_clk,
  input  logic         emu_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,

  // RECEIVE LANES
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,
  input  logic [31:0]  rx_data4,
  input  logic [31:0]  rx_data5,
  input  logic [31:0]  rx_data6,
  input  logic [31:0]  rx_data7,

  // TRANSMIT LANES
  output logic [31:0]  tx_data0,
  output logic [31:0]  tx_data1,
  output logic [31:0]  tx_data2,
  output logic [31:0]  tx_data3,
  output logic [31:0]  tx_data4,
  output logic [31:0]  tx_data5,
  output logic [31:0]  tx_data6,
  output logic [31:0]  tx_data7,

  // HOST REQUESTS
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_sop,
  input  logic [255:0] host_req_data,

  // HOST RESPONSES
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic         host_rsp_sop,
  output logic [15:0]  host_rsp_hdr,
  output logic [255:0] host_rsp_data,

  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LANE PORTS AS ARRAYS
  logic [7:0]       rx_clk_pin;
  logic [7:0]       rx_rst_n_pin;
  logic [31:0]      rx_data_pin [8];
  logic [31:0]      tx_data_lane [8];

  assign rx_clk_pin = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n_pin = {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data_pin[0] = rx_data0;
  assign rx_data_pin[1] = rx_data1;
  assign rx_data_pin[2] = rx_data2;
  assign rx_data_pin[3] = rx_data3;
  assign rx_data_pin[4] = rx_data4;
  assign rx_data_pin[5] = rx_data5;
  assign rx_data_pin[6] = rx_data6;
  assign rx_data_pin[7] = rx_data7;
  assign tx_data0 = tx_data_lane[0];
  assign tx_data1 = tx_data_lane[1];
  assign tx_data2 = tx_data_lane[2];
  assign tx_data3 = tx_data_lane[3];
  assign tx_data4 = tx_data_lane[4];
  assign tx_data5 = tx_data_lane[5];
  assign tx_data6 = tx_data_lane[6];
  assign tx_data7 = tx_data_lane[7];

  // Scan chains are stitched into the netlist after placement, which then drives scan_out and reads scan_en and scan_in.
  assign scan_out = 16'h0000;

  // CLOCK ROOTS
  logic core_clock;
  logic emu_clock;
  logic tx_clock;

  spa_clock_mux u_clk_mux_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  spa_clock_mux u_clk_mux_emu (
    .func_clk  (emu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (emu_clock)
  );

  spa_clock_mux u_clk_mux_tx (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic emu_rst;
  logic tx_rst;

  spa_reset_sync u_rst_sync_core (
    .clk       (core_clock),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  spa_reset_sync u_rst_sync_emu (
    .clk       (emu_clock),
    .rst_n_pin (emu_rst_n),
    .rst       (emu_rst)
  );

  spa_reset_sync u_rst_sync_tx (
    .clk       (tx_clock),
    .rst_n_pin (tx_rst_n),
    .rst       (tx_rst)
  );

  // LANE SLOTS
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready;
  logic [255:0] lane_data;
  logic [7:0]   lane_marker;
  logic [7:0]   lane_locked;

  logic [7:0]   tx_lane_take;
  logic [255:0] tx_lane_word;
  logic [15:0]  tx_lane_kind;
  logic [7:0]   tx_lane_first;
  logic [6:0]   tx_phase;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic rx_clock;
    logic rx_rst;

    spa_clock_mux u_clk_mux_rx (
      .func_clk  (rx_clk_pin[lane]),
      .scan_clk  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clock)
    );

    spa_reset_sync u_rst_sync_rx (
      .clk       (rx_clock),
      .rst_n_pin (rx_rst_n_pin[lane]),
      .rst       (rx_rst)
    );

    spa_lane_rx #(
      .LANE (lane)
    ) u_lane_rx (
      .rx_clk      (rx_clock),
      .rx_rst      (rx_rst),
      .rx_data     (rx_data_pin[lane]),
      .core_clk    (core_clock),
      .core_rst    (core_rst),
      .word_ready  (lane_ready[lane]),
      .word_valid  (lane_valid[lane]),
      .word_data   (lane_data[32*lane +: 32]),
      .word_marker (lane_marker[lane]),
      .locked      (lane_locked[lane])
    );

    spa_lane_tx #(
      .LANE (lane)
    ) u_lane_tx (
      .tx_clk     (tx_clock),
      .tx_rst     (tx_rst),
      .lane_take  (tx_lane_take[lane]),
      .lane_word  (tx_lane_word[32*lane +: 32]),
      .lane_kind  (tx_lane_kind[2*lane +: 2]),
      .lane_first (tx_lane_first[lane]),
      .phase      (tx_phase),
      .tx_data    (tx_data_lane[lane])
    );
  end

  // DESKEW AND FLIT UNIT
  logic         link_init;
  logic         link_active;
  logic         quiet;
  logic         flit_valid;
  logic [511:0] flit_slots;
  logic         rx_ack_valid;
  logic [6:0]   rx_ack;
  logic         rx_retry_valid;
  logic [6:0]   rx_retry_seq;
  logic         rx_init_valid;
  logic [6:0]   expected_seq;
  logic         send_retry;
  logic         in_sync;
  logic         crc_failed;

  spa_deskew u_deskew (
    .core_clk       (core_clock),
    .core_rst       (core_rst),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_marker    (lane_marker),
    .lane_locked    (lane_locked),
    .link_init      (link_init),
    .lane_ready     (lane_ready),
    .flit_valid     (flit_valid),
    .flit_slots     (flit_slots),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack         (rx_ack),
    .rx_retry_valid (rx_retry_valid),
    .rx_retry_seq   (rx_retry_seq),
    .rx_init_valid  (rx_init_valid),
    .expected_seq   (expected_seq),
    .send_retry     (send_retry),
    .in_sync        (in_sync),
    .crc_failed     (crc_failed)
  );

  // TRANSMITTER
  logic         slot_valid;
  logic [127:0] slot_data;
  logic         slot_last;
  logic         msg_room;
  logic [2:0]   cmp_credit_count;
  logic [15:0]  cfg_quiet_cycles;
  logic [4:0]   cfg_cmp_credits;
  logic         replay_started;

  spa_transmitter u_tx (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .slot_last        (slot_last),
    .msg_room         (msg_room),
    .cmp_credit_count (cmp_credit_count),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack           (rx_ack),
    .rx_retry_valid   (rx_retry_valid),
    .rx_retry_seq     (rx_retry_seq),
    .rx_init_valid    (rx_init_valid),
    .expected_seq     (expected_seq),
    .send_retry       (send_retry),
    .cfg_cmp_credits  (cfg_cmp_credits),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .link_init        (link_init),
    .link_active      (link_active),
    .quiet            (quiet),
    .replay_started   (replay_started),
    .tx_clk           (tx_clock),
    .tx_rst           (tx_rst),
    .lane_take        (tx_lane_take),
    .lane_word        (tx_lane_word),
    .lane_kind        (tx_lane_kind),
    .lane_first       (tx_lane_first),
    .phase            (tx_phase)
  );

  // REQUEST ENGINE
  logic         req_valid;
  logic         req_ready;
  logic         req_sop;
  logic [255:0] req_data;
  logic         req_flush;
  logic         credit_valid;
  logic [8:0]   credit_req;
  logic [8:0]   credit_rwd;
  logic         retire_valid;
  logic [7:0]   retire_tag;
  logic [7:0]   lookup_tag;
  logic         lookup_valid;
  logic [7:0]   lookup_host_tag;
  logic         lookup_is_write;
  logic         engine_idle;

  spa_request_engine #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_engine (
    .core_clk        (core_clock),
    .core_rst        (core_rst),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_sop         (req_sop),
    .req_data        (req_data),
    .req_flush       (req_flush),
    .msg_room        (msg_room),
    .quiet           (quiet),
    .link_init       (link_init),
    .credit_valid    (credit_valid),
    .credit_req      (credit_req),
    .credit_rwd      (credit_rwd),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .lookup_tag      (lookup_tag),
    .lookup_valid    (lookup_valid),
    .lookup_host_tag (lookup_host_tag),
    .lookup_is_write (lookup_is_write),
    .slot_valid      (slot_valid),
    .slot_data       (slot_data),
    .slot_last       (slot_last),
    .engine_idle     (engine_idle)
  );

  // RESPONSE BUFFERS
  logic         rsp_valid;
  logic         rsp_ready;
  logic         rsp_sop;
  logic [15:0]  rsp_hdr;
  logic [255:0] rsp_data;
  logic         drop_responses;
  logic         response_idle;
  logic         protocol_error;

  spa_response u_response (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .flit_valid       (flit_valid),
    .flit_slots       (flit_slots),
    .quiet            (quiet),
    .link_init        (link_init),
    .drop_responses   (drop_responses),
    .cfg_cmp_credits  (cfg_cmp_credits),
    .lookup_tag       (lookup_tag),
    .lookup_valid     (lookup_valid),
    .lookup_host_tag  (lookup_host_tag),
    .lookup_is_write  (lookup_is_write),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .credit_valid     (credit_valid),
    .credit_req       (credit_req),
    .credit_rwd       (credit_rwd),
    .cmp_credit_count (cmp_credit_count),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_sop          (rsp_sop),
    .rsp_hdr          (rsp_hdr),
    .rsp_data         (rsp_data),
    .response_idle    (response_idle),
    .protocol_error   (protocol_error)
  );

  // HOST INTERFACE AND CONFIGURATION
  spa_host_if u_host (
    .emu_clk          (emu_clock),
    .emu_rst          (emu_rst),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_sop     (host_req_sop),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_sop     (host_rsp_sop),
    .host_rsp_hdr     (host_rsp_hdr),
    .host_rsp_data    (host_rsp_data),
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_sop          (req_sop),
    .req_data         (req_data),
    .req_flush        (req_flush),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_sop          (rsp_sop),
    .rsp_hdr          (rsp_hdr),
    .rsp_data         (rsp_data),
    .drop_responses   (drop_responses),
    .engine_idle      (engine_idle),
    .response_idle    (response_idle),
    .lane_locked      (lane_locked),
    .in_sync          (in_sync),
    .link_active      (link_active),
    .quiet            (quiet),
    .protocol_error   (protocol_error),
    .crc_failed       (crc_failed),
    .replay_started   (replay_started),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .cfg_cmp_credits  (cfg_cmp_credits)
  );

endmodule
