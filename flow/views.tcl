source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
source [file dirname [info script]]/settings_route.tcl

set corner $::env(VIEWS_CORNER)
set database [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$out/final.odb"}]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$out/views"}]
set estimated [expr {[info exists ::env(VIEWS_ESTIMATED)] && $::env(VIEWS_ESTIMATED) eq "1"}]
file mkdir $views

# LAYOUT VIEWS
# The layout views need no timing, so they have a session of their own without libraries.
if {$corner eq "none"} {
    read_db $database
    set design [[ord::get_db_block] getName]
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$design.v
    exit
}

# LIBRARIES
# Each corner is written in a session that holds that corner alone. With both corners loaded, the
# fast model gets the slow clock-to-output delays, which would hide hold misses at the chip top.
set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]
if {![dict exists $corner_libraries $corner]} {
    error "VIEWS_CORNER is '$corner'; it must be slow, fast or none"
}
set_thread_count 4
foreach lib [dict get $corner_libraries $corner] {
    read_liberty $lib
}
read_db $database
set design [[ord::get_db_block] getName]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
# Placement estimates stand in for the extraction only in trials on a database before routing,
# and such a run writes no SPEF.
set spef $views/${design}_$corner.spef
if {$estimated} {
    puts "VIEWS TRIAL: placement estimates in place of extracted parasitics, not for hand-off"
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    set routed_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed_nets
        }
    }
    if {!$routed_nets} {
        error "$database has no routed wires to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file delete $spef
    write_spef $spef
    if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets] || $spef_nets == 0} {
        error "the extraction of $routed_nets routed nets wrote no net into $spef"
    }
    puts "extracted $spef_nets nets of $routed_nets routed into $spef"
    read_spef $spef
}

# CONSTRAINTS
# The functional constraints are read without their set_driving_cell. write_timing_model would
# count that cell into every arc, the clock ports' too, and the chip top times its own drivers, so
# each arc would carry a driver twice and hold at the top would read better than it is.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
    puts "left out for the views: a driving cell on [llength [lindex $args end]] ports"
}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

# A port load set after the parasitics is timed wrongly until they are read again.
if {$estimated} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# TIMING VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The chip top gets the functional constraints as the timer holds them, not the project's SDC:
# they need no sign-off helper, the port budgets' reference pins are fixed on the routed trees,
# and, like the models, they have no driving cells.
if {$corner eq "slow"} {
    write_sdc $views/$design.sdc
}
