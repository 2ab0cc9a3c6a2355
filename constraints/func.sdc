# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
# The lane clocks may run 300 ppm above 1.0 GHz, so they are timed at that period.
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk$lane -period 999.7 [get_ports rx_clk$lane]
}
create_clock -name tx_clk -period 1000.0 [get_ports tx_clk]
create_clock -name emu_clk -period 4000.0 [get_ports emu_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {rx_clk* tx_clk}]
set_clock_uncertainty -setup 120.0 [get_clocks emu_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Functional mode: the clock muxes pass the functional clocks and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_clk is held low, so it meets no clock mux's gating check.
set_case_analysis 0 [get_ports scan_clk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# RECEIVE LANES
foreach lane {0 1 2 3 4 5 6 7} {
    set outside [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$outside -max 450.0 [get_ports rx_data$lane*]
    set_input_delay {*}$outside -min 0.0 [get_ports rx_data$lane*]
}

# TRANSMIT LANES
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 500.0 [get_ports tx_data*]
set_output_delay {*}$outside -min 0.0 [get_ports tx_data*]

# HOST STREAM
set host_inputs [get_ports {host_req_valid host_req_sop host_req_data* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_sop host_rsp_hdr* host_rsp_data*}]
set outside [at_mean_arrival emu_clk]
set_input_delay {*}$outside -max 1600.0 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 1600.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# TEST PORTS
# The scan ports are idle in functional mode; they carry a small nominal budget so that no port is
# left without one. It counts from the clock's edge at the port, not from the registers' mean
# arrival: the scan inputs reach SI pins under the crossings' 600 ps bound, which ignores the
# capture tree but not a reference pin's latency, and that latency alone took 420 ps of it.
set_input_delay -clock core_clk -max 100.0 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_in*]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 100.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
# The last flop of each chain drives its scan output in functional mode too, but the tester reads it only in shift.
set_false_path -to [get_ports scan_out*]

# SCAN INPUTS
# While scan_en is low every scan flop takes D, so SI carries no functional data, and shift mode
# times the chains. A chain that passes from one domain to the next through its lockup latch is
# still a crossing here and keeps the crossings' bound. The pins exist from the scan swap on.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    # Chains cross domains through their lockup latches; bounded like every other crossing.
    set_max_delay 600.0 -ignore_clock_latency -to $scan_inputs
    # SI is not used in functional mode, so it has no hold relation there; shift mode checks hold on it.
    set_false_path -hold -to $scan_inputs
}

# RESETS
# Each reset pin is asynchronous and enters its domain through a two-stage synchronizer, so only its flight to the first stage is bounded.
set_max_delay 600.0 -ignore_clock_latency -from [get_ports {core_rst_n emu_rst_n tx_rst_n rx_rst_n*}]
# The synchronizer resolves the reset edge, so there is no hold relation to the pin.
set_false_path -hold -from [get_ports {core_rst_n emu_rst_n tx_rst_n rx_rst_n*}]

# CROSSINGS
foreach lane {0 1 2 3 4 5 6 7} {
    # Lane buffer write pointer and words into the core: Gray-coded and synchronized, bounded to the 600 ps launch-to-synchronizer budget.
    set_max_delay 600.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # The two-stage synchronizer takes the pointer, so there is no hold relation between the clocks.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Lane buffer read pointer back to the lane: Gray-coded and synchronized, bounded to the 600 ps budget.
    set_max_delay 600.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # The two-stage synchronizer takes the pointer, so there is no hold relation between the clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Transmit FIFO write pointer and flit words into tx_clk: Gray-coded and synchronized, bounded to the 600 ps budget.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# The two-stage synchronizer takes the pointer, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFO read pointer back to the core: Gray-coded and synchronized, bounded to the 600 ps budget.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# The two-stage synchronizer takes the pointer, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Host request FIFO pointers and words from emu_clk into the core: Gray-coded and synchronized, bounded to the 600 ps budget.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks core_clk]
# The two-stage synchronizer takes the pointer, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks core_clk]
# Host response FIFO pointers and words from the core into emu_clk: Gray-coded and synchronized, bounded to the 600 ps budget.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks emu_clk]
# The two-stage synchronizer takes the pointer, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks emu_clk]
