// Host request decode: memory request headers into the queue, write data beats into the SRAMs.
module spa_engine_decode (
  input  logic        core_clk,
  input  logic        core_rst,

  // host request FIFO
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_sop,
  input  logic [57:0] req_header,
  input  logic        req_flush,

  // write data SRAMs, data taken from the request beat
  input  logic        data_blocked,
  output logic        data_write,
  output logic        data_upper,
  output logic [7:0]  data_tag,

  // request queue
  output logic        enq_valid,
  input  logic        enq_ready,
  output logic        enq_is_write,
  output logic [45:0] enq_line,
  output logic [7:0]  enq_host_tag,

  output logic        idle
);

  localparam logic [3:0] OPCODE_MEM_RD = 4'd1;
  localparam logic [3:0] OPCODE_MEM_WR = 4'd2;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_LOWER,
    EXPECT_UPPER
  } state_t;

  state_t      state;
  logic        data_due;
  logic        beat;
  logic        header_beat;
  logic [3:0]  opcode;

  // ACCEPT
  // Data beats wait while the link side holds the write data SRAMs, and every beat waits for a
  // pending enqueue so that requests enter the queue in header order.
  assign data_due = (state != EXPECT_HEADER);
  assign req_ready = ~enq_valid & ~req_flush & ~(data_due & data_blocked);
  assign beat = req_valid & req_ready;
  assign header_beat = beat & req_sop;
  assign opcode = req_header[3:0];

  assign data_write = beat & ~req_sop & data_due;
  assign data_upper = (state == EXPECT_UPPER);

  // MESSAGE STATE
  always_ff @(posedge core_clk) begin
    if (core_rst | req_flush) begin
      state <= EXPECT_HEADER;
    end
    else if (header_beat) begin
      state <= (opcode == OPCODE_MEM_WR) ? EXPECT_LOWER : EXPECT_HEADER;
    end
    else if (data_write) begin
      state <= (state == EXPECT_LOWER) ? EXPECT_UPPER : EXPECT_HEADER;
    end
  end

  // PENDING ENQUEUE
  // A write is queued in the cycle after its upper beat is written.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enq_valid <= 1'b0;
    end
    else if (header_beat & (opcode == OPCODE_MEM_RD)) begin
      enq_valid <= 1'b1;
    end
    else if (data_write & data_upper) begin
      enq_valid <= 1'b1;
    end
    else if (enq_ready) begin
      enq_valid <= 1'b0;
    end
  end

  // The fields stay put from a write's header to its upper beat, since nothing else is queued between.
  always_ff @(posedge core_clk) begin
    if (header_beat) begin
      enq_is_write <= (opcode == OPCODE_MEM_WR);
      enq_line <= req_header[57:12];
      enq_host_tag <= req_header[11:4];
    end
  end

  assign data_tag = enq_host_tag;

  assign idle = (state == EXPECT_HEADER) & ~enq_valid;

endmodule
