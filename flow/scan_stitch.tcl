set dbu [$block getDefUnits]
set lockup_master [[ord::get_db] findMaster $lockup_cell]

# Clock domain of a register: the cell that starts its clock net, through buffers and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set net [[$source findITerm $input] getNet]
        } else {
            return [$source getName]
        }
    }
    return none
}

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list [centre_x $inst] [$inst getName] $inst]
    }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
puts "scan flops: $total in $scan_chains chains"

# Each chain takes an equal share of the flops, west to east. Inside a chain the flops run domain
# by domain, each domain in bands of the set height that alternate in direction, and a lockup latch
# on the clock of the flop before it joins two domains.
set band [expr {round($scan_band_height * $dbu)}]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    # The flops behind one clock gate run one after another, from the group's place in the bands,
    # since they share a branch of the tree and a hop between them needs no hold buffer; a free
    # flop is a group of its own. Ordered by place alone, 2,394 hops needed hold buffers in shift.
    set domains [dict create]
    set groups [dict create]
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 2]
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [$clock_net getFirstOutput]
        set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
        set group [expr {$gated ? [$clock_net getName] : [$inst getName]}]
        dict lappend groups $group $inst
        dict set domains [clock_root $inst] $group 1
    }
    set order {}
    foreach domain [lsort [dict keys $domains]] {
        set keyed {}
        foreach group [dict keys [dict get $domains $domain]] {
            set members [dict get $groups $group]
            set x [expr {[tcl::mathop::+ {*}[lmap inst $members { centre_x $inst }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap inst $members { centre_y $inst }]] / [llength $members]}]
            set row [expr {int($y / $band)}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $group]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            set members [lsort -real -index 0 [lmap inst [dict get $groups [lindex $entry 2]] { list [centre_x $inst] $inst }]]
            foreach member $members {
                lappend order [list $domain [lindex $member 1]]
            }
        }
    }

    # No domain's run of a chain ends on the first stage of a synchronizer, so that stage feeds
    # the next flop of its own clock, never a lockup latch or a scan output.
    for {set end 0} {$end < [llength $order]} {incr end} {
        set tail [lindex $order $end]
        set next [lindex $order [expr {$end + 1}]]
        if {$next ne "" && [lindex $next 0] eq [lindex $tail 0]} continue
        if {![regexp $synchronizer_first_stage [[lindex $tail 1] getName]]} continue
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {[lindex $candidate 0] ne [lindex $tail 0]} break
            if {![regexp $synchronizer_first_stage [[lindex $candidate 1] getName]]} {
                set order [lreplace [lreplace $order $index $index $tail] $end $end $candidate]
                break
            }
        }
    }

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain ""
    set previous ""
    foreach entry $order {
        lassign $entry domain inst
        if {$previous ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $source
            set box [$previous getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
        set previous $inst
        set previous_domain $domain
    }

    # The RTL ties each scan output low; the last flop's QN takes the port over.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $source
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
        set input [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $input
    }
}
puts "lockup latches: $lockups"
