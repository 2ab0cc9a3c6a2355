// Link error counters and the core side of the LINK_ERRORS read handshake.
module spa_link_errors (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        crc_failed,
  input  logic        replay_started,
  input  logic        request,          // emu_clk domain
  output logic        request_seen,     // acknowledge to the emu side
  output logic [31:0] snapshot
);

  // EVENTS AND COUNTERS
  // Both events are registered again here, so the wire from their sources runs flop to flop.
  logic        crc_failed_q;
  logic        replay_started_q;
  logic [15:0] crc_count;
  logic [15:0] replay_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      crc_failed_q <= 1'b0;
      replay_started_q <= 1'b0;
      crc_count <= '0;
      replay_count <= '0;
    end
    else begin
      crc_failed_q <= crc_failed;
      replay_started_q <= replay_started;
      if (crc_failed_q && crc_count != 16'hFFFF) begin
        crc_count <= crc_count + 16'd1;
      end
      if (replay_started_q && replay_count != 16'hFFFF) begin
        replay_count <= replay_count + 16'd1;
      end
    end
  end

  // READ HANDSHAKE
  logic request_sync;

  spa_sync u_sync_request (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // request_seen has no reset and keeps following the request through a core reset. Cleared by
  // the reset, it would let the snapshot load again while the emu side may be loading it.
  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
    if (request_sync && !request_seen) begin
      snapshot <= {replay_count, crc_count};
    end
  end

endmodule
