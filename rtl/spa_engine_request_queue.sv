// Request queue of 256 entries in three 256x32 SRAMs, with a two-entry output register and an empty-queue bypass.
module spa_engine_request_queue (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic        enq_is_write,
  input  logic [45:0] enq_line,
  input  logic [7:0]  enq_host_tag,

  output logic        deq_valid,
  input  logic        deq_ready,
  output logic        deq_is_write,
  output logic [45:0] deq_line,
  output logic [7:0]  deq_host_tag,

  output logic        empty
);

  localparam int FIELDS = 55;
  localparam int SHARE = 19;

  // SRAM QUEUE
  logic [8:0]  count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_pending;
  logic        sram_read;
  logic        sram_write;
  logic [95:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] sram_rdata;    // bits 31:19 of each SRAM spare, written as zero
  logic [3*SHARE-1:0] entry_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3*SHARE-1:0] entry_wdata;

  // OUTPUT REGISTER
  logic [1:0]              out_valid;
  logic [1:0][FIELDS-1:0]  out_entry;
  logic [1:0]              out_valid_next;
  logic [1:0][FIELDS-1:0]  out_entry_next;
  logic                    pop;
  logic                    head_stays;
  logic [1:0]              staying;
  logic                    bypass;
  logic                    incoming_valid;
  logic [FIELDS-1:0]       incoming;

  // DEQUEUE AND READ
  // A read is started only when its word is sure to find room in the output register a cycle later,
  // so the SRAM output never has to hold a word across a queue write.
  assign pop = out_valid[0] & deq_ready;
  assign head_stays = out_valid[0] & ~pop;
  assign staying = {1'b0, head_stays} + {1'b0, out_valid[1]};
  assign sram_read = (count != 9'd0) & ((staying + {1'b0, read_pending}) <= 2'd1);

  // ENQUEUE
  // A read wins the single port over a write. An empty queue passes the request straight to the
  // output register.
  assign bypass = (count == 9'd0) & ~read_pending & (staying <= 2'd1);
  assign enq_ready = bypass | (~sram_read & (count != 9'd256));
  assign sram_write = enq_valid & enq_ready & ~bypass;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end
    else begin
      count <= count + 9'(sram_write) - 9'(sram_read);
      write_pointer <= write_pointer + 8'(sram_write);
      read_pointer <= read_pointer + 8'(sram_read);
      read_pending <= sram_read;
    end
  end

  // Each SRAM holds a third of the entry in its low bits.
  assign entry_wdata = {2'd0, enq_host_tag, enq_line, enq_is_write};

  for (genvar k = 0; k < 3; k++) begin : gen_sram
    assign sram_wdata[32 * k +: 32] = {{(32 - SHARE){1'b0}}, entry_wdata[SHARE * k +: SHARE]};
    assign entry_rdata[SHARE * k +: SHARE] = sram_rdata[32 * k +: SHARE];

    spa_sram_256x32 u_sram (
      .clk    (core_clk),
      .enable (sram_read | sram_write),
      .write  (sram_write),
      .addr   (sram_read ? read_pointer : write_pointer),
      .wdata  (sram_wdata[32 * k +: 32]),
      .rdata  (sram_rdata[32 * k +: 32])
    );
  end

  // OUTPUT REGISTER
  assign incoming_valid = read_pending | (enq_valid & bypass);
  assign incoming = read_pending ? entry_rdata[FIELDS-1:0] : {enq_host_tag, enq_line, enq_is_write};

  always_comb begin
    out_valid_next = out_valid;
    out_entry_next = out_entry;
    if (pop) begin
      out_valid_next = {1'b0, out_valid[1]};
      out_entry_next[0] = out_entry[1];
    end
    if (incoming_valid) begin
      if (out_valid_next[0]) begin
        out_valid_next[1] = 1'b1;
        out_entry_next[1] = incoming;
      end
      else begin
        out_valid_next[0] = 1'b1;
        out_entry_next[0] = incoming;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= '0;
    end
    else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    out_entry <= out_entry_next;
  end

  assign deq_valid = out_valid[0];
  assign {deq_host_tag, deq_line, deq_is_write} = out_entry[0];

  assign empty = (count == 9'd0) & ~read_pending & ~out_valid[0];

endmodule
