// Testbench of the configuration crossing into core_clk, which the link must never take torn.
module spa_config_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0]  CFG_WR = 4'd4;
  localparam logic [15:0] INDEX_QUIET_CYCLES = 16'h0003;
  localparam logic [15:0] INDEX_CMP_CREDITS = 16'h0004;

  // {QUIET_CYCLES, CMP_CREDITS}
  localparam logic [20:0] RESET_VALUES = {16'd3072, 5'd16};
  localparam logic [20:0] FIRST_VALUES = {16'd3072, 5'd12};
  localparam logic [20:0] SECOND_VALUES = {16'd4096, 5'd3};

  // Core cycles of the INIT exit, counted from the one mixed sample at the synchronizer output
  localparam int FIRST_EXIT = -3;
  localparam int LAST_EXIT = 5;
  localparam int WINDOW_START = FIRST_EXIT - 2;
  localparam int WINDOW_END = LAST_EXIT + 3;

  // HOST INTERFACE
  logic         emu_clk = 1'b0;
  logic         emu_rst = 1'b1;
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic         host_req_sop = 1'b0;
  logic [255:0] host_req_data = '0;
  logic         host_rsp_valid;
  logic         host_rsp_sop;
  logic [15:0]  host_rsp_hdr;
  logic [255:0] host_rsp_data;
  logic         core_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         req_valid;
  logic         req_sop;
  logic [255:0] req_data;
  logic         req_flush;
  logic         rsp_ready;
  logic         drop_responses;
  logic [15:0]  cfg_quiet_cycles;
  logic [4:0]   cfg_cmp_credits;
  logic         link_active;
  logic         quiet;

  spa_host_if dut (
    .emu_clk          (emu_clk),
    .emu_rst          (emu_rst),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_sop     (host_req_sop),
    .host_req_data    (host_req_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (1'b1),
    .host_rsp_sop     (host_rsp_sop),
    .host_rsp_hdr     (host_rsp_hdr),
    .host_rsp_data    (host_rsp_data),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .req_valid        (req_valid),
    .req_ready        (1'b1),
    .req_sop          (req_sop),
    .req_data         (req_data),
    .req_flush        (req_flush),
    .rsp_valid        (1'b0),
    .rsp_ready        (rsp_ready),
    .rsp_sop          (1'b0),
    .rsp_hdr          (16'd0),
    .rsp_data         (256'd0),
    .drop_responses   (drop_responses),
    .engine_idle      (1'b1),
    .response_idle    (1'b1),
    .lane_locked      (8'hff),
    .in_sync          (1'b1),
    .link_active      (link_active),
    .quiet            (quiet),
    .protocol_error   (1'b0),
    .crc_failed       (1'b0),
    .replay_started   (1'b0),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .cfg_cmp_credits  (cfg_cmp_credits)
  );

  // TRANSMIT LINK
  logic         rx_init_valid = 1'b0;
  logic         link_init;
  logic         leave_init;
  logic         close;
  logic         out_valid;
  logic [543:0] out_flit;
  logic         link_replay_started;

  spa_tx_link link (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_ack_valid     (1'b0),
    .rx_ack           (7'd0),
    .rx_retry_valid   (1'b0),
    .rx_retry_seq     (7'd0),
    .rx_init_valid    (rx_init_valid),
    .expected_seq     (7'd0),
    .send_retry       (1'b0),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .link_init        (link_init),
    .link_active      (link_active),
    .quiet            (quiet),
    .leave_init       (leave_init),
    .flit_ready       (1'b0),
    .flit_slots       (512'd0),
    .flit_crc         (16'd0),
    .close            (close),
    .flush            (1'b0),
    .flit_take        (1'b0),
    .flit_done        (1'b0),
    .out_valid        (out_valid),
    .out_flit         (out_flit),
    .replay_started   (link_replay_started)
  );

  always #2.0ns emu_clk = ~emu_clk;

  initial begin
    #0.13ns;
    forever #0.37ns core_clk = ~core_clk;
  end

  // REPORTING
  int unsigned errors = 0;
  int unsigned exits = 0;
  int unsigned exits_old = 0;
  int unsigned exits_new = 0;
  int unsigned mixed_cycles = 0;     // listed for the first exit of each sweep only

  function automatic string show(input logic [20:0] value);
    return $sformatf("QUIET_CYCLES %0d CMP_CREDITS %0d", value[20:5], value[4:0]);
  endfunction

  // HOST WRITES
  task automatic send_write(input logic [15:0] index, input logic [31:0] value);
    @(negedge emu_clk);
    host_req_valid = 1'b1;
    host_req_sop = 1'b1;
    host_req_data = {192'd0, value, 4'd0, index, 8'd0, CFG_WR};
    while (!host_req_ready) @(negedge emu_clk);
    @(negedge emu_clk);
    host_req_valid = 1'b0;
  endtask

  task automatic write_registers(input logic [20:0] value);
    int unsigned cycles = 0;
    send_write(INDEX_QUIET_CYCLES, {16'd0, value[20:5]});
    send_write(INDEX_CMP_CREDITS, {27'd0, value[4:0]});
    while ({dut.quiet_cycles_emu, dut.cmp_credits_emu} != value) begin
      @(negedge emu_clk);
      cycles++;
      if (cycles > 100) begin
        $display("FAIL: registers did not take %s", show(value));
        $finish;
      end
    end
  endtask

  // RESETS
  task automatic reset_core();
    int unsigned cycles = 0;
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;

    // The host port closes until the TAGS_VOID has been taken.
    repeat (10) @(negedge emu_clk);
    while (!host_req_ready) begin
      @(negedge emu_clk);
      cycles++;
      if (cycles > 500) begin
        $display("FAIL: host port did not reopen after a core reset");
        $finish;
      end
    end
  endtask

  task automatic reset_emu();
    int unsigned cycles = 0;
    @(negedge emu_clk);
    emu_rst = 1'b1;
    repeat (2) @(negedge emu_clk);
    emu_rst = 1'b0;
    while ({dut.quiet_cycles_emu, dut.cmp_credits_emu} != RESET_VALUES) begin
      @(negedge emu_clk);
      cycles++;
      if (cycles > 100) begin
        $display("FAIL: emu reset did not restore %s", show(RESET_VALUES));
        $finish;
      end
    end
  endtask

  // ONE INIT EXIT
  // The new value is held back at the first synchronizer stage until the window, then the early
  // bits are let through one core cycle before the rest. Cycle 0 is the one cycle in which the
  // synchronizer output mixes old and new bits, as the crossing's max-delay bound allows.
  task automatic exit_around_write(input logic emu_reset, input logic rising_first, input int exit_cycle);
    logic [20:0] value_old;
    logic [20:0] value_new;
    logic [20:0] value_mixed;
    logic [20:0] value_core;
    logic [20:0] value_taken;
    logic        new_seen = 1'b0;
    logic        exit_seen = 1'b0;
    string       name;

    value_old = emu_reset ? SECOND_VALUES : FIRST_VALUES;
    value_new = emu_reset ? RESET_VALUES : SECOND_VALUES;
    value_mixed = rising_first ? (value_old | value_new) : (value_old & value_new);
    name = emu_reset ? "emu reset" : "write";
    name = {name, $sformatf(" %0d/%0d to %0d/%0d, ", value_old[20:5], value_old[4:0], value_new[20:5],
                            value_new[4:0])};
    name = {name, rising_first ? "rising" : "falling"};
    name = {name, $sformatf(" bits first, INIT exit in cycle %0d", exit_cycle)};

    // link in INIT with the old values in the core
    reset_core();
    write_registers(value_old);
    repeat (2) @(negedge emu_clk);

    // new values written and held at the first stage
    @(negedge core_clk);
    force dut.u_sync_config.stage1 = value_old;
    if (emu_reset) begin
      reset_emu();
    end
    else begin
      write_registers(value_new);
    end

    for (int cycle = WINDOW_START; cycle <= WINDOW_END; cycle++) begin
      @(negedge core_clk);

      // every cycle
      value_core = {cfg_quiet_cycles, cfg_cmp_credits};
      if (cycle == 0 && dut.u_sync_config.stage2 != value_mixed) begin
        errors++;
        $display("FAIL: %s: synchronizer output %h, expected the mixed sample %h", name,
                 dut.u_sync_config.stage2, value_mixed);
      end
      if (value_core != value_old && value_core != value_new) begin
        errors++;
        mixed_cycles++;
        if (exit_cycle == FIRST_EXIT) begin
          $display("FAIL: %s: core sees %s in cycle %0d", name, show(value_core), cycle);
        end
      end
      else if (value_core == value_old && new_seen) begin
        errors++;
        $display("FAIL: %s: core falls back to the old value in cycle %0d", name, cycle);
      end
      new_seen |= value_core == value_new;

      // The link loads quiet_count at the end of the cycle in which leave_init is high.
      if (exit_seen) begin
        if (value_taken != value_old && value_taken != value_new) begin
          errors++;
          $display("FAIL: %s: link leaves INIT with %s, quiet_count loaded with %0d", name,
                   show(value_taken), link.quiet_count);
        end
        else if (!link_active || link.quiet_count != value_taken[20:5]) begin
          errors++;
          $display("FAIL: %s: quiet_count loaded with %0d, link_active %b", name, link.quiet_count,
                   link_active);
        end
        exit_seen = 1'b0;
      end
      if (leave_init) begin
        exits++;
        value_taken = value_core;
        exit_seen = 1'b1;
        exits_old += int'(value_core == value_old);
        exits_new += int'(value_core == value_new);
        if (cycle != exit_cycle) begin
          errors++;
          $display("FAIL: %s: leave_init in cycle %0d", name, cycle);
        end
      end

      // skewed arrival and the partner's INIT
      if (cycle == -1) force dut.u_sync_config.stage1 = value_mixed;
      if (cycle == 0) force dut.u_sync_config.stage1 = value_new;
      if (cycle == 1) release dut.u_sync_config.stage1;
      rx_init_valid = cycle == exit_cycle - 1;
    end

    if (value_core != value_new || dut.u_sync_config.stage1 != value_new) begin
      errors++;
      $display("FAIL: %s: core still sees %s at the end", name, show(value_core));
    end
    if (link_init) begin
      errors++;
      $display("FAIL: %s: link did not leave INIT", name);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge emu_clk);
    emu_rst = 1'b0;
    reset_core();
    if ({cfg_quiet_cycles, cfg_cmp_credits} != RESET_VALUES) begin
      errors++;
      $display("FAIL: core sees %s after power-on", show({cfg_quiet_cycles, cfg_cmp_credits}));
    end

    for (int emu_reset = 0; emu_reset < 2; emu_reset++) begin
      for (int rising_first = 0; rising_first < 2; rising_first++) begin
        for (int exit_cycle = FIRST_EXIT; exit_cycle <= LAST_EXIT; exit_cycle++) begin
          exit_around_write(1'(emu_reset), 1'(rising_first), exit_cycle);
        end
      end
    end

    $display("INIT exits %0d (old value %0d, new value %0d), mixed core cycles %0d, errors %0d", exits,
             exits_old, exits_new, mixed_cycles, errors);
    if (errors == 0 && exits == 4 * (LAST_EXIT - FIRST_EXIT + 1)) begin
      $display("PASS");
    end
    else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
