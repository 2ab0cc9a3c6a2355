`timescale 1ns/1ps

// Sign-off forbids the bench to override the design's parameters, so TRACKER_ENTRIES must equal the
// design's default. A run at another size builds the design with that default (scripts/run_bench.sh).
module kyoton_spa_tb #(
  parameter int TRACKER_ENTRIES = 32
);

  import spa_tb_pkg::*;
  import spa_ref_pkg::*;
  import spa_tb_lane_pkg::*;
  import spa_tb_partner_pkg::*;
  import spa_tb_host_pkg::*;

  // PORTS
  logic core_clk = 0;
  logic emu_clk = 0;
  logic tx_clk = 0;
  logic scan_clk = 0;
  logic [7:0] rx_clk = '0;
  logic core_rst_n = 0;
  logic emu_rst_n = 0;
  logic tx_rst_n = 0;
  logic [7:0] rx_rst_n = '0;
  logic [7:0][31:0] rx_data = '0;
  wire [7:0][31:0] tx_data;
  logic host_req_valid = 0;
  wire host_req_ready;
  logic host_req_sop = 0;
  logic [255:0] host_req_data = '0;
  wire host_rsp_valid;
  logic host_rsp_ready = 0;
  wire host_rsp_sop;
  wire [15:0] host_rsp_hdr;
  wire [255:0] host_rsp_data;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  kyoton_spa dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .emu_clk        (emu_clk),
    .emu_rst_n      (emu_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .rx_data4       (rx_data[4]),
    .rx_data5       (rx_data[5]),
    .rx_data6       (rx_data[6]),
    .rx_data7       (rx_data[7]),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_data0       (tx_data[0]),
    .tx_data1       (tx_data[1]),
    .tx_data2       (tx_data[2]),
    .tx_data3       (tx_data[3]),
    .tx_data4       (tx_data[4]),
    .tx_data5       (tx_data[5]),
    .tx_data6       (tx_data[6]),
    .tx_data7       (tx_data[7]),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_sop   (host_req_sop),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_sop   (host_rsp_sop),
    .host_rsp_hdr   (host_rsp_hdr),
    .host_rsp_data  (host_rsp_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH OBJECTS
  spa_ref_model model;
  spa_tb_partner partner;
  spa_tb_host host;
  bit bench_ready = 0;
  string test = "workload";
  real watchdog_ns = 30000.0;
  int early_lane;                                  // lanes sent first and last in skew_ppm and replay
  int late_lane;
  int sync_loss_count = 0;

  // CLOCK ENGINE
  // One process makes every clock edge, so that each port is driven after its own falling edge
  // and sampled just before its rising edge, with no race against the design.
  localparam int CORE = 0;
  localparam int EMU = 1;
  localparam int TX = 2;
  localparam int RX = 3;
  localparam int CLOCKS = 11;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  real half_ps [CLOCKS];
  real phase_ps [CLOCKS];
  longint edges [CLOCKS];
  longint next_ps [CLOCKS];
  bit level [CLOCKS];
  longint core_cycles = 0;
  bit hold_clocks = 0;                             // stop every functional clock at its next low level
  bit clocks_stopped = 0;

  function automatic longint edge_time(int clock);
    return longint'($rtoi(phase_ps[clock] + real'(edges[clock]) * half_ps[clock] + 0.5));
  endfunction

  function automatic void set_period(int clock, real period_ps);
    phase_ps[clock] = real'(next_ps[clock]);
    edges[clock] = 0;
    half_ps[clock] = period_ps / 2.0;
  endfunction

  function automatic void set_lane_period(real period_ps);
    for (int lane = 0; lane < LANES; lane++)
      set_period(RX + lane, period_ps);
  endfunction

  function automatic void stamp();
    now_ns = $realtime;
  endfunction

  function automatic bit any_clock_high();
    for (int clock = 0; clock < CLOCKS; clock++)
      if (level[clock])
        return 1;
    return 0;
  endfunction

  initial begin : clock_engine
    bit due [CLOCKS];
    longint now_ps;
    longint next;
    real step_ns;
    wait (bench_ready);
    now_ps = 0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      level[clock] = 0;
      edges[clock] = 0;
      next_ps[clock] = edge_time(clock);
    end
    forever begin
      // Held clocks restart together, each at a new random phase.
      if (hold_clocks && !any_clock_high()) begin
        clocks_stopped = 1;
        wait (!hold_clocks);
        clocks_stopped = 0;
        now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
        for (int clock = 0; clock < CLOCKS; clock++) begin
          phase_ps[clock] = real'(now_ps) + rng_real(1.0, 2.0 * half_ps[clock]);
          edges[clock] = 0;
          next_ps[clock] = edge_time(clock);
        end
      end

      next = next_ps[0];
      for (int clock = 1; clock < CLOCKS; clock++)
        if (next_ps[clock] < next)
          next = next_ps[clock];
      step_ns = real'(next - now_ps) / 1000.0;
      #(step_ns);
      now_ps = next;
      now_ns = real'(now_ps) / 1000.0;
      for (int clock = 0; clock < CLOCKS; clock++)
        due[clock] = next_ps[clock] == next;
      if (hold_clocks)
        for (int clock = 0; clock < CLOCKS; clock++)
          if (due[clock] && !level[clock]) begin
            due[clock] = 0;
            next_ps[clock] = NEVER;
          end
      for (int clock = 0; clock < CLOCKS; clock++)
        if (due[clock] && !level[clock])
          before_rise(clock);
      for (int clock = 0; clock < CLOCKS; clock++)
        if (due[clock]) begin
          level[clock] = !level[clock];
          edges[clock]++;
          next_ps[clock] = edge_time(clock);
        end
      core_clk = level[CORE];
      emu_clk = level[EMU];
      tx_clk = level[TX];
      for (int lane = 0; lane < LANES; lane++)
        rx_clk[lane] = level[RX + lane];
      for (int clock = 0; clock < CLOCKS; clock++)
        if (due[clock] && !level[clock])
          after_fall(clock);
    end
  end

  // PORT CHECKS AROUND RESETS
  // A reset pin is asynchronous and reaches its logic through a synchronizer, so a port is judged
  // from a few edges after the pin falls.
  localparam real CROSS_GRACE_NS = 16.0;            // four emu_clk cycles for a reset that starts in the core
  localparam int EMU_GRACE_EDGES = 3;
  localparam int TX_GRACE_EDGES = 5;
  bit ports_live = 0;                              // the power-on reset is over
  real core_fall_ns = -1.0e30;
  int emu_low_edges = 0;
  int tx_low_edges = 0;
  bit emu_drain_check = 0;
  int request_beats = 0;
  int response_beats = 0;

  // Nothing is judged at the host ports before the power-on reset ends, because a gate-level start
  // state may show valid or ready there until the reset has acted.
  function automatic void emu_edge();
    bit request_moved = host_req_valid && host_req_ready;
    bit response_moved = host_rsp_valid && host_rsp_ready;
    bit core_in_reset = !core_rst_n && now_ns - core_fall_ns > CROSS_GRACE_NS;
    emu_low_edges = emu_rst_n ? 0 : emu_low_edges + 1;
    if (!ports_live)
      return;
    if (request_moved) begin
      request_beats++;
      if (emu_low_edges > EMU_GRACE_EDGES)
        fail("host_req took a beat while emu_rst_n was low");
      if (core_in_reset)
        fail("host_req took a beat while core_rst_n was low");
      if (host.tags_void_due && now_ns - core_fall_ns > CROSS_GRACE_NS)
        fail("host_req took a beat after a core reset before the host took TAGS_VOID");
      if (emu_drain_check && emu_rst_n) begin
        emu_drain_check = 0;
        if (partner.outstanding() != 0)
          fail($sformatf("host_req_ready rose after an emu reset with %0d requests still at the expander",
                         partner.outstanding()));
      end
    end
    if (response_moved) begin
      response_beats++;
      if (emu_low_edges > EMU_GRACE_EDGES)
        fail("host_rsp gave a beat while emu_rst_n was low");
      if (core_in_reset)
        fail("host_rsp gave a beat while core_rst_n was low");
    end
    host.sample(request_moved, response_moved, host_rsp_sop, host_rsp_hdr, host_rsp_data);
  endfunction

  function automatic void tx_edge();
    tx_low_edges = tx_rst_n ? 0 : tx_low_edges + 1;
    if (ports_live && tx_low_edges > TX_GRACE_EDGES && tx_data != 0)
      fail("tx_data not zero during tx reset");
    partner.take_lane_words(tx_data);
  endfunction

  function automatic void before_rise(int clock);
    case (clock)
      CORE: core_cycles++;
      EMU: emu_edge();
      TX: tx_edge();
      default: ;
    endcase
  endfunction

  function automatic void drive_host();
    bit valid;
    bit sop;
    logic [255:0] data;
    bit ready;
    host.drive(valid, sop, data, ready);
    host_req_valid = valid;
    host_req_sop = sop;
    host_req_data = data;
    host_rsp_ready = ready;
  endfunction

  function automatic void after_fall(int clock);
    if (clock == EMU && ports_live) begin
      drive_host();
    end else if (clock >= RX) begin
      rx_data[clock - RX] = partner.encoder[clock - RX].next_word();
    end
  endfunction

  // WATCHDOG
  initial begin : watchdog
    wait (bench_ready);
    #(watchdog_ns);
    stamp();
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // SEQUENCING HELPERS
  task automatic wait_ns(real length_ns);
    #(length_ns);
    stamp();
  endtask

  task automatic wait_link(real limit_ns);
    real start = $realtime;
    while (partner.in_init || !partner.synced) begin
      wait_ns(10.0);
      if ($realtime - start > limit_ns) begin
        fail("the link did not come up");
        return;
      end
    end
  endtask

  task automatic startup();
    for (int lane = 0; lane < LANES; lane++) begin
      wait_ns(rng_real(1.0, 3.0));
      rx_rst_n[lane] = 1;
    end
    wait_ns(rng_real(1.0, 5.0));
    tx_rst_n = 1;
    wait_ns(rng_real(1.0, 5.0));
    emu_rst_n = 1;
    wait_ns(rng_real(1.0, 5.0));
    core_rst_n = 1;
    model.link.core_reset_ended(now_ns);
    host.core_reset_ended(0.0);
    ports_live = 1;
    wait_link(5000.0);
  endtask

  task automatic wait_traffic(int answers);
    int start = model.reads_answered + model.writes_answered;
    while (model.reads_answered + model.writes_answered < start + answers) begin
      wait_ns(20.0);
      if ($realtime > watchdog_ns - 1000.0) begin
        fail("traffic did not start");
        return;
      end
    end
  endtask

  function automatic bit settled();
    return host.idle() && !host.presenting && model.outstanding() == 0 && partner.outstanding() == 0;
  endfunction

  task automatic drain(real limit_ns);
    real start = $realtime;
    while (!settled()) begin
      wait_ns(20.0);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("not drained after %0.0f ns: %0d answers owed, %0d requests at the expander, credits at the block %0d REQ %0d RWD, %0d returns queued, %0d CMP credits at the partner, %0d flits unacknowledged from %0d, partner %s and expecting flit %0d",
                       limit_ns, model.outstanding(), partner.outstanding(), partner.block_req_credits,
                       partner.block_rwd_credits, partner.credit_due_ns.size(), partner.cmp_credits, partner.replay_count,
                       partner.replay_oldest, partner.in_init ? "in INIT" : (partner.synced ? "in sync" : "out of sync"),
                       partner.rx_expected));
        return;
      end
    end
  endtask

  // The reset is placed where the host shows no write, because the interface leaves open what
  // becomes of the data beats of a write whose header was taken just before a core reset.
  task automatic core_reset(real length_ns);
    wait_ns(rng_real(0.0, 4.0));
    while (host.active && host.current.opcode == HOST_MEM_WR)
      wait_ns(1.0);
    core_rst_n = 0;
    core_fall_ns = now_ns;
    model.link.core_reset(now_ns);
    partner.strict_resume_ns = 1.0e30;
    host.core_reset_started();
    note($sformatf("core reset for %0.1f ns", length_ns));
    wait_ns(length_ns);
    core_rst_n = 1;
    model.link.core_reset_ended(now_ns);
    host.core_reset_ended(core_fall_ns + CROSS_GRACE_NS);
    partner.strict_resume_ns = now_ns + 500.0;
  endtask

  // The host shares emu_rst_n, so it shows nothing during the reset. Its first request is driven
  // on the falling edge just before the reset ends, to be seen at the first rising edge after it.
  task automatic emu_reset(real length_ns);
    wait_ns(rng_real(0.0, 4.0));
    emu_rst_n = 0;
    host_req_valid = 0;
    host.emu_reset();
    emu_drain_check = 1;
    note($sformatf("emu reset for %0.1f ns", length_ns));
    wait_ns(length_ns);
    @(negedge emu_clk);
    stamp();
    host.in_reset = 0;
    drive_host();
    wait_ns(rng_real(0.2, 1.8));
    emu_rst_n = 1;
  endtask

  task automatic tx_reset(real length_ns);
    wait_ns(rng_real(0.0, 1.0));
    tx_rst_n = 0;
    partner.strict_resume_ns = 1.0e30;
    note($sformatf("tx reset for %0.1f ns", length_ns));
    wait_ns(length_ns);
    tx_rst_n = 1;
    add_access();
    wait_ns(500.0);
    if (!partner.synced)
      fail("the partner did not regain lock within 500 ns of the end of a tx reset");
    partner.strict_resume_ns = now_ns;
  endtask

  task automatic wait_retry(int retries, string what);
    real start = $realtime;
    while (partner.retries_received == retries && $realtime - start < 600.0)
      wait_ns(5.0);
    if (partner.retries_received == retries)
      fail($sformatf("no RETRY from the block within 600 ns of %s", what));
  endtask

  function automatic void read_status(int count);
    for (int k = 0; k < count; k++)
      host.add_config(HOST_CFG_RD, 16'h0002, 32'h0);
  endfunction

  // The reset starts at a chosen word of the lane's schedule. Lane lock and the in-sync bit of
  // STATUS must read 0 from 30 ns after the pin falls until it rises.
  task automatic rx_reset(int lane, int word, real length_ns);
    int retries = partner.retries_received;
    real fall_ns;
    while (partner.encoder[lane].word != word)
      wait_ns(0.5);
    rx_rst_n[lane] = 0;
    fall_ns = now_ns;
    lane_disturbed(fall_ns, fall_ns + length_ns, 0);
    note($sformatf("rx reset of lane %0d for %0.1f ns at word %0d", lane, length_ns, word));
    model.expect_status_low(32'h100 | (32'h1 << lane), fall_ns + 30.0, fall_ns + length_ns);
    if (length_ns > 40.0) begin
      wait_ns(26.0);
      read_status(3);
      wait_ns(length_ns - 26.0);
    end else begin
      wait_ns(length_ns);
    end
    rx_rst_n[lane] = 1;
    add_access();
    wait_retry(retries, $sformatf("the end of the reset of lane %0d", lane));
  endtask

  task automatic lane_noise(int lane, int words);
    int retries = partner.retries_received;
    note($sformatf("noise on lane %0d for %0d words", lane, words));
    lane_disturbed(now_ns, now_ns + real'(words), 1);
    partner.encoder[lane].garbage_words = words;
    wait_ns(real'(words));
    add_access();
    wait_retry(retries, $sformatf("lane %0d losing lock", lane));
  endtask

  // Three data blocks with invalid headers and an EIEOS with a bad payload make the fourth bad
  // block the last one before a SKP ordered set. The lane must stay unlocked until the next
  // EIEOS, so lane lock and the in-sync bit of STATUS read 0 until it arrives.
  task automatic lock_break(int lane);
    int retries = partner.retries_received;
    real relock_ns;
    partner.encoder[lane].break_ns = -1.0;
    partner.encoder[lane].break_armed = 1;
    while (partner.encoder[lane].break_ns < 0.0)
      wait_ns(1.0);
    relock_ns = partner.encoder[lane].break_ns + partner.encoder[lane].break_words * 0.999;
    lane_disturbed(partner.encoder[lane].break_ns - 20.0, relock_ns, 1);
    note($sformatf("lane %0d loses lock ahead of a SKP ordered set, next EIEOS at %0.1f ns", lane, relock_ns));
    model.expect_status_low(32'h100 | (32'h1 << lane), partner.encoder[lane].break_ns + 30.0, relock_ns);
    wait_ns(partner.encoder[lane].break_ns + 24.0 - now_ns);
    read_status(8);
    add_access();
    wait_retry(retries, $sformatf("lane %0d losing lock", lane));
  endtask

  // A RETRY from the partner may find the receive path out of sync until 600 ns after the lane is
  // back. The interface does not say whether the payload of a block with a bad header, taken while
  // the lane is still locked, reaches the flits, so after noise or a broken lock the CRC half has
  // no upper bound.
  function automatic void lane_disturbed(real from_ns, real until_ns, bit bad_headers);
    if (bad_headers)
      model.link.open_half(0, from_ns);
    model.link.unsure(from_ns - 100.0, until_ns + 600.0);
  endfunction

  // A write and a read of one line, shown to the block as soon as the host can.
  function automatic void add_access();
    addr_t line = addr_t'(rng64());
    host.add_write(line, rng_line());
    host.add_read(line);
  endfunction

  function automatic void fresh_lines(int count);
    host.pool.delete();
    for (int k = 0; k < count; k++)
      host.pool.push_back(addr_t'(rng64()));
  endfunction

  // PIN TIMES
  // Every lane has the same receiver, so a lane word reaches deskew a fixed delay after the rising
  // edge of its lane clock that samples the word's last bit, and a deskewed word that delay after
  // this edge on the lane that sends the word last. The bench knows these edges exactly and the
  // delay not at all, so what it places by them holds for every delay.
  function automatic real lane_sample_ns(int lane, longint bit_index);
    spa_tb_lane_encoder encoder = partner.encoder[lane];
    int clock = RX + lane;
    longint next_chunk = encoder.sent / 32 - (level[clock] ? 0 : 1);
    longint rise = edges[clock] + (level[clock] ? 1 : 0) + 2 * (bit_index / 32 - next_chunk);
    return real'(longint'($rtoi(phase_ps[clock] + real'(rise) * half_ps[clock] + 0.5))) / 1000.0;
  endfunction

  // The last bit of data word `word` of a schedule, with one more SKP block ahead of data block 16
  // on lane `extra_lane` in it. Schedules up to this one must be planned.
  function automatic longint word_end_bit(int lane, int schedule, int word, int extra_lane = -1);
    spa_tb_lane_encoder encoder = partner.encoder[lane];
    longint position = encoder.schedule_bits;
    for (int other = encoder.started_schedule; other < schedule; other++)
      position += 130 * (18 + partner.skp_blocks(lane, other));
    for (int other = schedule; other < encoder.started_schedule; other++)
      position -= 130 * (18 + partner.skp_blocks(lane, other));
    position += 130 * (1 + partner.skp_blocks(lane, schedule) + word / 4) + 32 * (word % 4) + 33;
    if (lane == extra_lane && word >= WORDS_PER_SCHEDULE - 4)
      position += 130;
    return position;
  endfunction

  function automatic real word_sampled_ns(int schedule, int word, int extra_lane = -1);
    real latest = -1.0e30;
    for (int lane = 0; lane < LANES; lane++) begin
      real at = lane_sample_ns(lane, word_end_bit(lane, schedule, word, extra_lane));
      if (at > latest)
        latest = at;
    end
    return latest;
  endfunction

  // A flit is taken apart with the deskewed word that holds its last byte.
  function automatic real flit_sampled_ns(longint flit);
    int last_byte = FLIT_BYTES * int'(flit % FLITS_PER_SCHEDULE) + FLIT_BYTES - 1;
    return word_sampled_ns(int'(flit / FLITS_PER_SCHEDULE), last_byte / 32);
  endfunction

  // Core cycles from the next rising edge of core_clk.
  function automatic real core_cycles_to(real at_ns);
    longint rise = edges[CORE] + (level[CORE] ? 1 : 0);
    real rise_ns = real'(longint'($rtoi(phase_ps[CORE] + real'(rise) * half_ps[CORE] + 0.5))) / 1000.0;
    return (at_ns - rise_ns) * 500.0 / half_ps[CORE];
  endfunction

  // LINK_ERRORS
  function automatic void read_link_errors(int count);
    for (int k = 0; k < count; k++)
      host.add_config(HOST_CFG_RD, 16'h0005, 32'h0, 1);
  endfunction

  // Bad flits and RETRY flits from the partner, each followed by 2 to 12 ordinary flits.
  function automatic void link_events(int crc, int retries);
    for (int k = 0; k < crc || k < retries; k++) begin
      if (k < crc)
        partner.forced.push_back(FORCE_CRC);
      if (k < retries)
        partner.forced.push_back(FORCE_RETRY);
      repeat (rng_range(2, 12))
        partner.forced.push_back(FORCE_NONE);
    end
  endfunction

  task automatic wait_forced();
    while (partner.forced.size() > 0 && $realtime < watchdog_ns)
      wait_ns(5.0);
  endtask

  task automatic wait_link_reads(int count);
    int start = model.link.reads_taken;
    while (model.link.reads_taken < start + count && $realtime < watchdog_ns)
      wait_ns(1.0);
  endtask

  // With nothing in flight the read must give both counts exactly.
  task automatic check_link_errors(string what);
    wait_ns(200.0);
    host.add_config(HOST_CFG_RD, 16'h0005, 32'h0);
    drain(2000.0);
    note($sformatf("LINK_ERRORS %h after %s", model.link.last_value, what));
    if (!model.link.last_exact)
      fail($sformatf("LINK_ERRORS after %s: the count was not certain at the read", what));
  endtask

  // The same while other traffic runs, waiting for the answer to this read by its tag.
  task automatic check_link_errors_now(string what);
    logic [7:0] tag;
    int checked;
    real start;
    wait_ns(200.0);
    tag = 8'(host.config_tag);
    checked = model.link.reads_checked;
    start = $realtime;
    host.add_config(HOST_CFG_RD, 16'h0005, 32'h0, 1);
    while ((model.link.reads_checked == checked || model.link.last_tag != tag) && $realtime - start < 1000.0)
      wait_ns(5.0);
    note($sformatf("LINK_ERRORS %h after %s", model.link.last_value, what));
    if (!model.link.last_exact)
      fail($sformatf("LINK_ERRORS after %s: the count was not certain at the read", what));
  endtask

  task automatic final_link_read();
    wait_ns(200.0);
    host.add_config(HOST_CFG_RD, 16'h0005, 32'h0);
    drain(2000.0);
    $display("FIGURE link_errors_crc %0d", model.link.last_value[15:0]);
    $display("FIGURE link_errors_replays %0d", model.link.last_value[31:16]);
    if (!model.link.last_exact)
      note("the last LINK_ERRORS read was held to bounds, the count being uncertain");
    note($sformatf("LINK_ERRORS: %0d reads checked, %0d answered after a core reset (%0d of them zero), %0d shown through a core reset",
                   model.link.reads_checked, model.link.reads_across_reset, model.link.zero_after_reset,
                   host.link_reads_held));
  endtask

  task automatic final_checks();
    model.check_drained();
    foreach (partner.memory[line])
      model.check_line(line, partner.memory[line]);
    foreach (model.lines[line])
      if (!partner.memory.exists(line))
        model.check_line(line, line_pattern(line));
    if (partner.held.size() != 0)
      fail($sformatf("%0d requests never completed by the expander", partner.held.size()));
  endtask

  // TESTS
  // All 256 host tags are in use when the workload stops, so the drain takes 256 reads at the
  // tracker's rate with the longest expander latency.
  localparam real WORKLOAD_DRAIN_NS = 1100.0 * (256.0 / real'(TRACKER_ENTRIES) + 1.0) + 1000.0;
  localparam int BURST_READS = 140;
  localparam int TIMED_READS = (TRACKER_ENTRIES - 1 < 120) ? TRACKER_ENTRIES - 1 : 120;

  task automatic test_workload();
    real first_ns;
    real start_ns;
    int start_count;
    real figure;
    set_lane_period(1000.3);
    partner.latency_min_ns = 900.0;
    partner.latency_max_ns = 1100.0;
    host.write_per_mille = 0;
    host.config_per_mille = 0;
    host.gap_per_mille = 0;
    host.beat_gap_per_mille = 0;
    host.ready_per_mille = 1000;
    host.requests_left = 1000000;
    host.enabled = 1;
    startup();
    while (model.reads_answered == 0 && $realtime < 8000.0)
      wait_ns(10.0);
    first_ns = $realtime;
    wait_ns(500.0);
    start_ns = $realtime;
    start_count = model.reads_answered;
    wait_ns(10000.0);
    figure = real'(model.reads_answered - start_count) * 1000.0 / ($realtime - start_ns);
    $display("FIGURE read_lines_per_us %0.1f", figure);
    note($sformatf("first answer at %0.0f ns, window %0.0f to %0.0f ns", first_ns, start_ns, $realtime));
    host.requests_left = 0;
    drain(WORKLOAD_DRAIN_NS);
  endtask

  // Every flit must arrive once, in order and with a good CRC, in both directions, and no read may
  // reach the expander before an older write to its line has completed there.
  task automatic test_skew_ppm();
    partner.skp_extra_per_mille = 500;
    partner.reverse_hazards = 1;
    partner.latency_min_ns = 50.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(8);
    host.pool_per_mille = 200;
    host.requests_left = 400;
    host.enabled = 1;
    startup();
    wait_ns(1500.0);
    note("lane clocks move from -300 ppm to +300 ppm");
    set_lane_period(1000.3);
    drain(12000.0);
    wait_ns(500.0);

    $display("FIGURE flits_to_block_sent %0d", partner.flits_sent);
    $display("FIGURE flits_to_block_acknowledged %0d", partner.flits_acknowledged);
    $display("FIGURE flits_from_block_sent %0d", partner.flits_seen);
    $display("FIGURE flits_from_block_received %0d", partner.flits_taken);
    $display("FIGURE crc_errors %0d", partner.bad_flits);
    $display("FIGURE retries_from_block %0d", partner.retries_received);
    $display("FIGURE retries_from_partner %0d", partner.retries_sent);
    $display("FIGURE timer_replays %0d", partner.timer_replays);
    $display("FIGURE hazards_checked %0d", model.hazards_checked);
    if (partner.retries_received != 0 || partner.retries_sent != 0 || partner.timer_replays != 0
        || partner.bad_flits != 0)
      fail($sformatf("%0d RETRY flits from the block, %0d from the partner, %0d timer replays and %0d bad flits at the partner in a run without injected errors",
                     partner.retries_received, partner.retries_sent, partner.timer_replays, partner.bad_flits));
    if (partner.flits_acknowledged != partner.flits_sent || partner.flits_taken != partner.flits_seen)
      fail($sformatf("flits to the block: %0d sent, %0d acknowledged; from the block: %0d sent, %0d received",
                     partner.flits_sent, partner.flits_acknowledged, partner.flits_seen, partner.flits_taken));
    if (!model.order_exact || model.hazards_checked < 20)
      fail($sformatf("only %0d reads were checked behind an older write to their line", model.hazards_checked));
  endtask

  task automatic test_hazards();
    addr_t slow_line;
    real first_ns;
    real last_ns;
    real rate;
    real best;
    int timed;
    partner.reverse_hazards = 1;
    partner.latency_min_ns = 40.0;
    partner.latency_max_ns = 250.0;
    partner.req_grant = 200;
    fresh_lines(6);
    host.write_per_mille = 400;
    host.gap_per_mille = 100;
    host.requests_left = 60;
    host.enabled = 1;
    startup();
    drain(10000.0);

    // The stall clears while the host is still sending, so the queue drains and fills in the
    // same cycles. Completions wait 600 ns or more, so none shares the link with the burst.
    // An ordered set on the lanes holds arrivals back for about 12 ns wherever it falls, so the
    // burst runs five times and the fastest counts. Only the reads that find a free entry are
    // timed, and since requests reach the partner a flit at a time, the rate counts the reads
    // in the flits after the first. At 32 entries that leaves 31 reads, too few to tell an issue
    // cycle lost to each enqueue from none, so the rate is judged at 128 entries.
    partner.slow_latency_ns = 400.0;
    partner.latency_min_ns = 600.0;
    partner.latency_max_ns = 800.0;
    partner.slow_line_enabled = 1;
    host.gap_per_mille = 0;
    host.beat_gap_per_mille = 0;
    best = 0.0;
    for (int burst = 0; burst < 5; burst++) begin
      slow_line = addr_t'(rng64());
      partner.slow_line = slow_line;
      partner.record_arrivals = 1;
      partner.arrival_ns.delete();
      host.add_write(slow_line, rng_line());
      host.add_read(slow_line);
      for (int k = 0; k < BURST_READS; k++)
        host.add_read(addr_t'(rng64()));
      drain(6000.0);
      if (partner.arrival_ns.size() != BURST_READS + 2) begin
        fail($sformatf("expected %0d requests at the expander, saw %0d", BURST_READS + 2, partner.arrival_ns.size()));
        break;
      end
      first_ns = partner.arrival_ns[1];
      last_ns = partner.arrival_ns[TIMED_READS + 1];
      timed = 0;
      foreach (partner.arrival_ns[k])
        if (partner.arrival_ns[k] > first_ns && partner.arrival_ns[k] <= last_ns)
          timed++;
      rate = real'(timed) * core_period_ns / (last_ns - first_ns);
      note($sformatf("burst %0d: %0d reads in %0.1f ns after the stall, %0.2f a core cycle", burst, timed,
                     last_ns - first_ns, rate));
      if (rate > best)
        best = rate;
      if (first_ns - partner.arrival_ns[0] < 390.0)
        fail("the read behind the slow write reached the expander before the write completed");
    end
    $display("FIGURE issue_per_cycle_after_stall %0.2f", best);
    if (best < 0.88)
      fail($sformatf("issue after a hazard stall runs at %0.2f requests a core cycle", best));

    // Lower entries retire while a queued burst issues every cycle, so the free-entry successor
    // is chosen beside a retire at many depths of the tracker.
    partner.slow_line_enabled = 0;
    partner.record_arrivals = 0;
    partner.latency_min_ns = 100.0;
    partner.latency_max_ns = 150.0;
    offer_sweep();
    fill_tracker();

    $display("FIGURE read_after_write %0d", model.read_after_write);
    $display("FIGURE write_after_read %0d", model.write_after_read);
    $display("FIGURE write_after_write %0d", model.write_after_write);
    $display("FIGURE read_after_read %0d", model.read_after_read);
    $display("FIGURE reads_together %0d", partner.reads_together);
    $display("FIGURE tracker_full %0d", partner.full_count);
    if (model.read_after_write == 0 || model.write_after_read == 0 || model.write_after_write == 0
        || partner.reads_together == 0 || partner.full_count == 0)
      fail("a conflict class, two reads of a line at the expander together, or the full tracker was never reached");
  endtask

  // Each round holds reads and writes at the expander, then frees the writes one or two a flit
  // while a queued burst issues. The first rounds start near the bottom of the tracker, and
  // later ones hold a few more reads below the writes each time (5 at 128 entries, 2 at 32).
  task automatic offer_sweep();
    int fillers = 0;
    int behind = (TRACKER_ENTRIES / 4 + 4 < 24) ? TRACKER_ENTRIES / 4 + 4 : 24;
    int late_writes = (TRACKER_ENTRIES / 4 - 1 < 15) ? TRACKER_ENTRIES / 4 - 1 : 15;
    int step = (TRACKER_ENTRIES + 25) / 26;
    for (int round = 0; ; round++) begin
      int writes = (round < 3) ? 4 * round + 3 : late_writes;
      int add = (round < 3) ? 0 : step;
      addr_t stall_line;
      addr_t write_lines[$];
      real start;
      if (round == 3)
        add = rng_below(step);
      stall_line = addr_t'(rng64());
      if (fillers + add + writes + behind > TRACKER_ENTRIES)
        break;
      fillers += add;
      partner.hold_new = 1;
      for (int k = 0; k < add; k++)
        host.add_read(addr_t'(rng64()));
      host.add_write(stall_line, rng_line());
      for (int k = 0; k < writes; k++) begin
        write_lines.push_back(addr_t'(rng64()));
        host.add_write(write_lines[k], rng_line());
      end
      host.add_read(stall_line);
      for (int k = 0; k < behind; k++)
        host.add_read(addr_t'(rng64()));
      while (!(host.idle() && !host.presenting && partner.outstanding() == fillers + writes + 1) && $realtime < watchdog_ns)
        wait_ns(5.0);
      wait_ns(10.0);
      note($sformatf("offer sweep: %0d writes above %0d held reads", writes, fillers));
      partner.hold_new = 0;
      write_lines.push_front(stall_line);
      partner.complete_writes(write_lines);
      start = $realtime;
      while ((model.outstanding() > fillers || partner.outstanding() > fillers) && $realtime - start < 3000.0)
        wait_ns(5.0);
      if (model.outstanding() > fillers || partner.outstanding() > fillers) begin
        fail($sformatf("offer sweep round %0d not done after 3000 ns: %0d answers owed, %0d requests at the expander",
                       round, model.outstanding() - fillers, partner.outstanding() - fillers));
        break;
      end
    end
    note("offer sweep done");
    partner.release_held();
    drain(3000.0);
  endtask

  // Every entry must issue while the expander holds them all, and no more than that.
  task automatic fill_tracker();
    real start = $realtime;
    partner.hold_new = 1;
    for (int k = 0; k < TRACKER_ENTRIES + 2; k++)
      host.add_read(addr_t'(rng64()));
    while (partner.outstanding() < TRACKER_ENTRIES && $realtime - start < 2000.0)
      wait_ns(10.0);
    wait_ns(100.0);
    if (partner.outstanding() != TRACKER_ENTRIES)
      fail($sformatf("%0d requests at the expander with the tracker full, expected %0d", partner.outstanding(),
                     TRACKER_ENTRIES));
    partner.hold_new = 0;
    partner.release_held();
    drain(3000.0);
  endtask

  localparam int LARGE_GRANT_QUIET = 512;          // core cycles
  localparam int LARGE_GRANT_REQUESTS = 8;         // of each class
  localparam real LARGE_GRANT_ARRIVAL_NS = 600.0;

  task automatic test_min_credit();
    int total;
    int first;
    partner.req_grant = 1;
    partner.rwd_grant = 1;
    partner.credit_delay_min_ns = 5.0;
    partner.credit_delay_max_ns = 30.0;
    partner.latency_min_ns = 50.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(16);
    host.requests_left = 60;
    host.gap_per_mille = 50;
    host.enabled = 1;
    startup();
    drain(10000.0);

    // GRANTS OF 256 OR MORE
    host.add_config(HOST_CFG_WR, 16'h0003, 32'(LARGE_GRANT_QUIET));
    drain(1000.0);
    partner.latency_min_ns = 20.0;
    partner.latency_max_ns = 60.0;
    host.gap_per_mille = 0;
    host.beat_gap_per_mille = 0;
    host.ready_per_mille = 1000;

    partner.grant_parts = '{255, 1};
    partner.grant_per_flit = 1;
    partner.grant_slot = 0;
    large_grant("255 + 1 in two flits");

    total = rng_range(256, 255 + LARGE_GRANT_REQUESTS);
    first = rng_range(total - 255, 255);
    partner.grant_parts = '{first, total - first};
    partner.grant_per_flit = 2;
    partner.grant_slot = 2 * rng_below(2);
    large_grant($sformatf("%0d + %0d in slots %0d and %0d of one flit", first, total - first,
                          partner.grant_slot, partner.grant_slot + 1));

    // GRANT OF 4096 OR MORE
    total = rng_range(4096, 4095 + LARGE_GRANT_REQUESTS);
    partner.grant_parts = {};
    for (int left = total; left > 0; left -= 255)
      partner.grant_parts.push_back(left < 255 ? left : 255);
    partner.grant_per_flit = 4;
    partner.grant_slot = 0;
    large_grant($sformatf("%0d in %0d messages, four a flit", total, partner.grant_parts.size()));
  endtask

  // After a core reset the partner grants 256 or more credits of each class, and with completions
  // and credit returns held back every read and write must reach the expander. The grant less 256
  // (or 4096) is below the requests of each class, so a count that loses bit 8 (or bit 12) stalls
  // some of them. A request that issued between two grant flits would hide the loss, so the first
  // one must come well after the block has acknowledged the whole grant.
  task automatic large_grant(string what);
    int session = partner.session;
    int expected;
    bit arrived = 0;
    real start;
    note($sformatf("core reset, then a grant of %s", what));
    partner.hold_new = 1;
    partner.hold_credits = 1;
    core_reset(20.0);
    start = $realtime;
    while ((partner.session == session || partner.in_init || partner.grant_acknowledged_ns < 0.0 || host.tags_void_due)
           && $realtime - start < 1000.0)
      wait_ns(5.0);

    if (partner.grant_acknowledged_ns < 0.0 || host.tags_void_due) begin
      fail($sformatf("grant of %s: TAGS_VOID or the acknowledge of the grant missing 1000 ns after the core reset", what));
    end else begin
      real quiet_end_ns = partner.init_exit_ns + real'(LARGE_GRANT_QUIET) * core_period_ns;
      if (quiet_end_ns > $realtime)
        wait_ns(quiet_end_ns - $realtime);
      for (int k = 0; k < LARGE_GRANT_REQUESTS; k++)
        host.add_read(addr_t'(rng64()));
      for (int k = 0; k < LARGE_GRANT_REQUESTS; k++)
        host.add_write(addr_t'(rng64()), rng_line());
      expected = model.outstanding() + host.directed.size() + ((host.active && host.beat == 0) ? 1 : 0);
      start = $realtime;
      while (!(host.idle() && !host.presenting && partner.outstanding() == expected)
             && $realtime - start < LARGE_GRANT_ARRIVAL_NS)
        wait_ns(5.0);
      arrived = partner.outstanding() == expected;
      note($sformatf("grant of %s: %0d of %0d requests at the expander after %0.0f ns, grant acknowledged %0.0f ns after link up",
                     what, partner.outstanding(), expected, $realtime - start,
                     partner.grant_acknowledged_ns - partner.init_exit_ns));
      if (!arrived)
        fail($sformatf("grant of %s: %0d of %0d requests reached the expander within %0.0f ns, credit returns held back",
                       what, partner.outstanding(), expected, LARGE_GRANT_ARRIVAL_NS));
      if (partner.first_request_ns >= 0.0 && partner.first_request_ns < partner.grant_acknowledged_ns + 100.0)
        fail($sformatf("grant of %s: first request %0.0f ns after the grant was acknowledged, quiet time too short for the case",
                       what, partner.first_request_ns - partner.grant_acknowledged_ns));
    end

    partner.hold_new = 0;
    partner.release_held();
    partner.release_credits();
    if (arrived)
      drain(2000.0);
  endtask

  task automatic test_write_burst();
    addr_t lines[$];
    partner.latency_min_ns = 50.0;
    partner.latency_max_ns = 300.0;
    host.gap_per_mille = 0;
    host.beat_gap_per_mille = 0;
    startup();
    host.add_read(addr_t'(rng64()));
    drain(4000.0);

    note("writes at full host rate into an idle engine");
    for (int k = 0; k < 64; k++) begin
      lines.push_back(addr_t'(rng64()));
      host.add_write(lines[k], rng_line());
    end
    drain(4000.0);

    note("reads with errors on the flit that carries their last data");
    partner.last_data_error_per_mille = 400;
    foreach (lines[k])
      host.add_read(lines[k]);
    drain(4000.0);
    host.pool = lines;
    host.gap_per_mille = 200;
    host.beat_gap_per_mille = 100;
    host.requests_left = 100;
    host.enabled = 1;
    drain(4000.0);
    if (partner.last_data_errors == 0 || partner.retries_received == 0)
      fail($sformatf("%0d flits with a read's last data corrupted, %0d RETRY from the block",
                     partner.last_data_errors, partner.retries_received));
  endtask

  task automatic test_cmp_burst();
    partner.burst_size = 16;
    partner.latency_min_ns = 200.0;
    partner.latency_max_ns = 300.0;
    host.write_per_mille = 700;
    host.gap_per_mille = 0;
    host.beat_gap_per_mille = 0;
    host.ready_per_mille = 500;
    host.requests_left = 250;
    host.enabled = 1;
    startup();
    drain(8000.0);
    $display("FIGURE completion_bursts %0d", partner.bursts);
    if (partner.bursts < 5)
      fail($sformatf("only %0d bursts of 16 completions were sent", partner.bursts));
  endtask

  // Runs with the lane skew and clocks of skew_ppm. Every bad flit and every RETRY that the
  // partner sends, and every replay that it sees the block start on its own, is an event for
  // LINK_ERRORS, which must give both counts exactly whenever traffic is quiet.
  task automatic test_replay();
    partner.skp_extra_per_mille = 500;
    partner.crc_error_per_mille = 20;
    partner.lost_per_mille = 10;
    partner.rx_error_per_mille = 20;
    partner.latency_min_ns = 50.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(16);
    host.pool_per_mille = 200;
    host.link_read_per_mille = 40;
    host.requests_left = 200;
    host.enabled = 1;
    startup();
    wait_ns(1500.0);
    note("lane clocks move from -300 ppm to +300 ppm");
    set_lane_period(1000.3);
    drain(8000.0);
    if (partner.retries_received == 0 || partner.retries_sent == 0)
      fail($sformatf("replay not exercised: %0d RETRY received, %0d sent",
                     partner.retries_received, partner.retries_sent));
    partner.crc_error_per_mille = 0;
    partner.lost_per_mille = 0;
    partner.rx_error_per_mille = 0;
    check_link_errors("random errors");

    note("acknowledges withheld");
    withhold_acks(2);
    check_link_errors("timer replays");

    note("both halves brought to 0x00F0");
    preload_link_errors(16'h00F0);
    check_link_errors("the preload");

    note("back-to-back reads while both halves pass 0x00FF");
    carry_storm(32, 10);
    check_link_errors("the reads across the carry");

    note("bad flits around a loss of sync on a lone SKP marker");
    sync_losses(16);
    check_link_errors("the losses of sync");

    $display("FIGURE crc_injected %0d", partner.crc_injected);
    $display("FIGURE retries_from_partner %0d", partner.retries_sent + partner.retries_forced);
    $display("FIGURE block_replays_seen %0d", partner.block_replays);
    $display("FIGURE block_timer_replays %0d", partner.block_timer_replays);
    $display("FIGURE ack_wait_max_ns %0.0f", partner.ack_wait_max_ns);
    $display("FIGURE link_reads %0d", model.link.reads_checked);
    $display("FIGURE sync_losses_under_check %0d", sync_loss_count);
    $display("FIGURE link_events_crc %0d", model.link.current().count(0, 1));
    $display("FIGURE link_events_replays %0d", model.link.current().count(1, 1));
    $display("FIGURE link_reads_crc_below_carry %0d", model.link.near_carry[0][0]);
    $display("FIGURE link_reads_crc_above_carry %0d", model.link.near_carry[0][1]);
    $display("FIGURE link_reads_replays_below_carry %0d", model.link.near_carry[1][0]);
    $display("FIGURE link_reads_replays_above_carry %0d", model.link.near_carry[1][1]);
    for (int half = 0; half < 2; half++)
      if (model.link.near_carry[half][0] == 0 || model.link.near_carry[half][1] == 0)
        fail($sformatf("no LINK_ERRORS read showed bits %0d:%0d both below and above the carry into bit 8",
                       16 * half + 15, 16 * half));
  endtask

  // Core cycles from deskewed word 63 to word 64 for a receive delay of step / 1000 core cycles.
  function automatic int words_apart(real cycle_63, real cycle_64, int step);
    real delay = real'(step) / 1000.0;
    return int'($ceil(cycle_64 + delay) - $ceil(cycle_63 + delay));
  endfunction

  // LOSS OF SYNC DURING A CHECK
  // A SKP ordered set ahead of data block 16 on the early lane alone puts a lone marker on deskewed
  // word 64, where the receive path loses sync. The early lane leads the late one by 160 bits, more
  // than the SKP block, so words 63 and 64 still reach deskew one or two core cycles apart, and a
  // schedule in which another lane spends a fifth word between them is passed over. Flit 29 ends on
  // word 63, so its CRC result comes in the cycle of the loss of sync or is dropped just before.
  // It and the cut-off flits 30 and 31 carry a bad CRC and must not count. Flit 28, also bad, is
  // checked earlier and counts. The other lanes get an extra SKP block next and are level again.
  // Which of one or two cycles apart the words come depends on core_clk's phase at word 63 and on
  // the receive delay, which the bench does not know. A schedule is taken only while it adds a
  // loss at a delay that still has fewer than two losses one cycle apart, or two cycles apart, so
  // for every delay some losses put flit 29's result in the cycle of the loss.
  task automatic sync_losses(int events);
    int passed_over = 0;
    int apart[1000][3];                              // losses with words 63 and 64 one or two cycles apart, by delay
    int fewest[3] = '{0, 0, 0};
    foreach (apart[step, gap])
      apart[step][gap] = 0;
    partner.skp_extra_per_mille = 0;
    partner.skp_level = 1;
    wait_ns(400.0);
    while (sync_loss_count < events && $realtime < watchdog_ns) begin
      spa_tb_lane_encoder early = partner.encoder[early_lane];
      int schedule = early.schedule + 1;
      longint first_flit = longint'(schedule) * FLITS_PER_SCHEDULE;
      bit clear = 1;
      bit started = 0;
      real cycle_63;
      real cycle_64;
      bit helps = 0;
      while (!started && $realtime < watchdog_ns) begin
        started = 1;
        for (int lane = 0; lane < LANES; lane++)
          started &= partner.encoder[lane].started_schedule >= schedule;
        if (!started)
          wait_ns(1.0);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        spa_tb_lane_encoder encoder = partner.encoder[lane];
        longint word_63_end = encoder.schedule_bits + 130 * (1 + encoder.schedule_skp + 16) - 1;
        if (encoder.started_schedule != schedule) begin
          fail($sformatf("lane %0d in schedule %0d while waiting for schedule %0d", lane, encoder.started_schedule, schedule));
          return;
        end
        if (lane != early_lane && word_63_end % 32 >= 30)
          clear = 0;
      end
      if (partner.encoder[late_lane].schedule_bits - early.schedule_bits != 160 || early.word >= WORDS_PER_SCHEDULE - 8
          || partner.generated > first_flit + 28) begin
        fail($sformatf("schedule %0d: the late lane %0d bits behind the early lane, early lane at word %0d, %0d flits built",
                       schedule, partner.encoder[late_lane].schedule_bits - early.schedule_bits, early.word,
                       partner.generated - first_flit));
        return;
      end
      cycle_63 = core_cycles_to(word_sampled_ns(schedule, 63));
      cycle_64 = core_cycles_to(word_sampled_ns(schedule, 64, early_lane));
      for (int step = 0; step < 1000; step++) begin
        int gap = words_apart(cycle_63, cycle_64, step);
        helps |= gap <= 2 && apart[step][gap] == fewest[gap] && fewest[gap] < 2;
      end
      if (!helps && (fewest[1] < 2 || fewest[2] < 2))
        clear = 0;
      if (!clear) begin
        passed_over++;
        continue;
      end
      if (cycle_64 - cycle_63 >= 2.0) begin
        fail($sformatf("schedule %0d: deskewed words 63 and 64 %0.2f core cycles apart", schedule, cycle_64 - cycle_63));
        return;
      end

      fewest = '{0, events, events};
      for (int step = 0; step < 1000; step++) begin
        apart[step][words_apart(cycle_63, cycle_64, step)]++;
        for (int gap = 1; gap <= 2; gap++)
          if (apart[step][gap] < fewest[gap])
            fewest[gap] = apart[step][gap];
      end
      early.early_skp_schedule = schedule;
      partner.skp_extra[early_lane]++;
      partner.placed_crc[first_flit + 28] = 1;
      for (int flit = 29; flit < FLITS_PER_SCHEDULE; flit++)
        partner.placed_crc[first_flit + flit] = 0;
      while (early.schedule < schedule + 2 && $realtime < watchdog_ns)
        wait_ns(5.0);
      wait_ns(150.0);
      sync_loss_count++;
    end
    partner.skp_level = 0;
    note($sformatf("%0d losses of sync on a lone marker, %0d schedules passed over", sync_loss_count, passed_over));
    note($sformatf("for every receive delay at least %0d of them bring word 64 one core cycle after word 63, and %0d two",
                   fewest[1], fewest[2]));
    $display("FIGURE sync_losses_one_cycle_fewest %0d", fewest[1]);
    $display("FIGURE sync_losses_two_cycles_fewest %0d", fewest[2]);
    if (sync_loss_count == events && (fewest[1] == 0 || fewest[2] == 0))
      fail("some receive delay leaves no loss of sync one or two core cycles after the flit's last word");
    drain(2000.0);
  endtask

  // Acknowledges held back make the block's 1024-cycle timer expire, then RETRY flits meet the
  // expiries. The hold ends 300 ns after the last RETRY, far from the next expiry, so that no
  // expiry meets an acknowledge.
  task automatic withhold_acks(int expiries);
    int start = partner.block_timer_replays;
    int first = partner.block_timer_ns.size();
    real start_ns = $realtime;
    real interval;
    partner.hold_ack();
    for (int k = 0; k < 6; k++)
      host.add_read(addr_t'(rng64()));
    while (partner.block_timer_replays < start + expiries && $realtime - start_ns < 1000.0 * real'(expiries + 2))
      wait_ns(5.0);
    if (partner.block_timer_replays < start + expiries) begin
      fail($sformatf("%0d timer replays from the block in %0.0f ns with acknowledges withheld",
                     partner.block_timer_replays - start, $realtime - start_ns));
    end else begin
      real release_ns = partner.block_timer_ns[partner.block_timer_ns.size() - 1] + 300.0;
      retry_at_expiry();
      if (partner.last_retry_ns + 300.0 > release_ns)
        release_ns = partner.last_retry_ns + 300.0;
      wait_ns(release_ns - $realtime);
      for (int k = first + 1; k < partner.block_timer_ns.size(); k++) begin
        interval = (partner.block_timer_ns[k] - partner.block_timer_ns[k - 1]) / core_period_ns;
        if (interval < 1000.0 || interval > 1064.0)
          fail($sformatf("timer replays %0.0f core cycles apart", interval));
      end
      $display("FIGURE timer_replay_interval_cycles %0.0f", interval);
    end
    partner.ack_hold = 0;
    drain(3000.0);
  endtask

  // RETRY IN THE CYCLE OF AN EXPIRY
  // While acknowledges are withheld, a RETRY naming the held number starts a replay, which
  // restarts the timer, so the next expiry comes 1024 core cycles after it. Each later RETRY of a
  // chain goes on the last flit that reaches deskew less than 1024 core cycles after the one
  // before, 1024 - u cycles after it. It lands in the core cycle of the expiry, or one cycle ahead
  // when the receive delay leaves the RETRY before it within u of the end of its cycle, and never
  // after it. A RETRY that lands a cycle ahead puts the next one 1 - u later in its cycle, so a
  // run of links whose u add up to less than the links less one cannot all land ahead, and one
  // meets its expiry whatever that delay (two links with u0 + u1 below 1, for example). A RETRY
  // just after the last expiry restarts the timer while the bench looks for a chain with such a
  // run, and another restarts it 900 cycles later if the first finds none. Every RETRY counts one
  // replay, and no expiry counts apart from them.
  localparam real RETRY_MARGIN = 0.003;              // core cycles, above the rounding of clock edges to 1 ps

  // Whether the chain that reaches deskew at these core cycles has a run of links that cannot all
  // land ahead of their expiries.
  function automatic bit meets_expiry(real cycle[$]);
    for (int first = 0; first + 2 < cycle.size(); first++)
      for (int last = first + 1; last + 1 < cycle.size(); last++) begin
        real short_of = 0.0;
        for (int link = first; link <= last; link++)
          short_of += 1024.0 - (cycle[link + 1] - cycle[link]);
        if (short_of < real'(last - first) - real'(last - first + 1) * RETRY_MARGIN)
          return 1;
      end
    return 0;
  endfunction

  task automatic retry_at_expiry();
    longint restart = partner.generated + 8;
    longint chosen[$];
    real chosen_cycle[$];
    int timer_replays = partner.block_timer_replays;
    for (int attempt = 0; attempt < 3 && chosen.size() == 0; attempt++) begin
      real restart_cycle = core_cycles_to(flit_sampled_ns(restart));
      real chosen_end = 1.0e30;
      partner.placed_retry[restart] = 1;
      for (longint first = restart + 4; core_cycles_to(flit_sampled_ns(first)) - restart_cycle < 1000.0; first++) begin
        longint flit[$];
        real cycle[$];
        flit.push_back(first);
        cycle.push_back(core_cycles_to(flit_sampled_ns(first)));
        for (int link = 0; link < 3; link++) begin
          longint later = flit[link] + 250;
          while (core_cycles_to(flit_sampled_ns(later + 1)) - cycle[link] < 1024.0 - RETRY_MARGIN)
            later++;
          flit.push_back(later);
          cycle.push_back(core_cycles_to(flit_sampled_ns(later)));
          if (cycle[link + 1] < chosen_end && meets_expiry(cycle)) begin
            chosen = flit;
            chosen_cycle = cycle;
            chosen_end = cycle[link + 1];
            break;
          end
        end
      end
      while (core_cycles_to(flit_sampled_ns(restart + 1)) - restart_cycle < 900.0)
        restart++;
    end
    if (chosen.size() == 0) begin
      fail("no chain of RETRY flits found that meets an expiry whatever the receive delay");
      return;
    end
    foreach (chosen[k])
      partner.placed_retry[chosen[k]] = 1;
    for (int link = 0; link + 1 < chosen.size(); link++)
      note($sformatf("RETRY flit %0d placed %0.3f core cycles short of the expiry that flit %0d sets", chosen[link + 1],
                     1024.0 - (chosen_cycle[link + 1] - chosen_cycle[link]), chosen[link]));
    $display("FIGURE retry_links %0d", chosen.size() - 1);
    while (partner.generated <= chosen[chosen.size() - 1] && $realtime < watchdog_ns)
      wait_ns(5.0);
    wait_ns(100.0);
    if (partner.block_timer_replays != timer_replays)
      fail($sformatf("%0d timer replays between RETRY flits that each came before the expiry",
                     partner.block_timer_replays - timer_replays));
  endtask

  // The first few bad flits are RETRY flits, which count as CRC failures and start no replay.
  task automatic preload_link_errors(int target);
    int crc = target - model.link.current().count(0, 1);
    int replays = target - model.link.current().count(1, 1);
    if (crc < 8 || replays < 8) begin
      fail($sformatf("LINK_ERRORS already at %0d and %0d before the preload", target - crc, target - replays));
      return;
    end
    for (int k = 0; k < crc || k < replays; k++) begin
      if (k < crc)
        partner.forced.push_back((k < 4) ? FORCE_BAD_RETRY : FORCE_CRC);
      if (k < replays)
        partner.forced.push_back(FORCE_RETRY);
    end
    wait_forced();
    drain(2000.0);
  endtask

  // The host keeps reads queued while pairs of a bad flit and a RETRY arrive, one pair every
  // spacing + 2 flits. The eight pairs around the carry into bit 8 are each sent 16 ns after a
  // read is taken. Reads wait for the one ahead, so the carry then reaches the counters after this
  // read's snapshot is loaded and before its answer, where a snapshot taken a byte at a time would
  // show 0x01FF or 0x0000.
  task automatic carry_storm(int pairs, int spacing);
    int carry = 16'h0100 - model.link.current().count(0, 1);
    read_link_errors(2);
    wait_link_reads(1);
    for (int k = 0; k < pairs; k++) begin
      int taken = model.link.reads_taken;
      bit aimed = k >= carry - 5 && k < carry + 3;
      while (aimed && model.link.reads_taken == taken && $realtime < watchdog_ns) begin
        if (host.directed.size() < 2)
          read_link_errors(1);
        wait_ns(0.5);
      end
      if (aimed)
        wait_ns(16.0);
      partner.forced.push_back(FORCE_CRC);
      partner.forced.push_back(FORCE_RETRY);
      if (!aimed)
        repeat (spacing)
          partner.forced.push_back(FORCE_NONE);
      while (partner.forced.size() > 0 && $realtime < watchdog_ns) begin
        if (host.directed.size() < 2)
          read_link_errors(1);
        wait_ns(0.5);
      end
    end
    read_link_errors(4);
    drain(2000.0);
  endtask

  // The partner's session count moves on the first INIT after a core reset, so the grant read
  // here belongs to the new link.
  task automatic check_grant(int session, int expected);
    while ((partner.session == session || partner.in_init || !partner.cmp_grant_seen) && $realtime < watchdog_ns)
      wait_ns(10.0);
    if (partner.cmp_grant != expected)
      fail($sformatf("the block granted %0d completion credits, expected %0d", partner.cmp_grant, expected));
  endtask

  task automatic test_config();
    addr_t line = addr_t'(rng64());
    int session;
    partner.latency_min_ns = 50.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(16);
    host.pool_per_mille = 200;
    startup();

    host.add_config(HOST_CFG_RD, 16'h0000, 32'h0);
    host.add_config(HOST_CFG_WR, 16'h0001, 32'h1234_5678);
    host.add_config(HOST_CFG_RD, 16'h0001, 32'h0);
    host.add_config(HOST_CFG_WR, 16'h0000, 32'hFFFF_FFFF);
    host.add_config(HOST_CFG_WR, 16'h0002, 32'hFFFF_FFFF);
    host.add_config(HOST_CFG_RD, 16'h0005, 32'h0);
    host.add_config(HOST_CFG_RD, 16'h0006, 32'h0);
    host.add_config(HOST_CFG_RD, 16'hFFFF, 32'h0);
    host.add_config(HOST_CFG_WR, 16'h0003, 32'hABCD_0320);
    host.add_config(HOST_CFG_RD, 16'h0003, 32'h0);
    host.add_config(HOST_CFG_WR, 16'h0004, 32'hFFFF_FFE8);
    host.add_config(HOST_CFG_RD, 16'h0004, 32'h0);
    host.config_per_mille = 300;
    host.requests_left = 200;
    host.enabled = 1;
    drain(6000.0);

    note("STATUS in steady state");
    wait_ns(200.0);
    model.status_mask = 32'h0000_17FF;
    host.add_config(HOST_CFG_RD, 16'h0002, 32'h0);
    drain(1000.0);

    note("writes to LINK_ERRORS refused, every register unchanged");
    host.add_config(HOST_CFG_WR, 16'h0005, 32'hFFFF_FFFF);
    host.add_config(HOST_CFG_WR, 16'h0005, 32'h0001_0001);
    for (int index = 0; index <= 5; index++)
      host.add_config(HOST_CFG_RD, 16'(index), 32'h0);
    drain(1000.0);

    note("malformed input");
    host.add_malformed(HOST_MEM_RD, 1);
    host.add_malformed(4'd0, 0);
    host.add_malformed(4'd9, 0);
    host.add_write(line, rng_line(), 1);
    host.add_read(line);
    host.add_write(line, rng_line(), 2);
    host.add_config(HOST_CFG_RD, 16'h0002, 32'h0);
    host.add_read(line);
    drain(2000.0);
    model.status_mask = 32'h0;

    note("core reset with QUIET_CYCLES 800 and CMP_CREDITS 8");
    for (int k = 0; k < 8; k++)
      host.add_read(addr_t'(rng64()));
    session = partner.session;
    core_reset(20.0);
    check_grant(session, 8);
    drain(4000.0);
    if (partner.first_request_ns - partner.init_exit_ns < 800.0 * core_period_ns - 20.0
        || partner.first_request_ns - partner.init_exit_ns > 800.0 * core_period_ns + 200.0)
      fail($sformatf("first request %0.0f ns after link initialisation, quiet time is %0.0f ns",
                     partner.first_request_ns - partner.init_exit_ns, 800.0 * core_period_ns));

    note("CMP_CREDITS 20 and 0 act as 16");
    host.add_config(HOST_CFG_WR, 16'h0004, 32'h0000_0014);
    drain(1000.0);
    session = partner.session;
    core_reset(20.0);
    check_grant(session, 16);
    host.add_read(addr_t'(rng64()));
    host.add_config(HOST_CFG_WR, 16'h0004, 32'h0000_0000);
    drain(4000.0);
    session = partner.session;
    core_reset(20.0);
    check_grant(session, 16);
    host.add_read(addr_t'(rng64()));
    drain(4000.0);

    note("emu reset sets the registers back");
    emu_reset(20.0);
    host.add_config(HOST_CFG_RD, 16'h0003, 32'h0);
    host.add_config(HOST_CFG_RD, 16'h0004, 32'h0);
    host.add_config(HOST_CFG_RD, 16'h0002, 32'h0);
    host.requests_left = 100;
    drain(4000.0);
  endtask

  // Bad flits and RETRY flits keep LINK_ERRORS moving between the resets. The host reads it back
  // to back into each reset, so that reads are taken just before the host side closes and one is
  // shown through the reset. Random errors stop from then until the new link is up.
  task automatic test_reset_core();
    int session;
    partner.latency_min_ns = 60.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(16);
    host.pool_per_mille = 200;
    host.config_per_mille = 20;
    host.link_read_per_mille = 20;
    host.reset_read_link_errors = 1;
    host.requests_left = 100000;
    host.enabled = 1;
    startup();
    host.add_config(HOST_CFG_WR, 16'h0003, 32'd1000);
    wait_traffic(30);
    for (int k = 0; k < 3; k++) begin
      partner.crc_error_per_mille = 10;
      partner.rx_error_per_mille = 10;
      wait_ns(rng_real(300.0, 500.0));
      link_events(6, 3);
      wait_forced();
      wait_ns(rng_real(100.0, 300.0));
      partner.crc_error_per_mille = 0;
      partner.rx_error_per_mille = 0;
      read_link_errors(12);
      wait_link_reads(rng_range(2, 5));
      session = partner.session;
      if (k == 1)
        partner.init_ignore_until_ns = 1.0e30;
      core_reset(rng_real(8.0, 60.0));
      if (k == 1)
        late_init();
      while ((partner.session == session || partner.in_init) && $realtime < watchdog_ns)
        wait_ns(10.0);
    end
    partner.crc_error_per_mille = 10;
    partner.rx_error_per_mille = 10;
    link_events(4, 2);
    wait_ns(rng_real(600.0, 900.0));
    host.requests_left = 0;
    drain(6000.0);
    $display("FIGURE link_reads_after_core_reset %0d", model.link.reads_across_reset);
    $display("FIGURE link_reads_zero_after_core_reset %0d", model.link.zero_after_reset);
    $display("FIGURE link_reads_held_through_core_reset %0d", host.link_reads_held);
    if (host.tags_void_count < 3)
      fail($sformatf("%0d TAGS_VOID messages after 3 core resets", host.tags_void_count));
    if (partner.late_completions == 0)
      fail("no request from before a core reset was completed after the new INIT");
    if (model.link.reads_across_reset < 3 || host.link_reads_held < 3)
      fail($sformatf("%0d LINK_ERRORS reads answered after a core reset and %0d shown through one, expected 3 of each",
                     model.link.reads_across_reset, host.link_reads_held));
  endtask

  // The partner answers the block's INIT only after it has sent bad flits, which the block counts,
  // and RETRY flits, which it must not. The receive path is in sync again by then.
  task automatic late_init();
    wait_ns(400.0);
    note("partner: bad flits and RETRY flits ahead of its INIT");
    link_events(5, 3);
    wait_forced();
    check_link_errors_now("bad flits and RETRY flits in link initialisation");
    if (model.link.last_value != 32'h0000_0005)
      fail("expected 5 CRC failures and no replay in link initialisation");
    partner.init_ignore_until_ns = now_ns;
  endtask

  // LINK_ERRORS keeps its counts through every emu reset. Before every other reset the host reads
  // it back to back, and after that reset reads it first, in the first cycle that it may.
  task automatic test_reset_emu();
    partner.latency_min_ns = 60.0;
    partner.latency_max_ns = 300.0;
    partner.crc_error_per_mille = 10;
    partner.rx_error_per_mille = 10;
    fresh_lines(16);
    host.pool_per_mille = 200;
    host.config_per_mille = 20;
    host.link_read_per_mille = 20;
    host.requests_left = 100000;
    host.enabled = 1;
    startup();
    wait_traffic(30);
    for (int k = 0; k < 6; k++) begin
      int length;
      wait_ns(rng_real(300.0, 500.0));
      link_events(4, 2);
      wait_ns(rng_real(200.0, 300.0));
      host.first_index_after_emu_reset = (k % 2 == 0) ? 16'h0005 : 16'h0001;
      if (k % 2 == 0) begin
        read_link_errors(8);
        wait_link_reads(rng_range(2, 4));
      end
      length = 3;
      if (k % 2 != 0)
        length = rng_range(3, 10);
      emu_reset(4.0 * real'(length));
    end
    wait_ns(rng_real(500.0, 800.0));
    host.requests_left = 0;
    drain(6000.0);
  endtask

  // CAPTURE MODE
  // With test_mode high every clock root must take scan_clk. The functional clocks stop low, so
  // whatever moves at the ports was clocked by scan_clk: the lane schedule on tx_data, a tx reset
  // reaching tx_data, and a core reset closing host_req and then sending TAGS_VOID. A whole reset
  // in functional mode follows, as after power-on.
  task automatic scan_cycles(int count);
    repeat (count) begin
      #2.5;
      scan_clk = 1;
      #2.5;
      scan_clk = 0;
    end
    stamp();
  endtask

  task automatic capture_mode();
    logic [7:0][31:0] frozen;
    int cycles;
    note("capture mode: functional clocks stopped, scan_clk runs every domain");
    model.link.open_half(0, now_ns);
    model.link.open_half(1, now_ns);
    ports_live = 0;
    partner.strict_resume_ns = 1.0e30;
    hold_clocks = 1;
    wait (clocks_stopped);
    host_req_valid = 0;
    host_rsp_ready = 1;
    wait_ns(3.0);
    test_mode = 1;
    wait_ns(3.0);

    frozen = tx_data;
    wait_ns(20.0);
    if (tx_data != frozen)
      fail("tx_data moved with every clock stopped");
    scan_cycles(8);
    if (tx_data == frozen)
      fail("tx_data stood still over 8 scan_clk cycles in capture mode");

    tx_rst_n = 0;
    wait_ns(20.0);
    if (tx_data == 0)
      fail("tx_data fell to zero in a tx reset with no clock running");
    for (cycles = 0; cycles < 8 && tx_data != 0; cycles++)
      scan_cycles(1);
    if (tx_data != 0)
      fail("a tx reset did not reach tx_data within 8 scan_clk cycles");
    tx_rst_n = 1;
    scan_cycles(4);

    if (!host_req_ready)
      fail("host_req_ready low in capture mode before a core reset");
    core_rst_n = 0;
    model.link.core_reset(now_ns);
    model.link.open_half(0, now_ns);
    model.link.open_half(1, now_ns);
    wait_ns(20.0);
    if (!host_req_ready)
      fail("host_req_ready fell in a core reset with no clock running");
    for (cycles = 0; cycles < 16 && host_req_ready; cycles++)
      scan_cycles(1);
    if (host_req_ready)
      fail("a core reset did not close host_req within 16 scan_clk cycles");
    core_rst_n = 1;
    for (cycles = 0; cycles < 64 && !(host_rsp_valid && host_rsp_sop && host_rsp_hdr[3:0] == RSP_TAGS_VOID); cycles++)
      scan_cycles(1);
    if (!(host_rsp_valid && host_rsp_sop && host_rsp_hdr[3:0] == RSP_TAGS_VOID))
      fail("no TAGS_VOID on host_rsp within 64 scan_clk cycles of a core reset in capture mode");
    else
      note($sformatf("capture mode: TAGS_VOID after %0d scan_clk cycles", cycles));
    scan_cycles(2);

    core_rst_n = 0;
    emu_rst_n = 0;
    tx_rst_n = 0;
    rx_rst_n = '0;
    model.link.core_reset(now_ns);
    host_rsp_ready = 0;
    scan_cycles(8);
    test_mode = 0;
    wait_ns(3.0);
    host.core_reset_started();
    model.void_emu();
    core_fall_ns = now_ns;
    hold_clocks = 0;
    wait_ns(50.0);
    startup();
    partner.strict_resume_ns = now_ns + 500.0;
  endtask

  task automatic test_reset_tx();
    partner.latency_min_ns = 60.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(16);
    host.pool_per_mille = 200;
    host.requests_left = 100000;
    host.enabled = 1;
    host.link_read_per_mille = 20;
    startup();
    wait_traffic(30);
    for (int k = 0; k < 3; k++) begin
      tx_reset(rng_real(5.0, 40.0));
      read_link_errors(1);
      wait_ns(rng_real(100.0, 200.0));
    end
    host.requests_left = 0;
    drain(6000.0);

    capture_mode();
    add_access();
    host.requests_left = 40;
    drain(6000.0);
  endtask

  task automatic test_reset_rx();
    int order [LANES];
    partner.latency_min_ns = 60.0;
    partner.latency_max_ns = 300.0;
    fresh_lines(16);
    host.pool_per_mille = 200;
    host.ready_per_mille = 900;
    host.link_read_per_mille = 20;
    host.requests_left = 100000;
    host.enabled = 1;
    startup();
    wait_traffic(30);

    note("each lane reset alone, at its own point of the schedule");
    shuffle_lanes(order);
    foreach (order[k]) begin
      rx_reset(order[k], (k * WORDS_PER_SCHEDULE / LANES + rng_below(8)) % WORDS_PER_SCHEDULE, rng_real(5.0, 80.0));
      wait_ns(rng_real(50.0, 150.0));
    end

    check_link_errors_now("every lane reset");
    if (model.link.last_value[15:0] != 0)
      fail("flits counted as CRC failures around lane resets");

    note("each lane loses lock on its own");
    shuffle_lanes(order);
    foreach (order[k]) begin
      lock_break(order[k]);
      wait_ns(rng_real(50.0, 150.0));
    end
    lane_noise(rng_below(LANES), 40);
    host.requests_left = 0;
    drain(6000.0);
    note($sformatf("%0d STATUS reads checked for unlocked lanes", model.status_low_checks));
    if (model.status_low_checks < 16)
      fail($sformatf("only %0d STATUS reads fell where a lane had to be unlocked", model.status_low_checks));
  endtask

  function automatic void shuffle_lanes(output int order [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      order[lane] = lane;
    for (int k = LANES - 1; k > 0; k--) begin
      int other = rng_below(k + 1);
      int keep = order[k];
      order[k] = order[other];
      order[other] = keep;
    end
  endfunction

  // RUN
  initial begin : sequencer
    string period_text;
    string order_note = "";
    int seed;
    int skew_bits [LANES];
    real period_ns;
    period_ns = 0.7407;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int k = 0; k < test.len(); k++)
        seed = seed * 31 + int'(test[k]);
    end
    rng_seed(longint'(seed));
    core_period_ns = period_ns;

    // clocks: lanes share one frequency, each with its own phase
    half_ps[CORE] = period_ns * 500.0;
    half_ps[EMU] = 2000.0;
    half_ps[TX] = 500.0;
    phase_ps[CORE] = rng_real(0.0, 700.0);
    phase_ps[EMU] = rng_real(0.0, 4000.0);
    phase_ps[TX] = rng_real(0.0, 1000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      half_ps[RX + lane] = 499.85;
      phase_ps[RX + lane] = rng_real(0.0, 1000.0);
      skew_bits[lane] = rng_range(0, 64);
    end
    if (test == "skew_ppm" || test == "replay") begin
      int early;
      int late;
      early = rng_below(LANES);
      late = (early + 1 + rng_below(LANES - 1)) % LANES;
      for (int lane = 0; lane < LANES; lane++)
        skew_bits[lane] = rng_range(0, 160);
      skew_bits[early] = 0;
      skew_bits[late] = 160;
      early_lane = early;
      late_lane = late;
    end
    if (test == "replay") begin
      real early_phase = phase_ps[RX + early_lane];
      if (early_phase > phase_ps[RX + late_lane]) begin
        phase_ps[RX + early_lane] = phase_ps[RX + late_lane];
        phase_ps[RX + late_lane] = early_phase;
      end
      if (phase_ps[RX + late_lane] < phase_ps[RX + early_lane] + 50.0)
        phase_ps[RX + late_lane] = phase_ps[RX + early_lane] + 50.0;
    end
    if (test == "workload")
      for (int lane = 0; lane < LANES; lane++)
        half_ps[RX + lane] = 500.15;

    if (crc_text("123456789") != 16'h29B1)
      fail("the bench's CRC-16 misses its check value");
    model = new();
    partner = new(model, skew_bits);
    partner.tracker_entries = TRACKER_ENTRIES;
    host = new(model);
    host.core_reset_started();
    core_fall_ns = 0.0;
    partner.skp_extra_per_mille = 150;
    watchdog_ns = (test == "workload") ? 21000.0 + WORKLOAD_DRAIN_NS : (test == "hazards") ? 50000.0 : 20000.0;
    if (test == "replay")
      watchdog_ns = 40000.0;
    bench_ready = 1;
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns", test, seed, period_ns));

    case (test)
      "workload": test_workload();
      "skew_ppm": test_skew_ppm();
      "hazards": test_hazards();
      "min_credit": test_min_credit();
      "write_burst": test_write_burst();
      "cmp_burst": test_cmp_burst();
      "replay": test_replay();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_emu": test_reset_emu();
      "reset_tx": test_reset_tx();
      "reset_rx": test_reset_rx();
      default: fail($sformatf("unknown test %s", test));
    endcase

    stamp();
    final_link_read();
    final_checks();
    $display("FIGURE cycles %0d", core_cycles);
    note($sformatf("%0d requests, %0d reads, %0d writes, %0d configuration answers, %0d request and %0d response beats",
                   model.requests, model.reads_answered, model.writes_answered, model.configs_answered,
                   request_beats, response_beats));
    note($sformatf("partner: %0d requests, %0d completions, %0d late, %0d RETRY received, %0d sent, %0d bad flits",
                   partner.requests_taken, partner.completions_sent, partner.late_completions,
                   partner.retries_received, partner.retries_sent, partner.bad_flits));
    if (!model.order_exact)
      order_note = " until a reset voided requests";
    note($sformatf("hazards met: %0d read after write, %0d write after read, %0d write after write, %0d read after read (%0d reads beside an older read at the expander), %0d reads checked behind a write%s; all %0d entries in use %0d times",
                   model.read_after_write, model.write_after_read, model.write_after_write, model.read_after_read,
                   partner.reads_together, model.hazards_checked, order_note, TRACKER_ENTRIES, partner.full_count));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", fail_count);
    $finish;
  end

endmodule
