# TRUNK
# The tree builder builds only below the taps. The trunk runs along the strip on M6 and M7: the root buffer beside the clock mux feeds buffers
# at the quarter points, each of those two at the eighth points, and each of those drives the four
# taps of its eighth. Every tap is as far from the root as any other and behind as many buffers, so the taps are balanced by construction. A tap takes
# the sinks of its sixteenth of the strip, from the lane band to the SRAM band, and a wire longer
# than the set span gets repeaters, equally on every branch of a level.
set trunk_mux [$block findInst u_clk_mux_core.mux]
set trunk_source [[$trunk_mux findITerm Y] getNet]
lassign [$trunk_mux getLocation] mux_x mux_y
set trunk_y [expr {round(($lane_band_top + $north_band_bottom) / 2 * $dbu)}]

proc trunk_buffer {name master x y input} {
    global block trunk_nets
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend trunk_nets [$net getName]
    return $net
}

# A buffer at (x, y), fed from the buffer at (from_x, from_y) through repeaters along the way.
proc trunk_branch {name master from_x from_y x y input} {
    global dbu trunk_max_wire trunk_buffer
    set length [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
    set repeaters [expr {int(ceil($length / $trunk_max_wire)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set input [trunk_buffer ${name}_repeater$index $trunk_buffer \
            [expr {round($from_x + $share * ($x - $from_x))}] [expr {round($from_y + $share * ($y - $from_y))}] $input]
    }
    return [trunk_buffer $name $master $x $y $input]
}

# Sinks of the core clock, before the trunk takes them.
set trunk_sinks {}
foreach iterm [$trunk_source getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_sinks $iterm
    }
}

# Level by level, each buffer at the middle of its part of the die.
set trunk_nets {}
set root_net [trunk_buffer clock_trunk_root $trunk_root_buffer $mux_x $mux_y $trunk_source]
set parents [list [list $mux_x $mux_y $root_net]]
set parent_parts 1
set level 0
foreach parts $trunk_parts {
    set master [expr {$level < [llength $trunk_parts] - 1 ? $trunk_buffer : $trunk_tap_buffer}]
    set part_width [expr {$die_width / $parts}]
    set nodes {}
    for {set part 0} {$part < $parts} {incr part} {
        lassign [lindex $parents [expr {$part * $parent_parts / $parts}]] from_x from_y input
        set x [expr {round(($part + 0.5) * $part_width * $dbu)}]
        lappend nodes [list $x $trunk_y [trunk_branch clock_trunk_${level}_$part $master $from_x $from_y $x $trunk_y $input]]
    }
    set parents $nodes
    set parent_parts $parts
    incr level
}
set tap_nets [lmap node $parents { lindex $node 2 }]
set trunk_wires [lrange $trunk_nets 0 end-[llength $tap_nets]]
set tap_width [expr {$die_width / [llength $tap_nets]}]

# Sinks by the tap of their part of the strip.
set column_sinks [lrepeat [llength $tap_nets] {}]
foreach iterm $trunk_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min([llength $tap_nets] - 1, max(0, int($x / ($tap_width * $dbu))))}]
    lset column_sinks $column [concat [lindex $column_sinks $column] [list [list $x $y $iterm]]]
}

# LEAVES
# Below each tap the sinks are cut in two along the longer side of their bounding box, at the
# median, until a group holds at most leaf_sinks sinks within leaf_span um (half perimeter). Each
# group gets a leaf buffer at its centre.
proc leaf_groups {sinks} {
    global dbu leaf_sinks leaf_span
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $leaf_sinks && $width + $height <= $leaf_span * $dbu} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] [leaf_groups [lrange $sorted $half end]]]
}

# Clock gates and registers get leaves of their own. The registers' leaves hang, a few at a time,
# on delay stages amid them, which stand for the gate that every gated register has in front of
# it. Stacked beside the tap, the delay stages of the densest tap overflowed the global route in
# its column. With one stage for all of a tap's register leaves (up to 32), those registers came 13 ps
# after the gated ones on average and set the clock's latest arrival.
set leaf_count 0
proc make_leaf {master driver group} {
    global block leaf_count
    set xs [lmap sink $group { lindex $sink 0 }]
    set ys [lmap sink $group { lindex $sink 1 }]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_leaf_core_$leaf_count]
    set leaf_net [odb::dbNet_create $block clkbuf_leaf_core_${leaf_count}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $driver
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $leaf setPlacementStatus PLACED
    incr leaf_count
}

