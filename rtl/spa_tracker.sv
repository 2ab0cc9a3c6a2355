// Ordering tracker holding every outstanding request by link tag, with the same-cycle compare and issue.
module spa_tracker #(
  parameter int ENTRIES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst,

  // next request from the queue
  input  logic        next_valid,
  output logic        next_ready,
  input  logic        next_is_write,
  input  logic [45:0] next_line,
  input  logic [7:0]  next_host_tag,

  // registered issue conditions per message class
  input  logic        read_allowed,
  input  logic        write_allowed,

  // decision and the request it takes
  output logic        issue,
  output logic        head_is_write,
  output logic [45:0] head_line,
  output logic [7:0]  head_host_tag,
  output logic [7:0]  offer_tag,

  input  logic        retire_valid,
  input  logic [7:0]  retire_tag,

  input  logic [7:0]  lookup_tag,
  output logic        lookup_valid,
  output logic [7:0]  lookup_host_tag,
  output logic        lookup_is_write,

  output logic        empty
);

  localparam int LOWER = ENTRIES / 2;

  // ENTRIES
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_is_write;
  logic [ENTRIES-1:0][45:0] entry_line;
  logic [ENTRIES-1:0][7:0]  entry_host_tag;

  // NEXT REGISTER
  logic        next_held;
  logic        next_held_is_write;
  logic [45:0] next_held_line;
  logic [7:0]  next_held_host_tag;

  // HEAD REGISTER
  // The line and type are kept twice, each copy driving half of the comparators.
  logic        head_valid;
  logic        head_is_write_lower;
  logic        head_is_write_upper;
  logic [45:0] head_line_lower;
  logic [45:0] head_line_upper;

  // OFFERED ENTRY
  logic [ENTRIES-1:0] offer;
  logic               offer_present;

  // DECISION
  logic [ENTRIES-1:0] conflict;
  logic               class_allowed;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_compare
    if (i < LOWER) begin : gen_lower
      assign conflict[i] = entry_valid[i] & (entry_line[i] == head_line_lower) & (head_is_write_lower | entry_is_write[i]);
    end
    else begin : gen_upper
      assign conflict[i] = entry_valid[i] & (entry_line[i] == head_line_upper) & (head_is_write_upper | entry_is_write[i]);
    end
  end

  assign offer_present = |offer;
  assign class_allowed = head_is_write ? write_allowed : read_allowed;
  assign issue = head_valid & offer_present & class_allowed & ~(|conflict);

  assign head_line = head_line_lower;

  // HEAD AND NEXT
  // The queue sees only the registered ready, never the decision, so the next register takes the
  // request that arrives while the head stalls, and the head can advance every cycle.
  logic        head_take;
  logic        candidate_is_write;
  logic [45:0] candidate_line;
  logic [7:0]  candidate_host_tag;

  assign next_ready = ~next_held;
  assign head_take = issue | ~head_valid;
  assign candidate_is_write = next_held ? next_held_is_write : next_is_write;
  assign candidate_line = next_held ? next_held_line : next_line;
  assign candidate_host_tag = next_held ? next_held_host_tag : next_host_tag;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      next_held <= 1'b0;
    end
    else begin
      if (head_take) begin
        head_valid <= next_held | next_valid;
      end
      if (next_held) begin
        next_held <= ~head_take;
      end
      else begin
        next_held <= next_valid & ~head_take;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_take) begin
      head_is_write <= candidate_is_write;
      head_is_write_lower <= candidate_is_write;
      head_is_write_upper <= candidate_is_write;
      head_line_lower <= candidate_line;
      head_line_upper <= candidate_line;
      head_host_tag <= candidate_host_tag;
    end
    if (~next_held) begin
      next_held_is_write <= next_is_write;
      next_held_line <= next_line;
      next_held_host_tag <= next_host_tag;
    end
  end

  // RETIRE
  logic [ENTRIES-1:0] retire_hit;
  logic [ENTRIES-1:0] retire_below;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_retire
    assign retire_hit[i] = retire_valid & (retire_tag == 8'(i)) & entry_valid[i];
    if (i == 0) begin : gen_first
      assign retire_below[i] = 1'b0;
    end
    else begin : gen_other
      assign retire_below[i] = retire_valid & (retire_tag < 8'(i));
    end
  end

  // VALID BITS
  // The decision sets only the offered entry's valid bit, since the payload is written every cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= (entry_valid & ~retire_hit) | (offer & {ENTRIES{issue}});
    end
  end

  // PAYLOAD
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_payload
    always_ff @(posedge core_clk) begin
      if (offer[i]) begin
        entry_is_write[i] <= (i < LOWER) ? head_is_write_lower : head_is_write_upper;
        entry_line[i] <= (i < LOWER) ? head_line_lower : head_line_upper;
        entry_host_tag[i] <= head_host_tag;
      end
    end
  end

  // SUCCESSOR
  // The successor is the lowest entry that is free, or retiring this cycle, other than the offered
  // one. A retiring entry takes part because its valid bit is clear by the next cycle.
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] free_prefix;
  logic [ENTRIES-1:0] free_below;
  logic [ENTRIES-1:0] successor;

  assign free_entries = ~entry_valid & ~offer;

  // Sklansky prefix OR, log2(ENTRIES) levels
  always_comb begin
    free_prefix = free_entries;
    for (int s = 0; (1 << s) < ENTRIES; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (((i >> s) & 1) == 1) begin
          free_prefix[i] = free_prefix[i] | free_prefix[((i >> s) << s) - 1];
        end
      end
    end
  end

  assign free_below = {free_prefix[ENTRIES-2:0], 1'b0};
  assign successor = ~free_below & ((free_entries & ~retire_below) | retire_hit);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      offer <= {{(ENTRIES - 1){1'b0}}, 1'b1};
    end
    else if (issue | ~offer_present) begin
      offer <= successor;
    end
  end

  always_comb begin
    offer_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (offer[i]) begin
        offer_tag = offer_tag | 8'(i);
      end
    end
  end

  // LOOKUP
  logic lookup_write_stored;

  always_comb begin
    lookup_valid = 1'b0;
    lookup_host_tag = '0;
    lookup_write_stored = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_tag == 8'(i)) begin
        lookup_valid = entry_valid[i];
        lookup_host_tag = entry_host_tag[i];
        lookup_write_stored = entry_is_write[i];
      end
    end
  end

  // The type of a free entry is unknown after reset, so it is masked.
  assign lookup_is_write = lookup_valid & lookup_write_stored;

  assign empty = ~head_valid & ~next_held & ~(|entry_valid);

  // ASSERTIONS
  offer_one_hot: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) (offer & (offer - 1'b1)) == '0);

  payload_write_to_free_entry: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) (offer & entry_valid) == '0);

  // Issue-time form of the rule that two valid entries never hold one host tag.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_tag_check
    host_tag_unique: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
      !(issue && entry_valid[i] && !retire_hit[i] && entry_host_tag[i] == head_host_tag));
  end

endmodule
