source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
source [file dirname [info script]]/settings_route.tcl
load_design_corners $out/scan_clock.odb 1

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
# The route is allowed to end with overflow so that the congestion map and report are written;
# the final stage reports what is left, and the route check holds it to the pending list.
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# The router writes its congestion report only when some gcell is over capacity, so the old
# report is removed first and a missing one means none.
proc route_and_count {} {
    global out global_route_iterations
    file delete -force $out/global_route_congestion.rpt
    global_route -guide_file $out/global_route.guide -congestion_report_file $out/global_route_congestion.rpt \
        -allow_congestion -congestion_iterations $global_route_iterations -verbose
    set overflow 0
    if {[file exists $out/global_route_congestion.rpt]} {
        set report [open $out/global_route_congestion.rpt]
        set overflow [llength [regexp -all -inline {violation type:} [read $report]]]
        close $report
    }
    set file [open $out/global_route_overflow.txt w]
    puts $file "overflowing gcells $overflow"
    close $file
    return $overflow
}

puts "overflowing gcells: [route_and_count]"

# REPAIR ON GLOBAL ROUTES
# Wires taken from the route are longer than the placement's estimate, so long nets get their
# repeaters and sizes again, setup first, then hold at both corners. The moved and new cells are
# legalised and the design is routed again in full, since an incremental route of the changed
# nets left five times the overflow.
estimate_parasitics -global_routing
# Repair of slew and load leaves constant nets alone, so the test inputs are freed for it. The
# gate copies and the routed wires took the scan enable tree to 321.5 ps of slew at SS, against 320.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0

# Setup repair can leave a long wire behind a new repeater (one inverter input saw 360 ps of slew
# at SS after routing, against 320), so slew and load are repaired once more.
repair_design
repair_hold $hold_margin "functional mode on global routes"
detailed_placement
check_placement -verbose

puts "overflowing gcells after repair: [route_and_count]"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set report_stage global_route
source [file dirname [info script]]/report_placement.tcl
source $project/scripts/report_clocks.tcl

write_db $out/global_route.odb
write_def $out/global_route.def
