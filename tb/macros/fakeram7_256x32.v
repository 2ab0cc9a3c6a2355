// Simulation model of the 256 x 32 single-port SRAM macro, with a write that replaces the word.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]     rd_out;
  input  [ADDR_WIDTH-1:0]   addr_in;
  input                     we_in;
  input  [BITS-1:0]         wd_in;
  input                     clk;
  input                     ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer        word;

  // An access reads the old word, also when it writes, and the output holds while ce_in is low.
  always @(posedge clk) begin
    if (corrupt_mem_on_X_p && ((^{ce_in, we_in, addr_in}) === 1'bx)) begin
      // Unknown control in a four-state simulator spoils the whole array.
      for (word = 0; word < WORD_DEPTH; word = word + 1) begin
        mem[word] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
    else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
