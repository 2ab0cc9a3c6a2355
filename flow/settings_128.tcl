source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
# Same width, lane pitch and south edge as the 32-entry block; the strip grows north to hold the
# 128-entry synthesis at 60 % starting utilisation in whole rows.
set core_rows 358                     ;# 96.66 um
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_bottom + $core_height}]
set aspect_ratio [expr {$die_width / $die_height}]
derive_floorplan

# SPARE CELLS
# Four rows of clusters, one in the lane slots and three in the middle band.
set spare_tie TIELOx1
set spare_cells {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1}
set spare_flavour R
set spare_columns 16                  ;# two to a lane slot, 33.9 um apart
set spare_y [list \
    [expr {$core_bottom + $lane_band_rows * $row_height / 2}] \
    [expr {$lane_band_top + ($north_band_bottom - $lane_band_top) / 6}] \
    [expr {$lane_band_top + ($north_band_bottom - $lane_band_top) / 2}] \
    [expr {$lane_band_top + 5 * ($north_band_bottom - $lane_band_top) / 6}]]

# REGIONS
# The request side keeps the 1.1 layout's east edge, so that the request pins above it keep their
# 1.1 places. The tracker, four times its 32-entry size, takes the band between the request side
# and the deskew unit, and part of the SRAM gap.
# The two copies of the head's line and type stand in a box at the middle of the tracker's band
# part, so that each reaches its half of the comparators by the shortest wires.
set request_east 96.46563             ;# um, from the 1.1 layout's unit areas
set head_pattern {^u_engine\.u_tracker\.head_(line|is_write)_(lower|upper)}
set head_box_size {9.72 7.02}          ;# 94 head flops, about half full with scan flops
# The tracker takes only the lower part of the SRAM gap. With the whole gap its clock gates placed
# high in the gap drove registers in the band 25 to 40 um away, and the latest core clock arrival
# (380 ps on global routes) was at such a register. Without the gap the tracker ran at 74 % after
# placement and its clock wires detoured on the global routes (393 ps).
set tracker_gap_rows 60                ;# 16.2 um

# The response SRAMs' pin channels each carry 278 signal pins down into the middle band, where
# the nets turn east and west. The band's rows offer about 35 horizontal tracks per um of height,
# of which the cells around leave about 14, so 139 nets to a side need about 10 um. Under each of
# those channels the middle-band regions leave a clear box, two um wider than the channel on
# either side and 44 rows deep, for the wires and for the hold buffers of the SRAM inputs.
set mouth_margin 2.0                   ;# um either side of the channel
set mouth_rows 44                      ;# 11.88 um

# Channels of a group placed from x, as {west east} pairs, walked as the macro stage walks it.
proc group_channels {group x} {
    global site_width channel_width macro_spacing macro_classes
    set sizes [dict map {class entry} $macro_classes { lindex [macro_size [lindex $entry 0]] 0 }]
    set channels {}
    set previous channel
    foreach entry $group {
        if {$entry eq "channel"} {
            set east [snap_up [expr {$x + $channel_width}] $site_width]
            lappend channels [list $x $east]
            set x $east
            set previous channel
            continue
        }
        if {$previous ne "channel"} {
            set x [snap_up [expr {$x + $macro_spacing}] $site_width]
        }
        set x [snap_up [expr {$x + [dict get $sizes [lindex $entry 0]]}] $site_width]
        set previous $entry
    }
    return $channels
}

# A box less a hole, as up to four boxes.
proc cut_box {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set cx0 [expr {max($x0, $hx0)}]
    set cx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $cx0 $y0 $cx1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $cx0 $hy1 $cx1 $y1] }
    return $pieces
}

