// Host interface: request and response FIFOs between emu_clk and core_clk, configuration registers and reset drain.
module spa_host_if (
  input  logic         emu_clk,
  input  logic         emu_rst,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_sop,
  input  logic [255:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic         host_rsp_sop,
  output logic [15:0]  host_rsp_hdr,
  output logic [255:0] host_rsp_data,

  input  logic         core_clk,
  input  logic         core_rst,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_sop,
  output logic [255:0] req_data,
  output logic         req_flush,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_sop,
  input  logic [15:0]  rsp_hdr,
  input  logic [255:0] rsp_data,
  output logic         drop_responses,
  input  logic         engine_idle,
  input  logic         response_idle,
  input  logic [7:0]   lane_locked,
  input  logic         in_sync,
  input  logic         link_active,
  input  logic         quiet,
  input  logic         protocol_error,
  input  logic         crc_failed,
  input  logic         replay_started,
  output logic [15:0]  cfg_quiet_cycles,
  output logic [4:0]   cfg_cmp_credits
);

  // FIFO PORTS
  logic         push_valid;
  logic         push_ready;
  logic         push_sop;
  logic [255:0] push_data;
  logic         req_emu_open;
  logic         req_emu_peer_reset;
  logic         req_fifo_valid;
  logic         req_fifo_ready;
  logic [256:0] req_fifo_data;
  logic         req_core_open;
  logic         req_core_peer_reset;

  logic         rsp_core_open;
  logic         rsp_core_peer_reset;
  logic         rsp_fifo_valid;
  logic         rsp_fifo_ready;
  logic [272:0] rsp_fifo_data;
  logic         rsp_emu_open;
  logic         rsp_emu_peer_reset;

  spa_async_fifo #(
    .WIDTH      (257),
    .DEPTH_LOG2 (3)
  ) u_req_fifo (
    .wr_clk        (emu_clk),
    .wr_rst        (emu_rst),
    .wr_valid      (push_valid),
    .wr_ready      (push_ready),
    .wr_data       ({push_sop, push_data}),
    .wr_open       (req_emu_open),
    .wr_peer_reset (req_emu_peer_reset),
    .rd_clk        (core_clk),
    .rd_rst        (core_rst),
    .rd_valid      (req_fifo_valid),
    .rd_ready      (req_fifo_ready),
    .rd_data       (req_fifo_data),
    .rd_open       (req_core_open),
    .rd_peer_reset (req_core_peer_reset)
  );

  spa_async_fifo #(
    .WIDTH      (273),
    .DEPTH_LOG2 (3)
  ) u_rsp_fifo (
    .wr_clk        (core_clk),
    .wr_rst        (core_rst),
    .wr_valid      (rsp_valid),
    .wr_ready      (rsp_ready),
    .wr_data       ({rsp_sop, rsp_hdr, rsp_data}),
    .wr_open       (rsp_core_open),
    .wr_peer_reset (rsp_core_peer_reset),
    .rd_clk        (emu_clk),
    .rd_rst        (emu_rst),
    .rd_valid      (rsp_fifo_valid),
    .rd_ready      (rsp_fifo_ready),
    .rd_data       (rsp_fifo_data),
    .rd_open       (rsp_emu_open),
    .rd_peer_reset (rsp_emu_peer_reset)
  );

  // EMU SIDE
  logic        core_reset_seen;
  logic        fifos_open;
  logic        drop_emu;
  logic        tags_void_wait;
  logic        request_block;
  logic        request_error;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_write;
  logic [7:0]  cfg_tag;
  logic [15:0] cfg_index;
  logic [31:0] cfg_value;
  logic        answer_valid;
  logic [15:0] answer_hdr;
  logic [31:0] answer_data;
  logic        answer_taken;
  logic [11:0] status_emu;
  logic [15:0] quiet_cycles_emu;
  logic [4:0]  cmp_credits_emu;
  logic        link_errors_request;
  logic        link_errors_ack;
  logic [31:0] link_errors_snapshot;

  assign core_reset_seen = req_emu_peer_reset | rsp_emu_peer_reset;
  assign fifos_open = req_emu_open & rsp_emu_open;

  // Requests wait while the core drains after an emu reset, while a TAGS_VOID is
  // owed to the host, and while either FIFO is closed.
  assign request_block = drop_emu | tags_void_wait | core_reset_seen | ~fifos_open;

  spa_sync u_sync_drop (
    .clk (emu_clk),
    .d   (drop_responses),
    .q   (drop_emu)
  );

  spa_host_request u_request (
    .clk             (emu_clk),
    .rst             (emu_rst),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_sop    (host_req_sop),
    .host_req_data   (host_req_data),
    .block           (request_block),
    .core_reset_seen (core_reset_seen),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_sop        (push_sop),
    .push_data       (push_data),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_tag         (cfg_tag),
    .cfg_index       (cfg_index),
    .cfg_value       (cfg_value),
    .error           (request_error)
  );

  spa_host_registers u_registers (
    .clk                  (emu_clk),
    .rst                  (emu_rst),
    .cfg_valid            (cfg_valid),
    .cfg_ready            (cfg_ready),
    .cfg_write            (cfg_write),
    .cfg_tag              (cfg_tag),
    .cfg_index            (cfg_index),
    .cfg_value            (cfg_value),
    .core_status          (status_emu),
    .host_error_set       (request_error),
    .answer_valid         (answer_valid),
    .answer_hdr           (answer_hdr),
    .answer_data          (answer_data),
    .answer_taken         (answer_taken),
    .quiet_cycles         (quiet_cycles_emu),
    .cmp_credits_used     (cmp_credits_emu),
    .link_errors_request  (link_errors_request),
    .link_errors_ack      (link_errors_ack),
    .link_errors_snapshot (link_errors_snapshot)
  );

  spa_host_response u_response (
    .clk             (emu_clk),
    .rst             (emu_rst),
    .core_reset_seen (core_reset_seen),
    .fifos_open      (fifos_open),
    .fifo_valid      (rsp_fifo_valid),
    .fifo_ready      (rsp_fifo_ready),
    .fifo_sop        (rsp_fifo_data[272]),
    .fifo_hdr        (rsp_fifo_data[271:256]),
    .fifo_data       (rsp_fifo_data[255:0]),
    .answer_valid    (answer_valid),
    .answer_hdr      (answer_hdr),
    .answer_data     (answer_data),
    .answer_taken    (answer_taken),
    .tags_void_wait  (tags_void_wait),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_sop    (host_rsp_sop),
    .host_rsp_hdr    (host_rsp_hdr),
    .host_rsp_data   (host_rsp_data)
  );

  // STATUS AND CONFIGURATION CROSSINGS
  // The status inputs are registered in core_clk first, so that each synchronizer
  // starts at a flop. The configuration values are quasi-static and the core
  // samples them only at link initialisation.
  logic [11:0] status_core;

  always_ff @(posedge core_clk) begin
    status_core <= {protocol_error, quiet, link_active, in_sync, lane_locked};
  end

  spa_sync #(.WIDTH(12)) u_sync_status (
    .clk (emu_clk),
    .d   (status_core),
    .q   (status_emu)
  );

  // CONFIGURATION INTO THE CORE
  // The bits of one write can leave their synchronizers one core cycle apart, so the core takes
  // the registers only from two successive samples that agree. The crossing's 600 ps bound keeps
  // a mixed sample to a single cycle.
  logic [20:0] config_sample;
  logic [20:0] config_previous;
  logic [20:0] config_core;

  spa_sync #(.WIDTH(21)) u_sync_config (
    .clk (core_clk),
    .d   ({quiet_cycles_emu, cmp_credits_emu}),
    .q   (config_sample)
  );

  always_ff @(posedge core_clk) begin
    config_previous <= config_sample;
    if (config_sample == config_previous) begin
      config_core <= config_previous;
    end
  end

  assign {cfg_quiet_cycles, cfg_cmp_credits} = config_core;

  // LINK ERRORS
  logic link_errors_seen;

  spa_link_errors u_link_errors (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .crc_failed     (crc_failed),
    .replay_started (replay_started),
    .request        (link_errors_request),
    .request_seen   (link_errors_seen),
    .snapshot       (link_errors_snapshot)
  );

  spa_sync u_sync_link_errors_ack (
    .clk (emu_clk),
    .d   (link_errors_seen),
    .q   (link_errors_ack)
  );

  // CORE SIDE REQUEST REGISTER
  // The FIFO read data is registered before the engine, which keeps the
  // emu-to-core path inside its crossing bound.
  logic req_peer_seen;
  logic req_flush_start;

  assign req_fifo_ready = ~req_valid | req_ready;
  assign req_flush_start = req_core_peer_reset & ~req_peer_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst || req_core_peer_reset) begin
      req_valid <= 1'b0;
    end
    else if (req_fifo_ready) begin
      req_valid <= req_fifo_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_fifo_ready) begin
      req_sop <= req_fifo_data[256];
      req_data <= req_fifo_data[255:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_peer_seen <= 1'b0;
      req_flush <= 1'b0;
    end
    else begin
      req_peer_seen <= req_core_peer_reset;
      req_flush <= req_flush_start;
    end
  end

  // EMU RESET DRAIN
  // Requests taken before an emu reset still run; their answers are dropped
  // until the engine and the response path have stayed idle for a few cycles.
  logic       emu_reset_seen;
  logic       drained;
  logic [1:0] drain_cycles;

  assign emu_reset_seen = req_core_peer_reset | rsp_core_peer_reset;
  assign drained = engine_idle & response_idle & ~req_valid & ~req_fifo_valid & req_core_open & rsp_core_open;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_responses <= 1'b0;
      drain_cycles <= 2'd0;
    end
    else if (emu_reset_seen) begin
      drop_responses <= 1'b1;
      drain_cycles <= 2'd0;
    end
    else if (drop_responses) begin
      if (!drained) begin
        drain_cycles <= 2'd0;
      end
      else if (drain_cycles == 2'd3) begin
        drop_responses <= 1'b0;
      end
      else begin
        drain_cycles <= drain_cycles + 2'd1;
      end
    end
  end

endmodule
