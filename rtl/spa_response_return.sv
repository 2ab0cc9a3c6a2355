// Return of queued answers to the host response FIFO.
module spa_response_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop_responses,

  output logic         deq_request,
  input  logic         deq_fire,
  input  logic [3:0]   deq_opcode,
  input  logic [7:0]   deq_tag,

  input  logic [3:0]   link_busy,
  output logic         read_low,
  output logic         read_high,
  output logic [7:0]   read_addr,
  input  logic [511:0] read_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_sop,
  output logic [15:0]  rsp_hdr,
  output logic [255:0] rsp_data,

  output logic         idle
);

  localparam logic [3:0] OPCODE_RD_DATA = 4'd1;
  localparam logic [3:0] OPCODE_WR_DONE = 4'd2;

  // HEADER FETCH
  logic       fetch_pending;
  logic       head_valid;
  logic       head_read;
  logic       head_second;               // the first beat of a read answer has been read
  logic [7:0] head_tag;
  logic       head_release;

  assign deq_request = !head_valid && !fetch_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
    end
    else begin
      fetch_pending <= deq_fire;
      head_valid <= fetch_pending || (head_valid && !head_release);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      head_read <= deq_opcode == OPCODE_RD_DATA;
      head_tag <= deq_tag;
    end
  end

  // BEAT SCHEDULE
  // A data SRAM read lands in the output register one cycle after it is issued, so a read is
  // issued only when the output register will be empty then, whatever rsp_ready does. That
  // limits the return to one beat every two cycles, still far above the host's rate.
  logic output_free;
  logic can_load;
  logic send_write;
  logic capture_pending;
  logic capture_second;

  assign output_free = !rsp_valid || rsp_ready;
  assign can_load = output_free && !capture_pending && !drop_responses;
  assign send_write = head_valid && !head_read && can_load;
  assign read_low = head_valid && head_read && !head_second && can_load && link_busy[1:0] == 2'b00;
  assign read_high = head_valid && head_read && head_second && can_load && link_busy[3:2] == 2'b00;
  assign read_addr = head_tag;
  assign head_release = drop_responses || send_write || read_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_second <= 1'b0;
      capture_pending <= 1'b0;
    end
    else begin
      head_second <= head_valid && !head_release && (head_second || read_low);
      capture_pending <= read_low || read_high;
    end
  end

  always_ff @(posedge clk) begin
    capture_second <= read_high;
  end

  // OUTPUT REGISTER
  // While drop_responses is high every answer is thrown away here, after its retire and credit.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_sop <= 1'b0;
    end
    else if (drop_responses) begin
      rsp_valid <= 1'b0;
    end
    else if (capture_pending) begin
      rsp_valid <= 1'b1;
      rsp_sop <= !capture_second;
    end
    else if (send_write) begin
      rsp_valid <= 1'b1;
      rsp_sop <= 1'b1;
    end
    else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_pending) begin
      rsp_hdr <= capture_second ? 16'd0 : {4'd0, head_tag, OPCODE_RD_DATA};
      rsp_data <= capture_second ? read_data[511:256] : read_data[255:0];
    end
    else if (send_write) begin
      rsp_hdr <= {4'd0, head_tag, OPCODE_WR_DONE};
      rsp_data <= '0;
    end
  end

  assign idle = !fetch_pending && !head_valid && !capture_pending && !rsp_valid;

endmodule
