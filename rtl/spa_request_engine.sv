// Request engine: host request decode, write data, request queue, link credits, ordering tracker and issue.
module spa_request_engine #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst,

  // host requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_sop,
  input  logic [255:0] req_data,
  input  logic         req_flush,

  // transmitter
  input  logic         msg_room,
  input  logic         quiet,
  input  logic         link_init,
  output logic         slot_valid,
  output logic [127:0] slot_data,
  output logic         slot_last,

  // response path
  input  logic         credit_valid,
  input  logic [8:0]   credit_req,
  input  logic [8:0]   credit_rwd,
  input  logic         retire_valid,
  input  logic [7:0]   retire_tag,
  input  logic [7:0]   lookup_tag,
  output logic         lookup_valid,
  output logic [7:0]   lookup_host_tag,
  output logic         lookup_is_write,

  output logic         engine_idle
);

  // DECODE
  logic        data_blocked;
  logic        data_write;
  logic        data_upper;
  logic [7:0]  data_write_tag;
  logic        enq_valid;
  logic        enq_ready;
  logic        enq_is_write;
  logic [45:0] enq_line;
  logic [7:0]  enq_host_tag;
  logic        decode_idle;

  spa_engine_decode u_decode (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_sop      (req_sop),
    .req_header   (req_data[57:0]),
    .req_flush    (req_flush),
    .data_blocked (data_blocked),
    .data_write   (data_write),
    .data_upper   (data_upper),
    .data_tag     (data_write_tag),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_is_write (enq_is_write),
    .enq_line     (enq_line),
    .enq_host_tag (enq_host_tag),
    .idle         (decode_idle)
  );

  // WRITE DATA
  logic         data_read;
  logic [7:0]   data_read_tag;
  logic [511:0] data_line;

  spa_engine_write_data u_write_data (
    .core_clk   (core_clk),
    .host_write (data_write),
    .host_upper (data_upper),
    .host_tag   (data_write_tag),
    .host_data  (req_data),
    .link_read  (data_read),
    .link_tag   (data_read_tag),
    .link_data  (data_line)
  );

  // REQUEST QUEUE
  logic        next_valid;
  logic        next_ready;
  logic        next_is_write;
  logic [45:0] next_line;
  logic [7:0]  next_host_tag;
  logic        queue_empty;

  spa_engine_request_queue u_queue (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_is_write (enq_is_write),
    .enq_line     (enq_line),
    .enq_host_tag (enq_host_tag),
    .deq_valid    (next_valid),
    .deq_ready    (next_ready),
    .deq_is_write (next_is_write),
    .deq_line     (next_line),
    .deq_host_tag (next_host_tag),
    .empty        (queue_empty)
  );

  // CREDITS
  logic issued_read;
  logic issued_write;
  logic req_available;
  logic rwd_available;

  spa_engine_credits u_credits (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .link_init     (link_init),
    .credit_valid  (credit_valid),
    .credit_req    (credit_req),
    .credit_rwd    (credit_rwd),
    .issued_read   (issued_read),
    .issued_write  (issued_write),
    .req_available (req_available),
    .rwd_available (rwd_available)
  );

  // ORDERING TRACKER
  logic        issue;
  logic        head_is_write;
  logic        write_busy;
  logic        issue_allowed;
  logic [45:0] head_line;
  logic [7:0]  head_host_tag;
  logic [7:0]  offer_tag;
  logic        tracker_empty;

  // INIT needs no term here, because the credit counts are held at zero while link_init is high.
  assign issue_allowed = msg_room & ~quiet & ~write_busy;

  spa_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .next_valid      (next_valid),
    .next_ready      (next_ready),
    .next_is_write   (next_is_write),
    .next_line       (next_line),
    .next_host_tag   (next_host_tag),
    .read_allowed    (issue_allowed & req_available),
    .write_allowed   (issue_allowed & rwd_available),
    .issue           (issue),
    .head_is_write   (head_is_write),
    .head_line       (head_line),
    .head_host_tag   (head_host_tag),
    .offer_tag       (offer_tag),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .lookup_tag      (lookup_tag),
    .lookup_valid    (lookup_valid),
    .lookup_host_tag (lookup_host_tag),
    .lookup_is_write (lookup_is_write),
    .empty           (tracker_empty)
  );

  // SLOTS
  logic slots_idle;

  spa_engine_slots u_slots (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .issue          (issue),
    .issue_is_write (head_is_write),
    .issue_line     (head_line),
    .issue_host_tag (head_host_tag),
    .issue_link_tag (offer_tag),
    .data_read      (data_read),
    .data_tag       (data_read_tag),
    .data_line      (data_line),
    .issued_read    (issued_read),
    .issued_write   (issued_write),
    .write_busy     (write_busy),
    .data_busy      (data_blocked),
    .slot_valid     (slot_valid),
    .slot_data      (slot_data),
    .slot_last      (slot_last),
    .idle           (slots_idle)
  );

  // IDLE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      engine_idle <= 1'b0;
    end
    else begin
      engine_idle <= decode_idle & queue_empty & tracker_empty & slots_idle;
    end
  end

endmodule
