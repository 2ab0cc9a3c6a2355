// Unit testbench of the response buffers with a tracker stub and a slow host FIFO.
module spa_response_tb;

  localparam logic [3:0] EMPTY = 4'd0;
  localparam logic [3:0] CMP = 4'd3;
  localparam logic [3:0] MEM_DATA = 4'd4;
  localparam logic [3:0] CREDIT = 4'd5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         flit_valid = 1'b0;
  logic [511:0] flit_slots = '0;
  logic         quiet = 1'b0;
  logic         link_init = 1'b1;
  logic         drop_responses = 1'b0;
  logic [4:0]   cfg_cmp_credits = 5'd16;
  logic [7:0]   lookup_tag;
  logic         lookup_valid;
  logic [7:0]   lookup_host_tag;
  logic         lookup_is_write;
  logic         retire_valid;
  logic [7:0]   retire_tag;
  logic         credit_valid;
  logic [7:0]   credit_req;
  logic [7:0]   credit_rwd;
  logic [2:0]   cmp_credit_count;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic         rsp_sop;
  logic [15:0]  rsp_hdr;
  logic [255:0] rsp_data;
  logic         response_idle;
  logic         protocol_error;

  always #1 clk = !clk;

  spa_response dut (
    .core_clk         (clk),
    .core_rst         (rst),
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

  // TRACKER STUB
  logic       entry_valid [256];
  logic [7:0] entry_host [256];
  logic       entry_write [256];
  int         retires;

  assign lookup_valid = entry_valid[lookup_tag];
  assign lookup_host_tag = entry_host[lookup_tag];
  assign lookup_is_write = entry_write[lookup_tag];

  always @(posedge clk) begin
    if (!rst && retire_valid) begin
      if (!entry_valid[retire_tag]) begin
        $error("retire of entry %0d, which is not valid", retire_tag);
      end
      entry_valid[retire_tag] <= 1'b0;
      retires <= retires + 1;
    end
  end

  // EXPECTED ANSWERS AND HOST SIDE
  logic         expect_pending [256];
  logic         expect_read [256];
  logic [511:0] expect_data [256];
  int           answers;
  int           errors;
  int           ready_percent = 20;
  logic [7:0]   answer_tag;
  logic [255:0] first_beat;
  logic         second_due = 1'b0;

  always @(negedge clk) begin
    rsp_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst && rsp_valid && rsp_ready) begin
      if (!second_due) begin
        answer_tag = rsp_hdr[11:4];
        if (!rsp_sop || rsp_hdr[15:12] != 4'd0 || !expect_pending[answer_tag]) begin
          $error("unexpected answer header %h", rsp_hdr);
          errors++;
        end
        else if (expect_read[answer_tag]) begin
          if (rsp_hdr[3:0] != 4'd1) begin
            $error("tag %0d expects RD_DATA, got opcode %0d", answer_tag, rsp_hdr[3:0]);
            errors++;
          end
          first_beat = rsp_data;
          second_due = 1'b1;
        end
        else begin
          if (rsp_hdr[3:0] != 4'd2 || rsp_data != '0) begin
            $error("tag %0d expects WR_DONE, got opcode %0d", answer_tag, rsp_hdr[3:0]);
            errors++;
          end
          expect_pending[answer_tag] = 1'b0;
          answers++;
        end
      end
      else begin
        if (rsp_sop || rsp_hdr != 16'd0 || {rsp_data, first_beat} != expect_data[answer_tag]) begin
          $error("read data of tag %0d differs", answer_tag);
          errors++;
        end
        expect_pending[answer_tag] = 1'b0;
        second_due = 1'b0;
        answers++;
      end
    end
  end

  // CREDIT MONITOR
  int credits_back;
  int req_sum;
  int rwd_sum;

  always @(posedge clk) begin
    if (!rst) begin
      credits_back <= credits_back + int'(cmp_credit_count);
      if (credit_valid) begin
        req_sum <= req_sum + int'(credit_req);
        rwd_sum <= rwd_sum + int'(credit_rwd);
      end
    end
  end

  // SLOT STREAM AND FLITS
  logic [127:0] stream [$];
  int           flit_gap = 1;           // idle cycles after each flit

  function automatic logic [127:0] header(logic [3:0] opcode, logic [7:0] tag);
    return {116'd0, tag, opcode};
  endfunction

  task automatic send_flits();
    while (stream.size() % 4 != 0) begin
      stream.push_back(header(EMPTY, 8'd0));
    end
    while (stream.size() != 0) begin
      @(negedge clk);
      flit_valid = 1'b1;
      for (int p = 0; p < 4; p++) begin
        flit_slots[128*p +: 128] = stream.pop_front();
      end
      @(negedge clk);
      flit_valid = 1'b0;
      flit_slots = {16{32'hdeadbeef}};
      repeat (flit_gap - 1) @(negedge clk);
    end
  endtask

  task automatic open_entry(int link, int host, logic write);
    entry_valid[link] = 1'b1;
    entry_host[link] = 8'(host);
    entry_write[link] = write;
  endtask

  // A completion for an open entry, answered later unless dropped
  task automatic add_cmp(int link, logic answered);
    stream.push_back(header(CMP, 8'(link)));
    if (answered) begin
      expect_pending[entry_host[link]] = 1'b1;
      expect_read[entry_host[link]] = 1'b0;
    end
  endtask

  task automatic add_mem(int link, logic answered);
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = $urandom();
    end
    stream.push_back(header(MEM_DATA, 8'(link)));
    for (int j = 0; j < 4; j++) begin
      stream.push_back(line[128*j +: 128]);
    end
    if (answered) begin
      expect_pending[entry_host[link]] = 1'b1;
      expect_read[entry_host[link]] = 1'b1;
      expect_data[entry_host[link]] = line;
    end
  endtask

  task automatic add_credit(int req, int rwd);
    stream.push_back({108'd0, 8'(rwd), 8'(req), CREDIT});
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while ((!response_idle || second_due) && cycles < 4000);
    if (cycles >= 4000) begin
      $error("response path does not go idle");
      errors++;
    end
  endtask

  task automatic check(string name, int retired, int answered, int returned, logic error_bit);
    wait_idle();
    if (retires != retired || answers != answered || credits_back != returned || protocol_error != error_bit) begin
      $error("%s: retires %0d/%0d answers %0d/%0d credits %0d/%0d error %0d/%0d", name,
             retires, retired, answers, answered, credits_back, returned, protocol_error, error_bit);
      errors++;
    end
    else begin
      $display("PASS %s", name);
    end
  endtask

  task automatic restart(int credits);
    @(negedge clk);
    rst = 1'b1;
    link_init = 1'b1;
    cfg_cmp_credits = 5'(credits);
    for (int i = 0; i < 256; i++) begin
      entry_valid[i] = 1'b0;
      expect_pending[i] = 1'b0;
    end
    retires = 0;
    answers = 0;
    credits_back = 0;
    req_sum = 0;
    rwd_sum = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    link_init = 1'b0;
  endtask

  // TESTS
  initial begin
    int link;
    errors = 0;

    // Quiet time: everything dropped with its data, credits back at once
    restart(16);
    quiet = 1'b1;
    open_entry(1, 10, 1'b1);
    open_entry(2, 20, 1'b0);
    add_cmp(1, 1'b0);
    add_mem(2, 1'b0);
    add_cmp(1, 1'b0);
    add_mem(2, 1'b0);
    send_flits();
    quiet = 1'b0;
    check("quiet drop", 0, 0, 4, 1'b0);

    // CMP and MEM_DATA spanning flits, with the host reading slowly
    open_entry(3, 30, 1'b1);
    open_entry(4, 40, 1'b0);
    open_entry(5, 50, 1'b0);
    stream.push_back(header(EMPTY, 8'd0));
    add_cmp(1, 1'b1);
    add_mem(2, 1'b1);
    add_mem(4, 1'b1);
    add_cmp(3, 1'b1);
    add_mem(5, 1'b1);
    send_flits();
    check("spanning flits", 5, 5, 9, 1'b0);

    // Burst of 16 completions in 4 back-to-back flits
    flit_gap = 1;
    for (int i = 0; i < 16; i++) begin
      open_entry(32 + i, 100 + i, 1'b1);
      add_cmp(32 + i, 1'b1);
    end
    send_flits();
    check("burst of 16", 21, 21, 25, 1'b0);

    // CREDIT messages, several in one flit
    add_credit(3, 4);
    add_credit(5, 6);
    add_credit(7, 8);
    stream.push_back(header(EMPTY, 8'd0));
    add_credit(1, 2);
    send_flits();
    wait_idle();
    if (req_sum != 16 || rwd_sum != 20) begin
      $error("CREDIT sums %0d %0d", req_sum, rwd_sum);
      errors++;
    end
    else begin
      $display("PASS credit decode");
    end

    // Mixed random traffic with a slow host
    restart(16);
    for (int round = 0; round < 40; round++) begin
      flit_gap = 1 + $urandom_range(2);
      ready_percent = 5 + $urandom_range(90);
      for (int i = 0; i < 12; i++) begin
        link = 16 * (round % 8) + i;
        open_entry(link, 12 * (round % 16) + i, $urandom_range(1) == 1);
        if ($urandom_range(3) == 0) begin
          add_credit(1, 0);
        end
        if ($urandom_range(3) == 0) begin
          stream.push_back(header(EMPTY, 8'd0));
        end
        if (entry_write[link]) begin
          add_cmp(link, 1'b1);
        end
        else begin
          add_mem(link, 1'b1);
        end
      end
      send_flits();
      wait_idle();
    end
    ready_percent = 20;
    check("random traffic", 480, 480, 480, 1'b0);

    // Answers dropped while the host drains after its reset
    drop_responses = 1'b1;
    open_entry(7, 70, 1'b0);
    open_entry(8, 80, 1'b1);
    add_mem(7, 1'b0);
    add_cmp(8, 1'b0);
    send_flits();
    check("dropped answers", 482, 480, 482, 1'b0);
    drop_responses = 1'b0;

    // ERROR CASES
    restart(16);
    open_entry(9, 90, 1'b1);
    add_cmp(6, 1'b0);
    add_cmp(9, 1'b1);
    send_flits();
    check("CMP of an entry not valid", 1, 1, 2, 1'b1);

    // The stale host tag of a free entry must not receive the dropped data
    restart(16);
    open_entry(12, 93, 1'b0);
    open_entry(13, 93, 1'b0);
    add_mem(12, 1'b1);
    add_mem(13, 1'b0);
    entry_valid[13] = 1'b0;
    send_flits();
    check("MEM_DATA of an entry not valid", 1, 1, 2, 1'b1);

    restart(16);
    open_entry(9, 90, 1'b0);
    open_entry(10, 91, 1'b1);
    add_cmp(9, 1'b0);
    add_cmp(10, 1'b1);
    send_flits();
    check("CMP of a read entry", 1, 1, 2, 1'b1);

    restart(16);
    open_entry(9, 90, 1'b1);
    open_entry(10, 91, 1'b0);
    add_mem(9, 1'b0);
    add_mem(10, 1'b1);
    send_flits();
    check("MEM_DATA of a write entry, data skipped", 1, 1, 2, 1'b1);

    restart(16);
    open_entry(9, 90, 1'b1);
    stream.push_back(header(4'd7, 8'd0));
    add_cmp(9, 1'b1);
    send_flits();
    check("reserved opcode", 1, 1, 1, 1'b1);

    restart(2);
    open_entry(9, 90, 1'b1);
    open_entry(10, 91, 1'b1);
    open_entry(11, 92, 1'b1);
    add_cmp(9, 1'b1);
    add_cmp(10, 1'b1);
    add_cmp(11, 1'b0);
    send_flits();
    check("completion without credit", 2, 2, 2, 1'b1);

    restart(16);
    open_entry(9, 90, 1'b1);
    add_cmp(9, 1'b1);
    add_cmp(9, 1'b0);
    send_flits();
    check("second CMP of one entry", 1, 1, 2, 1'b1);

    if (errors == 0) begin
      $display("spa_response_tb PASSED");
    end
    else begin
      $display("spa_response_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
