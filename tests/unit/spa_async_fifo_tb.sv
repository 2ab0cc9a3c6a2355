// Self-checking testbench of the asynchronous FIFO with resets of either side in mid-traffic.
module spa_async_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 32;
  localparam int DEPTH_LOG2 = 3;
  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int RESETS_PER_SIDE = 48;

  logic             wr_clk = 1'b0;
  logic             wr_rst = 1'b1;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_open;
  logic             wr_peer_reset;
  logic             rd_clk = 1'b0;
  logic             rd_rst = 1'b1;
  logic             rd_valid;
  logic             rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_open;
  logic             rd_peer_reset;

  spa_async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) dut (
    .wr_clk        (wr_clk),
    .wr_rst        (wr_rst),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_open       (wr_open),
    .wr_peer_reset (wr_peer_reset),
    .rd_clk        (rd_clk),
    .rd_rst        (rd_rst),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_open       (rd_open),
    .rd_peer_reset (rd_peer_reset)
  );

  // CLOCKS
  realtime wr_half = 0.675ns;
  realtime rd_half = 2.0ns;

  always #(wr_half) wr_clk = ~wr_clk;

  initial begin
    #0.31ns;
    forever #(rd_half) rd_clk = ~rd_clk;
  end

  // TRAFFIC CONTROL
  int unsigned wr_valid_pct = 70;
  int unsigned rd_ready_pct = 70;
  int unsigned errors = 0;
  int unsigned delivered = 0;
  int unsigned flushed = 0;
  int unsigned handshakes = 0;
  logic [WIDTH-1:0] next_seq = 1;
  logic [WIDTH-1:0] model [$];

  // WRITER
  always @(posedge wr_clk) begin
    if (wr_rst) begin
      if (wr_valid && wr_ready) begin
        $error("write accepted during write reset %b %b %b", wr_ready, dut.wr_ready_q, wr_rst);
        errors++;
      end
      wr_valid <= 1'b0;
    end
    else begin
      if (wr_valid && wr_ready) begin
        if (wr_peer_reset || !wr_open || dut.wr_stop_req) begin
          $error("write accepted during handshake");
          errors++;
        end
        model.push_back(wr_data);
        if (model.size() > DEPTH) begin
          $error("more than %0d words held", DEPTH);
          errors++;
        end
      end
      if (!wr_valid || wr_ready) begin
        wr_valid <= ($urandom_range(99) < wr_valid_pct);
        wr_data <= next_seq;
        next_seq <= next_seq + 1;
      end
    end
  end

  // READER
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_rst || rd_peer_reset || !rd_open || dut.rd_stop_req) begin
        $error("read taken during reset or handshake %b %b %b", rd_rst, rd_peer_reset, rd_open);
        errors++;
      end
      if (model.size() == 0) begin
        $error("read of %0d from an empty FIFO", rd_data);
        errors++;
      end
      else begin
        if (rd_data != model[0]) begin
          $error("read %0d, expected %0d", rd_data, model[0]);
          errors++;
        end
        void'(model.pop_front());
        delivered++;
      end
    end
    rd_ready <= ($urandom_range(99) < rd_ready_pct);
  end

  // FLUSH POINT
  // The words held when the read pointer clears are the flushed ones.
  always @(posedge rd_clk) begin
    if (dut.rd_clear) begin
      if (!rd_peer_reset && !dut.rd_stop_req) begin
        $error("read pointer cleared outside a handshake");
        errors++;
      end
      flushed += model.size();
      model.delete();
    end
  end

  // WRITE CLEAR
  // The clear is checked directly, because one in the tail of a write stop meets a
  // pointer that is already zero and never shows at the ports.
  always @(posedge wr_clk) begin
    if (dut.wr_clear && ((!wr_peer_reset && !dut.wr_stop_req) || rd_open)) begin
      $error("write pointer cleared outside a handshake or with the read side open");
      errors++;
    end
  end

  // PEER RESET HELD
  // A side shows its peer's reset from the stop request until the side reopens.
  logic wr_peer_reset_before = 1'b0;
  logic rd_peer_reset_before = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_peer_reset_before && !wr_peer_reset && !wr_open) begin
      $error("wr_peer_reset fell while the write side was closed");
      errors++;
    end
    wr_peer_reset_before <= wr_peer_reset;
  end

  always @(posedge rd_clk) begin
    if (rd_peer_reset_before && !rd_peer_reset && !rd_open) begin
      $error("rd_peer_reset fell while the read side was closed");
      errors++;
    end
    rd_peer_reset_before <= rd_peer_reset;
  end

  // GRAY POINTERS
  // After a pointer jump the peer may use the pointer only from its fourth edge
  // on, which leaves a cycle for a metastable synchronizer bit to settle.
  realtime             wr_jump_time = -100ns;
  realtime             rd_jump_time = -100ns;

  always @(posedge wr_clk) begin
    if ($countones(dut.wr_gray ^ dut.wr_gray_next) > 1) begin
      wr_jump_time = $realtime;
    end
    if (dut.wr_open_next && $realtime - rd_jump_time <= 6 * wr_half) begin
      $error("read pointer used within three cycles of a jump");
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    if ($countones(dut.rd_gray ^ dut.rd_gray_next) > 1) begin
      rd_jump_time = $realtime;
    end
    if (dut.rd_open_next && $realtime - wr_jump_time <= 6 * rd_half) begin
      $error("write pointer used within three cycles of a jump");
      errors++;
    end
  end

  // PEER CLOSES IN TIME
  realtime wr_rst_time = 0;
  realtime rd_rst_time = 0;
  logic    rd_must_close = 1'b0;
  logic    wr_must_close = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_must_close && !rd_open) begin
      rd_must_close <= 1'b0;
    end
    else if (rd_must_close && $realtime > wr_rst_time + 16 * wr_half + 16 * rd_half) begin
      $error("read side still open after a write reset");
      errors++;
      rd_must_close <= 1'b0;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_must_close && !wr_open) begin
      wr_must_close <= 1'b0;
    end
    else if (wr_must_close && $realtime > rd_rst_time + 16 * rd_half + 16 * wr_half) begin
      $error("write side still open after a read reset");
      errors++;
      wr_must_close <= 1'b0;
    end
  end

  // REOPEN
  task automatic wait_open(input string side);
    int unsigned cycles = 0;
    while (!(wr_open && rd_open)) begin
      @(posedge rd_clk);
      cycles++;
      if (cycles > 200) begin
        $error("FIFO did not reopen after %s reset", side);
        errors++;
        $finish;
      end
    end
  endtask

  task automatic reset_write(input int unsigned length);
    @(negedge wr_clk);
    wr_rst = 1'b1;
    wr_rst_time = $realtime;
    rd_must_close = rd_open;
    repeat (length) @(negedge wr_clk);
    wr_rst = 1'b0;
    handshakes++;
  endtask

  task automatic reset_read(input int unsigned length);
    @(negedge rd_clk);
    rd_rst = 1'b1;
    rd_rst_time = $realtime;
    wr_must_close = wr_open;
    repeat (length) @(negedge rd_clk);
    rd_rst = 1'b0;
    handshakes++;
  endtask

  // Resets land at a spread of phases of the peer clock. A second reset of the
  // same side may come before the handshake of the first has ended.
  task automatic reset_round(input int unsigned round);
    repeat ($urandom_range(150, 5)) @(posedge wr_clk);
    case (round % 4)
      0: reset_write($urandom_range(6, 1));
      1: reset_read($urandom_range(6, 1));
      2: begin
        reset_write($urandom_range(6, 1));
        repeat ($urandom_range(8, 1)) @(posedge wr_clk);
        reset_write($urandom_range(3, 1));
      end
      default: begin
        reset_read($urandom_range(6, 1));
        repeat ($urandom_range(8, 1)) @(posedge rd_clk);
        reset_read($urandom_range(3, 1));
      end
    endcase
    wait_open(round % 2 == 0 ? "write" : "read");
  endtask

  task automatic traffic_segment(input int unsigned rounds);
    for (int unsigned round = 0; round < rounds; round++) begin
      reset_round(round);
    end
    repeat (50) @(posedge rd_clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(negedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    wait_open("power-on");

    // fast writer into a slow reader, then the reverse
    traffic_segment(RESETS_PER_SIDE);
    wr_half = 2.0ns;
    rd_half = 0.37ns;
    traffic_segment(RESETS_PER_SIDE);

    // near-equal clocks, full and empty corners
    wr_half = 0.5ns;
    rd_half = 0.513ns;
    wr_valid_pct = 95;
    rd_ready_pct = 30;
    traffic_segment(RESETS_PER_SIDE / 2);
    wr_valid_pct = 30;
    rd_ready_pct = 95;
    traffic_segment(RESETS_PER_SIDE / 2);

    // overlapping resets of both sides
    wr_valid_pct = 70;
    rd_ready_pct = 70;
    for (int unsigned round = 0; round < 16; round++) begin
      repeat ($urandom_range(30, 5)) @(posedge wr_clk);
      fork
        reset_write($urandom_range(8, 1));
        begin
          #(real'(round) * 0.41ns);
          reset_read($urandom_range(8, 1));
        end
      join
      wait_open("overlapping");
    end

    // drain
    wr_valid_pct = 0;
    rd_ready_pct = 100;
    repeat (100) @(posedge rd_clk);
    if (model.size() != 0) begin
      $error("%0d words never delivered", model.size());
      errors++;
    end

    if (delivered < 4000) begin
      $error("only %0d words delivered", delivered);
      errors++;
    end
    $display("handshakes %0d, words delivered %0d, flushed %0d", handshakes, delivered, flushed);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
