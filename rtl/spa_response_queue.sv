// Response queue of 256 answer headers in one single-port SRAM.
module spa_response_queue (
  input  logic       clk,
  input  logic       rst,

  input  logic       enq_valid,
  output logic       enq_ready,
  input  logic       enq_read,
  input  logic [7:0] enq_tag,

  input  logic       deq_request,
  output logic       deq_fire,
  output logic [3:0] deq_opcode,          // valid the cycle after deq_fire
  output logic [7:0] deq_tag,

  output logic       empty                // registered
);

  localparam logic [3:0] OPCODE_RD_DATA = 4'd1;
  localparam logic [3:0] OPCODE_WR_DONE = 4'd2;

  // POINTERS
  // The host owns 256 tags and every queued header holds one, so the queue cannot overflow.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] count;
  logic       enq_fire;

  logic [8:0] count_next;

  assign deq_fire = deq_request && !empty;
  assign enq_ready = !deq_fire;
  assign enq_fire = enq_valid && !deq_fire;
  assign count_next = count + {8'd0, enq_fire} - {8'd0, deq_fire};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      empty <= 1'b1;
    end
    else begin
      write_pointer <= write_pointer + {7'd0, enq_fire};
      read_pointer <= read_pointer + {7'd0, deq_fire};
      count <= count_next;
      empty <= count_next == 9'd0;
    end
  end

  // HEADER SRAM
  logic [31:0] wdata;
  logic [31:0] rdata;

  assign wdata = {20'd0, enq_tag, enq_read ? OPCODE_RD_DATA : OPCODE_WR_DONE};

  spa_sram_256x32 u_sram (
    .clk    (clk),
    .enable (deq_fire || enq_fire),
    .write  (enq_fire),
    .addr   (deq_fire ? read_pointer : write_pointer),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  logic [19:0] spare_unused;             // written as zero

  assign deq_opcode = rdata[3:0];
  assign deq_tag = rdata[11:4];
  assign spare_unused = rdata[31:12];

endmodule
