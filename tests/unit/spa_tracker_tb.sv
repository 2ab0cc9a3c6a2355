// Self-checking testbench of the ordering tracker against a reference model of its entries.
module spa_tracker_tb;

  parameter int ENTRIES = 32;
  parameter int RANDOM_CYCLES = 40000;

  typedef struct packed {
    logic        is_write;
    logic [45:0] line;
    logic [7:0]  host_tag;
  } request_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        next_valid = 1'b0;
  logic        next_ready;
  request_t    next_request = '0;
  logic        read_allowed = 1'b0;
  logic        write_allowed = 1'b0;
  logic        issue;
  logic        head_is_write;
  logic [45:0] head_line;
  logic [7:0]  head_host_tag;
  logic [7:0]  offer_tag;
  logic        retire_valid = 1'b0;
  logic [7:0]  retire_tag = '0;
  logic [7:0]  lookup_tag = '0;
  logic        lookup_valid;
  logic [7:0]  lookup_host_tag;
  logic        lookup_is_write;
  logic        empty;

  spa_tracker #(
    .ENTRIES (ENTRIES)
  ) dut (
    .core_clk        (clk),
    .core_rst        (rst),
    .next_valid      (next_valid),
    .next_ready      (next_ready),
    .next_is_write   (next_request.is_write),
    .next_line       (next_request.line),
    .next_host_tag   (next_request.host_tag),
    .read_allowed    (read_allowed),
    .write_allowed   (write_allowed),
    .issue           (issue),
    .head_is_write   (head_is_write),
    .head_line       (head_line),
    .head_host_tag   (head_host_tag),
    .offer_tag       (offer_tag),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .lookup_tag      (lookup_tag),
    .lookup_valid    (lookup_valid),
    .lookup_host_tag (lookup_host_tag),
    .lookup_is_write (lookup_is_write),
    .empty           (empty)
  );

  always #1ns clk = ~clk;

  // REFERENCE MODEL
  bit          model_valid [ENTRIES];
  request_t    model_entry [ENTRIES];
  int          model_offer;
  request_t    pending [$];
  bit          tag_busy [256];
  int unsigned cycle_count = 0;
  int unsigned errors = 0;
  int unsigned issues = 0;
  int unsigned hazard_stalls = 0;
  int unsigned full_cycles = 0;
  int unsigned last_issue_cycle = 0;
  int unsigned longest_issue_run = 0;
  int unsigned issue_run = 0;
  bit          accepted = 1'b0;

  // Lines differ in bit 0, bit 45 and a middle bit, so every comparator bit position is exercised.
  logic [45:0] lines [4] = '{46'h0, 46'h1, 46'h2000_0000_0000, 46'h0000_0100_0000};

  function automatic int valid_count();
    int count = 0;
    for (int j = 0; j < ENTRIES; j++) begin
      count += int'(model_valid[j]);
    end
    return count;
  endfunction

  function automatic bit model_conflict(request_t request);
    for (int j = 0; j < ENTRIES; j++) begin
      if (model_valid[j] && model_entry[j].line == request.line && (request.is_write || model_entry[j].is_write)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int lowest_free(int masked, int retiring);
    for (int j = 0; j < ENTRIES; j++) begin
      if (j != masked && (!model_valid[j] || j == retiring)) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic int free_host_tag();
    int start = int'($urandom_range(255));
    for (int k = 0; k < 256; k++) begin
      if (!tag_busy[(start + k) % 256]) begin
        return (start + k) % 256;
      end
    end
    return -1;
  endfunction

  function automatic string describe(request_t request);
    return $sformatf("%s of line %h, host tag %0d", request.is_write ? "write" : "read", request.line, request.host_tag);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Checks the cycle's outputs before the clock edge, then moves the model across it.
  task automatic check_cycle();
    bit       expect_issue;
    request_t head;
    int       retiring;
    head = '{is_write: head_is_write, line: head_line, host_tag: head_host_tag};
    retiring = retire_valid ? int'(retire_tag) : -1;

    // head order and fields
    if (dut.head_valid) begin
      if (pending.size() == 0) begin
        fail("head valid with nothing accepted");
      end
      else if (pending[0] != head) begin
        fail($sformatf("head %s, expected %s", describe(head), describe(pending[0])));
      end
    end

    // offer follows the free-entry rule
    if (model_offer >= 0 && int'(offer_tag) != model_offer) begin
      fail($sformatf("offer %0d, expected %0d", offer_tag, model_offer));
    end

    // issue exactly when the model allows it, so no bubble and no hazard
    expect_issue = dut.head_valid && model_offer >= 0 && !model_conflict(head) && (head.is_write ? write_allowed : read_allowed);
    if (issue !== expect_issue) begin
      fail($sformatf("issue %b, expected %b (head %s, conflict %b, offer %0d)", issue, expect_issue, describe(head), model_conflict(head), model_offer));
    end
    if (dut.head_valid && model_conflict(head)) begin
      hazard_stalls++;
    end
    if (model_offer < 0) begin
      full_cycles++;
    end

    if (issue) begin
      if (model_conflict(head)) begin
        fail(head.is_write ? "write issued past an older request to its line" : "read issued past an older write to its line");
      end
      if (int'(offer_tag) >= ENTRIES || model_valid[int'(offer_tag)]) begin
        fail($sformatf("link tag %0d reused while valid", offer_tag));
      end
      issue_run = (last_issue_cycle == cycle_count - 1) ? issue_run + 1 : 1;
      if (issue_run > longest_issue_run) begin
        longest_issue_run = issue_run;
      end
      last_issue_cycle = cycle_count;
      issues++;
    end

    // lookup and stored fields
    if (int'(lookup_tag) < ENTRIES) begin
      if (lookup_valid !== model_valid[int'(lookup_tag)]) begin
        fail($sformatf("lookup of %0d valid %b", lookup_tag, lookup_valid));
      end
      else if (lookup_valid && (lookup_host_tag != model_entry[int'(lookup_tag)].host_tag || lookup_is_write != model_entry[int'(lookup_tag)].is_write)) begin
        fail($sformatf("lookup of %0d gives wrong fields", lookup_tag));
      end
    end
    else if (lookup_valid) begin
      fail($sformatf("lookup of %0d beyond the entries is valid", lookup_tag));
    end
    for (int j = 0; j < ENTRIES; j++) begin
      if (model_valid[j] && (dut.entry_line[j] != model_entry[j].line || dut.entry_host_tag[j] != model_entry[j].host_tag || dut.entry_is_write[j] != model_entry[j].is_write)) begin
        fail($sformatf("entry %0d fields changed while valid", j));
      end
    end
    if (empty !== (pending.size() == 0 && valid_count() == 0)) begin
      fail($sformatf("empty %b with %0d requests waiting and %0d entries valid", empty, pending.size(), valid_count()));
    end

    // clock edge
    if (retiring >= 0) begin
      model_valid[retiring] = 1'b0;
      tag_busy[model_entry[retiring].host_tag] = 1'b0;
    end
    if (issue) begin
      model_valid[int'(offer_tag)] = 1'b1;
      model_entry[int'(offer_tag)] = pending.pop_front();
    end
    if (issue || model_offer < 0) begin
      model_offer = lowest_free(model_offer, retiring);
    end
    accepted = next_valid && next_ready;
    if (accepted) begin
      pending.push_back(next_request);
    end
    cycle_count++;
  endtask

  // Inputs change only at the falling edge.
  task automatic end_cycle();
    @(negedge clk);
    if (accepted) begin
      next_valid = 1'b0;
    end
  endtask

  task automatic step();
    #0.5ns;
    check_cycle();
    end_cycle();
  endtask

  task automatic reset_all();
    rst = 1'b1;
    next_valid = 1'b0;
    retire_valid = 1'b0;
    read_allowed = 1'b0;
    write_allowed = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      model_valid[j] = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      tag_busy[k] = 1'b0;
    end
    pending.delete();
    model_offer = 0;
  endtask

  function automatic request_t new_request(bit is_write, logic [45:0] line);
    request_t request;
    int tag = free_host_tag();
    tag_busy[tag] = 1'b1;
    request.is_write = is_write;
    request.line = line;
    request.host_tag = 8'(tag);
    return request;
  endfunction

  // Presents one request and clocks until it has been accepted.
  task automatic present(request_t request);
    next_request = request;
    next_valid = 1'b1;
    while (next_valid) begin
      step();
    end
  endtask

  // FREE-ENTRY RULE
  // Entries 0 to 4 valid, entry 5 offered, entry 2 retires in the cycle a write issues into 5.
  task automatic free_entry_case();
    request_t write_request;
    reset_all();
    read_allowed = 1'b1;
    for (int k = 0; k < 5; k++) begin
      present(new_request(1'b0, 46'(100 + k)));
    end
    while (pending.size() != 0) begin
      step();
    end
    read_allowed = 1'b0;
    if (offer_tag != 8'd5) begin
      fail($sformatf("offer %0d before the case, expected 5", offer_tag));
    end

    write_request = new_request(1'b1, 46'h1234_5678);
    present(write_request);
    while (!dut.head_valid) begin
      step();
    end
    write_allowed = 1'b1;
    retire_valid = 1'b1;
    retire_tag = 8'd2;
    #0.25ns;
    if (!issue) begin
      fail("write did not issue in the case cycle");
    end
    step();
    write_allowed = 1'b0;
    retire_valid = 1'b0;
    if (offer_tag != 8'd2) begin
      fail($sformatf("offer %0d after the case, expected 2", offer_tag));
    end
    if (!dut.entry_valid[5] || dut.entry_valid[2] || dut.entry_line[5] != write_request.line || dut.entry_host_tag[5] != write_request.host_tag || !dut.entry_is_write[5]) begin
      fail("issued write not intact in entry 5");
    end

    // the next request goes into 2 and leaves 5 alone
    read_allowed = 1'b1;
    present(new_request(1'b0, 46'h99));
    while (pending.size() != 0) begin
      step();
    end
    step();
    if (!dut.entry_valid[2] || dut.entry_line[5] != write_request.line) begin
      fail("next request did not take entry 2, or entry 5 changed");
    end
    $display("free-entry case done, offer now %0d", offer_tag);
  endtask

  // BACK-TO-BACK ISSUE
  task automatic back_to_back_case(bit same_line_reads);
    int unsigned count = (ENTRIES > 48) ? 48 : ENTRIES;
    int unsigned first_issue = 0;
    int unsigned issued = 0;
    request_t    request;
    reset_all();
    read_allowed = 1'b1;
    write_allowed = 1'b1;
    for (int k = 0; k < count; k++) begin
      request = same_line_reads ? new_request(1'b0, 46'h42) : new_request(k[0], 46'(1000 + k));
      next_request = request;
      next_valid = 1'b1;
      while (next_valid) begin
        #0.5ns;
        if (issue) begin
          if (issued == 0) begin
            first_issue = cycle_count;
          end
          issued++;
        end
        check_cycle();
        end_cycle();
      end
    end
    while (pending.size() != 0) begin
      #0.5ns;
      if (issue) begin
        issued++;
      end
      check_cycle();
      end_cycle();
    end
    if (cycle_count - first_issue != count) begin
      fail($sformatf("%0d back-to-back requests took %0d cycles", count, cycle_count - first_issue));
    end
    $display("back-to-back case, same_line_reads=%0d: %0d requests issued in %0d consecutive cycles", same_line_reads, issued, cycle_count - first_issue);
  endtask

  // RANDOM TRAFFIC
  task automatic random_case(int unsigned cycles, int unsigned next_pct, int unsigned allowed_pct, int unsigned retire_pct, int unsigned write_pct, bit many_lines);
    int candidate;
    reset_all();
    for (int unsigned c = 0; c < cycles; c++) begin
      if (!next_valid && $urandom_range(99) < next_pct && free_host_tag() >= 0) begin
        next_request = new_request($urandom_range(99) < write_pct, many_lines ? 46'($urandom_range(65535)) << 20 : lines[$urandom_range(3)]);
        next_valid = 1'b1;
      end
      read_allowed = $urandom_range(99) < allowed_pct;
      write_allowed = $urandom_range(99) < allowed_pct;
      retire_valid = 1'b0;
      retire_tag = 8'($urandom_range(255));
      if ($urandom_range(99) < retire_pct) begin
        candidate = int'($urandom_range(ENTRIES - 1));
        for (int k = 0; k < ENTRIES; k++) begin
          if (!retire_valid && model_valid[(candidate + k) % ENTRIES]) begin
            retire_valid = 1'b1;
            retire_tag = 8'((candidate + k) % ENTRIES);
          end
        end
      end
      lookup_tag = ($urandom_range(3) == 0) ? 8'($urandom_range(255)) : 8'($urandom_range(ENTRIES - 1));
      step();
    end
  endtask

  initial begin
    @(negedge clk);
    free_entry_case();
    back_to_back_case(1'b0);
    back_to_back_case(1'b1);
    random_case(RANDOM_CYCLES / 5, 90, 95, 40, 50, 1'b0);
    random_case(RANDOM_CYCLES / 5, 95, 100, 15, 30, 1'b0);
    random_case(RANDOM_CYCLES / 5, 60, 70, 70, 70, 1'b0);
    random_case(RANDOM_CYCLES / 5, 100, 100, 5, 10, 1'b0);
    random_case(RANDOM_CYCLES / 5, 100, 90, 3, 30, 1'b1);
    $display("issues %0d, hazard stall cycles %0d, full cycles %0d, longest issue run %0d", issues, hazard_stalls, full_cycles, longest_issue_run);
    if (errors != 0) begin
      $fatal(1, "FAIL spa_tracker_tb: %0d errors", errors);
    end
    $display("PASS spa_tracker_tb (ENTRIES=%0d)", ENTRIES);
    $finish;
  end

endmodule
