# CLOCKS
# One test clock shifts both blocks, propagated as in the functional mode.
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# MODE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk emu_clk port*_tx_clk port*_rx_clk*}]
set_case_analysis 1 [get_ports {port*_core_rst_n port*_emu_rst_n port*_tx_rst_n port*_rx_rst_n*}]
set_case_analysis 0 [get_ports {port*_rx_data* port*_host_req_valid port*_host_req_sop port*_host_req_data* port*_host_rsp_ready}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# SCAN PORTS
# The tester strobes every output against scan_clk; only the scan outputs carry data. Each budget
# counts from the clock's arrival at its own block's pin, with the late or early arrival of the
# block's register nearest the mean, as in the functional mode.
foreach port {0 1} {
    set pin [list -clock scan_clk -reference_pin [get_pins u_port$port/scan_clk]]
    set inputs [get_ports port${port}_scan_in*]
    set outputs [get_ports -filter "direction == output" port${port}_*]
    set_input_delay {*}$pin -max [expr {1000.0 + $::block_clock(scan_clk,late)}] $inputs
    set_input_delay {*}$pin -min $::block_clock(scan_clk,early) $inputs
    set_output_delay {*}$pin -max [expr {1000.0 - $::block_clock(scan_clk,early)}] $outputs
    set_output_delay {*}$pin -min [expr {-$::block_clock(scan_clk,late)}] $outputs
}
