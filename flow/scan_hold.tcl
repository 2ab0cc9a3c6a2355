source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl

# Hold in shift and capture again, after the repair on global routes. That repair works in
# functional mode, where paths between domains are asynchronous, and it took out or sped up hold
# cells of the shift repair: a lane buffer's storage to its word register missed hold by 34.7 ps
# at FF in shift and capture after routing.
set_thread_count $thread_count
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
}
read_db $out/global_route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# SHIFT HOLD
read_sdc $project/constraints/shift.sdc
set_input_delay {*}[at_mean_arrival scan_clk] -min -20.0 [get_ports scan_in*]
estimate_parasitics -placement
repair_hold $shift_hold_margin "shift mode after global routing"

# CAPTURE HOLD
unset_case_analysis [get_ports {rx_data* host_req_valid host_req_sop host_req_data* host_rsp_ready}]
read_sdc $project/constraints/capture.sdc
estimate_parasitics -placement
repair_hold $shift_hold_margin "capture mode after global routing"
detailed_placement
check_placement -verbose

write_db $out/scan_hold.odb
