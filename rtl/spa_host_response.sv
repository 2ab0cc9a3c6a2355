// Host response output: merges configuration answers and TAGS_VOID with core responses at message boundaries.
module spa_host_response (
  input  logic         clk,
  input  logic         rst,

  input  logic         core_reset_seen,  // core reset handshake running
  input  logic         fifos_open,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic         fifo_sop,
  input  logic [15:0]  fifo_hdr,
  input  logic [255:0] fifo_data,

  input  logic         answer_valid,
  input  logic [15:0]  answer_hdr,
  input  logic [31:0]  answer_data,
  output logic         answer_taken,

  output logic         tags_void_wait,   // TAGS_VOID not yet taken by the host

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic         host_rsp_sop,
  output logic [15:0]  host_rsp_hdr,
  output logic [255:0] host_rsp_data
);

  localparam logic [3:0]  OPCODE_RD_DATA = 4'd1;
  localparam logic [15:0] TAGS_VOID_HDR = 16'h0004;

  logic output_free;
  logic moved;
  logic in_message;     // second beat of an RD_DATA is due
  logic holds_answer;
  logic holds_tags_void;
  logic answer_loaded;
  logic send_tags_void;
  logic send_answer;
  logic send_fifo;

  // The registered valid is also cut by the reset itself, so no beat moves once the reset has
  // reached this domain, even on the edge where the register would still show valid.
  logic valid_q;

  assign host_rsp_valid = valid_q & ~rst;
  assign output_free = ~host_rsp_valid | host_rsp_ready;
  assign moved = host_rsp_valid & host_rsp_ready;

  // SOURCE SELECT
  // Nothing may go ahead of a TAGS_VOID, and it is sent once the core reset
  // handshakes have ended, so that no answer of the old session can follow it.
  always_comb begin
    send_tags_void = 1'b0;
    send_answer = 1'b0;
    send_fifo = 1'b0;
    if (output_free && !core_reset_seen) begin
      if (in_message) begin
        send_fifo = fifo_valid;
      end
      else if (tags_void_wait) begin
        send_tags_void = fifos_open & ~holds_tags_void;
      end
      else if (answer_valid && !answer_loaded) begin
        send_answer = 1'b1;
      end
      else begin
        send_fifo = fifo_valid;
      end
    end
  end

  assign fifo_ready = send_fifo;
  assign answer_taken = moved & holds_answer;

  // OUTPUT REGISTER
  // A core reset drops the beat on offer, possibly in mid-message. An answer
  // dropped this way stays in its slot and is offered again after TAGS_VOID.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      host_rsp_sop <= 1'b0;
      holds_answer <= 1'b0;
      holds_tags_void <= 1'b0;
      answer_loaded <= 1'b0;
      in_message <= 1'b0;
    end
    else if (core_reset_seen) begin
      valid_q <= 1'b0;
      holds_answer <= 1'b0;
      holds_tags_void <= 1'b0;
      answer_loaded <= 1'b0;
      in_message <= 1'b0;
    end
    else if (send_tags_void || send_answer || send_fifo) begin
      valid_q <= 1'b1;
      host_rsp_sop <= send_fifo ? fifo_sop : 1'b1;
      holds_answer <= send_answer;
      holds_tags_void <= send_tags_void;
      answer_loaded <= send_answer | (answer_loaded & ~answer_taken);
      if (send_fifo) begin
        in_message <= fifo_sop & (fifo_hdr[3:0] == OPCODE_RD_DATA);
      end
    end
    else if (moved) begin
      valid_q <= 1'b0;
      holds_answer <= 1'b0;
      holds_tags_void <= 1'b0;
      answer_loaded <= answer_loaded & ~answer_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (send_tags_void) begin
      host_rsp_hdr <= TAGS_VOID_HDR;
      host_rsp_data <= '0;
    end
    else if (send_answer) begin
      host_rsp_hdr <= answer_hdr;
      host_rsp_data <= {224'd0, answer_data};
    end
    else if (send_fifo) begin
      host_rsp_hdr <= fifo_hdr;
      host_rsp_data <= fifo_data;
    end
  end

  // TAGS_VOID
  always_ff @(posedge clk) begin
    if (rst) begin
      tags_void_wait <= 1'b0;
    end
    else if (core_reset_seen) begin
      tags_void_wait <= 1'b1;
    end
    else if (moved && holds_tags_void) begin
      tags_void_wait <= 1'b0;
    end
  end

endmodule