proc build_regions {} {
    global unit_areas unit_patterns lane_pattern regions lane_count lane_pitch core_left core_right core_bottom
    global core_top lane_band_top north_band_bottom west_end response_start macro_halo middle_density
    global request_east head_pattern head_box_size tracker_gap_rows response_group mouth_margin mouth_rows row_height mouths
    global tracker_west deskew_west deskew_east transmit_west head_box replay_start macro_spacing band_split
    set band_height [expr {$north_band_bottom - $lane_band_top}]

    # East of the tracker the band holds the response side, the deskew unit and the transmitter at
    # the frozen density. The response side takes the band's upper part under its own SRAMs, the
    # deskew unit the lower part beside the lane slots, and the transmitter the rest to the east.
    set east_area 0.0
    foreach unit {deskew response transmit} {
        set east_area [expr {$east_area + [dict get $unit_areas $unit] / $middle_density}]
    }
    set deskew_west [expr {$core_right - $east_area / $band_height}]
    set tracker_west $request_east
    set gap [list [expr {$west_end + $macro_halo}] $north_band_bottom [expr {$response_start - $macro_halo}] \
        [expr {$north_band_bottom + $tracker_gap_rows * $row_height}]]
    set response_east [expr {$replay_start - $macro_spacing}]
    # Clear boxes under the response SRAMs' channels, which the response side's part must add.
    set mouths {}
    set mouth_area 0.0
    foreach channel [group_channels $response_group $response_start] {
        lassign $channel west east
        set mouth [list [expr {$west - $mouth_margin}] [expr {$north_band_bottom - $mouth_rows * $row_height}] \
            [expr {$east + $mouth_margin}] $north_band_bottom]
        lappend mouths $mouth
        set mouth_area [expr {$mouth_area + ([lindex $mouth 2] - [lindex $mouth 0]) * ([lindex $mouth 3] - [lindex $mouth 1])}]
    }
    # The clear boxes come out of the three units' share, which they then fill evenly.
    set east_density [expr {($east_area * $middle_density) / ($east_area - $mouth_area)}]
    set response_area [expr {[dict get $unit_areas response] / $east_density + $mouth_area}]
    set response_rows [expr {int(ceil($response_area / ($response_east - $deskew_west) / $row_height))}]
    set band_split [expr {$north_band_bottom - $response_rows * $row_height}]
    set deskew_east [expr {$deskew_west + [dict get $unit_areas deskew] / $east_density / ($band_split - $lane_band_top)}]
    set transmit_west $response_east

    # Head box at the middle of the band part.
    lassign $head_box_size head_width head_height
    set head_x0 [expr {($tracker_west + $deskew_west - $head_width) / 2}]
    set head_y0 [expr {$lane_band_top + round(($band_height - $head_height) / 2 / 0.27) * 0.27}]
    set head_box [list $head_x0 $head_y0 [expr {$head_x0 + $head_width}] [expr {$head_y0 + $head_height}]]
    lassign $head_box head_x0 head_y0 head_x1 head_y1

    set regions {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set west [expr {max($core_left, $lane * $lane_pitch)}]
        set east [expr {min($core_right, ($lane + 1) * $lane_pitch)}]
        lappend regions lane$lane [format $lane_pattern $lane] [list [list $west $core_bottom $east $lane_band_top]]
    }
    lappend regions request [dict get $unit_patterns request] [list \
        [list $core_left $lane_band_top $tracker_west $north_band_bottom]]
    lappend regions head $head_pattern [list $head_box]
    lappend regions tracker [dict get $unit_patterns tracker] [list \
        $gap \
        [list $tracker_west $lane_band_top $head_x0 $north_band_bottom] \
        [list $head_x1 $lane_band_top $deskew_west $north_band_bottom] \
        [list $head_x0 $lane_band_top $head_x1 $head_y0] \
        [list $head_x0 $head_y1 $head_x1 $north_band_bottom]]
    lappend regions deskew [dict get $unit_patterns deskew] [list \
        [list $deskew_west $lane_band_top $deskew_east $band_split]]
    lappend regions response [dict get $unit_patterns response] [list \
        [list $deskew_west $band_split $response_east $north_band_bottom]]
    lappend regions transmit [dict get $unit_patterns transmit] [list \
        [list $deskew_east $lane_band_top $response_east $band_split] \
        [list $response_east $lane_band_top $core_right $north_band_bottom]]

    set cut {}
    foreach {name pattern boxes} $regions {
        foreach mouth $mouths {
            set boxes [concat {*}[lmap box $boxes { cut_box $box $mouth }]]
        }
        lappend cut $name $pattern $boxes
    }
    set regions $cut
}

# CLOCK TREES
# Read after the frozen clock settings. The tracker's columns hold up to 2,900 core clock sinks
# against about 1,200 at 32 entries, and the registers of such a tap came 150 ps after the tap
# itself, so the trunk ends in twice as many taps.
# A delay stage in front of a tap adds about 20 ps, so with the frozen tolerance of 14 ps a tap
# that was 15 ps early ended 5 ps after the latest one, which set the clock's insertion. At 20 ps
# no delayed tap passes the latest tap's mean. The deeper strip puts the tx_clk mux 96 um from the
# scan clock's port, past one 90 um span, and the two strong stages that this gave its branch
# brought the tx registers 40 ps after the core's in shift; at 105 um no mux lies within 5 um of a
# step. A delay stage of a branch is an SLVT BUFx2, about 16 ps: the RVT one took about 30 ps on
# the emu_clk branch, twice the matching step, and its registers came 20 ps after the core's.
# A cluster of two or three flops gets a gate copy of its own: joined to its neighbour, it left
# the latest core register (359 ps after routing) 32 um from its gate. A branch takes a delay
# stage when it leads by just over half of one, so that it ends within half a stage of its aim
# rather than up to a whole one early: with the frozen step, the tx_clk branch stood 9 ps early
# on the estimate and 25 ps early after routing, which made 63.6 ps of skew in shift.
proc derivative_clock_settings {} {
    uplevel #0 {
        set trunk_parts {2 32}
        set trunk_tolerance 20.0
        set scan_branch_span 105.0
        set scan_branch_pad BUFx2_ASAP7_75t_SL
        set gate_cluster_least 2
        set scan_branch_step 9.0
    }
}
