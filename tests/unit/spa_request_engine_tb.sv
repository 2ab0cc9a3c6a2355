// Self-checking testbench of the request engine between a host model and a link partner model.
module spa_request_engine_tb;

  parameter int ENTRIES = 32;
  parameter int MESSAGES = 3000;

  typedef struct {
    bit           is_write;
    logic [45:0]  line;
    logic [7:0]   host_tag;
    logic [511:0] data;
  } request_t;

  typedef struct {
    bit           sop;
    logic [255:0] data;
    bit           completes;   // last beat of a well-formed memory request
    int           request;     // index into requests
  } beat_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_sop = 1'b0;
  logic [255:0] req_data = '0;
  logic         req_flush = 1'b0;
  logic         msg_room = 1'b0;
  logic         quiet = 1'b0;
  logic         link_init = 1'b1;
  logic         slot_valid;
  logic [127:0] slot_data;
  logic         slot_last;
  logic         credit_valid = 1'b0;
  logic [7:0]   credit_req = '0;
  logic [7:0]   credit_rwd = '0;
  logic         retire_valid = 1'b0;
  logic [7:0]   retire_tag = '0;
  logic [7:0]   lookup_tag = '0;
  logic         lookup_valid;
  logic [7:0]   lookup_host_tag;
  logic         lookup_is_write;
  logic         engine_idle;

  spa_request_engine #(
    .TRACKER_ENTRIES (ENTRIES)
  ) dut (
    .core_clk        (clk),
    .core_rst        (rst),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_sop         (req_sop),
    .req_data        (req_data),
    .req_flush       (req_flush),
    .msg_room        (msg_room),
    .quiet           (quiet),
    .link_init       (link_init),
    .slot_valid      (slot_valid),
    .slot_data       (slot_data),
    .slot_last       (slot_last),
    .credit_valid    (credit_valid),
    .credit_req      (credit_req),
    .credit_rwd      (credit_rwd),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .lookup_tag      (lookup_tag),
    .lookup_valid    (lookup_valid),
    .lookup_host_tag (lookup_host_tag),
    .lookup_is_write (lookup_is_write),
    .engine_idle     (engine_idle)
  );

  always #1ns clk = ~clk;

  // HOST MODEL
  request_t    requests [$];
  beat_t       beats [$];
  int          expected [$];     // requests in header order, once fully taken
  bit          tag_busy [256];
  int unsigned cycle_count = 0;
  int unsigned errors = 0;
  int unsigned dropped_messages = 0;
  logic [45:0] lines [4] = '{46'h0, 46'h1, 46'h2000_0000_0000, 46'h0000_0100_0000};

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int free_host_tag();
    int start = int'($urandom_range(255));
    for (int k = 0; k < 256; k++) begin
      if (!tag_busy[(start + k) % 256]) begin
        return (start + k) % 256;
      end
    end
    return -1;
  endfunction

  function automatic logic [255:0] header(logic [3:0] opcode, logic [7:0] host_tag, logic [45:0] line);
    logic [255:0] beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[63:0] = {$urandom, $urandom};
    beat[3:0] = opcode;
    beat[11:4] = host_tag;
    beat[57:12] = line;
    return beat;
  endfunction

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Queues the beats of one message, sometimes malformed.
  task automatic add_message(bit many_lines, int unsigned write_pct);
    request_t request;
    int       tag = free_host_tag();
    int       kind = int'($urandom_range(99));
    request.is_write = $urandom_range(99) < write_pct;
    request.line = many_lines ? 46'($urandom) << 14 : lines[$urandom_range(3)];
    request.host_tag = 8'(tag);
    request.data = {random_beat(), random_beat()};
    if (kind < 3) begin
      // a header of another opcode and a stray data beat, both dropped
      beats.push_back('{sop: 1'b1, data: header(4'($urandom_range(3, 15)), 8'(tag), request.line), completes: 1'b0, request: -1});
      beats.push_back('{sop: 1'b0, data: random_beat(), completes: 1'b0, request: -1});
      dropped_messages++;
      return;
    end
    if (kind < 6) begin
      // write cut short by the next header
      beats.push_back('{sop: 1'b1, data: header(4'd2, 8'(tag), request.line), completes: 1'b0, request: -1});
      if (kind < 5) begin
        beats.push_back('{sop: 1'b0, data: random_beat(), completes: 1'b0, request: -1});
      end
      dropped_messages++;
      return;
    end
    tag_busy[tag] = 1'b1;
    requests.push_back(request);
    if (request.is_write) begin
      beats.push_back('{sop: 1'b1, data: header(4'd2, 8'(tag), request.line), completes: 1'b0, request: -1});
      beats.push_back('{sop: 1'b0, data: request.data[255:0], completes: 1'b0, request: -1});
      beats.push_back('{sop: 1'b0, data: request.data[511:256], completes: 1'b1, request: requests.size() - 1});
    end
    else begin
      beats.push_back('{sop: 1'b1, data: header(4'd1, 8'(tag), request.line), completes: 1'b1, request: requests.size() - 1});
    end
  endtask

  // LINK PARTNER MODEL
  bit          outstanding [ENTRIES];
  int          outstanding_request [ENTRIES];
  int unsigned due [ENTRIES];
  int          data_expected = 0;
  int          data_request = -1;
  int          data_link_tag = 0;
  int          req_credits = 0;
  int          rwd_credits = 0;
  int          req_return = 0;
  int          rwd_return = 0;
  bit          allowed_history [$];
  int unsigned headers = 0;
  int unsigned header_run = 0;
  int unsigned longest_header_run = 0;
  int unsigned retirements = 0;

  function automatic bit hazard(request_t request);
    for (int j = 0; j < ENTRIES; j++) begin
      if (outstanding[j] && requests[outstanding_request[j]].line == request.line && (request.is_write || requests[outstanding_request[j]].is_write)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_slot(int unsigned latency_max);
    int       index;
    int       link_tag;
    request_t request;
    if (!slot_valid) begin
      header_run = 0;
      if (data_expected != 0) begin
        fail("gap between data slots");
      end
      return;
    end
    if (data_expected != 0) begin
      request = requests[data_request];
      if (slot_data !== request.data[128 * (4 - data_expected) +: 128]) begin
        fail($sformatf("data slot %0d of link tag %0d wrong", 4 - data_expected, data_link_tag));
      end
      if (slot_last !== (data_expected == 1)) begin
        fail("slot_last wrong on a data slot");
      end
      data_expected--;
      header_run = 0;
      if (data_expected == 0) begin
        outstanding[data_link_tag] = 1'b1;
        due[data_link_tag] = cycle_count + $urandom_range(1, latency_max);
      end
      return;
    end

    // header
    if (!allowed_history[allowed_history.size() - 3]) begin
      fail("header sent from an issue without room, in quiet time or in INIT");
    end
    if (expected.size() == 0) begin
      fail("header with no request taken");
      return;
    end
    index = expected.pop_front();
    request = requests[index];
    link_tag = int'(slot_data[11:4]);
    if (slot_data[3:0] != (request.is_write ? 4'd2 : 4'd1) || slot_data[57:12] != request.line || slot_data[127:58] != '0) begin
      fail($sformatf("header %h, expected write %b line %h", slot_data, request.is_write, request.line));
    end
    if (link_tag >= ENTRIES || outstanding[link_tag]) begin
      fail($sformatf("link tag %0d in use", link_tag));
      return;
    end
    if (hazard(request)) begin
      fail(request.is_write ? "write passed an older request to its line" : "read passed an older write to its line");
    end
    if (request.is_write) begin
      rwd_credits--;
      rwd_return++;
      data_expected = 4;
      data_request = index;
      data_link_tag = link_tag;
      if (slot_last) begin
        fail("slot_last on a write header");
      end
    end
    else begin
      req_credits--;
      req_return++;
      outstanding[link_tag] = 1'b1;
      due[link_tag] = cycle_count + $urandom_range(1, latency_max);
      if (!slot_last) begin
        fail("slot_last missing on a read");
      end
      header_run++;
      if (header_run > longest_header_run) begin
        longest_header_run = header_run;
      end
    end
    outstanding_request[link_tag] = index;
    if (req_credits < 0 || rwd_credits < 0) begin
      fail("message sent without a credit");
    end
    headers++;
  endtask

  // ONE CYCLE
  // Inputs are set after the falling edge and the outputs are checked just before the rising edge.
  task automatic run_cycle(int unsigned host_pct, int unsigned room_pct, int unsigned latency_max, int flush_pct, int req_grant, int rwd_grant);
    beat_t beat;
    int    candidate;
    bit    taken;

    // host beat, or a flush that drops the rest of a partial message
    req_flush = 1'b0;
    if (!req_valid && $urandom_range(999) < flush_pct) begin
      req_flush = 1'b1;
      while (beats.size() != 0 && !beats[0].sop) begin
        beat = beats.pop_front();
        if (beat.completes) begin
          tag_busy[requests[beat.request].host_tag] = 1'b0;
        end
      end
    end
    else if (!req_valid && beats.size() != 0 && $urandom_range(99) < host_pct) begin
      req_valid = 1'b1;
      req_sop = beats[0].sop;
      req_data = beats[0].data;
    end

    // transmitter and partner
    msg_room = $urandom_range(99) < room_pct;
    credit_valid = 1'b0;
    if (req_grant != 0 || rwd_grant != 0 || ((req_return != 0 || rwd_return != 0) && $urandom_range(3) == 0)) begin
      credit_valid = 1'b1;
      credit_req = 8'(req_return + req_grant);
      credit_rwd = 8'(rwd_return + rwd_grant);
      req_credits += req_return + req_grant;
      rwd_credits += rwd_return + rwd_grant;
      req_return = 0;
      rwd_return = 0;
    end
    retire_valid = 1'b0;
    candidate = int'($urandom_range(ENTRIES - 1));
    for (int k = 0; k < ENTRIES; k++) begin
      if (!retire_valid && outstanding[(candidate + k) % ENTRIES] && due[(candidate + k) % ENTRIES] <= cycle_count) begin
        retire_valid = 1'b1;
        retire_tag = 8'((candidate + k) % ENTRIES);
      end
    end
    lookup_tag = retire_valid ? retire_tag : 8'($urandom_range(255));
    allowed_history.push_back(msg_room && !quiet && !link_init);

    #0.5ns;
    if (retire_valid) begin
      request_t request = requests[outstanding_request[int'(retire_tag)]];
      if (!lookup_valid || lookup_host_tag != request.host_tag || lookup_is_write != request.is_write) begin
        fail($sformatf("lookup of link tag %0d wrong", retire_tag));
      end
    end
    else if (int'(lookup_tag) < ENTRIES && outstanding[int'(lookup_tag)] && !lookup_valid) begin
      fail($sformatf("link tag %0d outstanding but not valid", lookup_tag));
    end
    check_slot(latency_max);
    taken = req_valid && req_ready;
    if (taken) begin
      beat = beats.pop_front();
      if (beat.completes) begin
        expected.push_back(beat.request);
      end
    end
    if (retire_valid) begin
      outstanding[int'(retire_tag)] = 1'b0;
      tag_busy[requests[outstanding_request[int'(retire_tag)]].host_tag] = 1'b0;
      retirements++;
    end
    cycle_count++;
    if (cycle_count > 50 * MESSAGES + 100000) begin
      $fatal(1, "FAIL spa_request_engine_tb: time-out, %0d expected, %0d beats", expected.size(), beats.size());
    end
    @(negedge clk);
    if (taken) begin
      req_valid = 1'b0;
    end
  endtask

  task automatic reset_all();
    rst = 1'b1;
    link_init = 1'b1;
    quiet = 1'b0;
    req_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // INIT, then the quiet time with the partner's grant at its start; requests wait through both.
  task automatic start_link(int req_grant, int rwd_grant);
    for (int m = 0; m < 4; m++) begin
      add_message(1'b1, 50);
    end
    repeat (10) begin
      run_cycle(100, 100, 60, 0, 0, 0);
    end
    link_init = 1'b0;
    quiet = 1'b1;
    run_cycle(100, 100, 60, 0, req_grant, rwd_grant);
    repeat (30) begin
      run_cycle(100, 100, 60, 0, 0, 0);
    end
    quiet = 1'b0;
  endtask

  task automatic drain(int unsigned latency_max);
    int unsigned limit = cycle_count + 20000;
    while ((beats.size() != 0 || expected.size() != 0 || retirements != headers || data_expected != 0 || !engine_idle) && cycle_count < limit) begin
      run_cycle(100, 100, latency_max, 0, 0, 0);
    end
    if (cycle_count >= limit) begin
      fail($sformatf("no drain: %0d beats, %0d expected, %0d headers, %0d retired, idle %b", beats.size(), expected.size(), headers, retirements, engine_idle));
    end
  endtask

  initial begin
    @(negedge clk);
    reset_all();
    start_link(4, 3);

    // hazards on four lines, few credits, flushes in mid-message
    for (int m = 0; m < MESSAGES; m++) begin
      while (beats.size() > 6 || free_host_tag() < 0) begin
        run_cycle(60, 90, 60, 4, 0, 0);
      end
      add_message(1'b0, 50);
    end
    drain(60);
    $display("hazard phase: %0d requests, %0d dropped messages, %0d cycles", headers, dropped_messages, cycle_count);

    // many lines, mostly reads, plenty of credits, the transmitter sometimes full
    run_cycle(100, 100, 300, 0, 200, 40);
    for (int m = 0; m < MESSAGES; m++) begin
      while (beats.size() > 6 || free_host_tag() < 0) begin
        run_cycle(100, (cycle_count % 800 < 150) ? 0 : 100, 300, 0, 0, 0);
      end
      add_message(1'b1, 10);
    end
    drain(300);

    $display("total: %0d requests, %0d cycles, longest run of back-to-back reads %0d", headers, cycle_count, longest_header_run);
    if (longest_header_run < 8) begin
      fail("reads never issued back to back");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL spa_request_engine_tb: %0d errors", errors);
    end
    $display("PASS spa_request_engine_tb (ENTRIES=%0d)", ENTRIES);
    $finish;
  end

endmodule
