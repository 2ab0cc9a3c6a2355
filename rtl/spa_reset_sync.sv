// Reset synchronizer turning an asynchronous active-low pin into a synchronous active-high reset.
module spa_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic rst_q;

  // The pin is sampled as data because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
    rst_q <= ~stage2;
  end

  assign rst = rst_q;

endmodule