set index 0
foreach tap_net $tap_nets sinks $column_sinks {
    set gates {}
    set registers {}
    foreach sink $sinks {
        if {[string match ICG* [[[[lindex $sink 2] getInst] getMaster] getName]]} {
            lappend gates $sink
        } else {
            lappend registers $sink
        }
    }
    set leaf_sinks $gate_leaf_sinks
    set gate_groups [expr {[llength $gates] ? [leaf_groups $gates] : {}}]
    foreach group $gate_groups {
        make_leaf $gate_leaf_buffer $tap_net $group
    }
    set leaf_sinks $register_leaf_sinks
    set register_groups [expr {[llength $registers] ? [leaf_groups $registers] : {}}]
    for {set first 0} {$first < [llength $register_groups]} {incr first $register_tap_fanout} {
        set chunk [lrange $register_groups $first [expr {$first + $register_tap_fanout - 1}]]
        set members [concat {*}$chunk]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members]}]
        set register_tap [trunk_buffer clock_trunk_registers_${index}_$first $register_tap_buffer $x $y $tap_net]
        foreach group $chunk {
            make_leaf $register_leaf_buffer $register_tap $group
        }
    }
    puts [format "%s: %d gates under %d leaves, %d registers under %d leaves" [$tap_net getName] \
        [llength $gates] [llength $gate_groups] [llength $registers] [llength $register_groups]]
    incr index
}
puts "trunk buffers: [llength $trunk_nets], leaf buffers: $leaf_count"

# Trunk wires on M6 and M7 at twice the width and spacing.
create_ndr -name clock_trunk -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
foreach name $trunk_wires {
    assign_ndr -ndr clock_trunk -net $name
    set_net_routing -layers $trunk_layers [get_nets $name]
}

# Registers behind a tap, through the builder's buffers and the clock gates.
proc tap_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend pins {*}[tap_registers [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend pins {*}[tap_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc tap_means {} {
    global tap_nets block
    estimate_parasitics -placement
    set means {}
    foreach net $tap_nets {
        set arrivals [lmap pin [tap_registers $net] { get_property [get_pins $pin] arrival_max_rise }]
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# The builder's subtrees differ in depth and load from one tap to the next, so an early tap gets
# delay stages in front of it, one at a time, until its registers' mean arrival comes within the
# set tolerance of the latest tap's mean before any stage was added.
proc balance_trunk_taps {} {
    global tap_nets block trunk_pad_buffer trunk_pad_rounds trunk_tolerance
    set pad_master [[ord::get_db] findMaster $trunk_pad_buffer]
    set pads 0
    for {set round 0} {$round < $trunk_pad_rounds} {incr round} {
        set means [tap_means]
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}$means]
        }
        puts [format "round %d, tap means: %s ps" $round [join [lmap mean $means { format %.1f $mean }] " "]]
        set added 0
        set index 0
        foreach net $tap_nets mean $means {
            if {$mean < $latest - $trunk_tolerance} {
                set tap [[$net getFirstOutput] getInst]
                set input [$tap findITerm A]
                lassign [$tap getLocation] x y
                set pad [odb::dbInst_create $block $pad_master clock_trunk_pad_${index}_$round]
                set pad_net [odb::dbNet_create $block clock_trunk_pad_${index}_${round}_net]
                $pad_net setSigType CLOCK
                [$pad findITerm A] connect [$input getNet]
                [$pad findITerm Y] connect $pad_net
                $input disconnect
                $input connect $pad_net
                $pad setLocation $x $y
                $pad setPlacementStatus PLACED
                incr added
            }
            incr index
        }
        incr pads $added
        if {!$added} break
    }
    puts "delay stages in front of the taps: $pads"
}


# A clock gate whose registers come far from the clock's mean, by its load or its place under
# its leaf, moves one strength down where they come early and one up where they come late.
proc trim_gates {} {
    global block gate_trim_window
    estimate_parasitics -placement
    set gates {}
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_core_* [[$driver getInst] getName]]} continue
        set arrivals [lmap pin [tap_registers [[$inst findITerm GCLK] getNet]] { get_property [get_pins $pin] arrival_max_rise }]
        if {![llength $arrivals]} continue
        set sum [tcl::mathop::+ {*}$arrivals]
        lappend gates [list $inst [expr {$sum / [llength $arrivals]}]]
        set total [expr {$total + $sum}]
        incr count [llength $arrivals]
    }
    set mean [expr {$total / $count}]
    set changed 0
    foreach entry $gates {
        lassign $entry inst gate_mean
        set master [[$inst getMaster] getName]
        regexp {^ICGx([0-9]+)_(.*)$} $master -> strength rest
        if {$gate_mean < $mean - $gate_trim_window && $strength > 1} {
            incr strength -1
        } elseif {$gate_mean > $mean + $gate_trim_window && $strength < 4} {
            incr strength
        } else {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster ICGx${strength}_$rest]
        incr changed
    }
    puts [format "clock gates of the core clock: mean %.1f ps, %d of %d resized" $mean $changed [llength $gates]]
}

# Sign-off holds every clock pin's slew at the typical corner to 60 ps. A gate whose flops lie far
# apart, or that the trim made weaker, drove its flops with up to 89 ps at SS after routing, so
# every gate is strengthened, one step at a time, until its output's estimated edge at SS is within
# the set slew.
proc strengthen_gates {} {
    global block gate_max_slew
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^ICGx([0-9]+)_(.*)$} $master -> strength rest] || $strength >= 5} continue
            if {[get_property [get_pins [$inst getName]/GCLK] slew_max] <= $gate_max_slew} continue
            $inst swapMaster [[ord::get_db] findMaster ICGx[expr {$strength + 1}]_$rest]
            incr changed
        }
        puts "clock gates strengthened for slew, round $round: $changed"
        if {!$changed} break
    }
}
