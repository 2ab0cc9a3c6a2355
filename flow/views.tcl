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
set ::left_out_drivers {}
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
    puts "left out for the views: a driving cell on [llength [lindex $args end]] ports"
    lappend ::left_out_drivers $args
}
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# TIMING VIEWS
# Capture has no timing model: the tester times it on the netlist with the capture constraints.
# The arcs to the outputs carry the design-wide derates, so every output must be launched by a
# register and never straight from an SRAM, whose typical-only view is derated twice as much.
if {$mode ne "capture"} {
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
        if {[get_full_name $cell] ne "" && [get_property $cell is_memory]} {
            error "output launched by the SRAM [get_full_name $cell]"
        }
    }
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

# CLOCK ARRIVALS
# For each clock, the mean arrival at the registers, from which the port budgets count, and the
# early and late arrival of the register that the written constraints hold the budgets against.
# For each reset, the arrival at its first synchronizer stage, which the model's check of the pin
# counts. The chip top puts the budgets on the block's pins with these. The registers come from the
# written constraints, so that both corners name the same ones.

# The arrivals count from the clock pin with the edge of the mode's driving cell but without its
# delay, which the chip top times itself. With an ideal edge the port buffers came out up to 5 ps
# faster than in the block's own timing.
proc port_load {clock} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "the port $clock drives [llength $loads] pins, not one"
    }
    return $loads
}
set ideal_edge [dict create]
foreach clock [all_clocks] {
    set load [port_load [get_name $clock]]
    dict set ideal_edge [get_name $clock] [list [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]]
}
foreach driver $::left_out_drivers {
    set_driving_cell {*}$driver
}
read_spef $spef
set driver_delay [dict create]
dict for {clock times} $ideal_edge {
    set load [port_load $clock]
    dict set driver_delay $clock [list [expr {[get_property $load arrival_min_rise] - [lindex $times 0]}] \
        [expr {[get_property $load arrival_max_rise] - [lindex $times 1]}]]
}

set channel [open $handoff/${design}_$mode.sdc]
set written [read $channel]
close $channel
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line \
        {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $written] {
    dict set references $clock $pin
}
set arrivals [open $work/${mode}_${corner}_clocks.csv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $references $name]} {
        error "no port budget of $name counts from a register in $handoff/${design}_$mode.sdc"
    }
    lassign [dict get $driver_delay $name] early_driver late_driver
    set pin [get_pins [dict get $references $name]]
    puts $arrivals [format "%s,%s,%s,registers,%.1f,%.1f,%.1f" $mode $corner $name \
        [expr {[mean_clock_arrival $name] - ($early_driver + $late_driver) / 2}] \
        [expr {[get_property $pin arrival_min_rise] - $early_driver}] \
        [expr {[get_property $pin arrival_max_rise] - $late_driver}]]
}
if {$mode eq "func"} {
    foreach reset [get_ports {core_rst_n emu_rst_n tx_rst_n rx_rst_n*}] {
        set path [find_timing_paths -from $reset -path_delay max]
        if {[llength $path] != 1} {
            error "no bounded path from [get_full_name $reset]"
        }
        set name [get_name [get_property $path endpoint_clock]]
        lassign [dict get $driver_delay $name] early_driver late_driver
        set stage [get_property $path endpoint_clock_pin]
        set early [expr {[get_property $stage arrival_min_rise] - $early_driver}]
        set late [expr {[get_property $stage arrival_max_rise] - $late_driver}]
        puts $arrivals [format "%s,%s,%s,%s,%.1f,%.1f,%.1f" $mode $corner $name [get_full_name $reset] \
            [expr {($early + $late) / 2}] $early $late]
    }
}
close $arrivals
