`timescale 1ns/1ps

package spa_tb_lane_pkg;

  import spa_tb_pkg::*;

  // Gives the encoders their flit stream and SKP plan.
  class spa_tb_word_source;
    virtual function logic [31:0] data_word(int lane, int schedule, int word);
      return 32'h0;
    endfunction
    virtual function int skp_blocks(int lane, int schedule);
      return 1;
    endfunction
  endclass

  // LANE ENCODER
  // Serializes one lane of the schedule: EIEOS, SKP ordered set, 17 scrambled data blocks.
  class spa_tb_lane_encoder;

    localparam int STATE_LEAD = 0;
    localparam int STATE_EIEOS = 1;
    localparam int STATE_SKP = 2;
    localparam int STATE_HEADER = 3;
    localparam int STATE_WORD = 4;

    int lane;
    spa_tb_word_source source;
    logic [511:0] bits;                              // bit 0 goes out next
    int count;
    int state;
    int lead_bits;                                   // skew: bits sent ahead of the first EIEOS
    int schedule;
    int skp_left;
    int word;
    int garbage_words;                               // words replaced by noise, the stream goes on beneath
    bit break_armed;                                 // lose lock at the end of the next schedule
    bit breaking;
    longint appended;                                // bits appended and sent since the start
    longint sent;
    longint break_bit;                               // first bit of the broken EIEOS, -1 when none
    longint relock_bit;                              // first bit of the EIEOS after it
    real break_ns;                                   // when the broken EIEOS started on the pins
    real break_words;                                // words from it to the next EIEOS
    int early_skp_schedule;                          // a SKP ordered set goes ahead of data block 16 here
    int started_schedule;                            // the schedule whose EIEOS was appended last
    longint schedule_bits;                           // stream bit where that EIEOS starts
    int schedule_skp;                                // SKP blocks that follow it

    function new(int lane, spa_tb_word_source source, int lead_bits);
      this.lane = lane;
      this.source = source;
      this.lead_bits = lead_bits;
      bits = '0;
      count = 0;
      state = (lead_bits > 0) ? STATE_LEAD : STATE_EIEOS;
      schedule = 0;
      word = 0;
      garbage_words = 0;
      break_armed = 0;
      breaking = 0;
      appended = 0;
      sent = 0;
      break_bit = -1;
      break_ns = -1.0;
      early_skp_schedule = -1;
      started_schedule = -1;
    endfunction

    function void append(logic [129:0] value, int width);
      logic [511:0] wide;
      wide = 512'(value);
      if (width < 130)
        wide &= (512'h1 << width) - 1;
      bits |= wide << count;
      count += width;
      appended += width;
    endfunction

    function void refill();
      case (state)
        STATE_LEAD: begin
          int chunk = (lead_bits > 64) ? 64 : lead_bits;
          append(130'(rng64()), chunk);
          lead_bits -= chunk;
          if (lead_bits == 0)
            state = STATE_EIEOS;
        end
        STATE_EIEOS: begin
          skp_left = source.skp_blocks(lane, schedule);
          started_schedule = schedule;
          schedule_bits = appended;
          schedule_skp = skp_left;
          if (breaking) begin
            breaking = 0;
            break_bit = appended;
            relock_bit = appended + 130 * (1 + skp_left + 17);
            append({64'(rng64()), 64'(rng64()), 2'b10}, 130);
          end else begin
            append(BLOCK_EIEOS, 130);
          end
          state = STATE_SKP;
        end
        STATE_SKP: begin
          append(BLOCK_SKP, 130);
          skp_left--;
          if (skp_left == 0) begin
            word = 0;
            state = STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (schedule == early_skp_schedule && word == WORDS_PER_SCHEDULE - 4) begin
            early_skp_schedule = -1;
            append(BLOCK_SKP, 130);
            return;
          end
          if (break_armed && word == WORDS_PER_SCHEDULE - 12) begin
            break_armed = 0;
            breaking = 1;
          end
          append(breaking ? 130'b00 : 130'b01, 2);
          state = STATE_WORD;
        end
        STATE_WORD: begin
          append(130'(source.data_word(lane, schedule, word) ^ key_word(lane, word)), 32);
          word++;
          if (word == WORDS_PER_SCHEDULE) begin
            schedule++;
            state = STATE_EIEOS;
          end else if (word % 4 == 0) begin
            state = STATE_HEADER;
          end
        end
        default: state = STATE_EIEOS;
      endcase
    endfunction

    function logic [31:0] next_word();
      logic [31:0] value;
      while (count < 32)
        refill();
      value = bits[31:0];
      bits >>= 32;
      count -= 32;
      if (break_bit >= sent && break_bit < sent + 32) begin
        break_ns = now_ns;
        break_words = real'(relock_bit - break_bit) / 32.0;
      end
      sent += 32;
      if (garbage_words > 0) begin
        garbage_words--;
        value = 32'(rng64());
      end
      return value;
    endfunction

  endclass

  // LANE DECODER
  // Finds block lock, checks the block's schedule, descrambles, and queues data words with a
  // marker on the first word after each SKP ordered set.
  class spa_tb_lane_decoder;

    int lane;
    logic [1023:0] bits;
    int count;
    bit locked;
    int invalid_blocks;
    bit scrambling;                                  // a SKP ordered set has been seen since lock
    int word;
    bit marker_due;
    int blocks_since_eieos;
    int skp_seen;
    int schedule_errors;
    string last_error;
    int lock_losses;
    logic [31:0] out_word[$];
    bit out_marker[$];
    real out_ns[$];                                  // when the word's last bit arrived, one word a tx_clk cycle

    function new(int lane);
      this.lane = lane;
      reset();
      lock_losses = 0;
      schedule_errors = 0;
    endfunction

    function void reset();
      bits = '0;
      count = 0;
      locked = 0;
      invalid_blocks = 0;
      scrambling = 0;
      word = 0;
      marker_due = 0;
      blocks_since_eieos = 0;
      skp_seen = 0;
      flush();
    endfunction

    function void flush();
      out_word.delete();
      out_marker.delete();
      out_ns.delete();
    endfunction

    function void pop();
      void'(out_word.pop_front());
      void'(out_marker.pop_front());
      void'(out_ns.pop_front());
    endfunction

    function void drop(int width);
      bits >>= width;
      count -= width;
    endfunction

    function void search();
      for (int offset = 0; offset + 260 <= count; offset++) begin
        if (bits[offset +: 130] == BLOCK_EIEOS && bits[offset + 130 +: 130] == BLOCK_SKP) begin
          drop(offset + 260);
          locked = 1;
          invalid_blocks = 0;
          scrambling = 1;
          word = 0;
          marker_due = 1;
          blocks_since_eieos = 2;
          skp_seen = 1;
          return;
        end
      end
      if (count > 259)
        drop(count - 259);
    endfunction

    function void schedule_error(string what);
      schedule_errors++;
      last_error = $sformatf("lane %0d: %s", lane, what);
    endfunction

    function void take_block();
      logic [129:0] block = bits[129:0];
      drop(130);
      blocks_since_eieos++;
      if (block[1:0] == 2'b01) begin
        if (!scrambling)
          return;
        if (word == 0 && skp_seen != 1)
          schedule_error($sformatf("%0d SKP blocks in the ordered set", skp_seen));
        if (word >= WORDS_PER_SCHEDULE) begin
          schedule_error("more than 17 data blocks in a schedule");
          return;
        end
        for (int j = 0; j < 4; j++) begin
          out_word.push_back(block[2 + 32*j +: 32] ^ key_word(lane, word));
          out_marker.push_back(marker_due);
          out_ns.push_back(now_ns - real'(3 - j));
          marker_due = 0;
          word++;
        end
      end else if (block == BLOCK_EIEOS) begin
        if (scrambling && word != WORDS_PER_SCHEDULE)
          schedule_error($sformatf("EIEOS after %0d data words", word));
        invalid_blocks = 0;
        blocks_since_eieos = 1;
        skp_seen = 0;
      end else if (block == BLOCK_SKP) begin
        if (blocks_since_eieos != 2 + skp_seen)
          schedule_error("SKP block not right after EIEOS");
        skp_seen++;
        scrambling = 1;
        word = 0;
        marker_due = 1;
      end else begin
        invalid_blocks++;
        schedule_error($sformatf("invalid block, header %b", block[1:0]));
        if (invalid_blocks == 4) begin
          locked = 0;
          lock_losses++;
          scrambling = 0;
        end
      end
    endfunction

    function void push(logic [31:0] value);
      bits |= 1024'(value) << count;
      count += 32;
      if (!locked)
        search();
      while (locked && count >= 130)
        take_block();
    endfunction

  endclass

endpackage
