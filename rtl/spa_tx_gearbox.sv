// Gearbox from 544-bit flits to 256-bit words for the transmit FIFO, 17 words for every 8 flits.
module spa_tx_gearbox (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         flush,

  // FLITS
  input  logic         flit_valid,
  input  logic [543:0] flit,
  output logic         flit_take,
  output logic         flit_done,    // the oldest flit has been sent on in full

  // TRANSMIT FIFO WRITE SIDE
  output logic         wr_valid,
  output logic [255:0] wr_data,
  input  logic         wr_ready
);

  // Offsets are in 32-bit units: a flit is 17 units and a word 8.
  logic [543:0] current;
  logic [543:0] following;
  logic         current_valid;
  logic         following_valid;
  logic [4:0]   offset;          // first unit of the next word in current
  logic         ends_current;
  logic         produce;
  logic         current_free;
  logic [767:0] pair;

  assign ends_current = offset >= 5'd9;
  assign wr_valid = current_valid & (~(offset >= 5'd10) | following_valid);
  assign produce = wr_valid & wr_ready;
  assign flit_done = produce & ends_current;
  assign current_free = ~current_valid | flit_done;
  assign flit_take = flit_valid & (current_free | ~following_valid);
  assign pair = {following[223:0], current};

  // FLIT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst | flush) begin
      current_valid <= 1'b0;
      following_valid <= 1'b0;
    end
    else if (current_free) begin
      current_valid <= following_valid | flit_valid;
      following_valid <= following_valid & flit_valid;
    end
    else if (~following_valid) begin
      following_valid <= flit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (current_free) begin
      if (following_valid) begin
        current <= following;
        if (flit_valid) begin
          following <= flit;
        end
      end
      else if (flit_valid) begin
        current <= flit;
      end
    end
    else if (~following_valid & flit_valid) begin
      following <= flit;
    end
  end

  // WORD OUT
  // The FIFO storage registers the word, so it is written straight from the shifter.
  assign wr_data = pair[32 * offset +: 256];

  always_ff @(posedge core_clk) begin
    if (core_rst | flush) begin
      offset <= '0;
    end
    else if (produce) begin
      offset <= ends_current ? offset - 5'd9 : offset + 5'd8;
    end
  end

endmodule
