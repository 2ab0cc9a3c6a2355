source [file dirname [info script]]/settings.tcl
load_design $out/floorplan.odb

set block [ord::get_db_block]

# SRAMS BY CLASS
foreach {class rule} $macro_classes {
    lassign $rule master path
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string first $path [$inst getName]] >= 0} {
            lappend found [$inst getName]
        }
    }
    set queue($class) [lsort -dictionary $found]
    puts "$class: [llength $found] instances"
}

# Walks one group from west to east and places each SRAM; a replay SRAM fills its column from
# the top, so a lone one leaves the lower slot to the logic beneath.
proc place_group {group x} {
    global queue block site_width core_top north_band_bottom channel_width row_height core_bottom macro_spacing stack_gap
    global m4_pitch
    set previous channel
    foreach entry $group {
        if {$entry eq "channel"} {
            set x [snap_up [expr {$x + $channel_width}] $site_width]
            set previous channel
            continue
        }
        if {$previous ne "channel"} {
            set x [snap_up [expr {$x + $macro_spacing}] $site_width]
        }
        set previous $entry
        lassign $entry class orientation
        set stack [expr {$class eq "replay" ? 2 : 1}]
        set width 0
        for {set level [expr {$stack - 1}]} {$level >= 0} {incr level -1} {
            if {![llength $queue($class)]} break
            set name [lindex $queue($class) 0]
            set queue($class) [lrange $queue($class) 1 end]
            set master [[$block findInst $name] getMaster]
            set height [expr {[$master getHeight] / double([$block getDefUnits])}]
            set width [expr {[$master getWidth] / double([$block getDefUnits])}]
            if {$stack == 2} {
                set y [expr {$north_band_bottom + $level * ($height + $stack_gap)}]
            } else {
                set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
            }
            # place_macro moves the SRAM by a few nanometres so that its M4 pins lie on M4 tracks;
            # placed exactly, none of the 3,664 SRAM pins had an access point for the router.
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation

            # An SRAM that the move took out of the band goes back in by one M4 track.
            set inst [$block findInst $name]
            set placed_y [expr {[lindex [$inst getLocation] 1] / double([$block getDefUnits])}]
            if {$placed_y < $north_band_bottom} {
                $inst setPlacementStatus PLACED
                place_macro -macro_name $name -location [list $x [expr {$y + $m4_pitch}]] -orientation $orientation
            } elseif {$placed_y + $height > $core_top + 1e-6} {
                $inst setPlacementStatus PLACED
                place_macro -macro_name $name -location [list $x [expr {$y - $m4_pitch}]] -orientation $orientation
            }
        }
        set x [snap_up [expr {$x + $width}] $site_width]
    }
    return $x
}

# NORTH BAND
# The west group starts at the west core edge; the replay stacks run flush to the east core edge
# and the response group stands west of them, which leaves the macro-free gap between the west
# group and the response group.
place_group $west_group $core_left
place_group $response_group $response_start
place_group $replay_group $replay_start
puts [format "west group ends at %.2f, response group starts at %.2f, replay stacks at %.2f, gap %.2f um" \
    $west_end $response_start $replay_start [expr {$response_start - $west_end}]]

foreach class [array names queue] {
    if {[llength $queue($class)]} {
        error "$class: [llength $queue($class)] SRAMs have no place in the floorplan"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

write_db $out/macros.odb
