// Receive path from the lane pins to the deskewed word: latency, payload and flit checks.
`timescale 1ps/10fs

module rx_latency_tb;

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime RX_PERIOD = 1000.0;
  localparam int LIMIT_CYCLES = 12;
  localparam int SCHEDULE_BYTES = 2176;
  localparam int SCHEDULE_WORDS = 68;
  localparam int SCHEDULES = 10;
  localparam int SCHEDULE_CYCLES = 106;     // core cycles of one schedule, rounded up
  localparam logic [129:0] BLOCK_EIEOS = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 2'b10};
  localparam logic [129:0] BLOCK_SKP = {{16{8'hAA}}, 2'b10};

  // CLOCKS AND RESETS
  logic       core_clk = 1'b0;
  logic       core_rst = 1'b1;
  logic [7:0] rx_clk = '0;
  logic [7:0] rx_rst = '1;
  logic       rx_run = 1'b0;
  realtime    rx_phase [8];

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_clock
    initial begin
      forever begin
        wait (rx_run);
        // verilator lint_off ZERODLY
        #(rx_phase[lane]);
        // verilator lint_on ZERODLY
        while (rx_run) begin
          rx_clk[lane] = 1'b1;
          #(RX_PERIOD / 2);
          rx_clk[lane] = 1'b0;
          #(RX_PERIOD / 2);
        end
      end
    end
  end

  // DESIGN
  logic [31:0]  rx_data [8];
  logic [7:0]   lane_valid;
  logic [255:0] lane_data;
  logic [7:0]   lane_marker;
  logic [7:0]   lane_locked;
  logic [7:0]   lane_ready;
  logic         link_init = 1'b1;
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

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    spa_lane_rx #(
      .LANE (lane)
    ) u_lane_rx (
      .rx_clk      (rx_clk[lane]),
      .rx_rst      (rx_rst[lane]),
      .rx_data     (rx_data[lane]),
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .word_ready  (lane_ready[lane]),
      .word_valid  (lane_valid[lane]),
      .word_data   (lane_data[32*lane +: 32]),
      .word_marker (lane_marker[lane]),
      .locked      (lane_locked[lane])
    );
  end

  spa_deskew u_deskew (
    .core_clk       (core_clk),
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
    .in_sync        (in_sync)
  );

  // FLIT STREAM
  // Schedule 0 carries INIT flits, later schedules number PROTOCOL flits from 0.
  logic [7:0] stream [SCHEDULES][SCHEDULE_BYTES];
  int         corrupt_schedule;
  int         corrupt_flit;

  function automatic logic [15:0] crc16(logic [7:0] bytes [68], int length);
    logic [15:0] crc = 16'hFFFF;
    for (int index = 0; index < length; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        logic feedback = crc[15] ^ bytes[index][bit_index];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0);
      end
    end
    return crc;
  endfunction

  function automatic void build_stream();
    logic [7:0]  bytes [68];
    logic [15:0] header;
    logic [15:0] crc;
    for (int schedule = 0; schedule < SCHEDULES; schedule++) begin
      for (int flit = 0; flit < 32; flit++) begin
        if (schedule == 0) begin
          header = 16'd3;
        end
        else begin
          header = {7'(schedule), 7'(32 * (schedule - 1) + flit), 2'd1};
        end
        bytes[0] = header[7:0];
        bytes[1] = header[15:8];
        for (int index = 2; index < 66; index++) begin
          bytes[index] = (schedule == 0) ? 8'h00 : 8'($urandom);
        end
        crc = crc16(bytes, 66);
        bytes[66] = crc[15:8];
        bytes[67] = crc[7:0];
        if ((schedule == corrupt_schedule) && (flit == corrupt_flit)) begin
          bytes[20] ^= 8'h08;
        end
        for (int index = 0; index < 68; index++) begin
          stream[schedule][68 * flit + index] = bytes[index];
        end
      end
    end
  endfunction

  function automatic logic [31:0] lane_word(int lane, int schedule, int word);
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      value[8*index +: 8] = stream[schedule][32 * word + 4 * lane + index];
    end
    return value;
  endfunction

  function automatic logic [511:0] protocol_slots(int position);
    logic [511:0] value;
    for (int index = 0; index < 64; index++) begin
      value[8*index +: 8] = stream[1 + position / 32][68 * (position % 32) + 2 + index];
    end
    return value;
  endfunction

  function automatic logic [255:0] deskewed_word(int schedule, int word);
    logic [255:0] value;
    for (int index = 0; index < 32; index++) begin
      value[8*index +: 8] = stream[schedule][32 * word + index];
    end
    return value;
  endfunction

  // LANE ENCODERS
  // Each lane serializes lead bits, then EIEOS, one or two SKP blocks and
  // 17 scrambled data blocks per schedule, bit 0 first.
  logic [255:0] bits [8];
  int           bit_count [8];
  longint       bit_total [8];
  int           lead_bits [8];
  int           schedule_of [8];
  int           block_of [8];
  logic [22:0]  lfsr [8];
  int           pin_word [8][$];         // rx word holding the last bit of each data word
  realtime      capture_time [8][$];     // edge that captured each rx word
  logic         double_skp;              // some lanes send two SKP blocks

  function automatic void append(int lane, logic [129:0] value, int width);
    bits[lane] |= (256'(value) & ((256'h1 << width) - 1)) << bit_count[lane];
    bit_count[lane] += width;
    bit_total[lane] += longint'(width);
  endfunction

  function automatic int skp_blocks(int lane, int schedule);
    logic pair;
    if (!double_skp || (schedule == 0)) begin
      return 1;
    end
    pair = (lane == 2) || (lane == 6);
    return ((schedule % 2 == 1) == pair) ? 2 : 1;
  endfunction

  // Block number within the schedule: 0 is the EIEOS, then the SKP blocks,
  // then 17 data blocks.
  function automatic void append_block(int lane);
    int schedule = schedule_of[lane];
    int skp = skp_blocks(lane, schedule);
    int block = block_of[lane];
    logic [127:0] payload;
    logic [31:0]  word;
    if (block == 0) begin
      append(lane, BLOCK_EIEOS, 130);
    end
    else if (block <= skp) begin
      append(lane, BLOCK_SKP, 130);
      lfsr[lane] = 23'h1DBFBC + 23'(lane);
    end
    else begin
      for (int index = 0; index < 4; index++) begin
        word = lane_word(lane, schedule, 4 * (block - skp - 1) + index);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          logic [22:0] state = lfsr[lane];
          word[bit_index] ^= state[22];
          lfsr[lane] = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
        end
        payload[32*index +: 32] = word;
        pin_word[lane].push_back(int'((bit_total[lane] + 64'd2 + 64'd32 * 64'(index) + 64'd31) / 64'd32));
      end
      append(lane, {payload, 2'b01}, 130);
    end
    block_of[lane]++;
    if (block_of[lane] == skp + 18) begin
      block_of[lane] = 0;
      schedule_of[lane]++;
    end
  endfunction

  function automatic logic [31:0] next_word(int lane);
    logic [31:0] value;
    if (silent[lane]) begin
      return '0;
    end
    while (bit_count[lane] < 32) begin
      if (lead_bits[lane] > 0) begin
        int chunk = (lead_bits[lane] > 32) ? 32 : lead_bits[lane];
        append(lane, 130'({$urandom, $urandom}), chunk);
        lead_bits[lane] -= chunk;
      end
      else if (schedule_of[lane] < SCHEDULES) begin
        append_block(lane);
      end
      else begin
        // Tail without data: the lane stays locked and sends no markers.
        append(lane, (block_of[lane] % 2 == 0) ? BLOCK_EIEOS : BLOCK_SKP, 130);
        block_of[lane]++;
      end
    end
    value = bits[lane][31:0];
    bits[lane] >>= 32;
    bit_count[lane] -= 32;
    return value;
  endfunction

  logic encode = 1'b0;
  logic [7:0] silent = '0;                // lane sends zeros, its stream waits
  logic driven [8];

  for (genvar lane = 0; lane < 8; lane++) begin : gen_encoder
    initial begin
      rx_data[lane] = '0;
      driven[lane] = 1'b0;
    end

    always @(posedge rx_clk[lane]) begin
      if (driven[lane]) begin
        capture_time[lane].push_back($realtime);
      end
      #(RX_PERIOD / 20);
      driven[lane] = encode;
      rx_data[lane] <= encode ? next_word(lane) : '0;
    end
  end

  // DESKEWED WORD MONITOR
  // Pin time of a data word is the rx_clk edge that captures its last bit.
  // Its latency counts from the latest lane, so skew is not charged.
  int      errors = 0;
  int      words_seen = 0;
  int      next_schedule = -1;
  int      next_word_index = 0;
  realtime worst = 0.0;
  realtime best = 1.0e9;
  realtime total_latency = 0.0;
  realtime skew = 0.0;

  task automatic check_word(logic [255:0] word, logic [7:0] markers, realtime loaded);
    realtime first_pin;
    realtime pin;
    realtime latency;
    int      lane_index;
    if (&markers) begin
      next_schedule = -1;
      for (int schedule = 0; schedule < SCHEDULES; schedule++) begin
        if (word == deskewed_word(schedule, 0)) begin
          next_schedule = schedule;
        end
      end
      next_word_index = 0;
      if (next_schedule < 0) begin
        $display("ERROR: marker word %h matches no schedule start", word);
        errors++;
        return;
      end
    end
    if (next_schedule < 0) begin
      $display("ERROR: word before any marker");
      errors++;
      return;
    end
    if (word != deskewed_word(next_schedule, next_word_index)) begin
      $display("ERROR: schedule %0d word %0d is %h, expected %h", next_schedule, next_word_index,
               word, deskewed_word(next_schedule, next_word_index));
      errors++;
    end
    pin = 0.0;
    first_pin = 1.0e12;
    lane_index = SCHEDULE_WORDS * next_schedule + next_word_index;
    for (int lane = 0; lane < 8; lane++) begin
      realtime lane_pin = capture_time[lane][pin_word[lane][lane_index]];
      if (lane_pin > pin) begin
        pin = lane_pin;
      end
      if (lane_pin < first_pin) begin
        first_pin = lane_pin;
      end
    end
    if ((pin - first_pin) > skew) begin
      skew = pin - first_pin;
    end
    latency = (loaded - pin) / CORE_PERIOD;
    if (latency > worst) worst = latency;
    if (latency < best) best = latency;
    total_latency += latency;
    words_seen++;
    next_word_index++;
    if (next_word_index == SCHEDULE_WORDS) begin
      next_word_index = 0;
      next_schedule++;
    end
  endtask

  always @(negedge core_clk) begin
    if (u_deskew.word_valid) begin
      check_word(u_deskew.word, u_deskew.word_marker, $realtime - CORE_PERIOD / 2);
    end
    if (!in_sync) begin
      next_schedule = -1;
    end
  end

  // LINK MONITOR
  int      flits_taken = 0;
  int      take_position = 0;             // protocol flits of the stream, from schedule 1
  int      inits_seen = 0;
  int      acks_seen = 0;
  int      last_ack = 0;
  int      retries = 0;
  realtime last_retry = -1.0e9;
  int      sync_losses = 0;
  realtime sync_rise = 0.0;
  realtime retry_after_rise = -1.0;
  logic    in_sync_before = 1'b0;

  always @(negedge core_clk) begin
    if (rx_init_valid) begin
      inits_seen++;
      link_init <= 1'b0;
    end
    // Each flit acknowledges with its schedule number.
    if (rx_ack_valid) begin
      if ((int'(rx_ack) < last_ack) || (rx_ack == 7'd0)) begin
        $display("ERROR: acknowledge %0d after %0d", rx_ack, last_ack);
        errors++;
      end
      last_ack = int'(rx_ack);
      acks_seen++;
    end
    if (rx_retry_valid) begin
      $display("ERROR: RETRY flit %0d reported, none was sent", rx_retry_seq);
      errors++;
    end
    // A taken flit is a later one than the last taken flit, carries the
    // expected number and arrived intact. Flits lost to a loss of sync are
    // passed over.
    if (flit_valid) begin
      int candidate;
      int found;
      candidate = take_position;
      found = -1;
      while ((found < 0) && (candidate < 32 * (SCHEDULES - 1))) begin
        if ((candidate % 128 == flits_taken % 128)
            && (candidate != 32 * (corrupt_schedule - 1) + corrupt_flit)
            && (flit_slots == protocol_slots(candidate))) begin
          found = candidate;
        end
        candidate++;
      end
      if (found < 0) begin
        $display("ERROR: taken flit %0d matches no flit of the stream", flits_taken);
        errors++;
      end
      take_position = candidate;
      flits_taken++;
    end
    if (send_retry) begin
      if (($realtime - last_retry) < 256.0 * CORE_PERIOD) begin
        $display("ERROR: RETRY requests %0.1f cycles apart", ($realtime - last_retry) / CORE_PERIOD);
        errors++;
      end
      if (in_sync && ((($realtime - sync_rise) / CORE_PERIOD) < 4.0)) begin
        retry_after_rise = ($realtime - sync_rise) / CORE_PERIOD;
      end
      last_retry = $realtime;
      retries++;
    end
    if (in_sync && !in_sync_before) begin
      sync_rise = $realtime;
    end
    if (!in_sync && in_sync_before) begin
      sync_losses++;
    end
    in_sync_before = in_sync;
  end

  // LANE WORDS AFTER A CORE RESET
  // The lane outputs are checked directly, because deskew flushes in the first cycle
  // after a core reset and would hide a stale word there.
  logic core_rst_before = 1'b1;

  always @(negedge core_clk) begin
    if (core_rst_before && (lane_valid != '0)) begin
      $display("ERROR: lane word valid %b in a core reset or the cycle after it", lane_valid);
      errors++;
    end
    core_rst_before = core_rst;
  end

  // RUNS
  task automatic start_run(logic skewed);
    core_rst = 1'b1;
    rx_rst = '1;
    encode = 1'b0;
    repeat (4) @(posedge core_clk);
    rx_run = 1'b0;
    repeat (4) @(posedge core_clk);
    for (int lane = 0; lane < 8; lane++) begin
      driven[lane] = 1'b0;
      bits[lane] = '0;
      bit_count[lane] = 0;
      bit_total[lane] = 0;
      schedule_of[lane] = 0;
      block_of[lane] = 0;
      pin_word[lane].delete();
      capture_time[lane].delete();
      rx_phase[lane] = skewed ? 113.0 * lane + 37.0 * (lane % 3) : 0.0;
      lead_bits[lane] = 64 + (skewed ? (lane * 37) % 128 : 0);
    end
    double_skp = skewed;
    corrupt_schedule = skewed ? -1 : 3;
    corrupt_flit = 5;
    build_stream();
    link_init = 1'b1;
    words_seen = 0;
    worst = 0.0;
    best = 1.0e9;
    total_latency = 0.0;
    skew = 0.0;
    flits_taken = 0;
    take_position = 0;
    inits_seen = 0;
    acks_seen = 0;
    last_ack = 0;
    retries = 0;
    last_retry = -1.0e9;
    sync_losses = 0;
    retry_after_rise = -1.0;
    rx_run = 1'b1;
    repeat (40) @(posedge core_clk);
    core_rst = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      @(posedge rx_clk[lane]);
      rx_rst[lane] = 1'b0;
    end
    repeat (20) @(posedge core_clk);
    encode = 1'b1;
  endtask

  task automatic report_run(string name, int words_expected);
    $display("%s: %0d words, lane skew up to %0.2f ns, pin to deskewed word %0.2f to %0.2f core cycles beyond the skew (mean %0.2f)",
             name, words_seen, skew / 1000.0, best, worst, total_latency / words_seen);
    $display("%s: %0d INIT flits, %0d flits taken, expected_seq %0d, %0d RETRY requests, %0d losses of sync",
             name, inits_seen, flits_taken, expected_seq, retries, sync_losses);
    if (worst > real'(LIMIT_CYCLES)) begin
      $display("ERROR: latency %0.2f above %0d core cycles", worst, LIMIT_CYCLES);
      errors++;
    end
    if (words_seen < words_expected) begin
      $display("ERROR: %0d deskewed words, expected %0d", words_seen, words_expected);
      errors++;
    end
    if ((inits_seen == 0) || (32'(expected_seq) != flits_taken % 128)) begin
      $display("ERROR: INIT flits or expected_seq wrong");
      errors++;
    end
  endtask

  initial begin
    // CRC-16/CCITT-FALSE check value
    logic [7:0] check [68];
    for (int index = 0; index < 68; index++) begin
      check[index] = (index < 9) ? 8'h31 + 8'(index) : 8'h00;
    end
    if (crc16(check, 9) != 16'h29B1) begin
      $display("ERROR: CRC model gives %h for 123456789", crc16(check, 9));
      errors++;
    end

    // Aligned lanes. Flit 5 of schedule 3 fails its CRC, so one RETRY goes
    // out and the later flits are dropped, out of sequence within the
    // hold-off, then duplicates. Taking resumes on the same sequence number
    // four schedules later, so all but 128 flits are taken.
    start_run(0);
    repeat (SCHEDULES * SCHEDULE_CYCLES + 50) @(posedge core_clk);
    report_run("aligned", (SCHEDULES - 1) * SCHEDULE_WORDS);
    if ((flits_taken != (SCHEDULES - 1) * 32 - 128) || (acks_seen != (SCHEDULES - 1) * 32 - 1)
        || (retries != 1) || (sync_losses != 0)) begin
      $display("ERROR: aligned run expects %0d flits taken, %0d acknowledges, one RETRY request and no loss of sync",
               (SCHEDULES - 1) * 32 - 128, (SCHEDULES - 1) * 32 - 1);
      errors++;
    end

    // Zeros on lane 2 are blocks with a bad header: the lane loses lock and
    // locks again at a new bit offset when its stream comes back.
    silent[2] = 1'b1;
    repeat (40) @(posedge rx_clk[2]);
    if (lane_locked[2] !== 1'b0) begin
      $display("ERROR: lane 2 still locked after 40 words of zeros");
      errors++;
    end
    silent[2] = 1'b0;
    repeat (40) @(posedge rx_clk[2]);
    if (lane_locked[2] !== 1'b1) begin
      $display("ERROR: lane 2 did not lock again");
      errors++;
    end

    // Skewed lanes with two SKP blocks on some lanes, then a reset of lane 5:
    // sync is lost, regained on a later schedule, and a RETRY follows at once.
    start_run(1);
    repeat (6 * SCHEDULE_CYCLES) @(posedge core_clk);
    if ((flits_taken < 4 * 32) || (retries != 0)) begin
      $display("ERROR: skewed run took %0d flits with %0d RETRY requests", flits_taken, retries);
      errors++;
    end
    @(posedge rx_clk[5]);
    rx_rst[5] = 1'b1;
    repeat (3) @(posedge rx_clk[5]);
    rx_rst[5] = 1'b0;
    repeat ((SCHEDULES - 6) * SCHEDULE_CYCLES + 50) @(posedge core_clk);
    report_run("skewed", (SCHEDULES - 3) * SCHEDULE_WORDS);
    if ((sync_losses != 1) || (retry_after_rise < 0.0)) begin
      $display("ERROR: lane reset gave %0d losses of sync, RETRY at regain %0.1f", sync_losses, retry_after_rise);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
