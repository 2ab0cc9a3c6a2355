if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(SYNTH_NETLIST)]} {
    set ::env(SYNTH_NETLIST) $::env(FLOW_OUT)/synth.v
}
source [file dirname [info script]]/../flow/settings.tcl

set handoff $::env(READBACK_HANDOFF)
set sdc $::env(READBACK_SDC)
set prefix $::env(READBACK_PREFIX)
set design [expr {[info exists ::env(READBACK_DESIGN)] ? $::env(READBACK_DESIGN) : "kyoton_spa"}]

# DESIGN FROM THE HAND-OFF
# Only the hand-off's own netlist and SPEF are read, with the slow libraries, as at the chip top.
set_thread_count 4
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_slow.spef

# CONSTRAINTS
# The markers let the judge hold every message of the read against the file.
puts "READBACK SDC START"
read_sdc $sdc
puts "READBACK SDC END"

# ENDPOINTS
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 > ${prefix}_setup.txt
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 > ${prefix}_hold.txt
check_setup -verbose > ${prefix}_check.txt
