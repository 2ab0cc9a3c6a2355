`timescale 1ns/1ps

package spa_tb_host_pkg;

  import spa_tb_pkg::*;
  import spa_ref_pkg::*;

  class spa_tb_message;
    logic [3:0] opcode;
    logic [7:0] tag;
    addr_t line;
    line_t data;
    logic [15:0] index;
    logic [31:0] value;
    int beats;                                       // beats actually sent, fewer for a cut write
    bit without_sop;                                 // a lone beat where a header is expected
    bit no_gap;                                      // shown at once after the message before
    real shown_ns;                                   // header beat first shown
  endclass

  // HOST MODEL
  // Sends requests on host_req, takes answers on host_rsp and checks them against the model.
  class spa_tb_host;

    spa_ref_model model;

    // SETTINGS
    bit enabled = 0;
    int requests_left = 0;
    int gap_per_mille = 300;                         // idle cycle before a message
    int beat_gap_per_mille = 100;                    // idle cycle between beats of a message
    int ready_per_mille = 700;
    int write_per_mille = 400;
    int config_per_mille = 30;
    int link_read_per_mille = 0;                     // LINK_ERRORS reads among random messages
    bit reset_read_link_errors = 0;                  // the request shown through a core reset reads LINK_ERRORS
    logic [15:0] first_index_after_emu_reset = 16'h0001;
    addr_t pool[$];                                  // lines shared by many requests
    int pool_per_mille = 1000;                       // requests that go to the shared lines
    spa_tb_message directed[$];                      // sent ahead of random traffic

    // REQUEST STATE
    spa_tb_message current;
    bit active;                                      // current holds a message
    int beat;
    bit presenting;
    logic [255:0] beat_data;
    bit beat_sop;
    logic [7:0] cut_tag;
    bit cut_pending;
    bit hold;                                        // a core reset is pending its TAGS_VOID
    bit tags_void_due;
    bit in_reset;                                    // emu_rst_n is low
    real tags_void_after_ns;                         // set when the core reset ends
    real core_rise_ns;
    int config_tag;
    int link_reads_held;                             // LINK_ERRORS reads shown through a core reset

    // RESPONSE STATE
    bit in_read;
    logic [15:0] read_header;
    logic [255:0] read_first;
    bit saw_response;
    int tags_void_count;

    function new(spa_ref_model model);
      this.model = model;
      current = null;
      active = 0;
      presenting = 0;
      in_read = 0;
      hold = 0;
      tags_void_due = 0;
      tags_void_after_ns = 1.0e30;
      core_rise_ns = -1.0e30;
      link_reads_held = 0;
      in_reset = 0;
      cut_pending = 0;
      saw_response = 0;
      tags_void_count = 0;
      config_tag = 0;
    endfunction

    function bit idle();
      return !active && directed.size() == 0 && (requests_left == 0 || !enabled);
    endfunction

    // MESSAGES
    function bit free_tag(output logic [7:0] tag);
      int start = rng_below(256);
      for (int k = 0; k < 256; k++) begin
        tag = 8'(start + k);
        if (!model.tag_busy(tag) && !(cut_pending && tag == cut_tag))
          return 1;
      end
      return 0;
    endfunction

    function addr_t pick_line();
      if (pool.size() > 0)
        if (rng_per_mille(pool_per_mille))
          return pool[rng_below(pool.size())];
      return addr_t'(rng64());
    endfunction

    function spa_tb_message random_message();
      spa_tb_message message = new();
      bit link_read = 0;
      message.beats = 1;
      message.without_sop = 0;
      message.data = rng_line();
      message.line = pick_line();
      if (link_read_per_mille > 0)
        link_read = rng_per_mille(link_read_per_mille);
      if (link_read) begin
        message.opcode = HOST_CFG_RD;
        message.tag = 8'(rng64());
        message.index = 16'h0005;
      end else if (rng_per_mille(config_per_mille)) begin
        int choice = rng_below(8);
        message.opcode = (choice < 5) ? HOST_CFG_RD : HOST_CFG_WR;
        message.tag = 8'(rng64());
        message.value = 32'(rng64());
        case (choice)
          0: message.index = 16'h0000;
          1: message.index = 16'h0001;
          2: message.index = 16'h0003;
          3: message.index = 16'h0004;
          4: message.index = 16'(rng_range(6, 65535));
          5: message.index = 16'h0001;
          6: message.index = 16'h0000;
          default: message.index = 16'(rng_range(5, 65535));
        endcase
      end else begin
        message.opcode = rng_per_mille(write_per_mille) ? HOST_MEM_WR : HOST_MEM_RD;
        message.beats = (message.opcode == HOST_MEM_WR) ? 3 : 1;
      end
      return message;
    endfunction

    function void add_read(addr_t line);
      spa_tb_message message = new();
      message.opcode = HOST_MEM_RD;
      message.line = line;
      message.beats = 1;
      directed.push_back(message);
    endfunction

    function void add_write(addr_t line, line_t data, int beats = 3);
      spa_tb_message message = new();
      message.opcode = HOST_MEM_WR;
      message.line = line;
      message.data = data;
      message.beats = beats;
      directed.push_back(message);
    endfunction

    function void add_config(logic [3:0] opcode, logic [15:0] index, logic [31:0] value, bit no_gap = 0);
      spa_tb_message message = new();
      message.opcode = opcode;
      message.index = index;
      message.value = value;
      message.tag = 8'(config_tag++);
      message.beats = 1;
      message.no_gap = no_gap;
      directed.push_back(message);
    endfunction

    function bit next_without_gap();
      return directed.size() > 0 && directed[0].no_gap;
    endfunction

    function void add_malformed(logic [3:0] opcode, bit without_sop);
      spa_tb_message message = new();
      message.opcode = opcode;
      message.line = pick_line();
      message.tag = 8'(rng64());
      message.beats = 1;
      message.without_sop = without_sop;
      directed.push_back(message);
    endfunction

    function bit start_message();
      spa_tb_message message;
      if (directed.size() > 0) begin
        message = directed[0];
      end else begin
        if (!enabled || requests_left == 0)
          return 0;
        message = random_message();
      end
      if (message.opcode inside {HOST_MEM_RD, HOST_MEM_WR} && !message.without_sop) begin
        logic [7:0] tag;
        if (!free_tag(tag))
          return 0;
        message.tag = tag;
      end
      if (directed.size() > 0)
        void'(directed.pop_front());
      else
        requests_left--;
      current = message;
      active = 1;
      beat = 0;
      return 1;
    endfunction

    function logic [255:0] header_beat(spa_tb_message message);
      logic [255:0] data;
      for (int k = 1; k < 4; k++)
        data[64*k +: 64] = rng64();
      data[63:0] = '0;
      data[3:0] = message.opcode;
      data[11:4] = message.tag;
      if (message.opcode inside {HOST_CFG_RD, HOST_CFG_WR}) begin
        data[27:12] = message.index;
        if (message.opcode == HOST_CFG_WR)
          data[63:32] = message.value;
      end else begin
        data[57:12] = message.line;
      end
      return data;
    endfunction

    function void header_moved();
      if (cut_pending) begin
        model.cancel_write(cut_tag);
        model.malformed();
        cut_pending = 0;
      end
      if (current.without_sop || !(current.opcode inside {[HOST_MEM_RD:HOST_CFG_WR]})) begin
        model.malformed();
        return;
      end
      if (current.opcode == HOST_CFG_RD && current.index == 16'h0005 && current.shown_ns < core_rise_ns)
        link_reads_held++;
      if (current.opcode inside {HOST_CFG_RD, HOST_CFG_WR})
        model.config_request(current.opcode, current.tag, current.index, current.value);
      else
        model.memory_request(current.opcode, current.tag, current.line, current.data);
      if (current.opcode == HOST_MEM_WR && current.beats < 3) begin
        cut_pending = 1;
        cut_tag = current.tag;
      end
    endfunction

    // SIGNAL INTERFACE
    // sample() takes what moved at a rising edge of emu_clk; drive() gives the next beat.
    function void sample(bit request_moved, bit response_moved, bit response_sop, logic [15:0] response_header,
                       logic [255:0] response_data);
      if (request_moved) begin
        if (!presenting)
          fail("host_req beat moved while valid was low");
        else if (beat == 0)
          header_moved();
        if (active) begin
          beat++;
          if (beat == current.beats)
            active = 0;
        end
        presenting = 0;
      end
      if (response_moved && !in_reset)
        take_response(response_sop, response_header, response_data);
    endfunction

    function void drive(output bit valid, output bit sop, output logic [255:0] data, output bit response_ready);
      if (!presenting && !in_reset) begin
        bit show = 0;
        if (!active && !hold) begin
          if (next_without_gap())
            void'(start_message());
          else if (!rng_per_mille(gap_per_mille))
            void'(start_message());
        end
        if (active) begin
          show = 1;
          if (beat > 0)
            show = !rng_per_mille(beat_gap_per_mille);
        end
        if (show) begin
          presenting = 1;
          beat_sop = (beat == 0) && !current.without_sop;
          if (beat == 0) begin
            current.shown_ns = now_ns;
            beat_data = header_beat(current);
          end else begin
            beat_data = current.data[256*(beat - 1) +: 256];
          end
        end
      end
      valid = presenting;
      sop = presenting ? beat_sop : 1'b0;
      data = presenting ? beat_data : '0;
      response_ready = rng_per_mille(ready_per_mille);
    endfunction

    // RESPONSES
    function void take_response(bit sop, logic [15:0] header, logic [255:0] data);
      if (!sop) begin
        if (!in_read) begin
          fail($sformatf("host_rsp beat without sop outside a message, header %h", header));
          return;
        end
        if (header != 0)
          fail("host_rsp_hdr not zero on the second beat of RD_DATA");
        in_read = 0;
        model.response(read_header, read_first, data);
        return;
      end

      if (in_read) begin
        if (header[3:0] != RSP_TAGS_VOID || !tags_void_due)
          fail($sformatf("RD_DATA tag %0d cut short by another message", read_header[11:4]));
        in_read = 0;
      end
      if (tags_void_due && header[3:0] != RSP_TAGS_VOID && now_ns > tags_void_after_ns)
        fail($sformatf("response opcode %0d before the TAGS_VOID owed after a core reset", header[3:0]));

      case (header[3:0])
        RSP_RD_DATA: begin
          in_read = 1;
          read_header = header;
          read_first = data;
        end
        RSP_TAGS_VOID: begin
          tags_void_count++;
          if (header[15:4] != 0 || data != 0)
            fail("TAGS_VOID with a nonzero tag, status or data");
          if (tags_void_due) begin
            model.void_core();
            tags_void_due = 0;
            hold = 0;
            if (cut_pending)
              cut_pending = 0;
            note("host: TAGS_VOID taken");
          end else if (saw_response) begin
            fail("TAGS_VOID without a core reset");
          end
        end
        default:
          model.response(header, data, '0);
      endcase
      saw_response = 1;
    endfunction

    // RESETS
    // A read is shown at once if the host is idle, so that it waits through the reset and is
    // taken in the first cycle that the block allows.
    function void core_reset_started();
      tags_void_due = 1;
      hold = 1;
      tags_void_after_ns = 1.0e30;
      if (!active) begin
        spa_tb_message message = new();
        message.opcode = HOST_MEM_RD;
        message.line = pick_line();
        if (reset_read_link_errors) begin
          message.opcode = HOST_CFG_RD;
          message.index = 16'h0005;
          message.tag = 8'(config_tag++);
        end
        message.beats = 1;
        directed.push_front(message);
        void'(start_message());
      end
    endfunction

    // Answers already on their way may still come until the reset has crossed to the host side.
    function void core_reset_ended(real settled_ns);
      tags_void_after_ns = (settled_ns > now_ns) ? settled_ns : now_ns;
      core_rise_ns = now_ns;
    endfunction

    // The host's own domain is reset with the block's: a partial message is dropped, and a register
    // read is the first request after the reset.
    function void emu_reset();
      if (active && beat > 0 && current.opcode == HOST_MEM_WR && !current.without_sop)
        model.cancel_write(current.tag);
      if (active && beat == 0)
        directed.push_front(current);
      active = 0;
      presenting = 0;
      if (cut_pending) begin
        model.cancel_write(cut_tag);
        cut_pending = 0;
      end
      model.void_emu();
      in_read = 0;
      in_reset = 1;
      add_first_config();
    endfunction

    function void add_first_config();
      spa_tb_message message = new();
      message.opcode = HOST_CFG_RD;
      message.index = first_index_after_emu_reset;
      message.tag = 8'(config_tag++);
      message.beats = 1;
      directed.push_front(message);
    endfunction

  endclass

endpackage
