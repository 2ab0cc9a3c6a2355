// Deskew FIFO of one lane, 16 words with their markers.
module spa_deskew_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        write,
  input  logic [32:0] write_data,    // marker and word
  input  logic        pop,
  output logic        nonempty,
  output logic        overflow,      // a word was offered while full
  output logic [32:0] head
);

  logic [32:0] mem [16];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic [4:0]  count_pushed;
  logic        full;
  logic        push;
  logic        several;              // two or more words held
  logic        last_free;            // one free entry left

  // Pop arrives late from the alignment logic, so each next value is
  // prepared for both cases and pop only selects.
  assign push = write & ~full;
  assign count_pushed = count + 5'(push);
  assign several = (count > 5'd1);
  assign last_free = (count == 5'd15);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      nonempty <= 1'b0;
      full <= 1'b0;
      overflow <= 1'b0;
    end
    else begin
      write_ptr <= write_ptr + 4'(push);
      read_ptr <= pop ? read_ptr + 4'd1 : read_ptr;
      count <= pop ? count_pushed - 5'd1 : count_pushed;
      nonempty <= push | (pop ? several : nonempty);
      full <= ~pop & (full | (last_free & push));
      overflow <= write & full;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      mem[write_ptr] <= write_data;
    end
  end

  assign head = mem[read_ptr];

endmodule
