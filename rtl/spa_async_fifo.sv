// Asynchronous FIFO with Gray pointers and a stop handshake for a reset on either side.
module spa_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_open,
  output logic             wr_peer_reset,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_open,
  output logic             rd_peer_reset
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_FLIP = (DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1);

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // STORAGE
  logic [WIDTH-1:0] mem [DEPTH];

  // POINTERS AND HANDSHAKE
  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_ptr_next;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] rd_gray_wr;     // rd_gray in wr_clk
  logic                wr_stop_req;
  logic                wr_stop_req_next;
  logic                wr_stop_pending;
  logic                wr_stop_ack_wr; // answer to wr_stop_req, in wr_clk
  logic                rd_stop_req_wr; // rd_stop_req in wr_clk
  logic                rd_stop_ack;    // answer to rd_stop_req
  logic                wr_open_next;
  logic                wr_ready_q;
  logic                wr_peer_seen;
  logic                wr_push;
  logic                wr_clear;
  logic                wr_full_next;

  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_ptr_next;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_next;
  logic [DEPTH_LOG2:0] wr_gray_rd;     // wr_gray in rd_clk
  logic                rd_stop_req;
  logic                rd_stop_req_next;
  logic                rd_stop_pending;
  logic                rd_stop_ack_rd; // answer to rd_stop_req, in rd_clk
  logic                wr_stop_req_rd; // wr_stop_req in rd_clk
  logic                wr_stop_ack;    // answer to wr_stop_req
  logic                rd_open_next;
  logic                rd_valid_q;
  logic                rd_peer_seen;
  logic                rd_pop;
  logic                rd_clear;
  logic                rd_empty_next;
  logic [DEPTH-1:0]    rd_select;      // one-hot read address

  // WRITE SIDE
  spa_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  spa_sync u_sync_wr_stop_ack (
    .clk (wr_clk),
    .d   (wr_stop_ack),
    .q   (wr_stop_ack_wr)
  );

  spa_sync u_sync_rd_stop_req (
    .clk (wr_clk),
    .d   (rd_stop_req),
    .q   (rd_stop_req_wr)
  );

  // A stop seen this cycle closes the port before its register follows.
  assign wr_ready = wr_ready_q & ~wr_rst & ~rd_stop_req_wr;
  assign wr_push = wr_valid & wr_ready;

  // The pointer clears only while the read side is known to be stopped.
  assign wr_clear = (wr_stop_req & wr_stop_ack_wr) | rd_stop_req_wr;
  assign wr_ptr_next = wr_clear ? '0 : wr_ptr + (DEPTH_LOG2 + 1)'(wr_push);
  assign wr_gray_next = to_gray(wr_ptr_next);
  assign wr_full_next = (wr_gray_next == (rd_gray_wr ^ FULL_FLIP));
  assign wr_open_next = ~wr_rst & ~wr_stop_req & ~wr_stop_pending & ~wr_stop_ack_wr & ~rd_stop_req_wr & ~rd_stop_ack;

  always_ff @(posedge wr_clk) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_gray_next;
    wr_open <= wr_open_next;
    wr_ready_q <= wr_open_next & ~wr_full_next;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Stop request: rises in reset and falls once answered and out of reset. A
  // reset that comes while the last answer is still high is kept pending, and
  // its request waits for that answer to fall, so that the read side sees two
  // separate handshakes.
  assign wr_stop_req_next = (~wr_stop_ack_wr & (wr_rst | wr_stop_pending | wr_stop_req)) | (wr_stop_req & wr_rst);

  always_ff @(posedge wr_clk) begin
    wr_stop_req <= wr_stop_req_next;
    wr_stop_pending <= ~wr_stop_req_next & (wr_stop_pending | wr_rst);
  end

  // Answer to the read side, given only out of reset
  always_ff @(posedge wr_clk) begin
    rd_stop_ack <= rd_stop_req_wr & ~wr_rst;
  end

  always_ff @(posedge wr_clk) begin
    wr_peer_seen <= rd_stop_req_wr | (wr_peer_seen & ~wr_open_next);
  end

  assign wr_peer_reset = wr_peer_seen | rd_stop_req_wr;

  // READ SIDE
  spa_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  spa_sync u_sync_rd_stop_ack (
    .clk (rd_clk),
    .d   (rd_stop_ack),
    .q   (rd_stop_ack_rd)
  );

  spa_sync u_sync_wr_stop_req (
    .clk (rd_clk),
    .d   (wr_stop_req),
    .q   (wr_stop_req_rd)
  );

  assign rd_valid = rd_valid_q & ~rd_rst & ~wr_stop_req_rd;
  assign rd_pop = rd_valid & rd_ready;

  assign rd_clear = (rd_stop_req & rd_stop_ack_rd) | wr_stop_req_rd;
  assign rd_ptr_next = rd_clear ? '0 : rd_ptr + (DEPTH_LOG2 + 1)'(rd_pop);
  assign rd_gray_next = to_gray(rd_ptr_next);
  assign rd_empty_next = (rd_gray_next == wr_gray_rd);
  assign rd_open_next = ~rd_rst & ~rd_stop_req & ~rd_stop_pending & ~rd_stop_ack_rd & ~wr_stop_req_rd & ~wr_stop_ack;

  always_ff @(posedge rd_clk) begin
    rd_ptr <= rd_ptr_next;
    rd_gray <= rd_gray_next;
    rd_select <= DEPTH'(1) << rd_ptr_next[DEPTH_LOG2-1:0];
    rd_open <= rd_open_next;
    rd_valid_q <= rd_open_next & ~rd_empty_next;
  end

  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (mem[entry] & {WIDTH{rd_select[entry]}});
    end
  end

  assign rd_stop_req_next = (~rd_stop_ack_rd & (rd_rst | rd_stop_pending | rd_stop_req)) | (rd_stop_req & rd_rst);

  always_ff @(posedge rd_clk) begin
    rd_stop_req <= rd_stop_req_next;
    rd_stop_pending <= ~rd_stop_req_next & (rd_stop_pending | rd_rst);
  end

  always_ff @(posedge rd_clk) begin
    wr_stop_ack <= wr_stop_req_rd & ~rd_rst;
  end

  always_ff @(posedge rd_clk) begin
    rd_peer_seen <= wr_stop_req_rd | (rd_peer_seen & ~rd_open_next);
  end

  assign rd_peer_reset = rd_peer_seen | wr_stop_req_rd;

endmodule
