source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
source [file dirname [info script]]/settings_route.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DATABASE)
set handoff $::env(VIEWS_HANDOFF)
set work $::env(VIEWS_WORK)
file mkdir $handoff $work

# LAYOUT VIEWS
# The layout views need no timing, so they have a session of their own without libraries.
if {$mode eq "layout"} {
    read_db $database
    set design [[ord::get_db_block] getName]
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff/$design.v
    exit
}

# LIBRARIES
# Each corner is written in a session that holds that corner alone. With both corners loaded, the
# fast model gets the slow clock-to-output delays, which would hide hold misses at the chip top.
set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]
if {![dict exists $corner_libraries $corner]} {
    error "VIEWS_CORNER is '$corner'; it must be slow or fast"
}
if {$mode ni {func shift capture}} {
    error "VIEWS_MODE is '$mode'; it must be layout, func, shift or capture"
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
# The functional session of each corner extracts the routed wires and writes that corner's SPEF;
# the test modes read it.
set spef $handoff/${design}_$corner.spef
if {$mode eq "func"} {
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
}
read_spef $spef

# CONSTRAINTS
# The mode's constraints are read without their set_driving_cell. write_timing_model would count
# that cell into every arc, the clock ports' too, and the chip top times its own drivers, so each
# arc would carry a driver twice and hold at the top would read better than it is.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
    puts "left out for the views: a driving cell on [llength [lindex $args end]] ports"
}
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# CLOCK ARRIVALS
# The port budgets count from the mean arrival of each clock at the block's registers. The chip
# top needs that figure to put the budgets on the block's pins.
set arrivals [open $work/${mode}_${corner}_clocks.csv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals [format "%s,%s,%s,%.1f" $mode $corner $name [mean_clock_arrival $name]]
}
close $arrivals

# TIMING VIEWS
# Capture has no timing model: the tester times it on the netlist with the capture constraints.
if {$mode ne "capture"} {
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $handoff/${design}_${mode}_$corner.lib
}

# CONSTRAINTS FOR THE CHIP TOP
# Each mode's constraints are written as the timer holds them: every value resolved, no sign-off
# helper, the port budgets' reference pins fixed on the routed trees, and no driving cells. The
# endpoints timed here are kept, so that a fresh session reading the written file alone can be
# held to them.
if {$corner eq "slow"} {
    write_sdc $handoff/${design}_$mode.sdc
    report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
        > $work/${mode}_writer_setup.txt
    report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
        > $work/${mode}_writer_hold.txt
    check_setup -verbose > $work/${mode}_writer_check.txt
}
