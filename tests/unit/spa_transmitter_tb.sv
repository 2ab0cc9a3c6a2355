// Unit testbench of the transmitter and the eight lane output stages, decoded back to flits at the lane pins.
`timescale 1ps / 1ps

module spa_transmitter_tb;

  // CLOCKS AND DUT
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  always #370 core_clk = ~core_clk;
  always #500 tx_clk = ~tx_clk;

  logic         core_rst = 1'b1;
  logic         tx_rst = 1'b1;
  logic         slot_valid = 1'b0;
  logic [127:0] slot_data = '0;
  logic         slot_last = 1'b0;
  logic [2:0]   cmp_credit_count = '0;
  logic         rx_ack_valid = 1'b0;
  logic [6:0]   rx_ack = '0;
  logic         rx_retry_valid = 1'b0;
  logic [6:0]   rx_retry_seq = '0;
  logic         rx_init_valid = 1'b0;
  logic [6:0]   expected_seq = '0;
  logic         send_retry = 1'b0;
  logic         msg_room;
  logic         link_init;
  logic         link_active;
  logic         quiet;
  logic [7:0]   lane_take;
  logic [255:0] lane_word;
  logic [15:0]  lane_kind;
  logic [7:0]   lane_first;
  logic [6:0]   phase;
  logic [31:0]  tx_data [8];

  spa_transmitter u_tx (
    .core_clk, .core_rst, .slot_valid, .slot_data, .slot_last, .msg_room, .cmp_credit_count,
    .rx_ack_valid, .rx_ack, .rx_retry_valid, .rx_retry_seq, .rx_init_valid, .expected_seq, .send_retry,
    .cfg_cmp_credits (5'd0), .cfg_quiet_cycles (16'd100), .link_init, .link_active, .quiet,
    .tx_clk, .tx_rst, .lane_take, .lane_word, .lane_kind, .lane_first, .phase
  );

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    spa_lane_tx #(.LANE(lane)) u_lane_tx (
      .tx_clk, .tx_rst, .lane_take (lane_take[lane]), .lane_word (lane_word[32*lane +: 32]),
      .lane_kind (lane_kind[2*lane +: 2]), .lane_first (lane_first[lane]), .phase, .tx_data (tx_data[lane])
    );
  end

  // REFERENCE FUNCTIONS
  int errors = 0;

  function automatic logic [15:0] crc16(input logic [543:0] flit, input int bytes);
    logic [15:0] crc = 16'hFFFF;
    for (int n = 0; n < bytes; n++)
      for (int b = 7; b >= 0; b--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ flit[8*n + b]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  // LANE DECODER
  bit          lane_bits [8][$];
  logic [22:0] descrambler [8];
  bit          aligned = 0;
  int          block_in_schedule = 0;
  logic [7:0]  stream [$];

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  always @(posedge tx_clk) begin
    // A transmit reset drops the blocks on their way; the lanes start again with an EIEOS.
    if (tx_rst) begin
      for (int l = 0; l < 8; l++) lane_bits[l].delete();
      stream.delete();
      aligned = 0;
      block_in_schedule = 0;
    end
    else for (int l = 0; l < 8; l++)
      for (int k = 0; k < 32; k++)
        lane_bits[l].push_back(tx_data[l][k]);
    // Block alignment: the lanes start together with the 0,1 header of an EIEOS.
    while (!aligned && lane_bits[0].size() >= 2) begin
      if (lane_bits[0][0] == 0 && lane_bits[0][1] == 1) aligned = 1;
      else for (int l = 0; l < 8; l++) void'(lane_bits[l].pop_front());
    end
    while (aligned && lane_bits[7].size() >= 130) decode_block();
  end

  task automatic decode_block();
    logic [1:0]   header [8];   // {first bit, second bit}
    logic [127:0] payload [8];
    for (int l = 0; l < 8; l++) begin
      header[l][1] = lane_bits[l].pop_front();
      header[l][0] = lane_bits[l].pop_front();
      for (int k = 0; k < 128; k++) payload[l][k] = lane_bits[l].pop_front();
    end
    for (int l = 0; l < 8; l++) begin
      if (block_in_schedule == 0) check(header[l] == 2'b01 && payload[l] == {{64{1'b1}}, 64'd0}, "EIEOS expected");
      else if (block_in_schedule == 1) check(header[l] == 2'b01 && payload[l] == {16{8'hAA}}, "SKP expected");
      else check(header[l] == 2'b10, "data block expected");
    end
    if (block_in_schedule == 1) begin
      check(stream.size() == 0, "flit framing not at a flit boundary at SKP");
      stream.delete();
      for (int l = 0; l < 8; l++) descrambler[l] = 23'h1DBFBC + 23'(l);
    end
    if (block_in_schedule >= 2) begin
      for (int l = 0; l < 8; l++)
        for (int k = 0; k < 128; k++) begin
          payload[l][k] ^= descrambler[l][22];
          descrambler[l] = {descrambler[l][21:0], descrambler[l][22] ^ descrambler[l][20] ^ descrambler[l][15]
                            ^ descrambler[l][7] ^ descrambler[l][4] ^ descrambler[l][1]};
        end
      for (int word = 0; word < 4; word++)
        for (int l = 0; l < 8; l++)
          for (int b = 0; b < 4; b++) stream.push_back(payload[l][32*word + 8*b +: 8]);
      while (stream.size() >= 68) begin
        logic [543:0] flit;
        for (int n = 0; n < 68; n++) flit[8*n +: 8] = stream.pop_front();
        check_flit(flit);
      end
    end
    block_in_schedule = (block_in_schedule == 18) ? 0 : block_in_schedule + 1;
  endtask

  // FLIT CHECKER
  int           init_flits = 0;
  int           null_flits = 0;
  int           protocol_flits = 0;
  int           retry_flits = 0;
  int           restarts = 0;
  int           expect_restart = -1;
  int           next_new = 0;
  int           last_seq = -1;
  int           credits_seen = 0;
  int           data_due = 0;
  logic [511:0] sent_body [int];
  logic [127:0] expected_slots [$];
  logic [6:0]   retry_flit_seq;

  task automatic check_flit(input logic [543:0] flit);
    logic [1:0] kind = flit[1:0];
    logic [6:0] seq = flit[8:2];
    logic [15:0] crc = crc16(flit, 66);
    check(flit[543:528] == {crc[7:0], crc[15:8]}, "flit CRC");
    check(kind == 2'd3 || init_flits > 0, "first flit is not INIT");
    // The expected number moves from 0 to 5 just before the RETRY flit is asked for.
    if (kind == 2'd3 || retry_flits == 0) check(flit[15:9] == 7'd0 || (kind != 2'd3 && flit[15:9] == 7'd5), "acknowledge field");
    else check(flit[15:9] == 7'd5, "acknowledge field after the change");
    if (kind != 2'd1) check(flit[527:16] == '0 && (seq == 0 || kind == 2'd2), "non-PROTOCOL flit fields");
    case (kind)
      2'd3: begin
        check(null_flits + protocol_flits + retry_flits == 0, "INIT after leaving INIT");
        init_flits++;
      end
      2'd0: null_flits++;
      2'd2: begin
        retry_flits++;
        retry_flit_seq = seq;
        check(flit[15:9] == seq, "RETRY acknowledge");
      end
      default: begin
        if (protocol_flits == 0) check(flit[19:16] == 4'd5 && flit[43:36] == 8'd16, "first PROTOCOL flit lacks the CMP grant");
        protocol_flits++;
        if (last_seq >= 0 && int'(seq) != last_seq + 1) begin
          restarts++;
          check(int'(seq) == expect_restart, $sformatf("replay started at %0d, expected %0d", seq, expect_restart));
          expect_restart = -1;
        end
        last_seq = int'(seq);
        if (sent_body.exists(int'(seq))) check(sent_body[int'(seq)] == flit[527:16], "replayed flit differs");
        else begin
          check(int'(seq) == next_new, $sformatf("new flit number %0d, expected %0d", seq, next_new));
          sent_body[int'(seq)] = flit[527:16];
          next_new++;
          for (int k = 0; k < 4; k++) check_slot(flit[16 + 128*k +: 128]);
        end
      end
    endcase
  endtask

  task automatic check_slot(input logic [127:0] slot);
    if (data_due == 0 && slot[3:0] == 4'd0) return;
    if (data_due == 0 && slot[3:0] == 4'd5) begin
      check(slot[127:28] == '0 && slot[19:4] == '0, "CREDIT fields");
      credits_seen += int'(slot[27:20]);
      return;
    end
    check(expected_slots.size() > 0 && expected_slots[0] == slot, "slot stream");
    if (expected_slots.size() > 0) void'(expected_slots.pop_front());
    if (data_due > 0) data_due--;
    else if (slot[3:0] == 4'd2) data_due = 4;
  endtask

  // STIMULUS
  task automatic send_message(input logic [127:0] header, input int data_slots);
    @(negedge core_clk);
    while (!msg_room) @(negedge core_clk);
    for (int k = 0; k <= data_slots; k++) begin
      slot_valid = 1'b1;
      slot_data = (k == 0) ? header : {$urandom(), $urandom(), $urandom(), $urandom()};
      slot_last = (k == data_slots);
      expected_slots.push_back(slot_data);
      @(negedge core_clk);
    end
    slot_valid = 1'b0;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  task automatic acknowledge(input int seq);
    @(negedge core_clk);
    rx_ack = 7'(seq);
    pulse(rx_ack_valid);
  endtask

  int quiet_cycles = 0;
  always @(posedge core_clk) if (quiet) quiet_cycles++;

  initial begin
    repeat (8) @(negedge core_clk);
    core_rst = 1'b0;
    tx_rst = 1'b0;

    // Link initialisation
    wait (init_flits >= 4);
    check(link_init && !link_active, "link_init before a good INIT");
    pulse(rx_init_valid);
    repeat (3) @(negedge core_clk);
    check(!link_init && link_active, "link_init after a good INIT");
    wait (!quiet);
    wait (protocol_flits > 0);

    // Messages with a credit return among them
    for (int m = 0; m < 8; m++) begin
      send_message({70'd0, 46'(m * 3 + 1), 8'(m), (m % 3 == 1) ? 4'd2 : 4'd1}, (m % 3 == 1) ? 4 : 0);
      if (m == 3) begin
        cmp_credit_count = 3'd3;
        @(negedge core_clk);
        cmp_credit_count = 3'd0;
      end
    end
    wait (expected_slots.size() == 0);
    check(credits_seen == 19, $sformatf("CMP credits %0d, expected 19", credits_seen));

    // RETRY from flit 2 replays 2 onward
    expect_restart = 2;
    @(negedge core_clk);
    rx_retry_seq = 7'd2;
    pulse(rx_retry_valid);
    wait (restarts == 1 && last_seq == next_new - 1);
    acknowledge(next_new);

    // An unacknowledged flit is replayed by the timer
    send_message({70'd0, 46'd99, 8'd77, 4'd1}, 0);
    wait (expected_slots.size() == 0);
    expect_restart = next_new - 1;
    wait (restarts == 2);
    acknowledge(next_new);

    // A RETRY flit names the expected number
    expected_seq = 7'd5;
    pulse(send_retry);
    wait (retry_flits == 1);
    check(retry_flit_seq == 7'd5, "RETRY flit number");

    // Transmit reset alone: the numbering goes on after the restart
    @(negedge tx_clk);
    tx_rst = 1'b1;
    repeat (20) @(negedge tx_clk);
    tx_rst = 1'b0;
    send_message({70'd0, 46'd123, 8'd5, 4'd1}, 0);
    wait (expected_slots.size() == 0);
    acknowledge(next_new);
    repeat (1500) @(negedge core_clk);

    check(restarts == 2, $sformatf("%0d replays, expected 2", restarts));
    check(null_flits > 0, "no NULL flits");
    check(quiet_cycles == 100, $sformatf("quiet time %0d cycles", quiet_cycles));
    $display("flits: %0d INIT, %0d NULL, %0d PROTOCOL, %0d RETRY", init_flits, null_flits, protocol_flits, retry_flits);
    if (errors == 0) $display("PASS spa_transmitter_tb");
    else $error("FAIL spa_transmitter_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL spa_transmitter_tb: time-out");
    $finish;
  end

endmodule
