source [file dirname [info script]]/settings.tcl
load_design $out/macros.odb

set block [ord::get_db_block]
set track_pitch 0.048                 ;# M5
set track_offset 0.012
set taken [dict create]

proc bus {name low high} {
    set pins {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

# Puts each pin on the nearest free M5 track to its wanted x, on the north or south die edge.
proc put_pin {pin x edge} {
    global taken track_pitch track_offset die_height pin_layer_vertical pin_width pin_depth
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    for {set step 0} {[dict exists $taken $edge,$track]} {incr step} {
        set track [expr {$track + ($step % 2 ? $step : -$step)}]
    }
    dict set taken $edge,$track 1
    set x [expr {$track_offset + $track * $track_pitch}]
    set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $y] -pin_size [list $pin_width $pin_depth]
}

# Spreads pins evenly, in the order given, over the stretch from x_low to x_high.
proc spread_pins {pins x_low x_high edge} {
    set count [llength $pins]
    set step [expr {($x_high - $x_low) / $count}]
    set index 0
    foreach pin $pins {
        put_pin $pin [expr {$x_low + ($index + 0.5) * $step}] $edge
        incr index
    }
}

# M5 straps run the height of the core, so no pin takes a track that would run into one.
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
    set low [expr {int(ceil(($x - $strap_width / 2 - $track_pitch - $track_offset) / $track_pitch))}]
    set high [expr {int(floor(($x + 1.5 * $strap_width + $strap_spacing + $track_pitch - $track_offset) / $track_pitch))}]
    for {set track $low} {$track <= $high} {incr track} {
        dict set taken north,$track 1
        dict set taken south,$track 1
    }
}

# NORTH CENTRE
spread_pins {emu_clk emu_rst_n core_rst_n core_clk scan_clk test_mode scan_en} \
    [expr {$centre - 7.0}] [expr {$centre + 7.0}] north

# NORTH SCAN PORTS
# Each chain's ports sit above the middle of its slice.
set slice_width [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set middle [expr {($chain + 0.5) * $slice_width}]
    put_pin "scan_in\[$chain\]" [expr {$middle - 0.5}] north
    put_pin "scan_out\[$chain\]" [expr {$middle + 0.5}] north
}

# NORTH HOST STREAM
set third [expr {$die_width / 3}]
# The request pins stand over the request side, which holds the host request FIFO; spread over the
# whole west third they sent 256 nets east to west through the SRAM channels. They end where the
# request side of release 1.0 ended, less 2 um, and stay there while the regions follow the units'
# areas, since the chip top wires to them.
set request_pins_east 94.46563        ;# um, release 1.0's request side east edge (96.46563) less 2 um
spread_pins [list host_req_valid host_req_ready host_req_sop {*}[bus host_req_data 0 255]] 2.0 $request_pins_east north
# The response pins take the west part of the east third, over the response group's SRAMs.
spread_pins [list host_rsp_valid host_rsp_ready host_rsp_sop {*}[bus host_rsp_hdr 0 15] {*}[bus host_rsp_data 0 255]] \
    [expr {2 * $third + 2.0}] [expr {$replay_start - 2.0}] north

# SOUTH CENTRE
put_pin tx_clk [expr {$centre - 0.5}] south
put_pin tx_rst_n [expr {$centre + 0.5}] south

# SOUTH LANE SLOTS
# Slot i spans one eighth of the die; receive data fills its west half around the lane clock and
# transmit data its east half.
set lane_pitch [expr {$die_width / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set west [expr {$lane * $lane_pitch}]
    set middle [expr {$west + $lane_pitch / 2}]
    put_pin rx_clk$lane [expr {$middle - 2.0}] south
    put_pin rx_rst_n$lane [expr {$middle - 1.0}] south
    spread_pins [bus rx_data$lane 0 31] [expr {$west + 2.0}] [expr {$middle - 3.0}] south
    spread_pins [bus tx_data$lane 0 31] [expr {$middle + 1.0}] [expr {$west + $lane_pitch - 2.0}] south
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

write_db $out/pins.odb
