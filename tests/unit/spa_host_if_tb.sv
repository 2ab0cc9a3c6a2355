// Self-checking testbench of the host interface: framing, configuration, response merge and both resets.
module spa_host_if_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] MEM_RD = 4'd1;
  localparam logic [3:0] MEM_WR = 4'd2;
  localparam logic [3:0] CFG_RD = 4'd3;
  localparam logic [3:0] CFG_WR = 4'd4;
  localparam logic [3:0] TAGS_VOID = 4'd4;
  localparam logic [11:0] CORE_STATUS = 12'b0_1_0_1_1010_0101;

  logic         emu_clk = 1'b0;
  logic         emu_rst = 1'b1;
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic         host_req_sop = 1'b0;
  logic [255:0] host_req_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic         host_rsp_sop;
  logic [15:0]  host_rsp_hdr;
  logic [255:0] host_rsp_data;
  logic         core_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic         req_sop;
  logic [255:0] req_data;
  logic         req_flush;
  logic         rsp_valid = 1'b0;
  logic         rsp_ready;
  logic         rsp_sop = 1'b0;
  logic [15:0]  rsp_hdr = '0;
  logic [255:0] rsp_data = '0;
  logic         drop_responses;
  logic         engine_idle = 1'b1;
  logic         response_idle;
  logic [15:0]  cfg_quiet_cycles;
  logic [4:0]   cfg_cmp_credits;

  spa_host_if dut (
    .emu_clk          (emu_clk),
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
    .core_clk         (core_clk),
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
    .lane_locked      (CORE_STATUS[7:0]),
    .in_sync          (CORE_STATUS[8]),
    .link_active      (CORE_STATUS[9]),
    .quiet            (CORE_STATUS[10]),
    .protocol_error   (CORE_STATUS[11]),
    .crc_failed       (1'b0),
    .replay_started   (1'b0),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .cfg_cmp_credits  (cfg_cmp_credits)
  );

  always #2.0ns emu_clk = ~emu_clk;

  initial begin
    #0.13ns;
    forever #0.37ns core_clk = ~core_clk;
  end

  int unsigned errors = 0;

  // HOST MODEL: REQUESTS
  // Every beat carries a unique id in bits 255:224.
  typedef struct packed {
    logic         sop;
    logic [255:0] data;
  } beat_t;

  beat_t       send_queue [$];
  logic [31:0] beat_id = 1;
  int unsigned host_valid_pct = 80;
  int unsigned malformed_pct = 5;
  logic        config_only = 1'b0;
  logic        reads_only = 1'b0;
  int unsigned request_beats = 0;

  function automatic beat_t make_beat(input logic sop, input logic [3:0] opcode, input logic [59:0] fields);
    beat_t beat;
    beat.sop = sop;
    beat.data = {beat_id, 160'd0, fields, opcode};
    beat_id++;
    return beat;
  endfunction

  function automatic logic [59:0] config_fields(input logic [15:0] index, input logic [31:0] value);
    return {value, index, 8'($urandom_range(255))};
  endfunction

  function automatic void make_message();
    int unsigned kind = $urandom_range(99);
    logic [59:0] fields = {$urandom, $urandom};
    if (reads_only) begin
      send_queue.push_back(make_beat(1'b1, MEM_RD, fields));
    end
    else if (config_only || kind < 10) begin
      send_queue.push_back(make_beat(1'b1, CFG_RD, config_fields(16'($urandom_range(6)), $urandom)));
    end
    else if (kind < 18) begin
      send_queue.push_back(make_beat(1'b1, CFG_WR, config_fields(16'($urandom_range(6)), $urandom_range(40))));
    end
    else if (kind < 18 + malformed_pct) begin
      case ($urandom_range(2))
        0: send_queue.push_back(make_beat(1'b0, MEM_RD, fields));
        1: send_queue.push_back(make_beat(1'b1, 4'($urandom_range(15, 5)), fields));
        default: begin
          send_queue.push_back(make_beat(1'b1, MEM_WR, fields));
          send_queue.push_back(make_beat(1'b0, 4'd0, '0));
        end
      endcase
    end
    else if (kind < 60) begin
      send_queue.push_back(make_beat(1'b1, MEM_RD, fields));
    end
    else begin
      send_queue.push_back(make_beat(1'b1, MEM_WR, fields));
      send_queue.push_back(make_beat(1'b0, 4'd0, '0));
      send_queue.push_back(make_beat(1'b0, 4'd0, '0));
    end
  endfunction

  // REFERENCE: FRAMING AND REGISTERS
  logic [31:0] request_expect [$];   // ids the core must see, in order
  logic [47:0] config_expect [$];    // {hdr, value} of each CFG_DATA
  int unsigned data_due = 0;
  logic        discard = 1'b0;
  logic        host_error = 1'b0;
  logic [31:0] scratch = 0;
  logic [15:0] quiet_cycles = 16'd3072;
  logic [4:0]  cmp_credits = 5'd16;

  function automatic void reset_reference();
    data_due = 0;
    discard = 1'b0;
    host_error = 1'b0;
    scratch = 0;
    quiet_cycles = 16'd3072;
    cmp_credits = 5'd16;
    config_expect.delete();
  endfunction

  function automatic void config_answer(input logic [255:0] data);
    logic [7:0]  tag = data[11:4];
    logic [15:0] index = data[27:12];
    logic [31:0] value = data[63:32];
    logic        write = data[3:0] == CFG_WR;
    logic        refused = 1'b0;
    logic [31:0] result = 0;
    case (index)
      0: begin
        refused = write;
        result = 32'h4B59_5341;
      end
      1: begin
        if (write) scratch = value;
        result = scratch;
      end
      2: begin
        refused = write;
        result = {19'd0, CORE_STATUS[11], host_error, CORE_STATUS[10:0]};
      end
      3: begin
        if (write) quiet_cycles = value[15:0];
        result = {16'd0, quiet_cycles};
      end
      4: begin
        if (write) cmp_credits = value[4:0];
        result = {27'd0, cmp_credits};
      end
      5: begin
        refused = write;
        result = 32'd0;
      end
      default: refused = 1'b1;
    endcase
    if (refused) begin
      config_expect.push_back({4'd1, tag, CFG_RD, 32'd0});
    end
    else begin
      config_expect.push_back({4'd0, tag, CFG_RD, result});
    end
  endfunction

  function automatic void take_request(input beat_t beat);
    logic [3:0] opcode = beat.data[3:0];
    if (beat.sop) begin
      if (data_due != 0) host_error = 1'b1;
      data_due = 0;
      discard = 1'b0;
      if (opcode == MEM_RD || opcode == MEM_WR) begin
        request_expect.push_back(beat.data[255:224]);
        if (opcode == MEM_WR) data_due = 2;
      end
      else if (opcode == CFG_RD || opcode == CFG_WR) begin
        config_answer(beat.data);
      end
      else begin
        host_error = 1'b1;
      end
    end
    else if (data_due == 0) begin
      host_error = 1'b1;
    end
    else begin
      data_due--;
      if (!discard) request_expect.push_back(beat.data[255:224]);
    end
  endfunction

  always @(posedge emu_clk) begin
    if (emu_rst) begin
      host_req_valid <= 1'b0;
      send_queue.delete();
    end
    else begin
      if (host_req_valid && host_req_ready) begin
        request_beats++;
        take_request({host_req_sop, host_req_data});
        void'(send_queue.pop_front());
      end
      if (!host_req_valid || host_req_ready) begin
        if (send_queue.size() == 0) make_message();
        if ($urandom_range(99) < host_valid_pct) begin
          host_req_valid <= 1'b1;
          {host_req_sop, host_req_data} <= send_queue[0];
        end
        else begin
          host_req_valid <= 1'b0;
        end
      end
    end
  end

  // CORE MODEL
  // Each memory request is answered after a random delay: RD_DATA in two beats,
  // WR_DONE in one. Every response beat carries a unique id in bits 255:224.
  typedef struct packed {
    logic         sop;
    logic [15:0]  hdr;
    logic [255:0] data;
  } response_t;

  response_t   response_pending [$];
  int unsigned response_delay = 0;
  logic [31:0] response_id = 1;
  logic [31:0] response_expect [$];
  int unsigned core_ready_pct = 70;
  int unsigned flushes = 0;
  logic        core_reset_event = 1'b0;
  int unsigned engine_busy = 0;       // cycles until the last request would complete

  always @(posedge core_clk) begin
    engine_idle <= (response_pending.size() == 0) && (engine_busy == 0);
    if (engine_busy > 0) engine_busy--;
    if (core_rst) begin
      core_reset_event = 1'b1;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      response_pending.delete();
      engine_busy = 0;
    end
    else begin
      req_ready <= ($urandom_range(99) < core_ready_pct);
      if (req_flush) flushes++;

      // requests in order
      if (req_valid && req_ready) begin
        if (request_expect.size() == 0 || request_expect[0] != req_data[255:224]) begin
          $error("core took beat %0d, expected %0d", req_data[255:224],
                 request_expect.size() ? request_expect[0] : 0);
          errors++;
        end
        else begin
          void'(request_expect.pop_front());
        end
        if (req_sop && (req_data[3:0] == MEM_RD || req_data[3:0] == MEM_WR)) begin
          engine_busy = $urandom_range(300, 20);
          if (req_data[3:0] == MEM_RD) begin
            response_pending.push_back({1'b1, 4'd0, req_data[11:4], MEM_RD, 256'd0});
            response_pending.push_back({1'b0, 16'd0, 256'd0});
          end
          else begin
            response_pending.push_back({1'b1, 4'd0, req_data[11:4], MEM_WR, 256'd0});
          end
        end
      end
      if (req_flush) begin
        request_expect.delete();
      end

      // responses, dropped while the emu side drains
      if (drop_responses) begin
        rsp_valid <= 1'b0;
        response_expect.delete();
        if (response_pending.size() > 0) void'(response_pending.pop_front());
      end
      else if (!rsp_valid || rsp_ready) begin
        if (rsp_valid) begin
          response_expect.push_back(rsp_data[255:224]);
        end
        if (response_delay > 0) begin
          response_delay--;
          rsp_valid <= 1'b0;
        end
        else if (response_pending.size() > 0 && $urandom_range(99) < 60) begin
          rsp_valid <= 1'b1;
          rsp_sop <= response_pending[0].sop;
          rsp_hdr <= response_pending[0].hdr;
          rsp_data <= {response_id, 224'd0};
          response_id++;
          void'(response_pending.pop_front());
          if (response_pending.size() == 0 || response_pending[0].sop) begin
            response_delay = $urandom_range(6);
          end
        end
        else begin
          rsp_valid <= 1'b0;
        end
      end
    end
  end

  assign response_idle = !rsp_valid;

  // HOST MODEL: RESPONSES
  int unsigned host_ready_pct = 70;
  int unsigned tags_void_seen = 0;
  int unsigned memory_beats = 0;
  int unsigned config_beats = 0;
  logic        second_due = 1'b0;
  logic        tags_void_due = 1'b0;
  int unsigned core_reset_age = 0;   // emu cycles since a core reset began
  logic [2:0]  drop_history = '0;

  always @(posedge emu_clk) begin
    host_rsp_ready <= ($urandom_range(99) < host_ready_pct);
    drop_history <= {drop_history[1:0], drop_responses};
    if (core_reset_event || core_rst) begin
      core_reset_event = 1'b0;
      tags_void_due <= 1'b1;
      core_reset_age <= 0;
    end
    else if (core_reset_age < 1000) begin
      core_reset_age <= core_reset_age + 1;
    end

    // ports closed during resets
    if (tags_void_due && core_reset_age >= 4 && host_req_ready) begin
      $error("host_req_ready high before TAGS_VOID was taken");
      errors++;
    end
    if (&drop_history && host_req_ready) begin
      $error("host_req_ready high while the core drains");
      errors++;
    end

    if (emu_rst) begin
      reset_reference();
      second_due <= 1'b0;
      response_expect.delete();
    end
    else if (host_rsp_valid && host_rsp_ready) begin
      if (tags_void_due && core_reset_age >= 6 && !(host_rsp_sop && host_rsp_hdr[3:0] == TAGS_VOID)) begin
        $error("response %h before TAGS_VOID", host_rsp_hdr);
        errors++;
      end
      if (second_due && (host_rsp_sop && host_rsp_hdr[3:0] != TAGS_VOID)) begin
        $error("message merged into an RD_DATA");
        errors++;
      end
      if (host_rsp_sop && host_rsp_hdr[3:0] == TAGS_VOID) begin
        if (host_rsp_hdr != 16'h0004 || host_rsp_data != '0) begin
          $error("bad TAGS_VOID %h", host_rsp_hdr);
          errors++;
        end
        if (!tags_void_due) begin
          $error("TAGS_VOID without a core reset");
          errors++;
        end
        tags_void_due <= 1'b0;
        tags_void_seen++;
        request_expect.delete();
        response_expect.delete();
        if (data_due != 0) discard = 1'b1;
        second_due <= 1'b0;
      end
      else if (host_rsp_sop && host_rsp_hdr[3:0] == CFG_RD) begin
        config_beats++;
        if (config_expect.size() == 0 || config_expect[0] != {host_rsp_hdr, host_rsp_data[31:0]}
            || host_rsp_data[255:32] != '0) begin
          $error("CFG_DATA %h %h, expected %h", host_rsp_hdr, host_rsp_data[31:0],
                 config_expect.size() ? config_expect[0] : 0);
          errors++;
        end
        else begin
          void'(config_expect.pop_front());
        end
      end
      else begin
        memory_beats++;
        second_due <= host_rsp_sop && host_rsp_hdr[3:0] == MEM_RD;
        if (response_expect.size() == 0 || response_expect[0] != host_rsp_data[255:224]) begin
          $error("response beat %0d, expected %0d", host_rsp_data[255:224],
                 response_expect.size() ? response_expect[0] : 0);
          errors++;
        end
        else begin
          void'(response_expect.pop_front());
        end
      end
    end
  end

  // RESETS
  task automatic reset_core(input int unsigned cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic reset_emu(input int unsigned cycles);
    @(negedge emu_clk);
    emu_rst = 1'b1;
    repeat (cycles) @(negedge emu_clk);
    emu_rst = 1'b0;
  endtask

  task automatic wait_settled();
    int unsigned cycles = 0;
    while (tags_void_due || drop_responses || !host_req_ready) begin
      @(posedge emu_clk);
      cycles++;
      if (cycles > 2000) begin
        $error("host port did not reopen");
        errors++;
        $finish;
      end
    end
  endtask

  task automatic check_config_outputs();
    int unsigned valid_pct = host_valid_pct;
    host_valid_pct = 0;
    repeat (20) @(posedge emu_clk);
    host_valid_pct = valid_pct;
    if (cfg_quiet_cycles != quiet_cycles
        || cfg_cmp_credits != ((cmp_credits == 0 || cmp_credits > 16) ? 5'd16 : cmp_credits)) begin
      $error("core sees QUIET_CYCLES %0d CMP_CREDITS %0d", cfg_quiet_cycles, cfg_cmp_credits);
      errors++;
    end
  endtask

  // SEQUENCE
  int unsigned beats_before;
  int unsigned requests_before;

  initial begin
    repeat (4) @(negedge emu_clk);
    core_rst = 1'b0;
    emu_rst = 1'b0;
    wait_settled();
    if ($isunknown({host_req_ready, host_rsp_valid, host_rsp_sop, req_valid, req_flush, rsp_ready,
                    drop_responses, cfg_quiet_cycles, cfg_cmp_credits})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (tags_void_seen != 1) begin
      $error("no TAGS_VOID after power-on");
      errors++;
    end
    check_config_outputs();
    flushes = 0;
    tags_void_seen = 0;

    // configuration alone, then mixed traffic
    config_only = 1'b1;
    repeat (400) @(posedge emu_clk);
    config_only = 1'b0;
    check_config_outputs();
    repeat (2000) @(posedge emu_clk);
    check_config_outputs();

    // reads at full rate both ways, which takes one beat a cycle each way
    host_valid_pct = 100;
    host_ready_pct = 100;
    core_ready_pct = 100;
    reads_only = 1'b1;
    repeat (100) @(posedge emu_clk);
    beats_before = memory_beats;
    requests_before = request_beats;
    repeat (1000) @(posedge emu_clk);
    if (memory_beats - beats_before < 990 || request_beats - requests_before < 990) begin
      $error("%0d request and %0d response beats in 1000 emu cycles", request_beats - requests_before,
             memory_beats - beats_before);
      errors++;
    end
    reads_only = 1'b0;
    host_valid_pct = 80;
    host_ready_pct = 70;
    core_ready_pct = 70;
    malformed_pct = 5;

    // core resets in mid-traffic
    for (int unsigned round = 0; round < 12; round++) begin
      repeat ($urandom_range(300, 20)) @(posedge emu_clk);
      reset_core($urandom_range(40, 1));
      wait_settled();
    end

    // emu resets in mid-traffic
    for (int unsigned round = 0; round < 12; round++) begin
      repeat ($urandom_range(300, 20)) @(posedge emu_clk);
      reset_emu($urandom_range(4, 1));
      wait_settled();
      check_config_outputs();
    end

    // drain
    repeat (200) @(posedge emu_clk);
    host_valid_pct = 0;
    repeat (400) @(posedge emu_clk);
    if (request_expect.size() != 0 || response_expect.size() != 0 || config_expect.size() != 0) begin
      $error("left over: %0d requests, %0d responses, %0d answers", request_expect.size(),
             response_expect.size(), config_expect.size());
      errors++;
    end
    if (flushes != 12) begin
      $error("%0d request flushes for 12 emu resets", flushes);
      errors++;
    end
    if (tags_void_seen != 12) begin
      $error("%0d TAGS_VOID for 12 core resets", tags_void_seen);
      errors++;
    end

    $display("memory response beats %0d, configuration answers %0d, TAGS_VOID %0d, flushes %0d",
             memory_beats, config_beats, tags_void_seen, flushes);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
