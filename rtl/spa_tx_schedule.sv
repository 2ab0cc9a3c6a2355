// Transmit lane schedule: EIEOS, one SKP and 17 data blocks from the transmit FIFO, on all lanes at once.
module spa_tx_schedule (
  input  logic         tx_clk,
  input  logic         tx_rst,

  // TRANSMIT FIFO READ SIDE
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_open,
  input  logic         rd_peer_reset,

  // LANE BUNDLE
  output logic [7:0]   lane_take,
  output logic [255:0] lane_word,
  output logic [15:0]  lane_kind,
  output logic [7:0]   lane_first,
  output logic [6:0]   phase
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_EIEOS = 2'd1;
  localparam logic [1:0] KIND_SKP = 2'd2;
  localparam logic [1:0] KIND_OFF = 2'd3;
  localparam logic [6:0] LAST_PHASE = 7'd64;   // the cycle of 65 that takes no word
  localparam logic [6:0] LAST_WORD = 7'd75;    // 19 blocks of 4 words
  localparam logic [6:0] FIRST_DATA_WORD = 7'd8;
  // The core writes 35% faster than words are read, so a FIFO seen
  // non-empty for this many cycles is full before the first data word.
  localparam logic [4:0] START_WAIT = 5'd16;

  logic       running;
  logic [4:0] start_count;
  logic [6:0] phase_count;
  logic [6:0] word_index;
  logic       take;
  logic       data_due;
  logic       underflow;
  logic       stop;
  logic       start;

  assign take = running & (phase_count != LAST_PHASE);
  assign data_due = take & (word_index >= FIRST_DATA_WORD);
  assign underflow = data_due & ~rd_valid;
  assign stop = running & (rd_peer_reset | underflow);
  assign start = ~running & (start_count == START_WAIT);
  assign rd_ready = data_due & ~rd_peer_reset;

  // SCHEDULE POSITION
  // Only a core reset or a FIFO reset handshake stops the schedule. The lanes
  // then send zero until the FIFO has refilled, and start again with an EIEOS.
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      running <= 1'b0;
      start_count <= '0;
      phase_count <= '0;
      word_index <= '0;
    end
    else if (start) begin
      running <= 1'b1;
      start_count <= '0;
      phase_count <= '0;
      word_index <= '0;
    end
    else if (~running) begin
      if (rd_valid & rd_open & ~rd_peer_reset) begin
        start_count <= start_count + 5'd1;
      end
      else begin
        start_count <= '0;
      end
    end
    else if (stop) begin
      running <= 1'b0;
    end
    else begin
      phase_count <= (phase_count == LAST_PHASE) ? 7'd0 : phase_count + 7'd1;
      if (take) begin
        word_index <= (word_index == LAST_WORD) ? 7'd0 : word_index + 7'd1;
      end
    end
  end

  // LANE BUNDLE
  logic [1:0]  kind;
  logic [31:0] pattern;

  always_comb begin
    if (~running | stop) begin
      kind = KIND_OFF;
    end
    else if (~take | data_due) begin
      kind = KIND_DATA;
    end
    else if (word_index < 7'd4) begin
      kind = KIND_EIEOS;
    end
    else begin
      kind = KIND_SKP;
    end
  end

  // EIEOS payload bits 0 to 63 are zero and 64 to 127 one; SKP bytes are 0xAA.
  assign pattern = (kind == KIND_SKP) ? 32'hAAAA_AAAA : {32{word_index[1]}};

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      lane_take <= '0;
      lane_kind <= {8{KIND_OFF}};
      lane_first <= '0;
      phase <= '0;
    end
    else begin
      lane_take <= {8{take & ~stop}};
      lane_kind <= {8{kind}};
      lane_first <= {8{take & ~stop & (word_index[1:0] == 2'd0)}};
      phase <= phase_count;
    end
  end

  always_ff @(posedge tx_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_word[32 * lane +: 32] <= data_due ? rd_data[32 * lane +: 32] : pattern;
    end
  end

endmodule
