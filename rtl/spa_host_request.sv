// Host request intake: skid buffer, message framing and the split between memory and configuration requests.
module spa_host_request (
  input  logic         clk,
  input  logic         rst,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_sop,
  input  logic [255:0] host_req_data,

  input  logic         block,           // take no new beat
  input  logic         core_reset_seen, // memory beats are thrown away

  output logic         push_valid,
  input  logic         push_ready,
  output logic         push_sop,
  output logic [255:0] push_data,

  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic         cfg_write,
  output logic [7:0]   cfg_tag,
  output logic [15:0]  cfg_index,
  output logic [31:0]  cfg_value,

  output logic         error
);

  localparam logic [3:0] OPCODE_MEM_RD = 4'd1;
  localparam logic [3:0] OPCODE_MEM_WR = 4'd2;
  localparam logic [3:0] OPCODE_CFG_RD = 4'd3;
  localparam logic [3:0] OPCODE_CFG_WR = 4'd4;

  // SKID BUFFER
  // A beat is handled in the cycle that it arrives. host_req_ready is a
  // register, so a beat that cannot be handled at once waits in the skid
  // register, which is then the head, and ready falls until it empties.
  logic         skid_valid;
  logic         skid_sop;
  logic [255:0] skid_data;
  logic         beat_in;
  logic         head_valid;
  logic         head_sop;
  logic [255:0] head_data;
  logic         head_consume;
  logic         skid_valid_next;

  // The registered ready is also cut by the reset itself, so no beat moves once the reset has
  // reached this domain, even on the edge where the register would still show ready.
  logic ready_q;

  assign host_req_ready = ready_q & ~rst;
  assign beat_in = host_req_valid & host_req_ready;
  assign head_valid = skid_valid | beat_in;
  assign head_sop = skid_valid ? skid_sop : host_req_sop;
  assign head_data = skid_valid ? skid_data : host_req_data;
  assign skid_valid_next = head_valid & ~head_consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid_next;
      ready_q <= ~block & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in && !head_consume) begin
      skid_sop <= host_req_sop;
      skid_data <= host_req_data;
    end
  end

  // FRAMING
  logic [1:0] data_due;   // write data beats still expected
  logic       discard;    // rest of the current write is thrown away
  logic [3:0] opcode;
  logic       is_header;
  logic       is_data;
  logic       is_memory_header;
  logic       is_config;
  logic       is_stray;
  logic       is_unknown;
  logic       drop_memory;
  logic       to_fifo;

  assign opcode = head_data[3:0];
  assign is_header = head_sop;
  assign is_data = ~head_sop & (data_due != 2'd0);
  assign is_stray = ~head_sop & (data_due == 2'd0);
  assign is_memory_header = is_header & ((opcode == OPCODE_MEM_RD) | (opcode == OPCODE_MEM_WR));
  assign is_config = is_header & ((opcode == OPCODE_CFG_RD) | (opcode == OPCODE_CFG_WR));
  assign is_unknown = is_header & ~is_memory_header & ~is_config;

  // A core reset voids every request in flight here, with the rest of its
  // message. A memory beat is dropped at once then, so none is left in the
  // skid register when the handshake ends.
  assign drop_memory = core_reset_seen | (is_data & discard);
  assign to_fifo = (is_memory_header | is_data) & ~drop_memory;

  assign push_valid = head_valid & to_fifo;
  assign push_sop = head_sop;
  assign push_data = head_data;

  assign cfg_valid = head_valid & is_config;
  assign cfg_write = opcode == OPCODE_CFG_WR;
  assign cfg_tag = head_data[11:4];
  assign cfg_index = head_data[27:12];
  assign cfg_value = head_data[63:32];

  always_comb begin
    if (to_fifo) begin
      head_consume = head_valid & push_ready;
    end
    else if (is_config) begin
      head_consume = head_valid & cfg_ready;
    end
    else begin
      head_consume = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_due <= 2'd0;
      discard <= 1'b0;
    end
    else begin
      if (head_consume && is_header) begin
        data_due <= (opcode == OPCODE_MEM_WR) ? 2'd2 : 2'd0;
        discard <= core_reset_seen;
      end
      else if (head_consume && is_data) begin
        data_due <= data_due - 2'd1;
        discard <= discard | core_reset_seen;
      end
      else begin
        discard <= discard | core_reset_seen;
      end
    end
  end

  // A header where write data is due ends that write, and the engine drops it.
  // The error goes out in the cycle of the beat, so that a STATUS read right
  // behind it already shows host_error.
  assign error = head_consume & (is_stray | is_unknown | (is_header & (data_due != 2'd0)));

endmodule
