// Response buffers: completion decode, tracker retire, response data and queue, return to the host.
module spa_response (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         flit_valid,
  input  logic [511:0] flit_slots,
  input  logic         quiet,
  input  logic         link_init,
  input  logic         drop_responses,
  input  logic [4:0]   cfg_cmp_credits,

  output logic [7:0]   lookup_tag,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_host_tag,
  input  logic         lookup_is_write,
  output logic         retire_valid,
  output logic [7:0]   retire_tag,

  output logic         credit_valid,
  output logic [8:0]   credit_req,
  output logic [8:0]   credit_rwd,
  output logic [2:0]   cmp_credit_count,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_sop,
  output logic [15:0]  rsp_hdr,
  output logic [255:0] rsp_data,

  output logic         response_idle,
  output logic         protocol_error
);

  logic         mem_lookup_valid;
  logic [7:0]   mem_lookup_tag;
  logic         mem_owner;
  logic         mem_check;
  logic         lookup_killed;
  logic         mem_result_valid;
  logic [7:0]   mem_result_host_tag;
  logic         mem_result_is_write;
  logic         mem_result_killed;
  logic         mem_retire;
  logic [7:0]   drain_lookup_tag;
  logic         drain_retire;
  logic [7:0]   drain_retire_tag;
  logic         retire_next_valid;
  logic [7:0]   retire_next_tag;

  logic         push_a_valid;
  logic         push_a_read;
  logic [7:0]   push_a_tag;
  logic         push_b_valid;
  logic [7:0]   push_b_tag;

  logic [3:0]   link_write;
  logic [3:0]   link_busy;
  logic [7:0]   link_addr;
  logic [511:0] link_data;
  logic         read_low;
  logic         read_high;
  logic [7:0]   read_addr;
  logic [511:0] read_data;

  logic         enq_valid;
  logic         enq_ready;
  logic         enq_read;
  logic [7:0]   enq_tag;
  logic         deq_request;
  logic         deq_fire;
  logic [3:0]   deq_opcode;
  logic [7:0]   deq_tag;

  logic [2:0]   decode_returns;
  logic         buffer_return;
  logic         decode_error;
  logic         buffer_error;
  logic         decode_idle;
  logic         buffer_idle;
  logic         queue_empty;
  logic         return_idle;

  // SLOT DECODE
  spa_response_decode u_decode (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .flit_valid          (flit_valid),
    .flit_slots          (flit_slots),
    .quiet               (quiet),
    .link_init           (link_init),
    .cfg_cmp_credits     (cfg_cmp_credits),
    .credits_returned    (cmp_credit_count),
    .mem_lookup_valid    (mem_lookup_valid),
    .mem_lookup_tag      (mem_lookup_tag),
    .mem_result_valid    (mem_result_valid),
    .mem_result_host_tag (mem_result_host_tag),
    .mem_result_is_write (mem_result_is_write),
    .mem_result_killed   (mem_result_killed),
    .mem_retire          (mem_retire),
    .push_a_valid        (push_a_valid),
    .push_a_read         (push_a_read),
    .push_a_tag          (push_a_tag),
    .push_b_valid        (push_b_valid),
    .push_b_tag          (push_b_tag),
    .link_write          (link_write),
    .link_busy           (link_busy),
    .link_addr           (link_addr),
    .link_data           (link_data),
    .credit_valid        (credit_valid),
    .credit_req          (credit_req),
    .credit_rwd          (credit_rwd),
    .credit_return_count (decode_returns),
    .error               (decode_error),
    .idle                (decode_idle)
  );

  // TRACKER PORT
  spa_response_lookup u_lookup (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .mem_lookup_valid    (mem_lookup_valid),
    .mem_lookup_tag      (mem_lookup_tag),
    .drain_lookup_tag    (drain_lookup_tag),
    .mem_owner           (mem_owner),
    .mem_check           (mem_check),
    .lookup_killed       (lookup_killed),
    .lookup_tag          (lookup_tag),
    .lookup_valid        (lookup_valid),
    .lookup_host_tag     (lookup_host_tag),
    .lookup_is_write     (lookup_is_write),
    .mem_result_valid    (mem_result_valid),
    .mem_result_host_tag (mem_result_host_tag),
    .mem_result_is_write (mem_result_is_write),
    .mem_result_killed   (mem_result_killed),
    .mem_retire          (mem_retire),
    .drain_retire        (drain_retire),
    .drain_retire_tag    (drain_retire_tag),
    .retire_next_valid   (retire_next_valid),
    .retire_next_tag     (retire_next_tag),
    .retire_valid        (retire_valid),
    .retire_tag          (retire_tag)
  );

  // COMPLETION BUFFER
  spa_response_buffer u_buffer (
    .clk               (core_clk),
    .rst               (core_rst),
    .push_a_valid      (push_a_valid),
    .push_a_read       (push_a_read),
    .push_a_tag        (push_a_tag),
    .push_b_valid      (push_b_valid),
    .push_b_tag        (push_b_tag),
    .drain_lookup_tag  (drain_lookup_tag),
    .mem_owner         (mem_owner),
    .mem_check         (mem_check),
    .lookup_valid      (lookup_valid),
    .lookup_host_tag   (lookup_host_tag),
    .lookup_is_write   (lookup_is_write),
    .lookup_killed     (lookup_killed),
    .retire_next_valid (retire_next_valid),
    .retire_next_tag   (retire_next_tag),
    .drain_retire      (drain_retire),
    .drain_retire_tag  (drain_retire_tag),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_read          (enq_read),
    .enq_tag           (enq_tag),
    .credit_return     (buffer_return),
    .error             (buffer_error),
    .idle              (buffer_idle)
  );

  // RESPONSE QUEUE
  spa_response_queue u_queue (
    .clk         (core_clk),
    .rst         (core_rst),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_read    (enq_read),
    .enq_tag     (enq_tag),
    .deq_request (deq_request),
    .deq_fire    (deq_fire),
    .deq_opcode  (deq_opcode),
    .deq_tag     (deq_tag),
    .empty       (queue_empty)
  );

  // RESPONSE DATA
  spa_response_data u_data (
    .clk        (core_clk),
    .link_write (link_write),
    .link_addr  (link_addr),
    .link_data  (link_data),
    .read_low   (read_low),
    .read_high  (read_high),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // RETURN TO THE HOST
  spa_response_return u_return (
    .clk            (core_clk),
    .rst            (core_rst),
    .drop_responses (drop_responses),
    .deq_request    (deq_request),
    .deq_fire       (deq_fire),
    .deq_opcode     (deq_opcode),
    .deq_tag        (deq_tag),
    .link_busy      (link_busy),
    .read_low       (read_low),
    .read_high      (read_high),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_sop        (rsp_sop),
    .rsp_hdr        (rsp_hdr),
    .rsp_data       (rsp_data),
    .idle           (return_idle)
  );

  // CREDITS, ERRORS, IDLE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmp_credit_count <= 3'd0;
      protocol_error <= 1'b0;
      response_idle <= 1'b0;
    end
    else begin
      cmp_credit_count <= decode_returns + {2'd0, buffer_return};
      protocol_error <= protocol_error || decode_error || buffer_error;
      response_idle <= decode_idle && buffer_idle && queue_empty && return_idle;
    end
  end

endmodule
