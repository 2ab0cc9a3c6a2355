// Completion register buffer and its drain into the response queue.
module spa_response_buffer (
  input  logic       clk,
  input  logic       rst,

  input  logic       push_a_valid,
  input  logic       push_a_read,
  input  logic [7:0] push_a_tag,          // host tag of a read answer, link tag of a CMP
  input  logic       push_b_valid,
  input  logic [7:0] push_b_tag,          // link tag of a CMP

  output logic [7:0] drain_lookup_tag,
  input  logic       mem_owner,
  input  logic       mem_check,
  input  logic       lookup_valid,
  input  logic [7:0] lookup_host_tag,
  input  logic       lookup_is_write,
  input  logic       lookup_killed,
  input  logic       retire_next_valid,
  input  logic [7:0] retire_next_tag,
  output logic       drain_retire,
  output logic [7:0] drain_retire_tag,

  output logic       enq_valid,
  input  logic       enq_ready,
  output logic       enq_read,
  output logic [7:0] enq_tag,

  output logic       credit_return,
  output logic       error,
  output logic       idle
);

  // BUFFER
  // The CMP credits granted never exceed 16 and one is held by every entry, so it cannot overflow.
  logic [15:0]      entry_read;
  logic [15:0][7:0] entry_tag;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             pop;

  always_ff @(posedge clk) begin
    if (push_a_valid) begin
      entry_read[write_pointer] <= push_a_read;
      entry_tag[write_pointer] <= push_a_tag;
    end
    if (push_b_valid) begin
      entry_read[write_pointer + {3'd0, push_a_valid}] <= 1'b0;
      entry_tag[write_pointer + {3'd0, push_a_valid}] <= push_b_tag;
    end
  end

  // The pop decides late in the cycle, so it only selects between precomputed values.
  logic [4:0] count_pushed;
  logic [3:0] read_pointer_next;

  assign count_pushed = count + {4'd0, push_a_valid} + {4'd0, push_b_valid};
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end
    else begin
      write_pointer <= write_pointer + {3'd0, push_a_valid} + {3'd0, push_b_valid};
      read_pointer <= pop ? read_pointer_next : read_pointer;
      count <= pop ? count_pushed - 5'd1 : count_pushed;
    end
  end

  // LOOKUP STAGE
  // A CMP waits here while a MEM_DATA header holds the tracker port.
  logic       l_valid;
  logic       l_read;
  logic [7:0] l_tag;
  logic       l_advance;

  // CHECK STAGE
  logic       c_valid;
  logic       c_read;
  logic       c_good;
  logic [7:0] c_link_tag;
  logic [7:0] c_host_tag;
  logic       c_done;

  assign enq_valid = c_valid && c_good && (c_read || !mem_check);
  assign c_done = c_valid && (!c_good || (enq_valid && enq_ready));
  assign l_advance = l_valid && (l_read || !mem_owner) && (!c_valid || c_done);
  assign pop = (count != 5'd0) && (!l_valid || l_advance);
  assign drain_lookup_tag = pop ? entry_tag[read_pointer] : l_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
      c_valid <= 1'b0;
    end
    else begin
      l_valid <= pop || (l_valid && !l_advance);
      c_valid <= l_advance || (c_valid && !c_done);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      l_read <= entry_read[read_pointer];
    end
  end

  // Reset because it feeds lookup_tag while the buffer is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      l_tag <= 8'd0;
    end
    else if (pop) begin
      l_tag <= entry_tag[read_pointer];
    end
  end

  // A CMP is good for a valid write entry that no retire has reached since its lookup.
  always_ff @(posedge clk) begin
    if (l_advance) begin
      c_read <= l_read;
      c_good <= l_read || (lookup_valid && lookup_is_write && !lookup_killed);
      c_link_tag <= l_tag;
      c_host_tag <= l_read ? l_tag : lookup_host_tag;
    end
    else if (retire_next_valid && retire_next_tag == c_link_tag && !c_read) begin
      c_good <= 1'b0;
    end
  end

  // QUEUE AND RETIRE
  assign enq_read = c_read;
  assign enq_tag = c_host_tag;
  assign drain_retire = enq_valid && enq_ready && !c_read;
  assign drain_retire_tag = c_link_tag;
  assign credit_return = c_done;
  assign error = c_done && !c_good;
  assign idle = (count == 5'd0) && !l_valid && !c_valid;

endmodule
