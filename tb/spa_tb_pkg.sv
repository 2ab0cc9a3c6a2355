`timescale 1ns/1ps

package spa_tb_pkg;

  // LINK AND LANE CONSTANTS
  localparam int LANES = 8;
  localparam int FLIT_BYTES = 68;
  localparam int FLITS_PER_SCHEDULE = 32;
  localparam int WORDS_PER_SCHEDULE = 68;            // data words per lane between two SKP ordered sets
  localparam int KEY_BITS = 32 * WORDS_PER_SCHEDULE;

  typedef logic [543:0] flit_t;
  typedef logic [127:0] slot_t;
  typedef logic [511:0] line_t;
  typedef logic [45:0] addr_t;

  localparam logic [1:0] FLIT_NULL = 2'd0;
  localparam logic [1:0] FLIT_PROTOCOL = 2'd1;
  localparam logic [1:0] FLIT_RETRY = 2'd2;
  localparam logic [1:0] FLIT_INIT = 2'd3;

  localparam logic [3:0] MSG_EMPTY = 4'd0;
  localparam logic [3:0] MSG_MEM_RD = 4'd1;
  localparam logic [3:0] MSG_MEM_WR = 4'd2;
  localparam logic [3:0] MSG_CMP = 4'd3;
  localparam logic [3:0] MSG_MEM_DATA = 4'd4;
  localparam logic [3:0] MSG_CREDIT = 4'd5;

  localparam logic [3:0] HOST_MEM_RD = 4'd1;
  localparam logic [3:0] HOST_MEM_WR = 4'd2;
  localparam logic [3:0] HOST_CFG_RD = 4'd3;
  localparam logic [3:0] HOST_CFG_WR = 4'd4;

  localparam logic [3:0] RSP_RD_DATA = 4'd1;
  localparam logic [3:0] RSP_WR_DONE = 4'd2;
  localparam logic [3:0] RSP_CFG_DATA = 4'd3;
  localparam logic [3:0] RSP_TAGS_VOID = 4'd4;

  localparam logic [129:0] BLOCK_EIEOS = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 2'b10};
  localparam logic [129:0] BLOCK_SKP = {128'hAAAA_AAAA_AAAA_AAAA_AAAA_AAAA_AAAA_AAAA, 2'b10};

  localparam logic [31:0] REG_ID_VALUE = 32'h4B59_5341;

  // SHARED STATE
  real now_ns = 0.0;                                 // updated by the top module before every call
  real core_period_ns = 0.7407;
  int fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count > 5)
      return;
    $display("BENCH FAIL at %0.3f ns: %s", now_ns, message);
    if (fail_count >= 5) begin
      $display("BENCH FAIL: stopping after %0d errors", fail_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", now_ns, message);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same run on every simulator.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = (seed * 64'hD134_2543_DE82_EF95) ^ 64'h9E37_79B9_7F4A_7C15;
    if (rng_state == 0)
      rng_state = 64'h1;
  endfunction

  function automatic logic [63:0] rng64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned rng_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(rng64() % 64'(limit));
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng_below(high - low + 1));
  endfunction

  function automatic bit rng_per_mille(int per_mille);
    return rng_below(1000) < per_mille;
  endfunction

  function automatic real rng_real(real low, real high);
    return low + (high - low) * (real'(rng64() >> 11) / 9007199254740992.0);
  endfunction

  function automatic line_t rng_line();
    line_t value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = rng64();
    return value;
  endfunction

  // CRC-16/CCITT-FALSE
  logic [15:0] crc_table [256];
  bit crc_ready = 0;

  function automatic void crc_init();
    for (int b = 0; b < 256; b++) begin
      logic [15:0] c;
      c = 16'(b) << 8;
      for (int k = 0; k < 8; k++)
        c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
      crc_table[b] = c;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [15:0] crc_text(string text);
    logic [15:0] c = 16'hFFFF;
    if (!crc_ready)
      crc_init();
    for (int k = 0; k < text.len(); k++)
      c = (c << 8) ^ crc_table[c[15:8] ^ 8'(text[k])];
    return c;
  endfunction

  function automatic logic [15:0] flit_crc(flit_t flit);
    logic [15:0] c = 16'hFFFF;
    if (!crc_ready)
      crc_init();
    for (int k = 0; k < 66; k++)
      c = (c << 8) ^ crc_table[c[15:8] ^ flit[8*k +: 8]];
    return c;
  endfunction

  function automatic flit_t flit_seal(flit_t flit);
    logic [15:0] c;
    c = flit_crc(flit);
    flit[535:528] = c[15:8];
    flit[543:536] = c[7:0];
    return flit;
  endfunction

  function automatic bit flit_crc_good(flit_t flit);
    logic [15:0] c;
    c = flit_crc(flit);
    return flit[535:528] == c[15:8] && flit[543:536] == c[7:0];
  endfunction

  function automatic flit_t flit_make(logic [1:0] kind, logic [6:0] seq, logic [6:0] ack);
    flit_t flit = '0;
    flit[1:0] = kind;
    flit[8:2] = seq;
    flit[15:9] = ack;
    return flit;
  endfunction

  function automatic slot_t flit_slot(flit_t flit, int index);
    return flit[16 + 128*index +: 128];
  endfunction

  // MESSAGE HEADERS
  function automatic slot_t msg_request(logic [3:0] opcode, logic [7:0] tag, addr_t line);
    slot_t slot = '0;
    slot[3:0] = opcode;
    slot[11:4] = tag;
    slot[57:12] = line;
    return slot;
  endfunction

  function automatic slot_t msg_credit(int req, int rwd, int cmp);
    slot_t slot = '0;
    slot[3:0] = MSG_CREDIT;
    slot[11:4] = 8'(req);
    slot[19:12] = 8'(rwd);
    slot[27:20] = 8'(cmp);
    return slot;
  endfunction

  // SCRAMBLER KEY
  // The scrambler restarts after every SKP ordered set, so one schedule of key bits per lane serves all.
  logic [KEY_BITS-1:0] lane_key [LANES];
  bit key_ready = 0;

  function automatic void key_init();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [22:0] s;
      s = 23'h1DBFBC + 23'(lane);
      for (int k = 0; k < KEY_BITS; k++) begin
        lane_key[lane][k] = s[22];
        s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
      end
    end
    key_ready = 1;
  endfunction

  function automatic logic [31:0] key_word(int lane, int word);
    if (!key_ready)
      key_init();
    return lane_key[lane][32*word +: 32];
  endfunction

  // EXPANDER CONTENT
  // Lines never written hold a pattern made from their address, so every read can be checked.
  function automatic line_t line_pattern(addr_t line);
    line_t value;
    logic [63:0] h;
    h = {18'h2A5C1, line} * 64'h9E37_79B9_7F4A_7C15;
    for (int k = 0; k < 8; k++) begin
      h ^= h >> 29;
      h *= 64'hBF58_476D_1CE4_E5B9;
      h ^= 64'(k);
      value[64*k +: 64] = h;
    end
    return value;
  endfunction

endpackage
