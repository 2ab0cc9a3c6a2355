// Slot decode of taken flits, completion credit check and response data writes.
module spa_response_decode (
  input  logic         clk,
  input  logic         rst,

  input  logic         flit_valid,
  input  logic [511:0] flit_slots,
  input  logic         quiet,
  input  logic         link_init,
  input  logic [4:0]   cfg_cmp_credits,
  input  logic [2:0]   credits_returned,   // CMP credits sent back this cycle

  output logic         mem_lookup_valid,
  output logic [7:0]   mem_lookup_tag,
  input  logic         mem_result_valid,
  input  logic [7:0]   mem_result_host_tag,
  input  logic         mem_result_is_write,
  input  logic         mem_result_killed,
  output logic         mem_retire,

  output logic         push_a_valid,
  output logic         push_a_read,
  output logic [7:0]   push_a_tag,
  output logic         push_b_valid,
  output logic [7:0]   push_b_tag,

  output logic [3:0]   link_write,
  output logic [3:0]   link_busy,
  output logic [7:0]   link_addr,
  output logic [511:0] link_data,

  output logic         credit_valid,
  output logic [8:0]   credit_req,
  output logic [8:0]   credit_rwd,

  output logic [2:0]   credit_return_count,
  output logic         error,
  output logic         idle
);

  localparam logic [3:0] OPCODE_EMPTY    = 4'd0;
  localparam logic [3:0] OPCODE_CMP      = 4'd3;
  localparam logic [3:0] OPCODE_MEM_DATA = 4'd4;
  localparam logic [3:0] OPCODE_CREDIT   = 4'd5;

  // SLOT ROLES OF THE INCOMING FLIT
  logic [2:0] remaining;             // data slots still due from the last MEM_DATA
  logic [2:0] remaining_next;
  logic [3:0] is_cmp;
  logic [3:0] is_mem;
  logic [3:0] is_credit;
  logic [3:0] is_bad;
  logic [3:0] pair_carried;          // data slot j of a message begun in an earlier flit
  logic [3:0] pair_new;              // data slot j of the MEM_DATA in this flit
  logic [3:0][1:0] pair_position;

  always_comb begin
    logic [2:0] due;
    logic       owner_new;
    logic [1:0] index;
    due = remaining;
    owner_new = 1'b0;
    index = 2'd0;
    is_cmp = '0;
    is_mem = '0;
    is_credit = '0;
    is_bad = '0;
    pair_carried = '0;
    pair_new = '0;
    pair_position = '0;
    for (int p = 0; p < 4; p++) begin
      if (due != 3'd0) begin
        index = 2'(3'd4 - due);
        pair_carried[index] = !owner_new;
        pair_new[index] = owner_new;
        pair_position[index] = 2'(p);
        due = due - 3'd1;
      end
      else begin
        case (flit_slots[128*p +: 4])
          OPCODE_EMPTY: begin
          end
          OPCODE_CMP: begin
            is_cmp[p] = 1'b1;
          end
          OPCODE_MEM_DATA: begin
            is_mem[p] = 1'b1;
            due = 3'd4;
            owner_new = 1'b1;
          end
          OPCODE_CREDIT: begin
            is_credit[p] = 1'b1;
          end
          default: begin
            is_bad[p] = 1'b1;
          end
        endcase
      end
    end
    remaining_next = due;
  end

  // MEM_DATA lookup starts with the flit
  always_comb begin
    mem_lookup_tag = '0;
    for (int p = 0; p < 4; p++) begin
      mem_lookup_tag = mem_lookup_tag | ({8{is_mem[p]}} & flit_slots[128*p+4 +: 8]);
    end
  end

  assign mem_lookup_valid = flit_valid && (is_mem != 4'd0) && !quiet && !link_init;

  // FLIT REGISTER
  // A flit is handled in two stages: C (the cycle after it arrives) and W (the next one).
  // Flits come at most every other cycle, so C and W of different flits never meet and the
  // registers below hold until W is over.
  logic         stage_c;
  logic         stage_w;
  logic [511:0] slots;
  logic [3:0]   cmp_slot;
  logic [3:0]   mem_slot;
  logic [3:0]   credit_slot;
  logic [3:0]   bad_slot;
  logic [3:0]   carried_pairs;
  logic [3:0]   new_pairs;
  logic [3:0][1:0] position;
  logic         flit_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_c <= 1'b0;
      stage_w <= 1'b0;
      remaining <= 3'd0;
    end
    else begin
      stage_c <= flit_valid;
      stage_w <= stage_c;
      if (flit_valid) begin
        remaining <= remaining_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(flit_valid && stage_c)) else $error("flits less than two cycles apart");
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      slots <= flit_slots;
      cmp_slot <= is_cmp;
      mem_slot <= is_mem;
      credit_slot <= is_credit;
      bad_slot <= is_bad;
      carried_pairs <= pair_carried;
      new_pairs <= pair_new;
      position <= pair_position;
      flit_quiet <= quiet || link_init;
    end
  end

  // COMPLETION CREDITS
  // Completions of a flit take the credits in slot order; one beyond the credits still
  // held by the partner is an error. A credit sent back this cycle cannot have been used yet.
  // The credits taken in stage C are subtracted in stage W, before the next flit's stage C.
  logic [4:0] available;
  logic [4:0] granted;
  logic [3:0] completion;
  logic [3:0] accepted;
  logic [2:0] accepted_count;
  logic [2:0] taken;

  assign granted = (cfg_cmp_credits == 5'd0 || cfg_cmp_credits > 5'd16) ? 5'd16 : cfg_cmp_credits;
  assign completion = cmp_slot | mem_slot;

  always_comb begin
    logic [2:0] earlier;
    earlier = 3'd0;
    accepted_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      accepted[p] = completion[p] && ({2'd0, earlier} < available);
      earlier = earlier + {2'd0, completion[p]};
      accepted_count = accepted_count + {2'd0, accepted[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_c) begin
      taken <= accepted_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= 5'd0;
    end
    else if (link_init) begin
      available <= granted;
    end
    else begin
      available <= available - (stage_w ? {2'd0, taken} : 5'd0) + {2'd0, credits_returned};
    end
  end

  // STAGE C
  // Completion checks, CMPs of slots 0 and 1, data of a message carried in, CREDIT of slots 0 and 1
  logic [7:0] message_tag;
  logic       message_ok;
  logic [1:0] late_cmp;              // accepted CMPs of slots 2 and 3
  logic       mem_credit;
  logic       c_return;
  logic       c_error;

  assign c_return = stage_c && flit_quiet;
  assign c_error = stage_c && ((bad_slot != 4'd0) || ((completion & ~accepted) != 4'd0));

  always_ff @(posedge clk) begin
    if (stage_c) begin
      late_cmp <= cmp_slot[3:2] & accepted[3:2] & {2{!flit_quiet}};
      mem_credit <= (mem_slot & accepted) != 4'd0;
    end
  end

  // STAGE W
  // MEM_DATA check and retire, data of that message in this flit, CMPs and CREDIT of slots 2 and 3
  logic mem_checked;
  logic mem_ok;

  assign mem_checked = stage_w && (mem_slot != 4'd0) && !flit_quiet;
  assign mem_ok = mem_credit && mem_result_valid && !mem_result_is_write && !mem_result_killed;
  assign mem_retire = mem_checked && mem_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_ok <= 1'b0;
    end
    else if (stage_w && mem_slot != 4'd0) begin
      message_ok <= mem_checked && mem_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_w && mem_slot != 4'd0) begin
      message_tag <= mem_result_host_tag;
    end
  end

  // BUFFER PUSHES
  // The fourth data slot of a line always lies in a later flit than its header, so a read
  // answer is pushed in stage C, in the cycle that writes its last data.
  logic rd_push;

  assign rd_push = stage_c && carried_pairs[3] && message_ok;

  always_comb begin
    push_a_valid = 1'b0;
    push_a_read = 1'b0;
    push_a_tag = slots[11:4];
    push_b_valid = 1'b0;
    push_b_tag = slots[139:132];
    if (stage_c) begin
      push_a_valid = (cmp_slot[0] && accepted[0] && !flit_quiet) || rd_push;
      push_a_read = !cmp_slot[0];
      push_a_tag = cmp_slot[0] ? slots[11:4] : message_tag;
      push_b_valid = cmp_slot[1] && accepted[1] && !flit_quiet;
    end
    else if (stage_w) begin
      push_a_valid = late_cmp[0];
      push_a_tag = slots[267:260];
      push_b_valid = late_cmp[1];
      push_b_tag = slots[395:388];
    end
  end

  // RESPONSE DATA WRITES
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      link_write[j] = (stage_c && carried_pairs[j] && message_ok) || (mem_checked && new_pairs[j] && mem_ok);
      link_busy[j] = (stage_c && carried_pairs[j]) || (stage_w && new_pairs[j]);
      link_data[128*j +: 128] = slots[128*position[j] +: 128];
    end
  end

  assign link_addr = stage_c ? message_tag : mem_result_host_tag;

  // CREDIT MESSAGES
  // Two messages of one flit can grant up to 510 credits of a class between them.
  logic [1:0] credit_pair;
  logic [7:0] req_first;
  logic [7:0] req_second;
  logic [7:0] rwd_first;
  logic [7:0] rwd_second;

  always_comb begin
    credit_pair = 2'b00;
    req_first = slots[11:4];
    req_second = slots[139:132];
    rwd_first = slots[19:12];
    rwd_second = slots[147:140];
    if (stage_c) begin
      credit_pair = credit_slot[1:0];
    end
    else if (stage_w) begin
      credit_pair = credit_slot[3:2];
      req_first = slots[267:260];
      req_second = slots[395:388];
      rwd_first = slots[275:268];
      rwd_second = slots[403:396];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
    end
    else begin
      credit_valid <= credit_pair != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    credit_req <= (credit_pair[0] ? {1'b0, req_first} : 9'd0) + (credit_pair[1] ? {1'b0, req_second} : 9'd0);
    credit_rwd <= (credit_pair[0] ? {1'b0, rwd_first} : 9'd0) + (credit_pair[1] ? {1'b0, rwd_second} : 9'd0);
  end

  // RETURNS AND ERRORS
  // A completion dropped in the quiet time gives its credit back at once. A MEM_DATA that
  // fails its lookup gives back the credit it took; one taken without a credit gives none.
  assign credit_return_count = (c_return ? accepted_count : 3'd0) + {2'd0, mem_checked && mem_credit && !mem_ok};
  assign error = c_error || (mem_checked && !mem_ok);
  assign idle = (remaining == 3'd0) && !stage_c && !stage_w;

endmodule
