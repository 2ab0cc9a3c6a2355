// Transmit output stage of one lane: scrambling, sync headers and the 128b/130b gearbox.
module spa_lane_tx #(
  parameter int LANE = 0
) (
  input  logic        tx_clk,
  input  logic        tx_rst,

  // LANE BUNDLE FROM THE CENTRE
  input  logic        lane_take,
  input  logic [31:0] lane_word,
  input  logic [1:0]  lane_kind,
  input  logic        lane_first,
  input  logic [6:0]  phase,

  output logic [31:0] tx_data
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_SKP = 2'd2;
  localparam logic [1:0] KIND_OFF = 2'd3;
  localparam logic [22:0] SEED = 23'h1DBFBC + 23'(LANE);
  // Sync headers as {second bit, first bit}
  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_ORDERED_SET = 2'b10;

  // 32 payload bits: key stream and the register after them
  function automatic logic [54:0] scramble_step(input logic [22:0] state);
    logic [22:0] s;
    logic [31:0] key;
    s = state;
    for (int k = 0; k < 32; k++) begin
      key[k] = s[22];
      s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    end
    return {s, key};
  endfunction

  // INPUT REGISTER
  logic        take_in;
  logic [31:0] word_in;
  logic [1:0]  kind_in;
  logic        first_in;
  logic [6:0]  phase_in;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      take_in <= 1'b0;
      kind_in <= KIND_OFF;
      first_in <= 1'b0;
    end
    else begin
      take_in <= lane_take;
      kind_in <= lane_kind;
      first_in <= lane_first;
    end
  end

  always_ff @(posedge tx_clk) begin
    word_in <= lane_word;
    phase_in <= phase;
  end

  // SCRAMBLER
  logic [22:0] lfsr;
  logic [54:0] step;
  logic        take_scrambled;
  logic [31:0] word_scrambled;
  logic [1:0]  kind_scrambled;
  logic        first_scrambled;
  logic [5:0]  shift;           // payload position in the output word, 2 to 32

  assign step = scramble_step(lfsr);

  // The register is set again during every SKP block, so the first data
  // block after it starts from the seed.
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      lfsr <= SEED;
    end
    else if (take_in & (kind_in == KIND_DATA)) begin
      lfsr <= step[54:32];
    end
    else if ((take_in & (kind_in == KIND_SKP)) | (kind_in == KIND_OFF)) begin
      lfsr <= SEED;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      take_scrambled <= 1'b0;
      kind_scrambled <= KIND_OFF;
      first_scrambled <= 1'b0;
    end
    else begin
      take_scrambled <= take_in;
      kind_scrambled <= kind_in;
      first_scrambled <= first_in;
    end
  end

  always_ff @(posedge tx_clk) begin
    word_scrambled <= (kind_in == KIND_DATA) ? word_in ^ step[31:0] : word_in;
    shift <= {phase_in[6:2] + 5'd1, 1'b0};
  end

  // 128B/130B GEARBOX
  // Over 65 cycles the lane sends 16 blocks. The two header bits of each
  // block push the payload up by two bits, and the 65th cycle sends the 32
  // bits carried over.
  logic [31:0] carry;
  logic [63:0] window;
  logic [1:0]  header;

  assign header = (kind_scrambled == KIND_DATA) ? HEADER_DATA : HEADER_ORDERED_SET;

  always_comb begin
    window = ({32'd0, word_scrambled} << shift) | {32'd0, carry};
    if (first_scrambled) begin
      window = window | ({62'd0, header} << (shift - 6'd2));
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst | (kind_scrambled == KIND_OFF)) begin
      tx_data <= '0;
      carry <= '0;
    end
    else if (take_scrambled) begin
      tx_data <= window[31:0];
      carry <= window[63:32];
    end
    else begin
      tx_data <= carry;
      carry <= '0;
    end
  end

endmodule
