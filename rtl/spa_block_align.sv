// Block lock and 130-bit block boundary tracking for one receive lane.
module spa_block_align (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] rx_word,       // input register, bit 0 first in time
  output logic        data_valid,    // payload word of a data block on a locked lane
  output logic [31:0] data_word,     // still scrambled
  output logic        data_first,    // first data word after a SKP ordered set
  output logic        skp_end,       // a SKP block has ended
  output logic        locked
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  localparam logic [2:0] PHASE_LAST = 3'd3;     // fourth payload word
  localparam logic [2:0] PHASE_SLIP = 3'd4;     // no block boundary in this word
  localparam logic [2:0] PHASE_WAIT = 3'd5;     // one more idle cycle before PHASE_SLIP

  localparam logic [31:0] SKP_WORD = 32'hAAAA_AAAA;

  // WORD WINDOW
  // Bit 0 of the window is the last bit of the word before prev_word, so a
  // header at any of the 32 offsets and its 32 payload bits fit in 65 bits.
  logic [31:0] prev_word;
  logic        old_bit;
  logic [64:0] window;

  always_ff @(posedge clk) begin
    prev_word <= rx_word;
    old_bit <= prev_word[31];
  end

  assign window = {rx_word, prev_word, old_bit};

  // EIEOS SEARCH
  // The EIEOS payload is 64 zeros then 64 ones, so at any bit offset the
  // stream shows a zero word, a word whose bits step from zeros to ones,
  // then a word of ones. Only these 96 bits are matched. The SKP block,
  // checked in full before lock, starts two words after the step word at
  // the bit where the ones began.
  logic [31:0] step_edge;
  logic        word_zero;
  logic        word_ones;
  logic        word_step;
  logic [4:0]  step_position;
  logic        zero_d1;
  logic        zero_d2;
  logic        step_d1;
  logic [4:0]  step_position_d1;
  logic        found;

  assign word_zero = ~|rx_word;
  assign word_ones = &rx_word;
  assign step_edge = rx_word & ~{rx_word[30:0], 1'b0};
  assign word_step = rx_word[31] & ~|(rx_word[30:0] & ~rx_word[31:1]);

  always_comb begin
    step_position = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      step_position = step_position | ({5{step_edge[bit_index]}} & 5'(bit_index));
    end
  end

  always_ff @(posedge clk) begin
    zero_d1 <= word_zero;
    zero_d2 <= zero_d1;
    step_d1 <= word_step;
    step_position_d1 <= step_position;
  end

  // BLOCK BOUNDARY
  // A block advances 130 bits against four words, so its header moves two
  // bits per block, and every sixteenth block spends a fifth word.
  logic [1:0]  state;
  logic [2:0]  phase;
  logic [4:0]  offset;
  logic [33:0] aligned;
  logic        header_data;
  logic        header_ordered;
  logic        payload_phase;

  assign aligned = 34'(window >> offset);
  assign data_word = aligned[33:2];
  assign header_data = aligned[0] & ~aligned[1];
  assign header_ordered = ~aligned[0] & aligned[1];
  assign payload_phase = ~phase[2];

  assign found = (state == HUNT) & word_ones & step_d1 & zero_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      phase <= '0;
    end
    else if (found) begin
      offset <= step_position_d1 + 5'd1;
      phase <= (step_position_d1 == 5'd31) ? PHASE_WAIT : PHASE_SLIP;
    end
    else begin
      case (phase)
        PHASE_LAST: begin
          offset <= offset + 5'd2;
          phase <= (offset >= 5'd30) ? PHASE_SLIP : 3'd0;
        end
        PHASE_SLIP: phase <= 3'd0;
        PHASE_WAIT: phase <= PHASE_SLIP;
        default: phase <= phase + 3'd1;
      endcase
    end
  end

  // BLOCK CHECKS
  logic data_block;                  // words 1 to 3 belong to a data block
  logic ordered_block;               // words 1 to 3 belong to an ordered set
  logic skp_run;
  logic eieos_run;
  logic skp_good;
  logic eieos_good;
  logic ordered_end;
  logic header_bad;
  logic payload_zero;
  logic payload_ones;
  logic payload_skp;

  assign payload_zero = ~|data_word;
  assign payload_ones = &data_word;
  assign payload_skp = (data_word == SKP_WORD);

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      data_block <= header_data;
      ordered_block <= header_ordered;
      skp_run <= header_ordered & payload_skp;
      eieos_run <= header_ordered & payload_zero;
    end
    else begin
      skp_run <= skp_run & payload_skp;
      eieos_run <= eieos_run & ((phase == 3'd1) ? payload_zero : payload_ones);
    end
  end

  assign ordered_end = (phase == PHASE_LAST) & ordered_block;
  assign skp_good = ordered_end & skp_run & payload_skp;
  assign eieos_good = ordered_end & eieos_run & payload_ones;
  assign header_bad = (phase == 3'd0) & ~header_data & ~header_ordered;

  // LOCK
  // A bad ordered set counts at its last word and a bad header at its
  // first, so a block counts at most once.
  logic [2:0] bad_count;
  logic       count_up;

  assign count_up = header_bad | (ordered_end & ~skp_good & ~eieos_good);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      bad_count <= '0;
    end
    else begin
      case (state)
        HUNT: begin
          bad_count <= '0;
          if (found) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (phase == PHASE_LAST) begin
            state <= skp_good ? LOCKED : HUNT;
          end
        end
        default: begin
          if (eieos_good) begin
            bad_count <= '0;
          end
          else if (count_up) begin
            bad_count <= bad_count + 3'd1;
            if (bad_count == 3'd3) begin
              state <= HUNT;
            end
          end
        end
      endcase
    end
  end

  assign locked = (state == LOCKED);
  assign skp_end = skp_good & (state != HUNT);
  assign data_valid = locked & payload_phase & ((phase == 3'd0) ? header_data : data_block);

  // MARKER
  logic marker_pending;

  always_ff @(posedge clk) begin
    if (rst | (state == HUNT)) begin
      marker_pending <= 1'b0;
    end
    else if (skp_end) begin
      marker_pending <= 1'b1;
    end
    else if (data_valid) begin
      marker_pending <= 1'b0;
    end
  end

  assign data_first = marker_pending;

endmodule
