`timescale 1ns/1ps

package spa_ref_pkg;

  import spa_tb_pkg::*;

  class spa_ref_request;
    logic [3:0] opcode;
    logic [7:0] tag;
    addr_t line;
    line_t data;
    line_t expect_values[$];                         // a read may return any of these
    line_t replaced[$];                                // what a write replaced
  endclass

  class spa_ref_answer;
    logic [7:0] tag;
    logic [3:0] status;
    logic [31:0] value;
    logic [31:0] mask;
    bit is_status;
    bit is_link_errors;
    real moved_ns;
  endclass

  // LINK ERROR COUNTS
  // An event is a corrupted flit or a replay start as the ports show it, with the window in which
  // the block's counter may take it. An event that is not certain may or may not be counted.
  class spa_ref_link_event;
    real earliest_ns;
    real latest_ns;
    bit certain;
    bit expiry;                                      // a timer replay that the partner saw
    bit unseen;                                      // a timer expiry that may have gone unseen
  endclass

  // The events of one session, from the fall of core_rst_n that cleared the counters.
  class spa_ref_link_epoch;
    real start_ns;
    real end_ns;
    spa_ref_link_event events[2][$];                 // 0: CRC failures, 1: replay starts
    real open_ns[2];                                 // from here on a half has no upper bound

    function new(real start_ns);
      this.start_ns = start_ns;
      end_ns = 1.0e30;
      open_ns[0] = 1.0e30;
      open_ns[1] = 1.0e30;
    endfunction

    function int count(int half, bit certain_only);
      int total = 0;
      foreach (events[half][k])
        if (events[half][k].certain || !certain_only)
          total++;
      return total;
    endfunction

    function int count_before(int half, real at_ns);
      int total = 0;
      foreach (events[half][k])
        total += events[half][k].certain && events[half][k].latest_ns <= at_ns;
      return total;
    endfunction

    // The count is exact when every event is certain and was counted before the read was taken.
    function bit settled(real taken_ns, real answered_ns);
      for (int half = 0; half < 2; half++) begin
        if (open_ns[half] <= answered_ns)
          return 0;
        foreach (events[half][k])
          if (!events[half][k].certain || events[half][k].latest_ns > taken_ns)
            return 0;
      end
      return 1;
    endfunction

    // A half can read value from time from_ns, when enough events may have been counted, until
    // until_ns, when one more must have been.
    function void window(int half, int value, output real from_ns, output real until_ns);
      real earliest[$];
      real latest[$];
      foreach (events[half][k]) begin
        earliest.push_back(events[half][k].earliest_ns);
        if (events[half][k].certain)
          latest.push_back(events[half][k].latest_ns);
      end
      earliest.sort();
      latest.sort();
      from_ns = (value == 0) ? -1.0e30 : (earliest.size() >= value) ? earliest[value - 1] : 1.0e30;
      if (open_ns[half] < from_ns)
        from_ns = open_ns[half];
      until_ns = (value < 16'hFFFF && latest.size() > value) ? latest[value] : 1.0e30;
    endfunction

    function bit holds(logic [31:0] value, real from_ns, real until_ns);
      real low = from_ns;
      real high = until_ns;
      for (int half = 0; half < 2; half++) begin
        real half_from;
        real half_until;
        window(half, int'(value[16*half +: 16]), half_from, half_until);
        if (half_from > low)
          low = half_from;
        if (half_until < high)
          high = half_until;
      end
      return low <= high;
    endfunction

    function string describe(real at_ns);
      string text = "";
      for (int half = 0; half < 2; half++) begin
        string name = "CRC";
        int done = 0;
        int started = 0;
        foreach (events[half][k]) begin
          done += events[half][k].certain && events[half][k].latest_ns <= at_ns;
          started += events[half][k].earliest_ns <= at_ns;
        end
        if (half == 1)
          name = ", replays";
        text = {text, $sformatf("%s %0d to %0d", name, done, started)};
        if (open_ns[half] <= at_ns)
          text = {text, " or more"};
      end
      return text;
    endfunction
  endclass

  class spa_ref_link_errors;

    localparam real SETTLE_NS = 60.0;                // flit sent until the counter must hold it
    localparam real TIMER_LEAD_NS = 200.0;           // replay start ahead of its first flit at the partner
    localparam real CLEAR_NS = 5.0;                  // core_rst_n falls until the counters are clear
    localparam real CLOSE_NS = 16.0;                 // core_rst_n falls until host_req takes no beat
    localparam real SYNC_NS = 400.0;                 // core_rst_n rises until the receive path is surely in sync

    spa_ref_link_epoch epochs[$];
    real sure_from_ns;
    real unsure_from_ns[$];
    real unsure_until_ns[$];
    bit retry_ignored;                               // the block is in link initialisation
    int reads_taken;
    int reads_checked;
    int reads_across_reset;
    int zero_after_reset;
    int near_carry[2][2];                            // reads with a half in 0x00F0 to 0x00FF, 0x0100 to 0x010F
    int last_epoch;
    logic [31:0] last_value;
    bit last_exact;
    logic [31:0] last_expected;
    logic [7:0] last_tag;                            // of the last read answered

    function new();
      spa_ref_link_epoch first = new(0.0);
      epochs.push_back(first);
      sure_from_ns = 1.0e30;
      retry_ignored = 1;
      last_epoch = -1;
    endfunction

    function spa_ref_link_epoch current();
      return epochs[epochs.size() - 1];
    endfunction

    function bit sure(real at_ns);
      if (at_ns < sure_from_ns)
        return 0;
      foreach (unsure_from_ns[k])
        if (at_ns >= unsure_from_ns[k] && at_ns <= unsure_until_ns[k])
          return 0;
      return 1;
    endfunction

    function void add(int half, real earliest_ns, real latest_ns, bit certain);
      spa_ref_link_event event_record = new();
      spa_ref_link_epoch epoch = current();
      event_record.earliest_ns = earliest_ns;
      event_record.latest_ns = latest_ns;
      event_record.certain = certain;
      epoch.events[half].push_back(event_record);
    endfunction

    // EVENTS FROM THE PARTNER
    function void crc_failure(real sent_ns);
      add(0, sent_ns, sent_ns + SETTLE_NS, sure(sent_ns));
    endfunction

    // A RETRY that reaches the block in link initialisation starts no replay.
    function void retry(real sent_ns);
      if (!retry_ignored)
        add(1, sent_ns, sent_ns + SETTLE_NS, sure(sent_ns));
    endfunction

    // The timer starts again at every replay, so two expiries are at least 1024 core cycles apart.
    // An unseen expiry within that span of a seen one cannot have happened.
    function bit ruled_out(spa_ref_link_event seen, real from_ns, real until_ns);
      real span_ns = 1024.0 * core_period_ns;
      return from_ns > seen.latest_ns - span_ns && until_ns < seen.earliest_ns + span_ns;
    endfunction

    function void timer_replay(real seen_ns);
      spa_ref_link_epoch epoch = current();
      spa_ref_link_event seen;
      add(1, seen_ns - TIMER_LEAD_NS, seen_ns + 10.0, 1);
      seen = epoch.events[1][epoch.events[1].size() - 1];
      seen.expiry = 1;
      for (int k = epoch.events[1].size() - 1; k >= 0; k--)
        if (epoch.events[1][k].unseen && ruled_out(seen, epoch.events[1][k].earliest_ns, epoch.events[1][k].latest_ns))
          epoch.events[1].delete(k);
    endfunction

    // An acknowledge held up long enough for the block's timer to expire unseen.
    function void possible_replay(real from_ns, real until_ns);
      spa_ref_link_epoch epoch = current();
      foreach (epoch.events[1][k])
        if (epoch.events[1][k].expiry && ruled_out(epoch.events[1][k], from_ns, until_ns))
          return;
      add(1, from_ns, until_ns, 0);
      epoch.events[1][epoch.events[1].size() - 1].unseen = 1;
    endfunction

    function void unsure(real from_ns, real until_ns);
      unsure_from_ns.push_back(from_ns);
      unsure_until_ns.push_back(until_ns);
    endfunction

    function void open_half(int half, real at_ns);
      spa_ref_link_epoch epoch = current();
      if (at_ns < epoch.open_ns[half])
        epoch.open_ns[half] = at_ns;
    endfunction

    function void partner_init();
      retry_ignored = 0;
    endfunction

    function void link_up(real at_ns);
      if (at_ns < sure_from_ns)
        sure_from_ns = at_ns;
    endfunction

    // RESETS
    function void core_reset(real fall_ns);
      spa_ref_link_epoch next = new(fall_ns);
      spa_ref_link_epoch last = current();
      last.end_ns = fall_ns;
      epochs.push_back(next);
      sure_from_ns = 1.0e30;
      retry_ignored = 1;
    endfunction

    function void core_reset_ended(real rise_ns);
      sure_from_ns = rise_ns + SYNC_NS;
    endfunction

    function logic [15:0] saturate(int count);
      return (count > 16'hFFFF) ? 16'hFFFF : 16'(count);
    endfunction

    function int epoch_at(real at_ns);
      for (int e = epochs.size() - 1; e > 0; e--)
        if (epochs[e].start_ns <= at_ns)
          return e;
      return 0;
    endfunction

    // READS
    // A read answers both halves as they stood at one core edge between the header moving and the
    // answer. A read taken before the host side closed for a core reset may instead answer zero.
    function void check_read(real taken_ns, real answered_ns, logic [31:0] value);
      int taken = epoch_at(taken_ns);
      spa_ref_link_epoch epoch;
      real until_ns;
      bit matched;
      bit zero;
      if (taken > 0 && taken_ns < epochs[taken].start_ns + CLOSE_NS)
        taken--;
      epoch = epochs[taken];
      until_ns = (answered_ns < epoch.end_ns + CLEAR_NS) ? answered_ns : epoch.end_ns + CLEAR_NS;
      matched = taken_ns <= until_ns && epoch.holds(value, taken_ns, until_ns);
      zero = answered_ns > epoch.end_ns && value == 0;
      reads_checked++;
      if (answered_ns > epoch.end_ns) begin
        reads_across_reset++;
        zero_after_reset += !matched && zero;
      end
      if (!matched && !zero) begin
        string after_reset = "";
        if (answered_ns > epoch.end_ns)
          after_reset = ", and not zero after the core reset";
        fail($sformatf("LINK_ERRORS read %h (CRC %0d, replays %0d), taken at %0.1f ns and answered at %0.1f ns: %s when taken, %s when answered%s",
                       value, value[15:0], value[31:16], taken_ns, answered_ns, epoch.describe(taken_ns),
                       epoch.describe(until_ns), after_reset));
        return;
      end
      for (int half = 0; half < 2; half++) begin
        int half_value = int'(value[16*half +: 16]);
        near_carry[half][0] += half_value >= 'hF0 && half_value <= 'hFF;
        near_carry[half][1] += half_value >= 'h100 && half_value <= 'h10F;
      end
      if (!matched)
        return;
      if (last_epoch == taken && (value[15:0] < last_value[15:0] || value[31:16] < last_value[31:16]))
        fail($sformatf("LINK_ERRORS read %h after an earlier read of %h in the same session", value, last_value));
      last_epoch = taken;
      last_value = value;
      last_exact = epoch.settled(taken_ns, answered_ns);
      last_expected = {saturate(epoch.count(1, 1)), saturate(epoch.count(0, 1))};
      if (last_exact && value != last_expected)
        fail($sformatf("LINK_ERRORS read %h, expected %h", value, last_expected));
    endfunction

  endclass

  class spa_ref_line;
    line_t values[$];                                // allowed contents, one unless a reset voided a write
    line_t link_writes[$];                           // writes still to appear on the link, in host order
    bit link_void[$];
    int reads_taken;
    int reads_done;                                  // completed by the expander
    int writes_taken;
    int writes_done;
    int read_needs[$];                               // writes older than each read, in host order
    bit read_hazard[$];                              // one of them was not yet complete when the read was taken
  endclass

  class spa_ref_model;

    spa_ref_line lines[addr_t];
    spa_ref_request pending[256];
    spa_ref_answer answers[$];
    spa_ref_link_errors link;

    // REGISTER STATE
    logic [31:0] scratch;
    logic [15:0] quiet_cycles;
    logic [4:0] cmp_credits;
    bit host_error;
    bit host_error_known;
    logic [31:0] status_value;                       // STATUS as the test expects it in steady state
    logic [31:0] status_mask;
    logic [31:0] low_bits[$];                        // STATUS bits that must read 0 from low_from_ns to low_until_ns
    real low_from_ns[$];
    real low_until_ns[$];

    // HAZARD COUNTS
    // A request meets an older one to its line when that one is not yet complete at the expander as
    // its header is taken. The order check is exact only while no reset has voided a request.
    int read_after_write;
    int write_after_read;
    int write_after_write;
    int read_after_read;
    int hazards_checked;
    bit order_exact;

    // COUNTS
    int reads_answered;
    int writes_answered;
    int configs_answered;
    int requests;
    int status_low_checks;

    function new();
      for (int t = 0; t < 256; t++)
        pending[t] = null;
      reset_registers();
      status_value = 32'h0000_03FF;
      status_mask = 32'h0;
      status_low_checks = 0;
      order_exact = 1;
      link = new();
    endfunction

    function void expect_status_low(logic [31:0] bits, real from_ns, real until_ns);
      if (until_ns <= from_ns)
        return;
      low_bits.push_back(bits);
      low_from_ns.push_back(from_ns);
      low_until_ns.push_back(until_ns);
    endfunction

    function void reset_registers();
      scratch = 0;
      quiet_cycles = 16'd3072;
      cmp_credits = 5'd16;
      host_error = 0;
      host_error_known = 1;
    endfunction

    function spa_ref_line line_state(addr_t line);
      if (!lines.exists(line)) begin
        spa_ref_line state = new();
        state.values.push_back(line_pattern(line));
        lines[line] = state;
      end
      return lines[line];
    endfunction

    function bit outstanding_as(spa_ref_request request, logic [3:0] opcode);
      if (request == null)
        return 0;
      return request.opcode == opcode;
    endfunction

    function bit tag_busy(logic [7:0] tag);
      return pending[tag] != null;
    endfunction

    function int outstanding();
      int count = 0;
      for (int t = 0; t < 256; t++)
        if (pending[t] != null)
          count++;
      count += answers.size();
      return count;
    endfunction

    // HOST REQUESTS IN ORDER
    function void memory_request(logic [3:0] opcode, logic [7:0] tag, addr_t line, line_t data);
      spa_ref_request request;
      spa_ref_line state;
      if (pending[tag] != null)
        fail($sformatf("bench reused host tag %0d while in use", tag));
      request = new();
      request.opcode = opcode;
      request.tag = tag;
      request.line = line;
      request.data = data;
      state = line_state(line);
      count_hazards(opcode, state);
      if (opcode == HOST_MEM_RD) begin
        request.expect_values = state.values;
      end else begin
        request.replaced = state.values;
        state.values.delete();
        state.values.push_back(data);
        state.link_writes.push_back(data);
        state.link_void.push_back(0);
      end
      pending[tag] = request;
      requests++;
    endfunction

    function void count_hazards(logic [3:0] opcode, spa_ref_line state);
      bit reads_open = state.reads_taken > state.reads_done;
      bit writes_open = state.writes_taken > state.writes_done;
      if (opcode == HOST_MEM_RD) begin
        read_after_write += writes_open;
        read_after_read += reads_open;
        state.read_needs.push_back(state.writes_taken);
        state.read_hazard.push_back(writes_open);
        state.reads_taken++;
      end else begin
        write_after_read += reads_open;
        write_after_write += writes_open;
        state.writes_taken++;
      end
    endfunction

    function void config_request(logic [3:0] opcode, logic [7:0] tag, logic [15:0] index, logic [31:0] value);
      spa_ref_answer answer = new();
      answer.tag = tag;
      answer.status = 0;
      answer.value = 0;
      answer.mask = 32'hFFFF_FFFF;
      answer.is_status = 0;
      answer.is_link_errors = 0;
      answer.moved_ns = now_ns;
      if (opcode == HOST_CFG_WR) begin
        case (index)
          16'h0001: scratch = value;
          16'h0003: quiet_cycles = value[15:0];
          16'h0004: cmp_credits = value[4:0];
          default: answer.status = 1;
        endcase
      end
      if (answer.status == 0) begin
        case (index)
          16'h0000: answer.value = REG_ID_VALUE;
          16'h0001: answer.value = scratch;
          16'h0002: begin
            answer.value = status_value;
            answer.value[11] = host_error;
            answer.mask = status_mask;
            if (host_error_known)
              answer.mask[11] = 1;
            answer.is_status = 1;
          end
          16'h0003: answer.value = {16'h0, quiet_cycles};
          16'h0004: answer.value = {27'h0, cmp_credits};
          16'h0005: begin
            answer.mask = 32'h0;
            answer.is_link_errors = 1;
            link.reads_taken++;
          end
          default: answer.status = 1;
        endcase
      end
      answers.push_back(answer);
      requests++;
    endfunction

    function void malformed();
      host_error = 1;
    endfunction

    // A write cut short by an emu reset never happens.
    function void cancel_write(logic [7:0] tag);
      spa_ref_request request = pending[tag];
      spa_ref_line state;
      if (!outstanding_as(request, HOST_MEM_WR))
        return;
      state = lines[request.line];
      state.values = request.replaced;
      void'(state.link_writes.pop_back());
      void'(state.link_void.pop_back());
      state.writes_taken--;
      pending[tag] = null;
    endfunction

    // RESPONSES
    function void response(logic [15:0] header, logic [255:0] first, logic [255:0] second);
      logic [3:0] opcode = header[3:0];
      logic [7:0] tag = header[11:4];
      logic [3:0] status = header[15:12];
      spa_ref_request request;
      case (opcode)
        RSP_RD_DATA: begin
          line_t data;
          bit found = 0;
          request = pending[tag];
          if (!outstanding_as(request, HOST_MEM_RD)) begin
            fail($sformatf("RD_DATA for tag %0d, which has no read outstanding", tag));
            return;
          end
          if (status != 0)
            fail($sformatf("RD_DATA for tag %0d has status %0d", tag, status));
          data = {second, first};
          foreach (request.expect_values[k])
            if (request.expect_values[k] == data)
              found = 1;
          if (!found)
            fail($sformatf("RD_DATA tag %0d line %h: got %h.. expected %h..", tag, request.line,
                           data[511:448], request.expect_values[0][511:448]));
          pending[tag] = null;
          reads_answered++;
        end
        RSP_WR_DONE: begin
          request = pending[tag];
          if (!outstanding_as(request, HOST_MEM_WR)) begin
            fail($sformatf("WR_DONE for tag %0d, which has no write outstanding", tag));
            return;
          end
          if (status != 0 || first != 0)
            fail($sformatf("WR_DONE for tag %0d has status %0d or nonzero data", tag, status));
          pending[tag] = null;
          writes_answered++;
        end
        RSP_CFG_DATA: begin
          spa_ref_answer answer;
          if (answers.size() == 0) begin
            fail($sformatf("CFG_DATA for tag %0d, with no configuration request outstanding", tag));
            return;
          end
          answer = answers.pop_front();
          // STATUS is read between the header and the answer, so a window covering both decides.
          if (answer.is_status)
            foreach (low_bits[k])
              if (answer.moved_ns >= low_from_ns[k] && now_ns <= low_until_ns[k]) begin
                answer.value &= ~low_bits[k];
                answer.mask |= low_bits[k];
                status_low_checks++;
              end
          if (answer.tag != tag || answer.status != status
              || ((answer.value ^ first[31:0]) & answer.mask) != 0 || first[255:32] != 0)
            fail($sformatf("CFG_DATA tag %0d status %0d value %h, expected tag %0d status %0d value %h mask %h",
                           tag, status, first[31:0], answer.tag, answer.status, answer.value, answer.mask));
          else if (answer.is_link_errors) begin
            link.check_read(answer.moved_ns, now_ns, first[31:0]);
            link.last_tag = tag;
          end
          configs_answered++;
        end
        default:
          fail($sformatf("response with opcode %0d", opcode));
      endcase
    endfunction

    // RESETS
    // A write outstanding at a reset may or may not reach the expander: after a core reset its tag
    // is void, and after an emu reset it may still sit in the host request FIFO, which the reset
    // empties. Its line may then hold the old or the new data.
    function void void_writes();
      for (int t = 0; t < 256; t++) begin
        spa_ref_request request = pending[t];
        if (request != null)
          order_exact = 0;
        if (outstanding_as(request, HOST_MEM_WR)) begin
          spa_ref_line state = lines[request.line];
          foreach (request.replaced[k])
            state.values.push_back(request.replaced[k]);
          state.values.push_back(request.data);
          foreach (state.link_void[k])
            state.link_void[k] = 1;
        end
        pending[t] = null;
      end
      if (!order_exact)
        restart_hazard_counts();
    endfunction

    // Voided requests may never reach the expander, so the hazard counts start again.
    function void restart_hazard_counts();
      foreach (lines[line]) begin
        lines[line].reads_done = lines[line].reads_taken;
        lines[line].writes_done = lines[line].writes_taken;
        lines[line].read_needs.delete();
        lines[line].read_hazard.delete();
      end
    endfunction

    // Configuration answers owed at a core reset still come, after TAGS_VOID.
    function void void_core();
      void_writes();
      host_error_known = 0;
    endfunction

    // After an emu reset every answer still owed is dropped and the registers take their reset values.
    function void void_emu();
      void_writes();
      answers.delete();
      reset_registers();
    endfunction

    // CHECKS ON THE LINK AND AT THE END
    function void link_write(addr_t line, line_t data);
      spa_ref_line state;
      if (!lines.exists(line)) begin
        fail($sformatf("MEM_WR on the link to line %h, which the host never wrote", line));
        return;
      end
      state = lines[line];
      while (state.link_writes.size() > 0) begin
        if (state.link_writes[0] == data) begin
          void'(state.link_writes.pop_front());
          void'(state.link_void.pop_front());
          return;
        end
        if (!state.link_void[0])
          break;
        void'(state.link_writes.pop_front());
        void'(state.link_void.pop_front());
      end
      fail($sformatf("MEM_WR on the link to line %h carries data %h.. that is not the next write of that line",
                     line, data[511:448]));
    endfunction

    // A read may reach the expander only after every older write to its line has completed there.
    function void read_at_expander(addr_t line);
      spa_ref_line state;
      int need;
      bit hazard;
      if (!order_exact || !lines.exists(line) || lines[line].read_needs.size() == 0)
        return;
      state = lines[line];
      need = state.read_needs.pop_front();
      hazard = state.read_hazard.pop_front();
      if (state.writes_done < need)
        fail($sformatf("MEM_RD to line %h reached the expander with %0d older writes to it not yet complete",
                       line, need - state.writes_done));
      hazards_checked += hazard;
    endfunction

    function void done_at_expander(addr_t line, bit write);
      if (!lines.exists(line))
        return;
      if (write)
        lines[line].writes_done++;
      else
        lines[line].reads_done++;
    endfunction

    function void check_line(addr_t line, line_t data);
      spa_ref_line state;
      bit found = 0;
      if (!lines.exists(line)) begin
        fail($sformatf("expander line %h was written, but the host never wrote it", line));
        return;
      end
      state = lines[line];
      foreach (state.values[k])
        if (state.values[k] == data)
          found = 1;
      if (!found)
        fail($sformatf("expander line %h holds %h.., expected %h..", line, data[511:448], state.values[0][511:448]));
    endfunction

    function void check_drained();
      for (int t = 0; t < 256; t++)
        if (pending[t] != null)
          fail($sformatf("host tag %0d (opcode %0d, line %h) was never answered", t, pending[t].opcode,
                         pending[t].line));
      foreach (answers[k])
        fail($sformatf("configuration request tag %0d was never answered", answers[k].tag));
    endfunction

  endclass

endpackage
