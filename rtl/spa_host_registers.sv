// Configuration registers of the host interface and the answer to each configuration request.
module spa_host_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_tag,
  input  logic [15:0] cfg_index,
  input  logic [31:0] cfg_value,

  input  logic [11:0] core_status,   // protocol error, quiet, link active, in sync, lane lock
  input  logic        host_error_set,

  output logic        answer_valid,
  output logic [15:0] answer_hdr,
  output logic [31:0] answer_data,
  input  logic        answer_taken,

  output logic [15:0] quiet_cycles,
  output logic [4:0]  cmp_credits_used,

  output logic        link_errors_request,
  input  logic        link_errors_ack,        // synchronized
  input  logic [31:0] link_errors_snapshot    // core_clk domain, stable while the acknowledge is high
);

  localparam logic [31:0] BLOCK_ID = 32'h4B59_5341;
  localparam logic [3:0]  OPCODE_CFG_DATA = 4'd3;

  localparam logic [15:0] INDEX_ID = 16'h0000;
  localparam logic [15:0] INDEX_SCRATCH = 16'h0001;
  localparam logic [15:0] INDEX_STATUS = 16'h0002;
  localparam logic [15:0] INDEX_QUIET_CYCLES = 16'h0003;
  localparam logic [15:0] INDEX_CMP_CREDITS = 16'h0004;
  localparam logic [15:0] INDEX_LINK_ERRORS = 16'h0005;

  // REGISTERS
  logic [31:0] scratch;
  logic [4:0]  cmp_credits;
  logic        host_error;
  logic [31:0] status;
  logic        take;
  logic        link_errors_pending;

  assign cfg_ready = ~answer_valid & ~link_errors_pending;
  assign take = cfg_valid & cfg_ready;
  // A header that ends a partial write sets host_error and already reads it.
  assign status = {19'd0, core_status[11], host_error | host_error_set, core_status[10:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      quiet_cycles <= 16'd3072;
      cmp_credits <= 5'd16;
      cmp_credits_used <= 5'd16;
    end
    else if (take && cfg_write) begin
      if (cfg_index == INDEX_SCRATCH) begin
        scratch <= cfg_value;
      end
      if (cfg_index == INDEX_QUIET_CYCLES) begin
        quiet_cycles <= cfg_value[15:0];
      end
      // 0 and values above 16 read back as written and grant 16.
      if (cfg_index == INDEX_CMP_CREDITS) begin
        cmp_credits <= cfg_value[4:0];
        cmp_credits_used <= (cfg_value[4:0] == 5'd0 || cfg_value[4:0] > 5'd16) ? 5'd16 : cfg_value[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_error <= 1'b0;
    end
    else if (host_error_set) begin
      host_error <= 1'b1;
    end
  end

  // ANSWER
  logic        known;
  logic        writable;
  logic [31:0] read_value;
  logic [31:0] written_value;

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = '0;
    written_value = '0;
    case (cfg_index)
      INDEX_ID: begin
        read_value = BLOCK_ID;
      end
      INDEX_SCRATCH: begin
        writable = 1'b1;
        read_value = scratch;
        written_value = cfg_value;
      end
      INDEX_STATUS: begin
        read_value = status;
      end
      INDEX_QUIET_CYCLES: begin
        writable = 1'b1;
        read_value = {16'd0, quiet_cycles};
        written_value = {16'd0, cfg_value[15:0]};
      end
      INDEX_CMP_CREDITS: begin
        writable = 1'b1;
        read_value = {27'd0, cmp_credits};
        written_value = {27'd0, cfg_value[4:0]};
      end
      INDEX_LINK_ERRORS: begin
        read_value = '0;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // LINK_ERRORS READ
  // The read holds the answer until the snapshot has crossed from the core. A new request waits
  // for the acknowledge of the last one to fall, which also covers an emu reset in mid-read.
  logic link_errors_read;
  logic link_errors_done;

  assign link_errors_read = take & ~cfg_write & (cfg_index == INDEX_LINK_ERRORS);
  assign link_errors_done = link_errors_pending & link_errors_request & link_errors_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_errors_pending <= 1'b0;
      link_errors_request <= 1'b0;
    end
    else if (link_errors_done) begin
      link_errors_pending <= 1'b0;
      link_errors_request <= 1'b0;
    end
    else begin
      if (link_errors_read) begin
        link_errors_pending <= 1'b1;
      end
      if (link_errors_pending && !link_errors_request && !link_errors_ack) begin
        link_errors_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end
    else if ((take && !link_errors_read) || link_errors_done) begin
      answer_valid <= 1'b1;
    end
    else if (answer_taken) begin
      answer_valid <= 1'b0;
    end
  end

  // A refused request gets status 1 and value zero.
  always_ff @(posedge clk) begin
    if (take) begin
      if (!known || (cfg_write && !writable)) begin
        answer_hdr <= {4'd1, cfg_tag, OPCODE_CFG_DATA};
        answer_data <= '0;
      end
      else begin
        answer_hdr <= {4'd0, cfg_tag, OPCODE_CFG_DATA};
        answer_data <= cfg_write ? written_value : read_value;
      end
    end
    else if (link_errors_done) begin
      answer_data <= link_errors_snapshot;
    end
  end

endmodule
