// Lane descrambler, 32 payload bits a cycle.
module spa_descrambler #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        restart,       // end of a SKP ordered set
  input  logic        advance,       // a data payload word passes
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  // KEYSTREAM
  // The register holds the next 32 scrambler output bits rather than the
  // 23-bit LFSR, so the data sees a single XOR. The LFSR taps give the
  // keystream recurrence x[m] = x[m-23] ^ x[m-21] ^ x[m-16] ^ x[m-8] ^ x[m-5] ^ x[m-2].
  localparam logic [22:0] SEED = 23'h1DBFBC + 23'(LANE);

  function automatic logic [31:0] first_key();
    logic [63:0] stream;
    stream = '0;
    for (int index = 0; index < 23; index++) begin
      stream[index] = SEED[22 - index];
    end
    for (int index = 23; index < 32; index++) begin
      stream[index] = stream[index - 23] ^ stream[index - 21] ^ stream[index - 16]
                    ^ stream[index - 8] ^ stream[index - 5] ^ stream[index - 2];
    end
    return stream[31:0];
  endfunction

  // Bit j of the next key is the XOR of the current key bits set in row j.
  function automatic logic [32*32-1:0] next_key_rows();
    logic [31:0] rows [64];
    logic [32*32-1:0] packed_rows;
    for (int index = 0; index < 32; index++) begin
      rows[index] = 32'(1) << index;
    end
    for (int index = 32; index < 64; index++) begin
      rows[index] = rows[index - 23] ^ rows[index - 21] ^ rows[index - 16]
                  ^ rows[index - 8] ^ rows[index - 5] ^ rows[index - 2];
    end
    for (int index = 0; index < 32; index++) begin
      packed_rows[32*index +: 32] = rows[32 + index];
    end
    return packed_rows;
  endfunction

  localparam logic [31:0] KEY_START = first_key();
  localparam logic [32*32-1:0] KEY_ROWS = next_key_rows();

  logic [31:0] key;
  logic [31:0] key_next;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      key_next[index] = ^(key & KEY_ROWS[32*index +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      key <= KEY_START;
    end
    else if (advance) begin
      key <= key_next;
    end
  end

  assign data_out = data_in ^ key;

endmodule
