# CLOCKS
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Capture mode: the clock mux at every domain root passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every scan flop takes D, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the functional clocks low while it pulses scan_clk.
set_case_analysis 0 [get_ports {core_clk emu_clk tx_clk rx_clk*}]
# The tester holds every reset released.
set_case_analysis 1 [get_ports {core_rst_n emu_rst_n tx_rst_n rx_rst_n*}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester applies every data input and strobes every output against scan_clk.
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_data* host_req_valid host_req_sop host_req_data* host_rsp_ready scan_in*}]
set_input_delay {*}$outside -max 1000.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 1000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
