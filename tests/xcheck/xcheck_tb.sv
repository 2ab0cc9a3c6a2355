`timescale 1ns/1ps

module xcheck_tb;

  localparam real RESET_NS = 100.0;     // all reset pins low from time 0, and each alone later
  localparam real SETTLE_NS = 2500.0;   // after the first release, through the quiet time
  localparam real AFTER_NS = 200.0;     // after each reset alone
  localparam int  KNOWN_AFTER = 4;      // rising edges of the output's clock after the first release

  // PORTS
  logic        core_clk = 1'b0;
  logic        emu_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic [7:0]  rx_clk = '0;
  logic        core_rst_n = 1'b0;
  logic        emu_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic [7:0]  rx_rst_n = '0;
  wire  [31:0] tx_data [8];
  wire         host_req_ready;
  wire         host_rsp_valid;
  wire         host_rsp_sop;
  wire [15:0]  host_rsp_hdr;
  wire [255:0] host_rsp_data;
  wire [15:0]  scan_out;

  kyoton_spa u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .emu_clk        (emu_clk),
    .emu_rst_n      (emu_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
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
    .rx_data0       (32'h0),
    .rx_data1       (32'h0),
    .rx_data2       (32'h0),
    .rx_data3       (32'h0),
    .rx_data4       (32'h0),
    .rx_data5       (32'h0),
    .rx_data6       (32'h0),
    .rx_data7       (32'h0),
    .tx_data0       (tx_data[0]),
    .tx_data1       (tx_data[1]),
    .tx_data2       (tx_data[2]),
    .tx_data3       (tx_data[3]),
    .tx_data4       (tx_data[4]),
    .tx_data5       (tx_data[5]),
    .tx_data6       (tx_data[6]),
    .tx_data7       (tx_data[7]),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req_sop   (1'b0),
    .host_req_data  (256'h0),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (1'b1),
    .host_rsp_sop   (host_rsp_sop),
    .host_rsp_hdr   (host_rsp_hdr),
    .host_rsp_data  (host_rsp_data),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Each clock starts at its own phase, so that no two domains share edges.
  initial begin
    #0.113;
    forever #0.37035 core_clk = ~core_clk;
  end

  initial begin
    #0.271;
    forever #2.0 emu_clk = ~emu_clk;
  end

  initial begin
    #0.347;
    forever #0.5 tx_clk = ~tx_clk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_rx_clock
    initial begin
      #(0.029 + 0.117 * lane);
      forever #0.49985 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // RESETS
  // The pins are asynchronous and active low. All rise together at a time that is no clock's edge,
  // then each falls and rises again alone while the others run.
  logic released = 1'b0;
  logic done = 1'b0;

  task automatic set_reset(int index, logic level);
    case (index)
      0: core_rst_n = level;
      1: emu_rst_n = level;
      2: tx_rst_n = level;
      default: rx_rst_n[index - 3] = level;
    endcase
  endtask

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    released = 1'b1;
    #(SETTLE_NS);
    for (int index = 0; index < 11; index++) begin
      set_reset(index, 1'b0);
      #(RESET_NS);
      set_reset(index, 1'b1);
      #(AFTER_NS);
    end
    done = 1'b1;
  end

  // WATCHED OUTPUTS
  // Index 0 to 2: host_req_ready, host_rsp_valid, host_rsp_sop; 3 to 10: tx_data0 to tx_data7;
  // 11: host_rsp_hdr and host_rsp_data while host_rsp_valid is 1.
  localparam int OUTPUTS = 12;
  string names [OUTPUTS] = '{"host_req_ready", "host_rsp_valid", "host_rsp_sop",
                             "tx_data0", "tx_data1", "tx_data2", "tx_data3",
                             "tx_data4", "tx_data5", "tx_data6", "tx_data7",
                             "host_rsp_hdr/data (valid)"};
  int last_unknown [OUTPUTS];           // rising edges after the release, -1 if none
  int late_unknown [OUTPUTS];           // samples unknown from KNOWN_AFTER on
  int samples [OUTPUTS];
  int emu_edges = 0;
  int tx_edges = 0;

  initial begin
    foreach (last_unknown[index]) begin
      last_unknown[index] = -1;
      late_unknown[index] = 0;
      samples[index] = 0;
    end
  end

  function automatic void note(int index, logic unknown, int edges);
    samples[index]++;
    if (unknown) begin
      last_unknown[index] = edges;
      if (edges >= KNOWN_AFTER) begin
        late_unknown[index]++;
      end
    end
  endfunction

  // Outputs are sampled at the falling edge of their clock, half a cycle after they move.
  always @(posedge emu_clk) begin
    if (released) emu_edges++;
  end

  always @(negedge emu_clk) begin
    if (released) begin
      note(0, $isunknown(host_req_ready), emu_edges);
      note(1, $isunknown(host_rsp_valid), emu_edges);
      note(2, $isunknown(host_rsp_sop), emu_edges);
      if (host_rsp_valid === 1'b1) begin
        note(11, $isunknown({host_rsp_hdr, host_rsp_data}), emu_edges);
      end
    end
  end

  always @(posedge tx_clk) begin
    if (released) tx_edges++;
  end

  always @(negedge tx_clk) begin
    if (released) begin
      for (int lane = 0; lane < 8; lane++) begin
        note(3 + lane, $isunknown(tx_data[lane]), tx_edges);
      end
    end
  end

  // REPORT
  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  initial begin
    int failures;
    wait (done);
    failures = 0;
    $display("%s %s %8s %13s %13s  %s", pad("output", 26), pad("clock", 8), "samples", "last unknown", "unknown late", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      string clock;
      string last;
      bit failed;
      clock = (index >= 3 && index <= 10) ? "tx_clk" : "emu_clk";
      last = last_unknown[index] < 0 ? "-" : $sformatf("edge %0d", last_unknown[index]);
      // A row without samples fails too; the valid-only row has the TAGS_VOID after each core reset.
      failed = late_unknown[index] != 0 || samples[index] == 0;
      if (failed) failures++;
      $display("%s %s %8d %13s %13d  %s", pad(names[index], 26), pad(clock, 8), samples[index], last,
               late_unknown[index], failed ? "FAIL" : "ok");
    end
    $display("bound: known from rising edge %0d of the output's clock after the first release, %0.0f ns watched, 11 resets alone",
             KNOWN_AFTER, $realtime - RESET_NS);
    if (failures != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end
    else begin
      $display("XCHECK PASS: every control output known from edge %0d after the release", KNOWN_AFTER);
    end
    $finish;
  end

endmodule
