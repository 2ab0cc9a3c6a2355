{
  "top": "kyoton_spa",
  "files": [
    "rtl/spa_sync.sv",
    "rtl/spa_reset_sync.sv",
    "rtl/spa_clock_mux.sv",
    "rtl/spa_async_fifo.sv",
    "rtl/spa_sram_256x64.sv",
    "rtl/spa_sram_256x32.sv",
    "rtl/spa_sram_128x64.sv",
    "rtl/spa_block_align.sv",
    "rtl/spa_crc16_check.sv",
    "rtl/spa_descrambler.sv",
    "rtl/spa_deskew.sv",
    "rtl/spa_deskew_fifo.sv",
    "rtl/spa_deskew_framer.sv",
    "rtl/spa_deskew_link.sv",
    "rtl/spa_engine_credits.sv",
    "rtl/spa_engine_decode.sv",
    "rtl/spa_engine_request_queue.sv",
    "rtl/spa_engine_slots.sv",
    "rtl/spa_engine_write_data.sv",
    "rtl/spa_host_if.sv",
    "rtl/spa_host_registers.sv",
    "rtl/spa_host_request.sv",
    "rtl/spa_host_response.sv",
    "rtl/spa_lane_rx.sv",
    "rtl/spa_lane_tx.sv",
    "rtl/spa_link_errors.sv",
    "rtl/spa_request_engine.sv",
    "rtl/spa_response.sv",
    "rtl/spa_response_buffer.sv",
    "rtl/spa_response_data.sv",
    "rtl/spa_response_decode.sv",
    "rtl/spa_response_lookup.sv",
    "rtl/spa_response_queue.sv",
    "rtl/spa_response_return.sv",
    "rtl/spa_tracker.sv",
    "rtl/spa_transmitter.sv",
    "rtl/spa_tx_crc16.sv",
    "rtl/spa_tx_gearbox.sv",
    "rtl/spa_tx_link.sv",
    "rtl/spa_tx_packer.sv",
    "rtl/spa_tx_schedule.sv",
    "rtl/kyoton_spa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "emu_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "emu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kyoton_spa_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/spa_tb_pkg.sv",
      "tb/spa_ref_model.sv",
      "tb/spa_tb_lane.sv",
      "tb/spa_tb_partner.sv",
      "tb/spa_tb_host.sv",
      "tb/kyoton_spa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_ppm",
      "+test=hazards",
      "+test=min_credit",
      "+test=write_burst",
      "+test=cmp_burst",
      "+test=replay",
      "+test=config",
      "+test=reset_core",
      "+test=reset_emu",
      "+test=reset_tx",
      "+test=reset_rx"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/spa_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_lines_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
