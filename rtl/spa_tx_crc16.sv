// Parallel CRC-16 (polynomial 0x1021) over a whole number of bytes, each byte most significant bit first.
module spa_tx_crc16 #(
  parameter int DATA_BYTES = 16
) (
  input  logic [15:0]             crc_in,
  input  logic [8*DATA_BYTES-1:0] data,   // byte 0 at [7:0], taken first
  output logic [15:0]             crc_out
);

  localparam int DATA_BITS = 8 * DATA_BYTES;
  localparam int COLUMNS = DATA_BITS + 16;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // The serial register is run once on symbolic rows: row i lists the inputs,
  // data first and crc_in above it, whose sum is output bit i.
  function automatic logic [16*COLUMNS-1:0] crc_matrix();
    logic [15:0][COLUMNS-1:0] rows;
    logic [COLUMNS-1:0]       feedback;
    for (int i = 0; i < 16; i++) begin
      rows[i] = '0;
      rows[i][DATA_BITS + i] = 1'b1;
    end
    for (int byte_index = 0; byte_index < DATA_BYTES; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = rows[15];
        feedback[8 * byte_index + bit_index] = ~feedback[8 * byte_index + bit_index];
        for (int i = 15; i > 0; i--) begin
          rows[i] = rows[i - 1] ^ (POLYNOMIAL[i] ? feedback : '0);
        end
        rows[0] = feedback;
      end
    end
    return rows;
  endfunction

  localparam logic [16*COLUMNS-1:0] MATRIX = crc_matrix();

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_out[i] = ^(MATRIX[COLUMNS * i +: COLUMNS] & {crc_in, data});
    end
  end

endmodule
