if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(SYNTH_NETLIST)]} {
    set ::env(SYNTH_NETLIST) $::env(FLOW_OUT)/synth.v
}
source [file dirname [info script]]/../flow/settings.tcl

set handoff $::env(BLOCK_HANDOFF)
set mode $::env(BLOCK_MODE)
set corner $::env(BLOCK_CORNER)
set report_path $::env(BLOCK_REPORT)
set design [expr {[info exists ::env(BLOCK_DESIGN)] ? $::env(BLOCK_DESIGN) : "kyoton_spa"}]
set report [open $report_path w]

# BLOCK FROM THE HAND-OFF
# The block's own timing of its port groups, on its netlist and SPEF with the mode's hand-off
# constraints and the chip top's port driver, as the reference for the abstract at the top.
set_thread_count 4
set cell_libraries [dict create slow $liberty_files fast $fast_liberty_files]
foreach lib [dict get $cell_libraries $corner] {
    read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $handoff/${design}_$mode.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# A port driver set after the parasitics is timed wrongly until they are read again.
read_spef $handoff/${design}_$corner.spef

# PATHS BY PORT GROUP
source [file dirname [info script]]/port_groups.tcl
report_port_groups $report $mode $corner block "" "" [file rootname $report_path]_path.txt
puts $report "end"
close $report
