if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(SYNTH_NETLIST)]} {
    set ::env(SYNTH_NETLIST) $::env(FLOW_OUT)/synth.v
}
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/settings_cts.tcl

set database $::env(CLOCK_DATABASE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_path $::env(CLOCK_REPORT)
set report [open $report_path w]

# DESIGN
# Insertion is judged at the slow corner, so only its libraries are read.
set_thread_count 4
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $database
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
# Routed wires without a SPEF are extracted here, once, and the file is read into each mode.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    puts $report "parasitics spef $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $report_path].spef
    write_spef $spef
    puts $report "parasitics extracted $database"
} else {
    puts $report "parasitics estimated $database"
}

# A test case under tests/cases edits the database in this session only. The edit comes after
# the extraction, since a cell swapped for another of other pin shapes leaves its wires open.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

proc load_parasitics {} {
    global spef
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# ARRIVALS
# Latest arrival of the rising edge at each register and SRAM clock pin, as the tree stages
# report it, so that the derates do not count as skew. Each line gives the earliest and latest of
# these, their difference and the latest pin.
proc arrival_line {kind mode name pins} {
    set arrivals {}
    set srams 0
    set unclocked 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            incr unclocked
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
        if {[get_property [get_property $pin instance] is_memory]} {
            incr srams
        }
    }
    if {![llength $arrivals]} {
        return [format "%s %s %s registers 0 srams 0 unclocked %d" $kind $mode $name $unclocked]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    lassign [lindex $arrivals end] latest latest_pin
    format "%s %s %s registers %d srams %d unclocked %d min %.1f max %.1f skew %.1f latest %s" $kind $mode $name \
        [expr {[llength $arrivals] - $srams}] $srams $unclocked $earliest $latest [expr {$latest - $earliest}] $latest_pin
}

# MODES
# The functional clock of each register is kept, so that the test modes can show each domain's
# branch of scan_clk on a line of its own. Capture reaches the registers through the same muxes as
# shift, but its clock gates follow their enables instead of scan_en.
set ::clock_tree_built 1
set domains [dict create]
foreach mode {func shift capture} {
    set_mode $mode
    if {$mode ne "func"} {
        define_scene $mode -mode $mode -liberty $liberty_files
    }
    load_parasitics
    read_sdc $project/constraints/$mode.sdc

    set clocked [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $name -clock_pins -edge_triggered]
        foreach pin $pins {
            dict set clocked [get_full_name $pin] 1
        }
        puts $report [arrival_line clock $mode $name $pins]
        if {$mode eq "func"} {
            foreach pin $pins {
                dict lappend domains $name $pin
            }
        } else {
            dict for {domain pins} $domains {
                puts $report [arrival_line branch $mode $name/$domain $pins]
            }
        }
    }
    set unclocked 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![dict exists $clocked [get_full_name $pin]]} {
            incr unclocked
        }
    }
    puts $report [format "mode %s clocks %d unclocked %d" $mode [llength [all_clocks]] $unclocked]
}
puts $report "end"
close $report
