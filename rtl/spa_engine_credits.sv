// Link credits held for the REQ and RWD message classes.
module spa_engine_credits (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       link_init,

  input  logic       credit_valid,
  input  logic [7:0] credit_req,
  input  logic [7:0] credit_rwd,

  // issue of the previous cycle, registered
  input  logic       issued_read,
  input  logic       issued_write,

  output logic       req_available,
  output logic       rwd_available
);

  logic [7:0] req_count;
  logic [7:0] rwd_count;
  logic [7:0] req_next;
  logic [7:0] rwd_next;
  logic       req_one;
  logic       req_two;
  logic       rwd_one;
  logic       rwd_two;

  // The counts take an issue one cycle late, so the decision never drives them. The credit that the
  // previous cycle's issue used is taken off by choosing between "at least one" and "at least two".
  assign req_next = req_count + (credit_valid ? credit_req : 8'd0) - {7'd0, issued_read};
  assign rwd_next = rwd_count + (credit_valid ? credit_rwd : 8'd0) - {7'd0, issued_write};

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
      req_one <= (req_next >= 8'd1);
      req_two <= (req_next >= 8'd2);
      rwd_one <= (rwd_next >= 8'd1);
      rwd_two <= (rwd_next >= 8'd2);
    end
  end

  assign req_available = issued_read ? req_two : req_one;
  assign rwd_available = issued_write ? rwd_two : rwd_one;

endmodule
