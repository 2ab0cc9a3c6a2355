source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl

# SHIFT MODE
# The scan clock reaches every domain through that domain's root mux, so the branches are matched
# with the trees in place, in shift mode, where scan_clk is the clock.
set_thread_count $thread_count
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
}
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $project/constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Root mux of a register's clock pin, through the tree's buffers and the clock gates.
set mux_of_net [dict create]
proc root_mux {net} {
    global mux_of_net
    set passed {}
    set found ""
    while {$net ne "NULL"} {
        if {[dict exists $mux_of_net [$net getName]]} {
            set found [dict get $mux_of_net [$net getName]]
            break
        }
        lappend passed [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match *u_clk_mux_*.mux [$inst getName]]} {
            set found [$inst getName]
            break
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    foreach name $passed {
        dict set mux_of_net $name $found
    }
    return $found
}

# Mean arrival at each domain's registers, and the tree's own share behind its mux. The mean is
# taken over an even sample of each domain's registers, which stays the same from round to round.
set sample [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|DLL)} [$master getName]]} continue
    set mux [root_mux [[$inst findITerm CLK] getNet]]
    if {$mux ne ""} {
        dict lappend sample $mux [$inst getName]/CLK
    }
}
dict for {mux pins} $sample {
    set step [expr {max(1, [llength $pins] / $scan_branch_sample)}]
    set kept {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend kept [lindex $pins $index]
    }
    dict set sample $mux [list [llength $pins] $kept]
}

proc domain_latencies {} {
    global sample
    estimate_parasitics -placement
    set result [dict create]
    dict for {mux entry} $sample {
        lassign $entry count pins
        set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set input [get_property [get_pins $mux/A2] arrival_max_rise]
        dict set result $mux [list $mean $input $count]
    }
    return $result
}

proc report_domains {title latencies} {
    puts $title
    dict for {mux entry} $latencies {
        lassign $entry mean input count
        puts [format "  %-28s %6d registers  scan input %6.1f ps  registers %6.1f ps  tree %6.1f ps" \
            $mux $count $input $mean [expr {$mean - $input}]]
    }
}

set latencies [domain_latencies]
report_domains "before matching" $latencies

# BRANCHES
# The core domain has the deepest tree and keeps the shared net; every other mux gets a branch
# of its own, a chain of buffers along the way from the scan clock's port, with enough
# stages that its registers see the edge with the core's.
set core_mux u_clk_mux_core.mux
set source_net [[[$block findInst $core_mux] findITerm A2] getNet]

# The scan clock's port buffer drives the core mux and the branches, as core_clk's drives its mux,
# so that the core's scan path matches its functional one.
set port_buffer [[$source_net getFirstOutput] getInst]
lassign [$port_buffer getLocation] source_x source_y
set core_mean [lindex [dict get $latencies $core_mux] 0]
set transport_master [[ord::get_db] findMaster $scan_branch_transport]
set pad_master [[ord::get_db] findMaster $scan_branch_pad]

# The port buffer drives the core mux and a small buffer beside it, which drives the strong buffer
# from which every other branch starts, so that the core's scan path carries almost no more load
# than its functional one. With the strong buffer on the port, the port's edge reached the core mux
# with 42 ps of slew and the mux took 51 ps.
set branch_tap [odb::dbInst_create $block [[ord::get_db] findMaster $scan_branch_tap] scan_branch_tap]
[$branch_tap findITerm A] connect $source_net
set tap_net [odb::dbNet_create $block scan_branch_tap_y]
$tap_net setSigType CLOCK
[$branch_tap findITerm Y] connect $tap_net
$branch_tap setLocation $source_x $source_y
$branch_tap setPlacementStatus PLACED
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_branch_root] scan_branch_root]
[$branch_root findITerm A] connect $tap_net
set branch_net [odb::dbNet_create $block scan_branch_root_y]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation $source_x $source_y
$branch_root setPlacementStatus PLACED

