// CRC-16/CCITT-FALSE check of a flit over two pipeline stages.
module spa_crc16_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         valid,
  input  logic [527:0] data,          // flit bytes 0 to 65, byte k at [8k+7:8k]
  input  logic [15:0]  received,
  output logic         result_valid,
  output logic         good
);

  localparam int BITS = 528;
  localparam int CHUNKS = 8;
  localparam int CHUNK_BITS = BITS / CHUNKS;
  localparam logic [15:0] POLY = 16'h1021;

  // PARALLEL MATRIX
  // The serial CRC is run once over symbolic input bits: each register bit
  // is kept as the set of data bits it depends on, plus the part that comes
  // from the start value 0xFFFF. Bytes go in order, most significant bit first.
  function automatic logic [16*BITS-1:0] crc_rows();
    logic [BITS-1:0] rows [16];
    logic [BITS-1:0] feedback;
    logic [16*BITS-1:0] packed_rows;
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      rows[crc_bit] = '0;
    end
    for (int byte_index = 0; byte_index < BITS / 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = rows[15];
        feedback[8*byte_index + bit_index] = ~feedback[8*byte_index + bit_index];
        for (int crc_bit = 15; crc_bit > 0; crc_bit--) begin
          rows[crc_bit] = rows[crc_bit - 1] ^ (POLY[crc_bit] ? feedback : '0);
        end
        rows[0] = feedback;
      end
    end
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      packed_rows[BITS*crc_bit +: BITS] = rows[crc_bit];
    end
    return packed_rows;
  endfunction

  function automatic logic [15:0] crc_start();
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int step = 0; step < BITS; step++) begin
      feedback = state[15];
      state = {state[14:0], 1'b0} ^ (feedback ? POLY : 16'h0);
    end
    return state;
  endfunction

  localparam logic [16*BITS-1:0] ROWS = crc_rows();
  localparam logic [15:0] START = crc_start();

  // STAGE 1: CHUNK SUMS
  logic [15:0] chunk_sum [CHUNKS];
  logic [15:0] received_q;
  logic        valid_q;

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
        chunk_sum[chunk][crc_bit] <= ^(data[CHUNK_BITS*chunk +: CHUNK_BITS]
                                     & ROWS[BITS*crc_bit + CHUNK_BITS*chunk +: CHUNK_BITS]);
      end
    end
    received_q <= received;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= valid;
    end
  end

  // STAGE 2: TOTAL AND COMPARE
  logic [15:0] total;

  always_comb begin
    total = START;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      total = total ^ chunk_sum[chunk];
    end
  end

  assign result_valid = valid_q;
  assign good = (total == received_q);

endmodule
