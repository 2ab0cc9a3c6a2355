// Deskew and flit unit: lane alignment on SKP markers, flit framing, CRC check and link receive.
module spa_deskew (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [7:0]   lane_valid,
  input  logic [255:0] lane_data,
  input  logic [7:0]   lane_marker,
  input  logic [7:0]   lane_locked,
  input  logic         link_init,
  output logic [7:0]   lane_ready,
  output logic         flit_valid,
  output logic [511:0] flit_slots,
  output logic         rx_ack_valid,
  output logic [6:0]   rx_ack,
  output logic         rx_retry_valid,
  output logic [6:0]   rx_retry_seq,
  output logic         rx_init_valid,
  output logic [6:0]   expected_seq,
  output logic         send_retry,
  output logic         in_sync,
  output logic         crc_failed
);

  // The deskew FIFOs never push back: a lane that runs 16 words ahead is
  // a loss of sync, handled by a flush.
  assign lane_ready = '1;

  // LANE STATUS
  logic [7:0] locked;
  logic       all_locked;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      locked <= '0;
    end
    else begin
      locked <= lane_locked;
    end
  end

  assign all_locked = &locked;

  // DESKEW FIFOS
  logic [7:0]   nonempty;
  logic [7:0]   overflow;
  logic [7:0]   head_marker;
  logic [255:0] head_data;
  logic [7:0]   pop;
  logic [7:0]   flush;
  logic         lose_sync;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    // An unlocked lane is kept empty, so no marker from before its loss of
    // lock can pair with fresh markers of the other lanes.
    assign flush[lane] = lose_sync | ~locked[lane] | overflow[lane];

    spa_deskew_fifo u_fifo (
      .clk        (core_clk),
      .rst        (core_rst),
      .flush      (flush[lane]),
      .write      (lane_valid[lane]),
      .write_data ({lane_marker[lane], lane_data[32*lane +: 32]}),
      .pop        (pop[lane]),
      .nonempty   (nonempty[lane]),
      .overflow   (overflow[lane]),
      .head       ({head_marker[lane], head_data[32*lane +: 32]})
    );
  end

  // ALIGNMENT
  // Out of sync, each lane drops words up to its next marker and holds the
  // marker at its head. Once all eight heads show one, the state turns to
  // aligned and the marker words leave together in the next cycle, which
  // keeps the head marker compare out of the pop path.
  logic aligned;
  logic align_now;
  logic pop_all;

  assign align_now = ~aligned & all_locked & (&(nonempty & head_marker));
  assign pop_all = aligned & (&nonempty);
  assign pop = {8{pop_all}} | ({8{~aligned}} & nonempty & ~head_marker);

  always_ff @(posedge core_clk) begin
    if (core_rst | lose_sync) begin
      aligned <= 1'b0;
    end
    else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  assign in_sync = aligned;

  // DESKEWED WORD
  logic         word_valid;
  logic [255:0] word;
  logic [7:0]   word_marker;

  always_ff @(posedge core_clk) begin
    if (core_rst | lose_sync) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= pop_all;
    end
  end

  always_ff @(posedge core_clk) begin
    word <= head_data;
    word_marker <= head_marker;
  end

  // LOSS OF SYNC
  logic word_start;
  logic marker_split;
  logic marker_misplaced;
  logic framing;
  logic group_start;

  assign word_start = word_valid & (&word_marker);
  assign marker_split = word_valid & (|word_marker) & ~(&word_marker);
  assign marker_misplaced = word_start & framing & ~group_start;
  assign lose_sync = (aligned & (~all_locked | (|overflow))) | marker_split | marker_misplaced;

  // FLIT FRAMING
  logic         flit_ready;
  logic [543:0] flit;

  spa_deskew_framer u_framer (
    .clk         (core_clk),
    .rst         (core_rst),
    .flush       (lose_sync),
    .word_valid  (word_valid),
    .word        (word),
    .word_start  (word_start),
    .framing     (framing),
    .group_start (group_start),
    .flit_valid  (flit_ready),
    .flit        (flit)
  );

  // CRC CHECK
  logic check_valid;
  logic check_good;

  spa_crc16_check u_crc (
    .clk          (core_clk),
    .rst          (core_rst),
    .flush        (lose_sync),
    .valid        (flit_ready),
    .data         (flit[527:0]),
    .received     ({flit[535:528], flit[543:536]}),
    .result_valid (check_valid),
    .good         (check_good)
  );

  // LINK RECEIVE
  spa_deskew_link u_link (
    .clk            (core_clk),
    .rst            (core_rst),
    .flush          (lose_sync),
    .link_init      (link_init),
    .in_sync        (aligned),
    .flit           (flit[527:0]),
    .check_valid    (check_valid),
    .check_good     (check_good),
    .take_valid     (flit_valid),
    .take_slots     (flit_slots),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack         (rx_ack),
    .rx_retry_valid (rx_retry_valid),
    .rx_retry_seq   (rx_retry_seq),
    .rx_init_valid  (rx_init_valid),
    .expected_seq   (expected_seq),
    .send_retry     (send_retry),
    .crc_failed     (crc_failed)
  );

endmodule
