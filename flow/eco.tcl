source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
source [file dirname [info script]]/settings_route.tcl
load_design_corners $::env(ECO_BASE) 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# EDIT HELPERS
# The edit list names cells and nets as the netlists print them, without the escapes that the
# database keeps in front of brackets.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}
set touched [dict create]
set added {}
set removed 0

proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "ECO: no cell $name in the layout"
    }
    dict get $::instances $name
}

proc find_net {name} {
    if {![dict exists $::nets $name]} {
        error "ECO: no net $name in the layout"
    }
    dict get $::nets $name
}

proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched [string map {\\ {}} [$net getName]] 1
        }
    }
    odb::dbInst_destroy $inst
    dict unset ::instances $name
    incr ::removed
}

# New names keep their brackets escaped, as the netlist reader stores them, so that the Verilog,
# DEF and SPEF writers all print one name.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_net {name} {
    if {[dict exists $::nets $name]} {
        error "ECO: net $name exists already"
    }
    dict set ::nets $name [odb::dbNet_create $::block [escaped $name]]
}

proc eco_add {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell type $master"
    }
    set inst [odb::dbInst_create $::block $cell [escaped $name]]
    if {$inst eq "NULL"} {
        error "ECO: cannot create $name"
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    dict set ::instances $name $inst
    lappend ::added $inst
}

proc eco_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [string map {\\ {}} [$old getName]] 1
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    dict set ::touched $net_name 1
}

# A constant input gets a tie cell of its own beside the cell, as the flow gives every constant.
proc eco_tie {name pin kind tie_name} {
    set box [[find_inst $name] getBBox]
    set master [expr {$kind eq "H" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    eco_add $tie_name $master [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
    eco_net ${tie_name}_net
    [[find_inst $tie_name] findITerm $kind] connect [find_net ${tie_name}_net]
    eco_connect $name $pin ${tie_name}_net
}

# EDITS
# Fill leaves the rows first, so that the new cells find free sites; it is put back at the end.
remove_fillers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental -allow_congestion
source $::env(ECO_EDITS)
puts "ECO: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

proc report_scan_hops {title pins} {
    if {[llength $pins] == 0} {
        puts "ECO scan hops, $title: none"
        return
    }
    puts "ECO scan hops, $title: worst hold at the fast corner"
    report_checks -path_delay min -to $pins -corner fast -format end -group_path_count 5
    report_checks -path_delay min -to $pins -corner fast
}

# PLACEMENT OF THE NEW CELLS
# Every cell of the base layout is locked, so the legaliser moves only the new ones into the
# nearest free sites.
# A base cell that the legaliser still moves (one site, once) goes back to its place, and the
# new cells are legalised again around it.
proc legalise_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set restored 0
    foreach inst $locked {
        set name [$inst getName]
        if {[dict exists $::base_places $name] && [$inst getLocation] ne [dict get $::base_places $name]} {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}[dict get $::base_places $name]
            $inst setPlacementStatus LOCKED
            incr restored
        }
    }
    if {$restored > 0} {
        puts "ECO: $restored base cells put back in their places"
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [$inst getLocation]
}
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
legalise_new
check_placement -verbose
global_route -end_incremental

# REPAIR
# Repair runs on global routes of the new and changed nets in every mode, as the flow does
# after its own global route: slew and load, setup, then hold at both corners.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# Only the new and touched cells and nets may change: the rest of the block met timing on its
# extracted wires, and read on estimates it would draw over a thousand needless hold buffers.
set guarded {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [string map {\\ {}} [$net getName]]]} {
        $net setDoNotTouch 1
        lappend guarded $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend guarded $inst
    }
}
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
repair_design
repair_hold $hold_margin "functional mode after the ECO"

# Shift and capture are repaired on their own constraints, as in the flow's scan hold stage. Read
# on top of the functional ones, the constant on scan_clk and the false hold paths into SI would
# leave no scan path to repair, so the shift mode replaces the functional one and starts empty.
set scan_hops {}
dict for {name flag} $touched {
    if {![dict exists $nets $name]} continue
    set net [dict get $nets $name]
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend scan_hops {*}[get_pins -quiet "[[$iterm getInst] getName]/SI"]
        }
    }
}
puts "ECO scan hops: [llength $scan_hops] scan inputs on new or changed nets"

set_mode shift
read_sdc $project/constraints/shift.sdc
set_input_delay {*}[at_mean_arrival scan_clk] -min -20.0 [get_ports scan_in*]
estimate_parasitics -global_routing
report_scan_hops "shift mode before repair" $scan_hops
repair_hold $shift_hold_margin "shift mode after the ECO"
report_scan_hops "shift mode after repair" $scan_hops
unset_case_analysis [get_ports {rx_data* host_req_valid host_req_sop host_req_data* host_rsp_ready}]
read_sdc $project/constraints/capture.sdc
estimate_parasitics -global_routing
report_scan_hops "capture mode before repair" $scan_hops
repair_hold $shift_hold_margin "capture mode after the ECO"
report_scan_hops "capture mode after repair" $scan_hops

foreach object $guarded {
    $object setDoNotTouch 0
}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set new_cells $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [string map {\\ {}} [$net getName]] 1
            }
        }
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        dict set new_cells $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [string map {\\ {}} [$net getName]] 1
            }
        }
    }
}
puts "ECO repair: [expr {[dict size $new_cells] - [llength $added] - $resized}] cells added, $resized resized"
legalise_new
check_placement -verbose
global_route -end_incremental

# DETAILED ROUTE
# The wires of every net that the ECO touched are taken out, and the router rebuilds them from
# their guides, leaving every other wire as it was.
set rerouted 0
dict for {name flag} $touched {
    if {![dict exists $nets $name]} continue
    set net [dict get $nets $name]
    if {[catch {$net getName}]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [string map {\\ {}} [$net getName]] 1
    }
}
puts "ECO: [dict size $touched] nets to route, $rerouted with their wires taken out"
set file [open $out/eco_counts.txt w]
puts $file "cells added [dict size $new_cells]"
puts $file "cells resized $resized"
puts $file "cells removed $removed"
puts $file "nets rerouted [dict size $touched]"
close $file

set_mode func
read_sdc $project/constraints/func.sdc
set_thread_count $route_thread_count
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_drc.rpt -verbose 1

set violations [check_antennas -report_file $out/route_antenna.rpt]
for {set round 0} {$violations > 0 && $round < $antenna_iterations} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out/route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $out/route_antenna.rpt]
}
puts "antenna violations left: $violations"

write_db $out/route.odb

# OVERFLOW
# A full global route of the finished layout, as the flow's own stage runs it, counts the gcells
# over capacity; its routes are not kept.
file delete -force $out/global_route_congestion.rpt
set_thread_count $thread_count
global_route -congestion_report_file $out/global_route_congestion.rpt -allow_congestion \
    -congestion_iterations $global_route_iterations
set overflow 0
if {[file exists $out/global_route_congestion.rpt]} {
    set report [open $out/global_route_congestion.rpt]
    set overflow [llength [regexp -all -inline {violation type:} [read $report]]]
    close $report
}
set file [open $out/global_route_overflow.txt w]
puts $file "overflowing gcells $overflow"
close $file
puts "overflowing gcells: $overflow"
