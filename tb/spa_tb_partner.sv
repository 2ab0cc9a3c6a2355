`timescale 1ns/1ps

package spa_tb_partner_pkg;

  import spa_tb_pkg::*;
  import spa_tb_lane_pkg::*;
  import spa_ref_pkg::*;

  // FORCED FLITS
  localparam int FORCE_NONE = 0;
  localparam int FORCE_CRC = 1;                      // a NULL flit with a bad CRC
  localparam int FORCE_RETRY = 2;
  localparam int FORCE_BAD_RETRY = 3;                // a RETRY flit with a bad CRC

  // A request held by the expander until it completes.
  class spa_tb_held;
    int session;
    bit write;
    logic [7:0] tag;
    addr_t line;
    line_t data;
    real ready_ns;
  endclass

  // LINK PARTNER
  // The memory expander end of the link: lanes both ways, link layer, credits and memory.
  class spa_tb_partner extends spa_tb_word_source;

    spa_ref_model model;

    // SETTINGS
    int req_grant = 48;
    int rwd_grant = 48;
    int grant_parts[$];                              // grant split into CREDIT messages, REQ and RWD alike
    int grant_per_flit = 1;                          // of those messages
    int grant_slot = 0;                              // slot of the first message in its flit
    real latency_min_ns = 100.0;
    real latency_max_ns = 300.0;
    bit reverse_hazards = 0;
    int burst_size = 0;                              // completions held back and sent together
    real credit_delay_min_ns = 5.0;
    real credit_delay_max_ns = 40.0;
    int crc_error_per_mille = 0;                     // flits sent to the block
    int lost_per_mille = 0;
    int last_data_error_per_mille = 0;               // flit holding the last data slot of a MEM_DATA
    int rx_error_per_mille = 0;                      // flits from the block taken as corrupt
    int skp_extra_per_mille = 0;
    bit skp_level = 0;                               // extra SKP blocks only to bring lanes level
    bit record_arrivals = 0;
    bit slow_line_enabled = 0;                       // one line answered after a long delay
    addr_t slow_line;
    real slow_latency_ns = 1500.0;
    bit hold_new = 0;                                // requests taken now wait for release_held()
    bit hold_credits = 0;                            // REQ and RWD returns wait for release_credits()
    int tracker_entries = 32;                        // link tags run from 0 to this less one
    bit ack_hold = 0;                                // flits to the block repeat held_ack
    int held_ack;
    real init_ignore_until_ns = -1.0;                // INIT flits from the block are ignored until then
    int forced[$];                                   // kinds of the next flits to the block, ahead of all else
    bit placed_crc[longint];                         // flit index to the block: a NULL flit with a bad CRC, counted if 1
    bit placed_retry[longint];                       // flit index to the block: a RETRY naming ack_out()

    // LANES
    spa_tb_lane_encoder encoder[LANES];
    spa_tb_lane_decoder decoder[LANES];
    flit_t sent[512];
    longint generated;
    int skp_plan[64][LANES];
    int skp_planned;
    int skp_extra[LANES];

    // TRANSMIT LINK STATE
    bit in_init;
    int tx_seq;
    flit_t replay[128];
    int replay_oldest;
    int replay_count;
    bit replaying;
    int replay_next;
    real progress_ns;
    slot_t slot_queue[$];
    bit slot_queue_last_data[$];
    bit grant_due;
    int grant_open;                                  // flits of a split grant not yet acknowledged
    real grant_acknowledged_ns;
    real credit_due_ns[$];
    bit credit_due_rwd[$];
    spa_tb_held held[$];
    int burst_left;

    // RECEIVE LINK STATE
    bit synced;
    bit synced_once;
    logic [1087:0] accumulator;
    int accumulated;
    int rx_expected;
    bit retry_owed;
    bit retry_armed;
    real retry_sent_ns;
    int write_data_left;
    logic [7:0] write_tag;
    addr_t write_line;
    line_t write_data;
    int block_req_credits;
    int block_rwd_credits;
    int cmp_credits;
    int cmp_grant;
    bit cmp_grant_seen;
    int session;
    int schedule_errors_seen;
    int lock_losses_seen;
    real strict_resume_ns;
    bit strict;

    // EXPANDER MEMORY AND RECORDS
    line_t memory[addr_t];
    real init_exit_ns;
    real first_request_ns;
    int requests_taken;
    int completions_sent;
    int retries_sent;
    int retries_received;
    int bad_flits;
    int bursts;
    int late_completions;                            // completions of requests from before an INIT
    int last_data_errors;
    int flits_sent;                                  // new PROTOCOL flits to the block
    int flits_acknowledged;
    int flits_seen;                                  // PROTOCOL flits on the block's lanes, replays included
    int flits_taken;                                 // taken in sequence with a good CRC
    int timer_replays;
    int crc_injected;                                // flits to the block sent with a bad CRC
    int retries_forced;
    int block_replays;                               // replays seen on the block's lanes
    int block_timer_replays;                         // of them, replays with no RETRY sent just before
    real block_timer_ns[$];
    real last_retry_ns;
    int ack_stalls;
    real ack_wait_max_ns;
    bit seq_valid;
    int seq_last;
    int seq_max;
    bit seen_valid[128];
    real seen_ns[128];
    int reads_together;                              // reads that found an older read of their line here
    int full_count;                                  // times every link tag came to be in use here
    bit full;
    real arrival_ns[$];                              // end of the flit on the lanes
    real row_ns;

    function new(spa_ref_model model, int skew_bits[LANES]);
      this.model = model;
      for (int lane = 0; lane < LANES; lane++) begin
        encoder[lane] = new(lane, this, skew_bits[lane]);
        decoder[lane] = new(lane);
        skp_extra[lane] = 0;
      end
      generated = 0;
      skp_planned = 0;
      in_init = 1;
      session = 0;
      synced = 0;
      synced_once = 0;
      accumulated = 0;
      strict = 1;
      strict_resume_ns = 0;
      schedule_errors_seen = 0;
      lock_losses_seen = 0;
      cmp_grant = 0;
      cmp_grant_seen = 0;
      first_request_ns = -1.0;
      last_retry_ns = -1.0e30;
      ack_wait_max_ns = 0.0;
      clear_link();
    endfunction

    function void clear_link();
      tx_seq = 0;
      replay_oldest = 0;
      replay_count = 0;
      replaying = 0;
      progress_ns = now_ns;
      slot_queue.delete();
      slot_queue_last_data.delete();
      grant_due = 0;
      grant_open = 0;
      grant_acknowledged_ns = -1.0;
      credit_due_ns.delete();
      credit_due_rwd.delete();
      rx_expected = 0;
      retry_owed = 0;
      retry_armed = 0;
      write_data_left = 0;
      block_req_credits = 0;
      block_rwd_credits = 0;
      cmp_credits = 0;
      burst_left = 0;
      seq_valid = 0;
      for (int s = 0; s < 128; s++)
        seen_valid[s] = 0;
    endfunction

    function bit strict_active();
      return strict && synced_once && now_ns >= strict_resume_ns;
    endfunction

    function int outstanding();
      return held.size();
    endfunction

    // SCHEDULE PLAN
    // Extra SKP blocks go only to lanes that have had the fewest, so no lane ever runs more
    // than one block ahead of another.
    function void plan_schedule();
      int fewest = skp_extra[0];
      int most = skp_extra[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (skp_extra[lane] < fewest)
          fewest = skp_extra[lane];
        if (skp_extra[lane] > most)
          most = skp_extra[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int extra = 0;
        if (skp_level)
          extra = (skp_extra[lane] < most) ? 1 : 0;
        else if (skp_extra[lane] == fewest)
          extra = rng_per_mille(skp_extra_per_mille) ? 1 : 0;
        skp_plan[skp_planned % 64][lane] = 1 + extra;
        skp_extra[lane] += extra;
      end
      skp_planned++;
    endfunction

    virtual function int skp_blocks(int lane, int schedule);
      while (skp_planned <= schedule)
        plan_schedule();
      return skp_plan[schedule % 64][lane];
    endfunction

    // FLIT STREAM TO THE BLOCK
    virtual function logic [31:0] data_word(int lane, int schedule, int word);
      logic [31:0] value;
      int first = 32 * word + 4 * lane;
      for (int b = 0; b < 4; b++) begin
        int n = first + b;
        flit_t flit = flit_at(longint'(schedule) * FLITS_PER_SCHEDULE + n / FLIT_BYTES);
        value[8*b +: 8] = flit[8*(n % FLIT_BYTES) +: 8];
      end
      return value;
    endfunction

    function flit_t flit_at(longint index);
      while (generated <= index) begin
        if (placed_crc.exists(generated)) begin
          sent[generated % 512] = corrupt(flit_seal(flit_make(FLIT_NULL, 7'd0, 7'(ack_out()))), placed_crc[generated]);
          placed_crc.delete(generated);
        end else if (placed_retry.exists(generated)) begin
          sent[generated % 512] = held_retry_flit();
          placed_retry.delete(generated);
        end else begin
          sent[generated % 512] = next_flit();
        end
        generated++;
      end
      if (index + 512 <= generated)
        fail($sformatf("partner lanes drifted %0d flits apart", generated - index));
      return sent[index % 512];
    endfunction

    // Every flit sent with a bad CRC reaches the block, so each one is an event for LINK_ERRORS,
    // unless the test places it where the receive path drops it.
    function flit_t corrupt(flit_t flit, bit counted = 1);
      int bit_index = rng_below(544);
      flit[bit_index] = ~flit[bit_index];
      crc_injected++;
      if (counted)
        model.link.crc_failure(now_ns);
      return flit;
    endfunction

    function int ack_out();
      return ack_hold ? held_ack : rx_expected;
    endfunction

    function void hold_ack();
      held_ack = ack_out();
      ack_hold = 1;
    endfunction

    function flit_t retry_flit();
      last_retry_ns = now_ns;
      model.link.retry(now_ns);
      return flit_seal(flit_make(FLIT_RETRY, 7'(rx_expected), 7'(ack_out())));
    endfunction

    // While acknowledges are withheld the partner acts as a receiver that still expects the held
    // number, so the RETRY names it: the oldest flit that the block keeps.
    function flit_t held_retry_flit();
      last_retry_ns = now_ns;
      retries_forced++;
      model.link.retry(now_ns);
      return flit_seal(flit_make(FLIT_RETRY, 7'(ack_out()), 7'(ack_out())));
    endfunction

    function flit_t next_flit();
      flit_t flit;
      bit last_data = 0;
      bit last_data_hit = 0;
      if (in_init)
        return flit_seal(flit_make(FLIT_INIT, 7'd0, 7'(ack_out())));

      if (forced.size() > 0) begin
        case (forced.pop_front())
          FORCE_CRC: return corrupt(flit_seal(flit_make(FLIT_NULL, 7'd0, 7'(ack_out()))));
          FORCE_RETRY: begin
            retries_forced++;
            return retry_flit();
          end
          FORCE_BAD_RETRY: return corrupt(flit_seal(flit_make(FLIT_RETRY, 7'(rx_expected), 7'(ack_out()))));
          default: ;
        endcase
      end
      if (now_ns < init_ignore_until_ns)
        return flit_seal(flit_make(FLIT_NULL, 7'd0, 7'(ack_out())));

      if (replay_count > 0 && !replaying && now_ns - progress_ns > 1024.0 * core_period_ns) begin
        timer_replays++;
        replaying = 1;
        replay_next = replay_oldest;
        progress_ns = now_ns;
      end

      if (retry_owed) begin
        retry_owed = 0;
        retry_armed = 1;
        retry_sent_ns = now_ns;
        retries_sent++;
        return retry_flit();
      end

      if (replaying) begin
        flit = replay[replay_next];
        flit[15:9] = 7'(ack_out());
        replay_next = (replay_next + 1) % 128;
        if (replay_next == tx_seq)
          replaying = 0;
        flit = flit_seal(flit);
        if (rng_per_mille(crc_error_per_mille))
          flit = corrupt(flit);
        return flit;
      end

      if (replay_count < 127 && content_due()) begin
        flit = flit_make(FLIT_PROTOCOL, 7'(tx_seq), 7'(ack_out()));
        for (int s = 0; s < 4; s++) begin
          bit slot_last;
          flit[16 + 128*s +: 128] = next_slot(slot_last);
          last_data |= slot_last;
        end
        replay[tx_seq] = flit;
        flits_sent++;
        if (replay_count == 0)
          progress_ns = now_ns;
        replay_count++;
        tx_seq = (tx_seq + 1) % 128;
        flit = flit_seal(flit);
        if (rng_per_mille(lost_per_mille))
          return flit_seal(flit_make(FLIT_NULL, 7'd0, 7'(ack_out())));
        if (last_data)
          last_data_hit = rng_per_mille(last_data_error_per_mille);
        if (last_data_hit) begin
          last_data_errors++;
          flit = corrupt(flit);
        end else if (rng_per_mille(crc_error_per_mille)) begin
          flit = corrupt(flit);
        end
        return flit;
      end

      return flit_seal(flit_make(FLIT_NULL, 7'd0, 7'(ack_out())));
    endfunction

    // MESSAGES TO THE BLOCK
    function int credits_due(bit rwd);
      int count = 0;
      foreach (credit_due_ns[k])
        if (credit_due_ns[k] <= now_ns && credit_due_rwd[k] == rwd)
          count++;
      return count;
    endfunction

    function int ready_completion();
      int count = held.size();
      int start;
      if (cmp_credits == 0 || count == 0)
        return -1;
      for (int k = 0; k < count; k++)
        if (held[k].session != session && held[k].ready_ns <= now_ns)
          return k;
      if (burst_size > 0 && burst_left == 0) begin
        int ready = 0;
        real oldest = now_ns;
        foreach (held[k])
          if (held[k].ready_ns <= now_ns) begin
            ready++;
            if (held[k].ready_ns < oldest)
              oldest = held[k].ready_ns;
          end
        if (ready >= burst_size && cmp_credits >= burst_size) begin
          burst_left = burst_size;
          bursts++;
        end else if (ready > 0 && now_ns - oldest > 400.0) begin
          burst_left = burst_size;
        end else
          return -1;
      end
      start = rng_below(count);
      for (int k = 0; k < count; k++) begin
        int index = (start + k) % count;
        if (held[index].ready_ns <= now_ns)
          return index;
      end
      return -1;
    endfunction

    virtual function bit content_due();
      return slot_queue.size() > 0 || grant_due || credits_due(0) > 0 || credits_due(1) > 0
             || ready_completion() >= 0;
    endfunction

    virtual function slot_t next_slot(output bit last_data);
      int req;
      int rwd;
      int index;
      last_data = 0;
      if (slot_queue.size() > 0) begin
        last_data = slot_queue_last_data.pop_front();
        return slot_queue.pop_front();
      end

      if (grant_due) begin
        grant_due = 0;
        block_req_credits += req_grant;
        block_rwd_credits += rwd_grant;
        return msg_credit(req_grant, rwd_grant, 0);
      end

      req = credits_due(0);
      rwd = credits_due(1);
      if (req > 0 || rwd > 0) begin
        if (req > 255)
          req = 255;
        if (rwd > 255)
          rwd = 255;
        for (int k = credit_due_ns.size() - 1; k >= 0; k--)
          if (credit_due_ns[k] <= now_ns) begin
            if (credit_due_rwd[k] && rwd > 0) begin
              credit_due_ns.delete(k);
              credit_due_rwd.delete(k);
            end else if (!credit_due_rwd[k] && req > 0) begin
              credit_due_ns.delete(k);
              credit_due_rwd.delete(k);
            end
          end
        block_req_credits += req;
        block_rwd_credits += rwd;
        return msg_credit(req, rwd, 0);
      end

      index = ready_completion();
      if (index >= 0)
        return complete(index);

      return '0;
    endfunction

    // Takes a held request off and gives its CMP or MEM_DATA header; the data slots of a
    // MEM_DATA go to the slot queue.
    function slot_t complete(int index);
      spa_tb_held request = held[index];
      held.delete(index);
      if (request.session == session) begin
        full = 0;
        model.done_at_expander(request.line, request.write);
      end
      cmp_credits--;
      completions_sent++;
      if (request.session != session)
        late_completions++;
      if (burst_left > 0)
        burst_left--;
      if (request.write) begin
        memory[request.line] = request.data;
        return msg_request(MSG_CMP, request.tag, '0);
      end else begin
        line_t data;
        if (memory.exists(request.line))
          data = memory[request.line];
        else
          data = line_pattern(request.line);
        for (int j = 0; j < 4; j++) begin
          slot_queue.push_back(data[128*j +: 128]);
          slot_queue_last_data.push_back(j == 3);
        end
        return msg_request(MSG_MEM_DATA, request.tag, '0);
      end
    endfunction

    // DIRECTED SLOTS
    function void queue_slot(slot_t slot);
      slot_queue.push_back(slot);
      slot_queue_last_data.push_back(0);
    endfunction

    // Completes the held writes to these lines in this order, with one or two CMPs a flit.
    function void complete_writes(addr_t lines[$]);
      int in_flit = 0;
      int per_flit = rng_range(1, 2);
      foreach (lines[n]) begin
        int index = -1;
        foreach (held[k])
          if (index < 0 && held[k].line == lines[n] && held[k].write)
            index = k;
        if (index < 0 || cmp_credits == 0) begin
          fail($sformatf("partner: no held write to line %h, or no CMP credit, for a directed completion", lines[n]));
          return;
        end
        queue_slot(complete(index));
        in_flit++;
        if (in_flit == per_flit) begin
          for (int pad = per_flit; pad < 4; pad++)
            queue_slot('0);
          in_flit = 0;
          per_flit = rng_range(1, 2);
        end
      end
    endfunction

    function void release_held();
      foreach (held[k])
        if (held[k].ready_ns > now_ns)
          held[k].ready_ns = now_ns;
    endfunction

    function void release_credits();
      hold_credits = 0;
      foreach (credit_due_ns[k])
        if (credit_due_ns[k] > now_ns)
          credit_due_ns[k] = now_ns;
    endfunction

    // SPLIT GRANT
    // The messages go out ahead of all else, grant_per_flit of them in each flit from grant_slot on,
    // the other slots EMPTY.
    function void queue_grant();
      int flits = (grant_parts.size() + grant_per_flit - 1) / grant_per_flit;
      for (int f = 0; f < flits; f++) begin
        slot_t slots[4] = '{default: '0};
        for (int m = 0; m < grant_per_flit && f * grant_per_flit + m < grant_parts.size(); m++) begin
          int part = grant_parts[f * grant_per_flit + m];
          slots[grant_slot + m] = msg_credit(part, part, 0);
          block_req_credits += part;
          block_rwd_credits += part;
        end
        foreach (slots[s])
          queue_slot(slots[s]);
      end
      grant_open = flits;
    endfunction

    // LANES FROM THE BLOCK
    function void take_lane_words(logic [LANES-1:0][31:0] words);
      for (int lane = 0; lane < LANES; lane++)
        decoder[lane].push(words[lane]);
      lanes_updated();
    endfunction

    function void lanes_updated();
      bit all_locked = 1;
      int schedule_errors = 0;
      int lock_losses = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        all_locked &= decoder[lane].locked;
        schedule_errors += decoder[lane].schedule_errors;
        lock_losses += decoder[lane].lock_losses;
      end
      if (strict_active() && (schedule_errors != schedule_errors_seen || lock_losses != lock_losses_seen)) begin
        string detail = "";
        for (int lane = 0; lane < LANES; lane++)
          if (decoder[lane].last_error != "")
            detail = decoder[lane].last_error;
        fail($sformatf("the block's transmit lanes broke the EIEOS, SKP, 17 data block schedule or lost lock (%s)",
                       detail));
      end
      schedule_errors_seen = schedule_errors;
      lock_losses_seen = lock_losses;

      if (!all_locked) begin
        if (synced)
          note("partner: receive lanes out of sync");
        synced = 0;
        for (int lane = 0; lane < LANES; lane++)
          decoder[lane].flush();
        return;
      end
      assemble();
    endfunction

    // Lanes are aligned on their SKP markers. Markers that arrived more than 40 ns apart belong
    // to different schedules, so the older one is dropped.
    function void assemble();
      forever begin
        bit any_marker = 0;
        bit all_marker = 1;
        int oldest = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (decoder[lane].out_word.size() == 0)
            return;
          any_marker |= decoder[lane].out_marker[0];
          all_marker &= decoder[lane].out_marker[0];
          if (decoder[lane].out_ns[0] < decoder[oldest].out_ns[0])
            oldest = lane;
        end
        if (any_marker && !all_marker) begin
          if (synced && strict_active())
            fail("the block's transmit lanes are skewed against one another");
          for (int lane = 0; lane < LANES; lane++)
            if (!decoder[lane].out_marker[0])
              decoder[lane].pop();
          continue;
        end
        if (all_marker) begin
          bit spread = 0;
          for (int lane = 0; lane < LANES; lane++)
            if (decoder[lane].out_ns[0] - decoder[oldest].out_ns[0] > 40.0)
              spread = 1;
          if (spread) begin
            decoder[oldest].pop();
            continue;
          end
          if (!synced) begin
            if (synced_once && !in_init)
              request_retry(1);
            synced = 1;
            synced_once = 1;
          end
          accumulated = 0;
        end
        if (!synced) begin
          for (int lane = 0; lane < LANES; lane++)
            decoder[lane].pop();
          continue;
        end
        row_ns = decoder[0].out_ns[0];
        for (int lane = 0; lane < LANES; lane++) begin
          accumulator[8*accumulated + 32*lane +: 32] = decoder[lane].out_word[0];
          decoder[lane].pop();
        end
        accumulated += 32;
        while (accumulated >= FLIT_BYTES) begin
          flit_t flit = accumulator[543:0];
          accumulator >>= 544;
          accumulated -= FLIT_BYTES;
          take_flit(flit);
        end
      end
    endfunction

    // LINK LAYER FROM THE BLOCK
    function void request_retry(bit force_retry);
      if (!force_retry && retry_armed && now_ns - retry_sent_ns < 256.0 * core_period_ns)
        return;
      retry_owed = 1;
    endfunction

    virtual function void on_init();
      if (!in_init) begin
        note($sformatf("partner: INIT from the block, %0d requests kept from the old session", held.size()));
        session++;
      end
      in_init = 1;
      clear_link();
      cmp_grant_seen = 0;
      cmp_grant = 0;
      model.link.partner_init();
    endfunction

    // REPLAYS OF THE BLOCK
    // A PROTOCOL flit that is neither the next one nor new starts a replay. With no RETRY sent in
    // the 400 ns before, the block's own timer started it.
    function void follow_sequence(int seq);
      int ahead = (seq - seq_max) & 127;
      if (!seen_valid[seq] && ((seq - rx_expected) & 127) < 64) begin
        seen_valid[seq] = 1;
        seen_ns[seq] = now_ns;
      end
      if (!seq_valid) begin
        seq_valid = 1;
        seq_max = seq;
      end else if (seq != ((seq_last + 1) & 127) && (ahead == 0 || ahead >= 64)) begin
        block_replays++;
        if (now_ns - last_retry_ns > 400.0) begin
          block_timer_replays++;
          block_timer_ns.push_back(now_ns);
          model.link.timer_replay(now_ns);
        end
      end else if (ahead != 0 && ahead < 64) begin
        seq_max = seq;
      end
      seq_last = seq;
    endfunction

    // The block's timer cannot expire while every flit is acknowledged within 400 ns of reaching
    // the partner, because the lanes add well under 350 ns both ways. A longer wait may hide an
    // expiry next to a RETRY, so it adds a replay that may or may not be counted.
    function void acknowledged(int seq);
      real waited_ns;
      if (!seen_valid[seq])
        return;
      seen_valid[seq] = 0;
      if (ack_hold)
        return;
      waited_ns = now_ns - seen_ns[seq];
      if (waited_ns > ack_wait_max_ns)
        ack_wait_max_ns = waited_ns;
      if (waited_ns > 400.0) begin
        ack_stalls++;
        model.link.possible_replay(seen_ns[seq] + 300.0, now_ns + 100.0);
      end
    endfunction

    function void take_ack(int ack);
      int freed = (ack - replay_oldest) & 127;
      if (freed == 0 || freed > replay_count)
        return;
      if (grant_open > 0) begin
        grant_open = (freed < grant_open) ? grant_open - freed : 0;
        if (grant_open == 0)
          grant_acknowledged_ns = now_ns;
      end
      if (replaying && ((replay_next - replay_oldest) & 127) < freed)
        replay_next = ack;
      replay_oldest = ack;
      replay_count -= freed;
      flits_acknowledged += freed;
      progress_ns = now_ns;
      if (replay_count == 0)
        replaying = 0;
    endfunction

    virtual function void take_flit(flit_t flit);
      logic [1:0] kind = flit[1:0];
      int seq = flit[8:2];
      int ack = flit[15:9];
      bit good = flit_crc_good(flit);
      bit injected = 0;
      if (good && kind == FLIT_PROTOCOL)
        follow_sequence(seq);
      if (good && kind == FLIT_PROTOCOL) begin
        if (rng_per_mille(rx_error_per_mille)) begin
          good = 0;
          injected = 1;
        end
      end
      if (!good) begin
        bad_flits++;
        if (!injected && strict_active())
          fail("flit from the block with a bad CRC");
        if (!in_init)
          request_retry(0);
        return;
      end

      if (kind == FLIT_INIT) begin
        if (now_ns >= init_ignore_until_ns)
          on_init();
        return;
      end
      if (in_init) begin
        in_init = 0;
        if (grant_parts.size() > 0)
          queue_grant();
        else
          grant_due = 1;
        init_exit_ns = now_ns;
        first_request_ns = -1.0;
        model.link.link_up(now_ns);
        note("partner: link up");
      end

      take_ack(ack);
      if (kind == FLIT_RETRY) begin
        int from = (seq - replay_oldest) & 127;
        retries_received++;
        if (from < replay_count) begin
          replaying = 1;
          replay_next = seq;
          progress_ns = now_ns;
        end
      end else if (kind == FLIT_PROTOCOL) begin
        int distance = (seq - rx_expected) & 127;
        flits_seen++;
        if (distance == 0) begin
          acknowledged(seq);
          flits_taken++;
          rx_expected = (rx_expected + 1) % 128;
          retry_armed = 0;
          for (int s = 0; s < 4; s++)
            take_slot(flit_slot(flit, s));
        end else if (distance < 64) begin
          if (strict_active() && rx_error_per_mille == 0)
            fail($sformatf("PROTOCOL flit %0d from the block, expected %0d", seq, rx_expected));
          request_retry(0);
        end
      end
      if (kind != FLIT_PROTOCOL && (flit[527:16] != 0 || (kind == FLIT_NULL && seq != 0)))
        fail("NULL or RETRY flit from the block with fields set that must be zero");
    endfunction

    // MESSAGES FROM THE BLOCK
    virtual function void take_slot(slot_t slot);
      if (write_data_left > 0) begin
        write_data[128*(4 - write_data_left) +: 128] = slot;
        write_data_left--;
        if (write_data_left == 0)
          accept_request(1, write_tag, write_line, write_data);
        return;
      end
      case (slot[3:0])
        MSG_EMPTY: begin
          if (slot != 0)
            fail($sformatf("EMPTY slot from the block with bits set: %h", slot));
        end
        MSG_MEM_RD: begin
          if (slot[127:58] != 0)
            fail("MEM_RD from the block with reserved bits set");
          if (block_req_credits == 0)
            fail("MEM_RD from the block without a REQ credit");
          else
            block_req_credits--;
          take_credit_later(0);
          accept_request(0, slot[11:4], slot[57:12], '0);
        end
        MSG_MEM_WR: begin
          if (slot[127:58] != 0)
            fail("MEM_WR from the block with reserved bits set");
          if (block_rwd_credits == 0)
            fail("MEM_WR from the block without an RWD credit");
          else
            block_rwd_credits--;
          take_credit_later(1);
          write_tag = slot[11:4];
          write_line = slot[57:12];
          write_data_left = 4;
        end
        MSG_CREDIT: begin
          if (slot[19:4] != 0 || slot[127:28] != 0)
            fail($sformatf("CREDIT from the block with other fields set: %h", slot));
          cmp_credits += slot[27:20];
          if (!cmp_grant_seen) begin
            cmp_grant_seen = 1;
            cmp_grant = slot[27:20];
            note($sformatf("partner: the block grants %0d completion credits", cmp_grant));
          end else if (cmp_credits > cmp_grant) begin
            fail($sformatf("the block returned completion credits beyond its grant of %0d", cmp_grant));
          end
        end
        default:
          fail($sformatf("slot from the block with opcode %0d", slot[3:0]));
      endcase
    endfunction

    function void take_credit_later(bit rwd);
      credit_due_ns.push_back(hold_credits ? 1.0e30 : now_ns + rng_real(credit_delay_min_ns, credit_delay_max_ns));
      credit_due_rwd.push_back(rwd);
    endfunction

    function void accept_request(bit write, logic [7:0] tag, addr_t line, line_t data);
      spa_tb_held request;
      real ready_ns = now_ns + rng_real(latency_min_ns, latency_max_ns);
      int in_use = 1;
      bit read_together = 0;
      requests_taken++;
      if (first_request_ns < 0)
        first_request_ns = now_ns;
      if (record_arrivals)
        arrival_ns.push_back(row_ns);
      if (tag >= tracker_entries)
        fail($sformatf("link tag %0d beyond a tracker of %0d entries", tag, tracker_entries));
      if (!write)
        model.read_at_expander(line);
      foreach (held[k]) begin
        if (held[k].session != session)
          continue;
        in_use++;
        if (!write && !held[k].write && held[k].line == line)
          read_together = 1;
        if (held[k].tag == tag)
          fail($sformatf("link tag %0d issued again while in use", tag));
        if (held[k].line == line && (write || held[k].write))
          fail($sformatf("%s to line %h issued while an older %s to it is outstanding",
                         write ? "MEM_WR" : "MEM_RD", line, held[k].write ? "MEM_WR" : "MEM_RD"));
        if (reverse_hazards && held[k].line == line && held[k].ready_ns - 10.0 < ready_ns)
          ready_ns = held[k].ready_ns - 10.0;
      end
      reads_together += read_together;
      if (slow_line_enabled && line == slow_line)
        ready_ns = now_ns + slow_latency_ns;
      if (ready_ns < now_ns + 20.0)
        ready_ns = now_ns + 20.0;
      if (hold_new)
        ready_ns = 1.0e30;
      if (write)
        model.link_write(line, data);
      request = new();
      request.session = session;
      request.write = write;
      request.tag = tag;
      request.line = line;
      request.data = data;
      request.ready_ns = ready_ns;
      held.push_back(request);
      if (in_use >= tracker_entries && !full)
        full_count++;
      full = in_use >= tracker_entries;
    endfunction

  endclass

endpackage
