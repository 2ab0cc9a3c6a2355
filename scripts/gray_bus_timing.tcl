if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(SYNTH_NETLIST)]} {
    set ::env(SYNTH_NETLIST) $::env(FLOW_OUT)/synth.v
}
source [file dirname [info script]]/../flow/settings.tcl

set layout $::env(GRAY_DEF)
set routed [expr {[info exists ::env(GRAY_ROUTED)] && $::env(GRAY_ROUTED) eq "1"}]
set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
set report [open $::env(GRAY_REPORT) w]

# DESIGN
set_thread_count 4
foreach lib $liberty_files {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $layout

# A routed layout has its clock trees, so the constraints propagate the clocks.
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
# Without a SPEF from the flow, the routed wires are extracted here with the platform's rules.
if {$spef ne ""} {
    read_spef $spef
    puts $report "parasitics routed $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(GRAY_REPORT)].spef
    write_spef $spef
    read_spef $spef
    puts $report "parasitics extracted $layout"
} else {
    estimate_parasitics -placement
    puts $report "parasitics placement $layout"
}

# BUS REGISTERS
# Launch flops are the FIFO's wr_gray and rd_gray bits, capture flops the first stage of the
# synchronizer that takes each bus into the other domain.
set launch [dict create]
set capture [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {[regexp {^(.+)\.(wr|rd)_gray\\?\[(\d+)\\?\]} $name -> fifo side bit]} {
        dict set launch [regsub -all {\\} $fifo {}] ${side}_gray $bit $name
    } elseif {[regexp {^(.+)\.u_sync_(wr|rd)_gray\.stage1\\?\[(\d+)\\?\]} $name -> fifo side bit]} {
        dict set capture [regsub -all {\\} $fifo {}] ${side}_gray $bit $name
    }
}

# Arrival at the capture flop's D in ps, from the launch clock's edge; the late path also names
# its two clocks. The path's own arrival is taken, because the path end's data arrival leaves out
# the launch clock latency under the constraints' -ignore_clock_latency.
proc path_arrival {from to side} {
    set paths [find_timing_paths -from $from -to $to -path_delay $side -unconstrained]
    if {[llength $paths] != 1} {
        return ""
    }
    set path [lindex $paths 0]
    set found [sta::time_sta_ui [[$path path] arrival]]
    if {$side eq "max"} {
        lappend found [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]
    }
    return $found
}

# Late clock arrival at the launch flop in ps, which is zero for an ideal clock. A data path keeps
# no point at the clock pin, so the arrival is read from the pin's own clock tags.
proc launch_latency {pin} {
    global routed
    if {!$routed} {
        return 0.0
    }
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop)*" [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "no propagated clock at [get_full_name $pin]"
    }
    sta::time_sta_ui [tcl::mathfunc::max {*}$found]
}

# ONE LINE A BIT
foreach fifo [lsort [dict keys $launch]] {
    foreach bus {wr_gray rd_gray} {
        if {![dict exists $launch $fifo $bus] || ![dict exists $capture $fifo $bus]} {
            puts $report "missing $fifo $bus"
            continue
        }
        set bits [lsort -unique -integer [concat [dict keys [dict get $launch $fifo $bus]] [dict keys [dict get $capture $fifo $bus]]]]
        foreach bit $bits {
            if {![dict exists $launch $fifo $bus $bit] || ![dict exists $capture $fifo $bus $bit]} {
                puts $report "missing $fifo $bus $bit"
                continue
            }
            set clock_pin [get_pins "[dict get $launch $fifo $bus $bit]/CLK"]
            set data_pin [get_pins "[dict get $capture $fifo $bus $bit]/D"]
            set late [path_arrival $clock_pin $data_pin max]
            set early [path_arrival $clock_pin $data_pin min]
            if {$late eq "" || $early eq ""} {
                puts $report "missing $fifo $bus $bit no path"
                continue
            }
            lassign $late arrival_late launch_clock capture_clock
            set delay [expr {$arrival_late - [launch_latency $clock_pin]}]
            puts $report [format "bit %s %s %d %s %s %.2f %.2f %.2f" $fifo $bus $bit $launch_clock $capture_clock \
                              $delay $arrival_late $early]
        }
    }
}
foreach fifo [lsort [dict keys $capture]] {
    if {![dict exists $launch $fifo]} {
        puts $report "missing $fifo launch"
    }
}
puts $report "end"
close $report
