source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
source [file dirname [info script]]/settings_route.tcl
load_design_corners $out/scan_hold.odb 1
set_thread_count $route_thread_count

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The same route as the last one of the global route stage, which the database does not keep.
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $out/route.guide -congestion_iterations $global_route_iterations

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1

# ANTENNAS
# Diodes where a bridge cannot cure a violation, then a detailed route of what they touched.
set violations [check_antennas -report_file $out/route_antenna.rpt]
for {set round 0} {$violations > 0 && $round < $antenna_iterations} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $out/route_antenna.rpt]
}
puts "antenna violations left: $violations"

write_db $out/route.odb
