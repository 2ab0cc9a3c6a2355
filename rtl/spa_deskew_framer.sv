// Flit framing: cuts 68-byte flits out of the deskewed 256-bit words.
module spa_deskew_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         word_valid,
  input  logic [255:0] word,
  input  logic         word_start,    // marker word: framing restarts at byte 0
  output logic         framing,       // a marker word has started framing
  output logic         group_start,   // this word starts a 17-word group
  output logic         flit_valid,    // pulse: flit holds a new flit
  output logic [543:0] flit
);

  // Eight flits span 17 words, flit k of a group starting on lane k of word
  // 2k and ending on lane k of word 2k+2. Each word is rotated by half its
  // position in the group, which puts flit dword d on rotated dword d mod 8
  // in every word but the last of a flit, where it sits one dword lower.

  // POSITION
  // A marker word is only taken where position is already 0: after a flush,
  // or at a group boundary. Elsewhere it is a loss of sync and the word is
  // dropped, so the rotation never waits for the marker decode.
  logic [4:0] position;              // of this word in its group
  logic [2:0] rotation;

  assign rotation = position[3:1];
  assign group_start = (position == 5'd0);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      framing <= 1'b0;
      position <= '0;
    end
    else if (word_valid & (framing | word_start)) begin
      framing <= 1'b1;
      position <= (position == 5'd16) ? 5'd0 : position + 5'd1;
    end
  end

  // ROTATION
  logic [511:0] doubled;
  logic [255:0] rotated;

  assign doubled = {word, word};
  assign rotated = 256'(doubled >> {rotation, 5'd0});

  // PARTIAL FLIT
  logic [31:0] partial [16];
  logic        take;
  logic        first_word;           // flit starts in this word
  logic        middle_word;          // all eight dwords belong to one flit
  logic        last_word;            // a flit ends in this word
  logic [2:0]  last_flit;            // index in the group of the flit ending here

  assign take = word_valid & (framing | word_start) & ~flush;
  assign first_word = ~position[0] & (position != 5'd16);
  assign middle_word = position[0];
  assign last_word = ~position[0] & (position != 5'd0);
  assign last_flit = rotation - 3'd1;

  always_ff @(posedge clk) begin
    for (int dword = 0; dword < 16; dword++) begin
      if (take & ((first_word & (dword <= 7 - int'(rotation)))
                | (middle_word & (dword >= 8 - int'(rotation)) & (dword <= 15 - int'(rotation))))) begin
        partial[dword] <= rotated[32*(dword % 8) +: 32];
      end
    end
  end

  // WHOLE FLIT
  // The last flit of a group has k = 7 and ends in word 16, whose rotation
  // wraps to 0, so last_flit wraps to 7 as well.
  always_ff @(posedge clk) begin
    if (take & last_word) begin
      for (int dword = 0; dword < 9; dword++) begin
        flit[32*dword +: 32] <= partial[dword];
      end
      for (int dword = 9; dword < 16; dword++) begin
        if (dword >= 16 - int'(last_flit)) begin
          flit[32*dword +: 32] <= rotated[32*((dword - 1) % 8) +: 32];
        end
        else begin
          flit[32*dword +: 32] <= partial[dword];
        end
      end
      flit[32*16 +: 32] <= rotated[32*7 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      flit_valid <= 1'b0;
    end
    else begin
      flit_valid <= take & last_word;
    end
  end

endmodule