# A branch is a chain of strong buffers evenly along the way from the scan clock's port to
# the mux, then delay stages beside the mux. The first stands beside the branch root, so that the
# root drives a short net and each strong stage one equal share of the way. The strong stages'
# nets run on M6 and M7 at twice the width and spacing, as the core trunk does. A branch longer
# than scan_direct_way starts at the port buffer itself, past the tap and the branch root: the
# end lanes' branches, from the root, reached their muxes 40 ps after the core's registers. So
# does a mux near the port (emu_clk, tx_clk), whose tree alone is nearly as deep as the core's: on
# the tap's net the emu_clk registers came 25 ps after the core's, and hold between the two
# missed by 7.6 ps at FF in shift and capture after routing.
proc build_branch {mux transport pads} {
    global block branch_net tap_net source_net source_x source_y transport_master pad_master dbu
    global scan_direct_way trunk_layers
    set inst [$block findInst $mux]
    lassign [$inst getLocation] mux_x mux_y
    set way [expr {(abs($mux_x - $source_x) + abs($mux_y - $source_y)) / double($dbu)}]
    set net [expr {$transport && $way <= $scan_direct_way ? $branch_net : $source_net}]
    set prefix "scan_branch_[regsub -all {[^A-Za-z0-9]} $mux _]"
    for {set stage 0} {$stage < $transport + $pads} {incr stage} {
        set master [expr {$stage < $transport ? $transport_master : $pad_master}]
        set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_${stage}_y]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        if {$stage < $transport} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            set_net_routing -layers $trunk_layers [get_nets [$net getName]]
        }
        set share [expr {$transport ? min(1.0, double($stage) / $transport) : 1.0}]
        $buffer setLocation [expr {round($source_x + $share * ($mux_x - $source_x))}] \
            [expr {round($source_y + $share * ($mux_y - $source_y))}]
        $buffer setPlacementStatus PLACED
    }
    foreach pin {A2 C1} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

proc remove_branch {mux} {
    global block source_net
    set inst [$block findInst $mux]
    set prefix "scan_branch_[regsub -all {[^A-Za-z0-9]} $mux _]_"
    foreach pin {A2 C1} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $source_net
    }
    foreach buffer [$block getInsts] {
        if {[string first $prefix [$buffer getName]] == 0} {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
}

# Each branch gets one strong stage for every scan_branch_span of way, and as many delay stages as
# its registers' lead on the core's is worth, round by round. A mux nearer than one span (emu_clk,
# tx_clk) has no strong stage.
set branches {}
dict for {mux entry} $latencies {
    if {$mux eq $core_mux} continue
    lassign [[$block findInst $mux] getLocation] mux_x mux_y
    set way [expr {(abs($mux_x - $source_x) + abs($mux_y - $source_y)) / double($dbu)}]
    set transport [expr {$way < $scan_branch_span ? 0 : int(ceil($way / $scan_branch_span))}]
    build_branch $mux $transport 0
    dict set branches $mux [list $transport 0]
}
for {set round 0} {$round < $scan_branch_rounds} {incr round} {
    set latencies [domain_latencies]
    set core_mean [lindex [dict get $latencies $core_mux] 0]
    set changed 0
    dict for {mux stages} $branches {
        lassign $stages transport pads
        # Only branches with strong stages aim before the core's estimate: a domain on the tap's
        # net has a tree estimated as the core's is.
        set lead [expr {$core_mean - ($transport ? $scan_core_lead : 0.0) - [lindex [dict get $latencies $mux] 0]}]
        set more [expr {int($lead / $scan_branch_step)}]
        set pads_new [expr {max(0, $pads + $more)}]
        if {$pads_new != $pads} {
            remove_branch $mux
            build_branch $mux $transport $pads_new
            dict set branches $mux [list $transport $pads_new]
            incr changed
        }
    }
    if {!$changed} break
}
set latencies [domain_latencies]
report_domains "after matching, strong and delay stages [dict values $branches]" $latencies
global_connect
detailed_placement

# SHIFT HOLD
# With the branches matched, hold is repaired in shift mode at both corners: the scan inputs, each
# chain's hops between registers, and short paths between domains, which are asynchronous in
# functional mode and so were not repaired with the trees. The margin covers the routed wires.
# The port budgets count from the registers' mean arrival, which the branches have just moved, so
# the constraints are read again. With the budgets of the unmatched trees, scan_in paths missed
# hold by 4 ps at FF after routing.
set_dont_use $dont_use
read_sdc $project/constraints/shift.sdc

# The scan inputs' budgets count from one register at the domains' mean arrival, and at FF a lane's
# registers stood 30 ps after it, so a scan_in path missed hold by 0.9 ps after routing. They are
# repaired to 20 ps more than the constraints ask.
set_input_delay {*}[at_mean_arrival scan_clk] -min -20.0 [get_ports scan_in*]
estimate_parasitics -placement
repair_hold $shift_hold_margin "shift mode"

# CAPTURE HOLD
# Capture differs from shift at the ports, whose inputs the tester drives against scan_clk, and
# at the clock gates, which follow their enables. The inputs that shift holds constant are freed.
unset_case_analysis [get_ports {rx_data* host_req_valid host_req_sop host_req_data* host_rsp_ready}]
read_sdc $project/constraints/capture.sdc
estimate_parasitics -placement
repair_hold $shift_hold_margin "capture mode"
detailed_placement
check_placement -verbose

write_db $out/scan_clock.odb
