// Self-checking testbench of the link error counters, alone and behind the configuration registers.
module spa_link_errors_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LEAD_EDGES = 4;                     // event pipeline allowed ahead of the request

  // COUNTERS ALONE
  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        crc_failed = 1'b0;
  logic        replay_started = 1'b0;
  logic        request = 1'b0;
  logic        request_seen;
  logic [31:0] snapshot;

  spa_link_errors dut (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .crc_failed     (crc_failed),
    .replay_started (replay_started),
    .request        (request),
    .request_seen   (request_seen),
    .snapshot       (snapshot)
  );

  // COUNTERS BEHIND THE REGISTERS
  logic        emu_clk = 1'b0;
  logic        emu_rst = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_tag = '0;
  logic [15:0] cfg_index = '0;
  logic [31:0] cfg_value = '0;
  logic        answer_valid;
  logic [15:0] answer_hdr;
  logic [31:0] answer_data;
  logic        answer_taken = 1'b0;
  logic        link_errors_request;
  logic        link_errors_ack;
  logic        pair_seen;
  logic [31:0] pair_snapshot;

  spa_link_errors pair_counters (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .crc_failed     (crc_failed),
    .replay_started (replay_started),
    .request        (link_errors_request),
    .request_seen   (pair_seen),
    .snapshot       (pair_snapshot)
  );

  spa_sync pair_ack_sync (
    .clk (emu_clk),
    .d   (pair_seen),
    .q   (link_errors_ack)
  );

  spa_host_registers registers (
    .clk                  (emu_clk),
    .rst                  (emu_rst),
    .cfg_valid            (cfg_valid),
    .cfg_ready            (cfg_ready),
    .cfg_write            (cfg_write),
    .cfg_tag              (cfg_tag),
    .cfg_index            (cfg_index),
    .cfg_value            (cfg_value),
    .core_status          (12'h000),
    .host_error_set       (1'b0),
    .answer_valid         (answer_valid),
    .answer_hdr           (answer_hdr),
    .answer_data          (answer_data),
    .answer_taken         (answer_taken),
    .quiet_cycles         (),
    .cmp_credits_used     (),
    .link_errors_request  (link_errors_request),
    .link_errors_ack      (link_errors_ack),
    .link_errors_snapshot (pair_snapshot)
  );

  // CLOCKS
  // The emu clock restarts at a chosen delay after a core edge, so each segment of the test has a
  // known phase relation, or none when the periods are unrelated.
  realtime core_half = 0.370ns;
  realtime emu_half = 2.0ns;
  realtime emu_offset = 0.0ns;
  logic    emu_restart = 1'b0;

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #0.13ns;
    forever begin
      if (emu_restart) begin
        @(posedge core_clk);
        #(emu_offset);
        emu_restart = 1'b0;
      end
      #(emu_half) emu_clk = 1'b1;
      #(emu_half) emu_clk = 1'b0;
    end
  end

  task automatic set_emu_clock(realtime period, realtime offset);
    emu_offset = offset;
    emu_half = period / 2.0;
    emu_restart = 1'b1;
    wait (!emu_restart);
    $display("emu_clk %0.3f ns, first edge %0.3f ns after a core edge", period, offset + period / 2.0);
  endtask

  int unsigned errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // EVENTS AND REFERENCE
  // Events are driven after each falling core edge. The reference keeps, for every rising edge, the
  // counts of the events taken at it and before, since the last edge in reset, each stopping at 0xFFFF.
  int unsigned crc_pct = 50;
  int unsigned replay_pct = 50;
  int unsigned crc_total = 0;
  int unsigned replay_total = 0;
  logic [15:0] crc_history [$];
  logic [15:0] replay_history [$];

  always @(negedge core_clk) begin
    crc_failed <= ($urandom_range(99) < crc_pct);
    replay_started <= ($urandom_range(99) < replay_pct);
  end

  function automatic logic [15:0] saturate(int unsigned count);
    return (count > 32'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst) begin
      crc_total = 0;
      replay_total = 0;
    end
    else begin
      crc_total += crc_failed;
      replay_total += replay_started;
    end
    crc_history.push_back(saturate(crc_total));
    replay_history.push_back(saturate(replay_total));
  end

  function automatic int edges();
    return crc_history.size();
  endfunction

  // A snapshot must hold both halves as they stood at one edge of the window.
  function automatic bit one_edge(int first, int last, logic [31:0] value);
    if (first < 0) begin
      first = 0;
    end
    for (int k = first; k <= last; k++) begin
      if (value == {replay_history[k], crc_history[k]}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string window_text(int first, int last);
    if (first < 0) begin
      first = 0;
    end
    return $sformatf("edges %0d to %0d held %h to %h", first, last, {replay_history[first], crc_history[first]},
                     {replay_history[last], crc_history[last]});
  endfunction

  // CORE SIDE MONITOR
  // The snapshot may change only at the edge where request_seen rises, and request_seen follows
  // the request, never ahead of it.
  int          request_edge = 0;                     // first core edge after the request rose
  int          load_edge = -1;
  logic [31:0] loaded = '0;
  logic        seen_before = 1'b0;
  logic [31:0] snapshot_before = '0;
  bit          monitor_on = 1'b0;
  int unsigned loads = 0;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (request_seen && !seen_before) begin
        if (!request) begin
          error("request_seen rose while the request was low");
        end
        load_edge = edges() - 1;
        loaded = snapshot;
        loads++;
        if (!one_edge(request_edge - LEAD_EDGES, load_edge, snapshot)) begin
          error($sformatf("snapshot %h is no value of one edge after the request: %s", snapshot,
                          window_text(request_edge - LEAD_EDGES, load_edge)));
        end
      end
      else if (snapshot != snapshot_before) begin
        error($sformatf("snapshot changed from %h to %h with no new request", snapshot_before, snapshot));
      end
      if (!request_seen && seen_before && request) begin
        error("request_seen fell while the request was high");
      end
    end
    seen_before = request_seen;
    snapshot_before = snapshot;
  end

  // EMU SIDE OF THE COUNTERS ALONE
  // A four-phase handshake through the bench's own two-flop synchronizer. The snapshot is read
  // for a few cycles after the acknowledge, while events go on.
  logic ack_stage = 1'b0;
  logic ack = 1'b0;
  int unsigned direct_reads = 0;
  logic [31:0] last_read = '0;

  always @(posedge emu_clk) begin
    ack_stage <= request_seen;
    ack <= ack_stage;
  end

  task automatic direct_read(int unsigned hold);
    int unsigned waited = 0;
    logic [31:0] value;
    @(negedge emu_clk);
    request = 1'b1;
    request_edge = edges();
    while (!ack) begin
      @(negedge emu_clk);
      waited++;
      if (waited > 40) begin
        error("no acknowledge within 40 emu_clk cycles of the request");
        request = 1'b0;
        return;
      end
    end
    value = snapshot;
    if (value != loaded || load_edge < request_edge) begin
      error($sformatf("read %h, loaded %h at edge %0d for a request at edge %0d", value, loaded, load_edge,
                      request_edge));
    end
    repeat (hold) begin
      @(negedge emu_clk);
      if (snapshot != value) begin
        error($sformatf("snapshot moved from %h to %h while acknowledged", value, snapshot));
      end
    end
    request = 1'b0;
    waited = 0;
    while (ack) begin
      @(negedge emu_clk);
      waited++;
      if (waited > 40) begin
        error("acknowledge still high 40 emu_clk cycles after the request fell");
        return;
      end
    end
    last_read = value;
    direct_reads++;
  endtask

  // EMU SIDE BEHIND THE REGISTERS
  // Reads and writes of index 0x0005 through the configuration port. A read answers a value of one
  // core edge between the edge that follows its take and its answer, and a write is refused.
  int unsigned pair_reads = 0;
  int unsigned pair_dropped = 0;

  always @(negedge emu_clk) begin
    answer_taken <= ($urandom_range(99) < 70);
  end

  task automatic pair_access(bit write);
    int unsigned waited = 0;
    int first;
    logic [7:0] tag = 8'($urandom);
    @(negedge emu_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_tag = tag;
    cfg_index = 16'h0005;
    cfg_value = $urandom;
    do begin
      @(posedge emu_clk);
      waited++;
      if (waited > 200) begin
        error("configuration port not ready within 200 emu_clk cycles");
        cfg_valid = 1'b0;
        return;
      end
    end while (!cfg_ready || emu_rst);
    first = edges();
    @(negedge emu_clk);
    cfg_valid = 1'b0;
    waited = 0;
    do begin
      @(posedge emu_clk);
      waited++;
      if (emu_rst) begin
        pair_dropped++;
        return;
      end
      if (waited > 200) begin
        error("no answer within 200 emu_clk cycles of a LINK_ERRORS access");
        return;
      end
    end while (!(answer_valid && answer_taken));
    if (write) begin
      if (answer_hdr != {4'd1, tag, 4'd3} || answer_data != 0) begin
        error($sformatf("write to LINK_ERRORS answered header %h value %h", answer_hdr, answer_data));
      end
    end
    else begin
      if (answer_hdr != {4'd0, tag, 4'd3}) begin
        error($sformatf("LINK_ERRORS read answered header %h, tag %h", answer_hdr, tag));
      end
      if (!one_edge(first - LEAD_EDGES, edges() - 1, answer_data)) begin
        error($sformatf("LINK_ERRORS read %h is no value of one edge in its window: %s", answer_data,
                        window_text(first - LEAD_EDGES, edges() - 1)));
      end
      pair_reads++;
    end
  endtask

  // With an event in every cycle, the carry into bit 8 of one half falls at each of the edges around
  // the load in turn, so a snapshot that takes a byte at another edge shows 0x..FF or 0x..00 wrong.
  task automatic carry_sweep(bit replay_half);
    crc_pct = 100;
    replay_pct = 100;
    for (int unsigned offset = 1; offset <= 12; offset++) begin
      do begin
        @(negedge core_clk);
      end while ((((replay_half ? replay_total : crc_total) + offset) % 256) != 0);
      direct_read(0);
    end
  endtask

  // TRAFFIC
  // Direct reads and register accesses run in processes of their own, and the test sets how many
  // each should make. The bench has no fork, because Verilator's split C++ output (as sign-off
  // builds it) leaves out the join variable of a fork inside a task.
  int unsigned direct_left = 0;
  int unsigned pair_left = 0;
  int unsigned pair_write_pct = 10;

  initial begin
    forever begin
      wait (direct_left > 0);
      direct_read($urandom_range(6));
      repeat ($urandom_range(5)) @(negedge emu_clk);
      direct_left--;
    end
  end

  initial begin
    forever begin
      wait (pair_left > 0);
      pair_access($urandom_range(99) < pair_write_pct);
      repeat ($urandom_range(3)) @(negedge emu_clk);
      pair_left--;
    end
  end

  task automatic start_traffic(int unsigned direct, int unsigned pair);
    direct_left = direct;
    pair_left = pair;
  endtask

  task automatic wait_traffic();
    wait (direct_left == 0 && pair_left == 0);
  endtask

  task automatic mixed_traffic(int unsigned direct, int unsigned pair);
    start_traffic(direct, pair);
    wait_traffic();
  endtask

  // TEST
  initial begin
    realtime offsets [4] = '{0.0ns, 0.18ns, 0.37ns, 0.55ns};
    logic [31:0] expected;
    bit half_saturated;
    repeat (8) @(posedge emu_clk);
    emu_rst = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst = 1'b0;
    monitor_on = 1'b1;

    // phase relations: unrelated periods, 4:1 locked at four offsets, near and above the core clock
    set_emu_clock(4.0ns, 0.0ns);
    mixed_traffic(16, 16);
    foreach (offsets[k]) begin
      set_emu_clock(2.96ns, offsets[k]);
      mixed_traffic(12, 12);
    end
    set_emu_clock(0.83ns, 0.05ns);
    mixed_traffic(12, 12);
    set_emu_clock(0.31ns, 0.02ns);
    mixed_traffic(12, 12);
    note_counts("carry sweep");
    carry_sweep(1'b0);
    carry_sweep(1'b1);
    set_emu_clock(4.0ns, 1.3ns);

    // saturation: CRC failures in every cycle, replays in every other one, then in every cycle
    note_counts("saturation");
    crc_pct = 100;
    replay_pct = 50;
    half_saturated = 1'b0;
    while (crc_total < 32'h10010) begin
      repeat (2500) @(posedge core_clk);
      direct_read(2);
      half_saturated |= last_read[15:0] == 16'hFFFF && last_read[31:16] != 16'hFFFF;
    end
    replay_pct = 100;
    while (replay_total < 32'h10010) begin
      repeat (2500) @(posedge core_clk);
      direct_read(2);
    end
    mixed_traffic(4, 4);
    if (last_read != 32'hFFFF_FFFF || !half_saturated) begin
      error($sformatf("last read %h after %0d CRC failures and %0d replays, one half alone at 0xFFFF seen %0d",
                      last_read, crc_total, replay_total, half_saturated));
    end

    // core reset in the middle of reads, events going on
    note_counts("core reset");
    crc_pct = 60;
    replay_pct = 40;
    start_traffic(6, 6);
    repeat ($urandom_range(30, 10)) @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    wait_traffic();
    crc_pct = 0;
    replay_pct = 0;
    repeat (8) @(posedge core_clk);
    direct_read(1);
    expected = {saturate(replay_total), saturate(crc_total)};
    if (last_read != expected || crc_total >= 32'hFFFF || replay_total >= 32'hFFFF) begin
      error($sformatf("LINK_ERRORS %h after a core reset that followed saturation, expected %h", last_read, expected));
    end
    crc_pct = 5;
    replay_pct = 3;
    mixed_traffic(6, 6);

    // emu reset while reads wait on the snapshot
    note_counts("emu resets");
    pair_write_pct = 0;
    for (int round = 0; round < 6; round++) begin
      start_traffic(0, 1);
      repeat ($urandom_range(4, 1)) @(negedge emu_clk);
      emu_rst = 1'b1;
      repeat ($urandom_range(3, 1)) @(negedge emu_clk);
      emu_rst = 1'b0;
      wait_traffic();
      mixed_traffic(0, 3);
    end

    note_counts("end");
    $display("%0d direct reads, %0d register reads, %0d dropped by an emu reset, %0d snapshots loaded",
             direct_reads, pair_reads, pair_dropped, loads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  function automatic void note_counts(string what);
    $display("%s at %0.3f ns: %0d CRC failures, %0d replays since the last core reset", what, $realtime, crc_total,
             replay_total);
  endfunction

  // WATCHDOG
  initial begin
    #2ms;
    error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
