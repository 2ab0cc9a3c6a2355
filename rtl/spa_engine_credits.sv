// Link credits held for the REQ and RWD message classes.
module spa_engine_credits (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       link_init,

  input  logic       credit_valid,
  input  logic [8:0] credit_req,
  input  logic [8:0] credit_rwd,

  // issue of the previous cycle, registered
  input  logic       issued_read,
  input  logic       issued_write,

  output logic       req_available,
  output logic       rwd_available
);

  logic [15:0] req_count;
  logic [15:0] rwd_count;
  logic [16:0] req_sum;
  logic [16:0] rwd_sum;
  logic [15:0] req_next;
  logic [15:0] rwd_next;
  logic        req_one;
  logic        req_two;
  logic        rwd_one;
  logic        rwd_two;

  // The counts take an issue one cycle late, so the decision never drives them. The credit that the
  // previous cycle's issue used is taken off by choosing between "at least one" and "at least two".
  // A count that would pass 65,535 stays there.
  assign req_sum = {1'b0, req_count} + (credit_valid ? {8'd0, credit_req} : 17'd0) - {16'd0, issued_read};
  assign rwd_sum = {1'b0, rwd_count} + (credit_valid ? {8'd0, credit_rwd} : 17'd0) - {16'd0, issued_write};
  assign req_next = req_sum[16] ? 16'hffff : req_sum[15:0];
  assign rwd_next = rwd_sum[16] ? 16'hffff : rwd_sum[15:0];

  always_ff @(posedge core_clk) begin
    if (core_rst | link_init) begin
      req_count <= '0;
      rwd_count <= '0;
      req_one <= 1'b0;
      req_two <= 1'b0;
      rwd_one <= 1'b0;
      rwd_two <= 1'b0;
    end
    else begin
      req_count <= req_next;
      rwd_count <= rwd_next;
      req_one <= req_next != 16'd0;
      req_two <= req_next[15:1] != 15'd0;
      rwd_one <= rwd_next != 16'd0;
      rwd_two <= rwd_next[15:1] != 15'd0;
    end
  end

  assign req_available = issued_read ? req_two : req_one;
  assign rwd_available = issued_write ? rwd_two : rwd_one;

endmodule
