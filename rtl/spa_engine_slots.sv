// Slot output: the issued request's header slot, then for a write its four data slots.
module spa_engine_slots (
  input  logic         core_clk,
  input  logic         core_rst,

  // issue decision and the head's fields in the same cycle
  input  logic         issue,
  input  logic         issue_is_write,
  input  logic [45:0]  issue_line,
  input  logic [7:0]   issue_host_tag,
  input  logic [7:0]   issue_link_tag,

  // write data SRAMs
  output logic         data_read,
  output logic [7:0]   data_tag,
  input  logic [511:0] data_line,

  output logic         issued_read,
  output logic         issued_write,
  output logic         write_busy,
  output logic         data_busy,

  output logic         slot_valid,
  output logic [127:0] slot_data,
  output logic         slot_last,

  output logic         idle
);

  localparam logic [3:0] OPCODE_MEM_RD = 4'd1;
  localparam logic [3:0] OPCODE_MEM_WR = 4'd2;

  // ISSUED REQUEST
  logic        issued_valid;
  logic        issued_is_write;
  logic [45:0] issued_line;
  logic [7:0]  issued_link_tag;
  logic [2:0]  data_left;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issued_valid <= 1'b0;
    end
    else begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    issued_is_write <= issue_is_write;
    issued_line <= issue_line;
    data_tag <= issue_host_tag;
    issued_link_tag <= issue_link_tag;
  end

  assign issued_read = issued_valid & ~issued_is_write;
  assign issued_write = issued_valid & issued_is_write;

  // WRITE DATA
  // One read of all eight SRAMs gives the line. Their outputs must hold it until the fourth data
  // slot is taken, so host writes wait while data_busy is high.
  assign data_read = issued_write;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      data_left <= '0;
    end
    else if (data_read) begin
      data_left <= 3'd4;
    end
    else if (data_left != 3'd0) begin
      data_left <= data_left - 3'd1;
    end
  end

  // The next header may follow the fourth data slot directly, so issue waits four cycles after a write.
  assign write_busy = data_read | (data_left > 3'd1);
  assign data_busy = data_read | (data_left != 3'd0);

  // SLOT REGISTER
  logic [127:0] data_slot;

  always_comb begin
    case (data_left)
      3'd4:    data_slot = data_line[127:0];
      3'd3:    data_slot = data_line[255:128];
      3'd2:    data_slot = data_line[383:256];
      default: data_slot = data_line[511:384];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_valid <= 1'b0;
    end
    else begin
      slot_valid <= issued_valid | (data_left != 3'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (issued_valid) begin
      slot_data <= {70'd0, issued_line, issued_link_tag, issued_is_write ? OPCODE_MEM_WR : OPCODE_MEM_RD};
      slot_last <= ~issued_is_write;
    end
    else begin
      slot_data <= data_slot;
      slot_last <= (data_left == 3'd1);
    end
  end

  assign idle = ~issued_valid & (data_left == 3'd0) & ~slot_valid;

endmodule
