// Slot queue, CREDIT message insertion and packing of slots into the next PROTOCOL flit.
module spa_tx_packer (
  input  logic         core_clk,
  input  logic         core_rst,

  // SLOTS FROM THE REQUEST ENGINE
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic         slot_last,
  output logic         msg_room,

  // CREDITS
  input  logic         link_init,
  input  logic         leave_init,
  input  logic [4:0]   cfg_cmp_credits,
  input  logic [2:0]   cmp_credit_count,

  // FLIT TO THE LINK LAYER
  input  logic         close,        // the flit below is taken this cycle
  output logic         flit_ready,
  output logic [511:0] flit_slots,
  output logic [15:0]  flit_crc      // CRC of the slots alone, zero start value
);

  localparam int QUEUE_DEPTH = 16;
  // The engine sees msg_room a cycle late and has slots in flight, so room
  // is kept for the 5-slot message plus 4 slots on their way.
  localparam int ROOM_FREE = 9;
  localparam logic [3:0] OPCODE_CREDIT = 4'd5;

  // SLOT QUEUE
  logic [128:0] queue [QUEUE_DEPTH];
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [4:0]   write_pointer_next;
  logic [4:0]   read_pointer_next;
  logic [4:0]   free_next;
  logic         queue_empty;
  logic         queue_full;
  logic         push;
  logic         pop;

  assign queue_empty = write_pointer == read_pointer;
  assign queue_full = write_pointer == {~read_pointer[4], read_pointer[3:0]};
  assign push = slot_valid & ~queue_full;

  always_ff @(posedge core_clk) begin
    if (push) begin
      queue[write_pointer[3:0]] <= {slot_last, slot_data};
    end
  end

  assign write_pointer_next = write_pointer + 5'(push);
  assign read_pointer_next = read_pointer + 5'(pop);
  assign free_next = 5'(QUEUE_DEPTH) - (write_pointer_next - read_pointer_next);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      msg_room <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      msg_room <= free_next >= 5'(ROOM_FREE);
    end
  end

  // CREDIT RETURN
  logic [7:0]   credit_pending;
  logic [4:0]   credit_grant;
  logic         credit_due;
  logic         in_message;     // the last slot staged did not end its message

  assign credit_grant = (cfg_cmp_credits == 5'd0 || cfg_cmp_credits > 5'd16) ? 5'd16 : cfg_cmp_credits;
  assign credit_due = (credit_pending != 8'd0) & ~in_message & ~link_init;

  // SLOT STAGE
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_last;
  logic         stage_load;
  logic         absorb;

  assign stage_load = ~stage_valid | absorb;
  assign pop = stage_load & ~credit_due & ~queue_empty;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_pending <= '0;
    end
    else if (leave_init) begin
      credit_pending <= 8'(credit_grant) + 8'(cmp_credit_count);
    end
    else if (stage_load & credit_due) begin
      credit_pending <= 8'(cmp_credit_count);
    end
    else begin
      credit_pending <= credit_pending + 8'(cmp_credit_count);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      in_message <= 1'b0;
    end
    else if (stage_load) begin
      stage_valid <= credit_due | ~queue_empty;
      if (pop) begin
        in_message <= ~queue[read_pointer[3:0]][128];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_load) begin
      if (credit_due) begin
        stage_data <= {100'd0, credit_pending, 16'd0, OPCODE_CREDIT};
        stage_last <= 1'b1;
      end
      else begin
        stage_data <= queue[read_pointer[3:0]][127:0];
        stage_last <= queue[read_pointer[3:0]][128];
      end
    end
  end

  // FLIT ACCUMULATOR
  logic [3:0][127:0] acc_slot;
  logic [2:0]        acc_count;
  logic [2:0]        base_count;
  logic              acc_open;   // a message in the flit continues in the next one
  logic [15:0]       acc_crc;
  logic [15:0]       crc_data_part;
  logic [15:0]       crc_state_part;
  logic              crc_restart;

  assign absorb = stage_valid & ((acc_count != 3'd4) | close);
  assign base_count = close ? 3'd0 : acc_count;
  assign crc_restart = close | (acc_count == 3'd0);

  spa_tx_crc16 #(.DATA_BYTES(16)) u_crc_slot (
    .crc_in  (16'd0),
    .data    (stage_data),
    .crc_out (crc_data_part)
  );

  spa_tx_crc16 #(.DATA_BYTES(16)) u_crc_shift (
    .crc_in  (acc_crc),
    .data    (128'd0),
    .crc_out (crc_state_part)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acc_count <= '0;
      acc_open <= 1'b0;
    end
    else if (absorb) begin
      acc_count <= base_count + 3'd1;
      acc_open <= ~stage_last;
    end
    else if (close) begin
      acc_count <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (absorb) begin
      acc_slot[base_count[1:0]] <= stage_data;
      acc_crc <= crc_data_part ^ (crc_state_part & {16{~crc_restart}});
    end
  end

  // FLIT OUT
  // An EMPTY slot may only follow the end of a message, so a flit with an
  // open message goes out only when full.
  logic [15:0] crc_pad2;
  logic [15:0] crc_pad3;

  assign flit_ready = (acc_count != 3'd0) & ((acc_count == 3'd4) | ~acc_open);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      flit_slots[128 * slot +: 128] = acc_slot[slot] & {128{acc_count > 3'(slot)}};
    end
  end

  spa_tx_crc16 #(.DATA_BYTES(32)) u_crc_pad2 (
    .crc_in  (acc_crc),
    .data    (256'd0),
    .crc_out (crc_pad2)
  );

  spa_tx_crc16 #(.DATA_BYTES(48)) u_crc_pad3 (
    .crc_in  (acc_crc),
    .data    (384'd0),
    .crc_out (crc_pad3)
  );

  always_comb begin
    case (acc_count)
      3'd1:    flit_crc = crc_pad3;
      3'd2:    flit_crc = crc_pad2;
      3'd3:    flit_crc = crc_state_part;
      default: flit_crc = acc_crc;
    endcase
  end

endmodule
