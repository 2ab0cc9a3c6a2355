source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
load_design_corners $out/place.odb 0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS OFF
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before
# the flops; they are taken off and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}
puts "SRAM clock pins off the tree: [llength $sram_clocks]"

# CLOCK GATES TO THEIR FLOPS
# The placer does not weigh clock nets, so the few flops behind one gate can lie far apart. A gate
# gets a copy for each cluster of its flops, taken west to east up to the set span and count, and
# every gate and copy stands at the centre of its cluster, so that it drives its flops directly.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set span_limit [expr {round($gate_cluster_span * $dbu)}]
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
            lassign [[$sink getInst] getLocation] x y
            lappend sinks [list $x $y $sink]
        }
    }
    set clusters {}
    set cluster {}
    foreach sink [lsort -integer -index 0 $sinks] {
        lassign $sink x y
        if {[llength $cluster]} {
            set xs [lmap member [concat $cluster [list $sink]] { lindex $member 0 }]
            set ys [lmap member [concat $cluster [list $sink]] { lindex $member 1 }]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $span_limit || [llength $cluster] >= $gate_cluster_size} {
                lappend clusters $cluster
                set cluster {}
            }
        }
        lappend cluster $sink
    }
    if {[llength $cluster]} {
        lappend clusters $cluster
    }
    # A straggler of a few flops joins its neighbouring cluster: behind a copy of its own, on an
    # x1 gate, it came 35 ps before the core clock's mean.
    set merged {}
    foreach cluster $clusters {
        if {[llength $merged] && [llength $cluster] < $gate_cluster_least} {
            lset merged end [concat [lindex $merged end] $cluster]
        } elseif {[llength $merged] && [llength [lindex $merged end]] < $gate_cluster_least} {
            lset merged end [concat [lindex $merged end] $cluster]
        } else {
            lappend merged $cluster
        }
    }
    set clusters $merged
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set driver $gate
        } else {
            set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach member $cluster {
                set sink [lindex $member 2]
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        foreach {most strength} $gate_strengths {
            if {[llength $cluster] <= $most} break
        }
        set master [[ord::get_db] findMaster [regsub {^ICGx[0-9]+_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] "ICG${strength}_ASAP7_75t_$gate_flavour"]]
        $driver swapMaster $master
        set xs [lmap member $cluster { lindex $member 0 }]
        set ys [lmap member $cluster { lindex $member 1 }]
        $driver setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $driver setPlacementStatus PLACED
        incr index
    }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates], copies for far flops: $copies"

# CORE CLOCK TRUNK
source [file dirname [info script]]/clock_trunk.tcl

# TREES
# Trees start at the clock muxes. Left to itself the builder also buffers the short net from each
# port to its mux. Behind a clock gate it would build a tree of its own, which it does not balance
# against the rest; instead each gate drives its few flops directly, so the builder balances the
# gates with the free flops.
# The core clock has its trunk and leaves already; the builder makes the other trees.
set roots {}
foreach inst [$block getInsts] {
    if {[string match *u_clk_mux_*.mux [$inst getName]] && [$inst getName] ne "u_clk_mux_core.mux"} {
        lappend roots [[[$inst findITerm Y] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew_target \
    -max_slew $tree_max_slew -clk_nets $roots -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -distance_between_buffers $buffer_distance

# ROOT BUFFERS AT THE MUXES
# The builder puts each root buffer at the middle of its tree, and the clock mux then drives the
# wire to it. The buffer is moved beside its mux, so that it drives that wire instead.
foreach root $roots {
    set mux [[[$block findNet $root] getFirstOutput] getInst]
    lassign [$mux getLocation] mux_x mux_y
    foreach load [[$block findNet $root] getITerms] {
        if {[$load isInputSignal]} {
            [$load getInst] setLocation $mux_x $mux_y
        }
    }
}
detailed_placement

# TAPS BALANCED
balance_trunk_taps
trim_gates
strengthen_gates
detailed_placement

# SRAM CLOCK PINS ON
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
    return none
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the nearest tree buffer of its
# domain whose output arrival, plus the new buffer and the wire to it, lands within a window of
# the mean arrival at the domain's flops. The leaves next to the west SRAM group stand up to 80 um
# away, and a feed from the nearest leaf clocked those SRAMs 50 ps after the flops.
estimate_parasitics -placement
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] x y
        lappend taps [list $output [clock_source $output] $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set mux_clocks {u_clk_mux_core.mux core_clk u_clk_mux_tx.mux tx_clk u_clk_mux_emu.mux emu_clk}
set index 0
foreach entry $sram_clocks {
    lassign $entry inst old_net
    set root [clock_source $old_net]
    set arrivals [lmap pin [all_registers -clock [dict get $mux_clocks $root] -clock_pins] { get_property $pin arrival_max_rise }]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_lead}]
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e18
    foreach tap $taps {
        lassign $tap net tap_root x y arrival
        if {$tap_root ne $root} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set error [expr {abs($arrival + $sram_buffer_delay + $clock_wire_delay * $distance - $target)}]
        set cost [expr {$error <= $sram_arrival_window ? $distance : 1e6 + $error}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_error $error
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no buffer of the $root tree for [$inst getName]"
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s behind %s, %.1f um away, %.1f ps from the mean" [$inst getName] [$best getName] $best_distance $best_error]
    incr index
}
global_connect

# TRUNKS OF THE OTHER LONG TREES
# The nets nearest each root that span the strip go on M6 and M7 at twice the width and spacing.
set trunk 0
foreach clock_port {tx_clk emu_clk} {
    set level_nets [list [[[$block findInst [dict get {tx_clk u_clk_mux_tx.mux emu_clk u_clk_mux_emu.mux} $clock_port]] findITerm Y] getNet]]
    for {set level 0} {$level <= $trunk_levels && [llength $level_nets]} {incr level} {
        set next {}
        foreach net $level_nets {
            set box [$net getTermBBox]
            set span [expr {max([$box dx], [$box dy]) / double($dbu)}]
            if {$span >= $trunk_min_span} {
                assign_ndr -ndr clock_trunk -net [$net getName]
                set_net_routing -layers $trunk_layers [get_nets [$net getName]]
                incr trunk
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                    lappend next [[[$load getInst] findITerm Y] getNet]
                }
            }
        }
        set level_nets $next
    }
}
puts "trunk nets on $trunk_layers: $trunk"

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so clocks are propagated and port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

# REPAIR
# Setup at the slow corner, then hold at both corners with a small margin.
estimate_parasitics -placement
# Repair of slew and load leaves constant nets alone, so the test inputs are freed for it. The
# gate copies and the routed wires took the scan enable tree to 321.5 ps of slew at SS, against 320.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
repair_hold $hold_margin "functional mode"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_stage cts
source [file dirname [info script]]/report_placement.tcl
source $project/scripts/report_clocks.tcl

write_db $out/cts.odb
write_def $out/cts.def
