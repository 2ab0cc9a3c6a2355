rtl/spa_sync.sv
rtl/spa_reset_sync.sv
rtl/spa_clock_mux.sv
rtl/spa_async_fifo.sv
rtl/spa_sram_256x64.sv
rtl/spa_sram_256x32.sv
rtl/spa_sram_128x64.sv
rtl/spa_block_align.sv
rtl/spa_crc16_check.sv
rtl/spa_descrambler.sv
rtl/spa_deskew.sv
rtl/spa_deskew_fifo.sv
rtl/spa_deskew_framer.sv
rtl/spa_deskew_link.sv
rtl/spa_engine_credits.sv
rtl/spa_engine_decode.sv
rtl/spa_engine_request_queue.sv
rtl/spa_engine_slots.sv
rtl/spa_engine_write_data.sv
rtl/spa_host_if.sv
rtl/spa_host_registers.sv
rtl/spa_host_request.sv
rtl/spa_host_response.sv
rtl/spa_lane_rx.sv
rtl/spa_lane_tx.sv
rtl/spa_link_errors.sv
rtl/spa_request_engine.sv
rtl/spa_response.sv
rtl/spa_response_buffer.sv
rtl/spa_response_data.sv
rtl/spa_response_decode.sv
rtl/spa_response_lookup.sv
rtl/spa_response_queue.sv
rtl/spa_response_return.sv
rtl/spa_tracker.sv
rtl/spa_transmitter.sv
rtl/spa_tx_crc16.sv
rtl/spa_tx_gearbox.sv
rtl/spa_tx_link.sv
rtl/spa_tx_packer.sv
rtl/spa_tx_schedule.sv
rtl/kyoton_spa.sv
