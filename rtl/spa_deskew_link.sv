// Link receive: sequence check, acknowledges, retry requests and INIT flits.
module spa_deskew_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         link_init,
  input  logic         in_sync,
  input  logic [527:0] flit,           // bytes 0 to 65, held for two cycles
  input  logic         check_valid,    // CRC result of that flit, one cycle later
  input  logic         check_good,
  output logic         take_valid,
  output logic [511:0] take_slots,
  output logic         rx_ack_valid,
  output logic [6:0]   rx_ack,
  output logic         rx_retry_valid,
  output logic [6:0]   rx_retry_seq,
  output logic         rx_init_valid,
  output logic [6:0]   expected_seq,
  output logic         send_retry,
  output logic         crc_failed      // a checked flit failed its CRC, in any link state
);

  localparam logic [1:0] KIND_PROTOCOL = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;
  localparam logic [7:0] HOLD_OFF = 8'd255;

  // HEADER STAGE
  // Runs beside the first CRC stage. Flits are at least two cycles apart,
  // so expected_seq has taken the previous flit before this compare.
  logic [1:0] kind;
  logic [6:0] seq;
  logic [6:0] ack;
  logic       seq_match;
  logic       seq_old;               // up to 64 behind: a duplicate
  logic [6:0] seq_distance;

  assign seq_distance = expected_seq - flit[8:2];

  always_ff @(posedge clk) begin
    kind <= flit[1:0];
    seq <= flit[8:2];
    ack <= flit[15:9];
    seq_match <= (seq_distance == 7'd0);
    seq_old <= (seq_distance != 7'd0) & (seq_distance <= 7'd64);
  end

  // DECISION
  logic good;
  logic active;
  logic protocol;
  logic take;
  logic failed;
  logic regained;
  logic retry_wanted;
  logic hold;
  logic [7:0] hold_count;
  logic in_sync_q;

  assign good = check_valid & check_good & ~flush;
  assign active = ~link_init;
  assign protocol = (kind == KIND_PROTOCOL);
  assign take = good & active & protocol & seq_match;
  assign failed = check_valid & ~flush & active & (~check_good | (protocol & ~seq_match & ~seq_old));
  assign regained = in_sync & ~in_sync_q & active;
  assign hold = (hold_count != 8'd0);
  assign retry_wanted = regained | (failed & ~hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sync_q <= 1'b0;
      hold_count <= '0;
      expected_seq <= '0;
      take_valid <= 1'b0;
      rx_ack_valid <= 1'b0;
      rx_retry_valid <= 1'b0;
      rx_init_valid <= 1'b0;
      send_retry <= 1'b0;
      crc_failed <= 1'b0;
    end
    else begin
      in_sync_q <= in_sync;
      if (retry_wanted) begin
        hold_count <= HOLD_OFF;
      end
      else if (take) begin
        hold_count <= '0;
      end
      else if (hold) begin
        hold_count <= hold_count - 8'd1;
      end
      if (link_init) begin
        expected_seq <= '0;
      end
      else if (take) begin
        expected_seq <= expected_seq + 7'd1;
      end
      take_valid <= take;
      rx_ack_valid <= good & active & (kind != KIND_INIT);
      rx_retry_valid <= good & active & (kind == KIND_RETRY);
      rx_init_valid <= good & link_init & (kind == KIND_INIT);
      send_retry <= retry_wanted;
      crc_failed <= check_valid & ~flush & ~check_good;
    end
  end

  // Payload outputs load every cycle and are qualified by their valid bits.
  always_ff @(posedge clk) begin
    rx_ack <= ack;
    rx_retry_seq <= seq;
    take_slots <= flit[527:16];
  end

endmodule
