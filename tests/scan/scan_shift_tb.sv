`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 2.5;    // scan_clk at 200 MHz

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;
  logic [14:0]       pattern [CHAINS];
  int                cycles;
  int                dump;
  string             dump_path;

  kyoton_spa u_dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .emu_clk        (1'b0),
    .emu_rst_n      (1'b1),
    .tx_clk         (1'b0),
    .tx_rst_n       (1'b1),
    .rx_clk0        (1'b0),
    .rx_clk1        (1'b0),
    .rx_clk2        (1'b0),
    .rx_clk3        (1'b0),
    .rx_clk4        (1'b0),
    .rx_clk5        (1'b0),
    .rx_clk6        (1'b0),
    .rx_clk7        (1'b0),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .rx_rst_n4      (1'b1),
    .rx_rst_n5      (1'b1),
    .rx_rst_n6      (1'b1),
    .rx_rst_n7      (1'b1),
    .rx_data0       (32'h0),
    .rx_data1       (32'h0),
    .rx_data2       (32'h0),
    .rx_data3       (32'h0),
    .rx_data4       (32'h0),
    .rx_data5       (32'h0),
    .rx_data6       (32'h0),
    .rx_data7       (32'h0),
    .tx_data0       (),
    .tx_data1       (),
    .tx_data2       (),
    .tx_data3       (),
    .tx_data4       (),
    .tx_data5       (),
    .tx_data6       (),
    .tx_data7       (),
    .host_req_valid (1'b0),
    .host_req_ready (),
    .host_req_sop   (1'b0),
    .host_req_data  (256'h0),
    .host_rsp_valid (),
    .host_rsp_ready (1'b0),
    .host_rsp_sop   (),
    .host_rsp_hdr   (),
    .host_rsp_data  (),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // PRBS-15 per chain, each from its own seed
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_path)) begin
      $error("scan_shift_tb needs +cycles=N and +dump=FILE");
      $finish;
    end
    dump = $fopen(dump_path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 15'h1 + 15'(chain * 2731);
    end

    // Each falling edge samples the outputs, then sets the next input bits; a line holds both, so
    // a chain of N flops shows at the output the input of N lines before.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #0.1;
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][14];
        pattern[chain] = {pattern[chain][13:0], pattern[chain][14] ^ pattern[chain][13]};
      end
      $fdisplay(dump, "%0d %b %b", cycle, scan_in, sampled);
    end
    $fdisplay(dump, "END %0d", cycles);
    $fclose(dump);
    $finish;
  end

endmodule
