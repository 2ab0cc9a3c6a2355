# CHAIN ENDS AT SYNCHRONIZERS
# The stitching keeps a synchronizer's first stage off the end of its domain's run in a chain,
# unless that stage is the only flop of its domain in the slice. Such a stage would feed a lockup
# latch, so it trades places in the chains with the nearest flop of its domain that is followed by
# a flop of the same domain. This runs after repair and changes only scan wiring, so the placement,
# and the clock trees built on it, stay as they are.

# Pin on a flop's output net that carries its chain on: a scan input, a lockup latch, a scan
# output, or a buffer that repair put on the scan net alone. Where repair put one buffer on the
# scan input and functional loads together, the scan input behind it is the pin. Repair also
# rebuffers with pairs of inverters, which are followed as buffers are.
proc scan_branch {inst} {
    set net [[$inst findITerm QN] getNet]
    set branches [scan_pins_on $net]
    if {[llength [$net getBTerms]]} {
        lappend branches [lindex [$net getBTerms] 0]
    }
    if {[llength $branches] != 1} {
        error "[$inst getName] carries its chain on [llength $branches] pins"
    }
    return [lindex $branches 0]
}

proc scan_pins_on {net} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_lockup_* [$load getName]] || [scan_only_buffer $load]} {
            lappend branches $iterm
        } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            lappend branches {*}[scan_pins_on [[$load findITerm Y] getNet]]
        }
    }
    return $branches
}

proc scan_only_buffer {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SI" && ![string match scan_lockup_* [$load getName]] && ![scan_only_buffer $load]} {
            return 0
        }
    }
    return 1
}

# Flop or lockup latch that a chain reaches from a branch pin, through scan-only buffers.
proc scan_next {branch} {
    if {[$branch getObjectType] eq "dbBTerm"} {
        return port
    }
    set load [$branch getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach iterm [[[$load findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                return [scan_next $iterm]
            }
        }
    }
    return $load
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set trades 0
foreach stage $scan_flops {
    if {![regexp $synchronizer_first_stage [$stage getName]]} continue
    set next [scan_next [scan_branch $stage]]
    if {$next eq "port" || ![string match scan_lockup_* [$next getName]]} continue

    set domain [clock_root $stage]
    lassign [$stage getLocation] stage_x stage_y
    set best ""
    set best_distance 1e18
    foreach other $scan_flops {
        if {[regexp $synchronizer_first_stage [$other getName]] || [clock_root $other] ne $domain} continue
        # A flop whose chain runs on through logic that also serves its function is passed over.
        if {[catch {scan_branch $other} branch]} continue
        set following [scan_next $branch]
        if {$following eq "port" || ![string match SDF* [[$following getMaster] getName]]} continue
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $stage_x) + abs($y - $stage_y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop of the domain of [$stage getName] to trade places with"
    }

    # Scan inputs swap their nets, and so do the pins that carry each chain on.
    set stage_input [$stage findITerm SI]
    set best_input [$best findITerm SI]
    set stage_source [$stage_input getNet]
    set best_source [$best_input getNet]
    $stage_input disconnect
    $best_input disconnect
    $stage_input connect $best_source
    $best_input connect $stage_source
    set stage_branch [scan_branch $stage]
    set best_branch [scan_branch $best]
    set stage_output [[$stage findITerm QN] getNet]
    set best_output [[$best findITerm QN] getNet]
    foreach {branch net} [list $stage_branch $best_output $best_branch $stage_output] {
        $branch disconnect
        $branch connect $net
    }
    puts [format "%s trades places in the chains with %s, %.1f um away" [$stage getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr trades
}
puts "synchronizer first stages moved off a domain's end: $trades"
