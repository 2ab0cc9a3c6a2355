// Transmit link layer: flit choice, sequence numbers, replay buffer, acknowledge and retry, INIT and quiet time.
module spa_tx_link (
  input  logic         core_clk,
  input  logic         core_rst,

  // FROM THE RECEIVE PATH
  input  logic         rx_ack_valid,
  input  logic [6:0]   rx_ack,
  input  logic         rx_retry_valid,
  input  logic [6:0]   rx_retry_seq,
  input  logic         rx_init_valid,
  input  logic [6:0]   expected_seq,
  input  logic         send_retry,
  input  logic [15:0]  cfg_quiet_cycles,

  // LINK STATE
  output logic         link_init,
  output logic         link_active,
  output logic         quiet,
  output logic         leave_init,

  // PACKER
  input  logic         flit_ready,
  input  logic [511:0] flit_slots,
  input  logic [15:0]  flit_crc,
  output logic         close,

  // GEARBOX
  input  logic         flush,
  input  logic         flit_take,
  input  logic         flit_done,
  output logic         out_valid,
  output logic [543:0] out_flit,

  // LINK ERRORS
  output logic         replay_started
);

  localparam logic [1:0] KIND_NULL = 2'd0;
  localparam logic [1:0] KIND_PROTOCOL = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;
  // Flits chosen and not yet taken apart by the gearbox: the output register
  // and the gearbox hold three, so no stage ever has to stall.
  localparam logic [1:0] FLITS_IN_HAND = 2'd3;

  // RECEIVE INPUTS
  logic       ack_valid_q;
  logic [6:0] ack_q;
  logic       retry_valid_q;
  logic [6:0] retry_seq_q;
  logic       init_valid_q;
  logic [6:0] expected_q;
  logic       send_retry_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_valid_q <= 1'b0;
      retry_valid_q <= 1'b0;
      init_valid_q <= 1'b0;
      send_retry_q <= 1'b0;
    end
    else begin
      ack_valid_q <= rx_ack_valid;
      retry_valid_q <= rx_retry_valid;
      init_valid_q <= rx_init_valid;
      send_retry_q <= send_retry;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_q <= rx_ack;
    retry_seq_q <= rx_retry_seq;
    expected_q <= expected_seq;
  end

  // LINK INITIALISATION AND QUIET TIME
  logic [15:0] quiet_count;

  assign leave_init = link_init & init_valid_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_init <= 1'b1;
      link_active <= 1'b0;
      quiet_count <= '0;
      quiet <= 1'b0;
    end
    else if (leave_init) begin
      link_init <= 1'b0;
      link_active <= 1'b1;
      quiet_count <= cfg_quiet_cycles;
      quiet <= cfg_quiet_cycles != 16'd0;
    end
    else begin
      quiet <= quiet_count > 16'd1;
      if (quiet_count != 16'd0) begin
        quiet_count <= quiet_count - 16'd1;
      end
    end
  end

  // ACKNOWLEDGE AND RETRY
  logic [6:0] next_seq;
  logic [6:0] ack_seq;         // oldest unacknowledged
  logic [6:0] unacked;
  logic [6:0] ack_distance;
  logic [6:0] retry_distance;
  logic       ack_frees;
  logic       retry_accepted;
  logic       window_full;
  logic [9:0] replay_timer;
  logic       timer_expired;
  logic       replay_active;
  logic [6:0] replay_pointer;
  logic       retry_pending;

  assign unacked = next_seq - ack_seq;
  assign ack_distance = ack_q - ack_seq;
  assign retry_distance = retry_seq_q - ack_seq;
  assign ack_frees = ack_valid_q & ~link_init & (ack_distance != 7'd0) & (ack_distance <= unacked);
  assign retry_accepted = retry_valid_q & ~link_init & (retry_distance <= unacked);
  assign timer_expired = replay_timer == 10'd1023;

  // FLIT CHOICE
  // At most one flit every two cycles, so the replay SRAMs see a write of a
  // new flit and the read of the flit before it in different cycles.
  logic       choose_gap;
  logic [1:0] in_hand;
  logic       choose;
  logic       choose_retry;
  logic       choose_replay;
  logic       choose_new;
  logic [1:0] choose_kind;

  assign choose = ~flush & ~choose_gap & (in_hand != FLITS_IN_HAND);
  assign choose_retry = ~link_init & retry_pending;
  assign choose_replay = ~link_init & ~retry_pending & replay_active;
  assign choose_new = ~link_init & ~retry_pending & ~replay_active & flit_ready & ~window_full;
  assign close = choose & choose_new;

  always_comb begin
    if (link_init) begin
      choose_kind = KIND_INIT;
    end
    else if (choose_retry) begin
      choose_kind = KIND_RETRY;
    end
    else if (choose_replay | choose_new) begin
      choose_kind = KIND_PROTOCOL;
    end
    else begin
      choose_kind = KIND_NULL;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      choose_gap <= 1'b0;
      in_hand <= '0;
    end
    else if (flush) begin
      choose_gap <= 1'b0;
      in_hand <= '0;
    end
    else begin
      choose_gap <= choose;
      in_hand <= in_hand + 2'(choose) - 2'(flit_done);
    end
  end

  // SEQUENCE STATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      next_seq <= '0;
      ack_seq <= '0;
      window_full <= 1'b0;
      retry_pending <= 1'b0;
      replay_active <= 1'b0;
      replay_pointer <= '0;
      replay_timer <= '0;
      replay_started <= 1'b0;
    end
    else begin
      // The flag lags a cycle, which the gap after every choice covers.
      window_full <= next_seq + 7'd1 == ack_seq;

      if (close) begin
        next_seq <= next_seq + 7'd1;
      end

      if (retry_accepted) begin
        ack_seq <= retry_seq_q;
      end
      else if (ack_frees) begin
        ack_seq <= ack_q;
      end

      if (link_init) begin
        retry_pending <= 1'b0;
      end
      else if (send_retry_q) begin
        retry_pending <= 1'b1;
      end
      else if (choose & choose_retry) begin
        retry_pending <= 1'b0;
      end

      if (link_init) begin
        replay_active <= 1'b0;
      end
      else if (retry_accepted) begin
        replay_active <= retry_seq_q != next_seq;
        replay_pointer <= retry_seq_q;
      end
      else if (timer_expired) begin
        replay_active <= 1'b1;
        replay_pointer <= ack_seq;
      end
      else if (choose & choose_replay) begin
        replay_active <= replay_pointer + 7'd1 != next_seq;
        replay_pointer <= replay_pointer + 7'd1;
      end

      if (link_init | (unacked == 7'd0) | ack_frees | retry_accepted | timer_expired) begin
        replay_timer <= '0;
      end
      else begin
        replay_timer <= replay_timer + 10'd1;
      end

      // A RETRY and an expiry in one cycle start one replay.
      replay_started <= ~link_init & (retry_accepted | timer_expired);
    end
  end

  // REPLAY BUFFER
  // Word layout: slots [511:0], sequence number [518:512], slot CRC [534:519].
  // A new flit is written in the cycle it is chosen and read back in the
  // next, the same cycle in which a replayed flit is read.
  logic         read_valid;
  logic [1:0]   read_kind;
  logic [6:0]   read_address;
  logic         send_valid;
  logic [1:0]   send_kind;
  logic         sram_enable;
  logic [6:0]   sram_address;
  logic [575:0] sram_wdata;
  logic [575:0] sram_rdata;

  always_ff @(posedge core_clk) begin
    if (core_rst | flush) begin
      read_valid <= 1'b0;
      send_valid <= 1'b0;
    end
    else begin
      read_valid <= choose;
      send_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_kind <= choose_kind;
    read_address <= choose_new ? next_seq : replay_pointer;
    send_kind <= read_kind;
  end

  assign sram_enable = close | (read_valid & (read_kind == KIND_PROTOCOL));
  assign sram_address = close ? next_seq : read_address;
  assign sram_wdata = {41'd0, flit_crc, next_seq, flit_slots};

  for (genvar macro = 0; macro < 9; macro++) begin : gen_replay
    spa_sram_128x64 u_sram (
      .clk    (core_clk),
      .enable (sram_enable),
      .write  (close),
      .addr   (sram_address),
      .wdata  (sram_wdata[64 * macro +: 64]),
      .rdata  (sram_rdata[64 * macro +: 64])
    );
  end

  // HEADER AND CRC AT SEND
  // The slot CRC was taken with a zero start value, so the header with the
  // start value 0xFFFF is added here by linearity.
  logic         send_protocol;
  logic [6:0]   send_seq;
  logic [15:0]  send_header;
  logic [15:0]  header_crc;
  logic [15:0]  send_crc;

  assign send_protocol = send_kind == KIND_PROTOCOL;

  always_comb begin
    if (send_protocol) begin
      send_seq = sram_rdata[518:512];
    end
    else if (send_kind == KIND_RETRY) begin
      send_seq = expected_q;
    end
    else begin
      send_seq = '0;
    end
  end

  assign send_header = {expected_q, send_seq, send_kind};

  spa_tx_crc16 #(.DATA_BYTES(66)) u_crc_header (
    .crc_in  (16'hFFFF),
    .data    ({512'd0, send_header}),
    .crc_out (header_crc)
  );

  assign send_crc = header_crc ^ (sram_rdata[534:519] & {16{send_protocol}});

  always_ff @(posedge core_clk) begin
    if (core_rst | flush) begin
      out_valid <= 1'b0;
    end
    else if (send_valid) begin
      out_valid <= 1'b1;
    end
    else if (flit_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid) begin
      out_flit <= {send_crc[7:0], send_crc[15:8], sram_rdata[511:0] & {512{send_protocol}}, send_header};
    end
  end

endmodule
