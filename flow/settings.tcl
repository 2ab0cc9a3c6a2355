# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file dirname [info script]]/..]
set out $::env(FLOW_OUT)
set netlist $::env(SYNTH_NETLIST)

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach master $macro_masters {
    lappend liberty_files $platform/lib/NLDM/$master.lib
}
set fast_liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend fast_liberty_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
foreach master $macro_masters {
    lappend fast_liberty_files $platform/lib/NLDM/$master.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set thread_count 8

# FLOORPLAN
# Core from the 32-entry synthesis with clock gates at 60 % starting utilisation, die 6:1, and a
# lane pitch of whole sites. These numbers make the outline at the floorplan stage; every later
# stage reads the outline back from its database (read_outline).
set start_utilisation 0.60
set max_placed_utilisation 0.72
set aspect_ratio 6.0
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_rows 328                     ;# 88.56 um
set core_sites 10040                  ;# 542.16 um
set core_margin 1.08                  ;# die edge to core, four rows and twenty sites
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

# MACROS
set stack_gap 0.27                    ;# one row between the two SRAMs of a replay stack
set m4_pitch 0.048                    ;# SRAM pins lie on M4 tracks

# Width and height of an SRAM, from the SIZE line of its LEF.
proc macro_size {master} {
    global platform
    set lef [open $platform/lef/$master.lef]
    set text [read $lef]
    close $lef
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE line in the LEF of $master"
    }
    return [list $width $height]
}
set north_band_depth [expr {2 * [lindex [macro_size fakeram7_128x64] 1] + $stack_gap}]   ;# two replay SRAMs and the gap between them
set channel_width 10.8                ;# shared pin channel between two facing SRAMs
set macro_halo 1.08                   ;# rows kept clear around every SRAM
set macro_spacing 0.216               ;# between two SRAMs back to back; their edge shapes broke spacing rules at 0.02 um

# Each group is placed from its start edge; a macro entry is {class orientation}, "channel" is a
# shared pin channel. R0 has its pins on the west side, MY on the east side.
set west_group {
    {write_data MY} channel {write_data R0}
    {write_data MY} channel {write_data R0}
    {write_data MY} channel {write_data R0}
    {write_data MY} channel {write_data R0}
    {request_header MY} channel {request_header R0}
    {request_header MY}
}
set response_group {
    {response_header R0}
    {response_data MY} channel {response_data R0}
    {response_data MY} channel {response_data R0}
    {response_data MY} channel {response_data R0}
    {response_data MY} channel {response_data R0}
}
set replay_group {
    {replay MY} channel {replay R0}
    {replay MY} channel {replay R0}
    {replay MY} channel
}

# Which SRAM instances belong to each class: master and a piece of the instance path.
set macro_classes {
    write_data      {fakeram_256x64  u_engine}
    request_header  {fakeram7_256x32 u_engine}
    response_data   {fakeram_256x64  u_response}
    response_header {fakeram7_256x32 u_response}
    replay          {fakeram7_128x64 u_tx}
}

# PINS
set pin_layer_vertical M5
set pin_width 0.024
set pin_depth 0.6
set lane_count 8

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}       ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.5 10.8 1.0}
set m8_strap {1.6 1.0 10.8 2.0}
set m9_strap {1.6 1.0 10.8 2.0}
set macro_m5_strap {0.12 0.072 2.16 1.0}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_chains 16
set scan_band_height 5.4              ;# serpentine band inside a chain
set lockup_cell DLLx1_ASAP7_75t_R
set synchronizer_first_stage {\.stage1(\\?\[|\$|$)}
set scan_pairs {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# REGIONS
# Bands from south to north: lane slots, middle band, SRAM band. Each region holds the cells whose
# instance path matches its pattern, at no more than 65 % of its free area after synthesis. Names
# keep the netlist's escapes, so a bracket may stand behind a backslash.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
# Width of a group of SRAMs and channels, by the SRAMs' LEF widths.
proc group_width {group} {
    global site_width channel_width macro_spacing macro_classes
    set sizes [dict map {class entry} $macro_classes { lindex [macro_size [lindex $entry 0]] 0 }]
    set width 0
    set previous channel
    foreach entry $group {
        if {$entry ne "channel" && $previous ne "channel"} {
            set width [snap_up [expr {$width + $macro_spacing}] $site_width]
        }
        set step [expr {$entry eq "channel" ? $channel_width : [dict get $sizes [lindex $entry 0]]}]
        set width [snap_up [expr {$width + $step}] $site_width]
        set previous $entry
    }
    return $width
}
set lane_band_rows 54                  ;# 14.58 um of lane slots
set middle_density 0.52               ;# synthesized cells over a middle-band region east of the tracker; at 0.60 and 0.56 they placed at 72 % and overflowed the global route in the response region

# Everything below follows the outline, so it is worked out again from each stage's database.
proc derive_floorplan {} {
    global core_left core_right core_bottom core_top die_width row_height lane_count north_band_depth
    global west_group response_group replay_group macro_spacing lane_band_rows
    global west_end replay_start response_start north_band_bottom lane_band_top lane_pitch centre
    set west_end [expr {$core_left + [group_width $west_group]}]
    set replay_start [expr {$core_right - [group_width $replay_group]}]
    # The response group's last SRAM stands back to back with the first replay stack.
    set response_start [expr {$replay_start - $macro_spacing - [group_width $response_group]}]
    set north_band_bottom [expr {$core_top - $north_band_depth}]
    set lane_band_top [expr {$core_bottom + $lane_band_rows * $row_height}]
    set lane_pitch [expr {$die_width / $lane_count}]
    set centre [expr {$die_width / 2}]
}
derive_floorplan

# Reads die and core from the loaded database.
proc read_outline {} {
    global die_width die_height core_left core_bottom core_right core_top out unit_areas
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
    set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
    set core_left [expr {[$core xMin] / $dbu}]
    set core_bottom [expr {[$core yMin] / $dbu}]
    set core_right [expr {[$core xMax] / $dbu}]
    set core_top [expr {[$core yMax] / $dbu}]
    derive_floorplan
    if {[file exists $out/unit_areas.tcl]} {
        source $out/unit_areas.tcl
        build_regions
    }
}

# Middle band, west to east: request side, tracker, deskew, response side, transmitter. The
# received flit goes straight from the deskew unit into the response side, the tracker lookup stays
# short, and the transmitter lies under the replay stacks at the east end. The deskew control
# answers all eight lane FIFOs in one cycle, so it stays near the middle of the lane band. The
# tracker also takes the macro-free gap of the SRAM band. The request engine's own cells, which
# synthesis leaves at the engine's level, are mostly the tracker's compare, so they join it, as do
# the issue slots and link credits. The host interface's own cells, which read the request FIFO,
# join the request side, with the configuration registers and their synchronizers; left free they
# filled the channels of the west SRAM group, where only M6 runs east-west over the SRAMs, and
# overflowed the global route there.
set unit_patterns {
    request  {^(u_engine\.u_(queue|decode|write_data)\.|u_host\.u_(req_fifo|request|registers|sync_[a-z]+)\.|u_host\.[^.]+$)}
    tracker  {^u_engine\.(u_(tracker|slots|credits)\.|[^.]+$)}
    deskew   {^u_deskew\.}
    response {^(u_response|u_host\.u_(rsp_fifo|response))\.}
    transmit {^u_tx\.}
}
set lane_pattern {^(u_deskew\.)?gen_lane\\?\[%d\\?\]\.}

# Region widths come from the synthesized area of each unit (unit_areas, written by the floorplan
# stage). The transmitter, the response side and the deskew unit are packed from the east end at
# the middle density, which puts the deskew unit near the centre; the request side and the tracker
# share what is left in proportion to their areas.
proc build_regions {} {
    global unit_areas unit_patterns lane_pattern regions lane_count lane_pitch core_left core_right core_bottom
    global core_top lane_band_top north_band_bottom west_end response_start macro_halo middle_density
    global tracker_west deskew_west deskew_east transmit_west
    set band_height [expr {$north_band_bottom - $lane_band_top}]
    set transmit_west [expr {$core_right - [dict get $unit_areas transmit] / ($band_height * $middle_density)}]
    set deskew_east [expr {$transmit_west - [dict get $unit_areas response] / ($band_height * $middle_density)}]
    set deskew_west [expr {$deskew_east - [dict get $unit_areas deskew] / ($band_height * $middle_density)}]
    set west_share [expr {double([dict get $unit_areas request]) / ([dict get $unit_areas request] + [dict get $unit_areas tracker])}]
    set tracker_west [expr {$core_left + $west_share * ($deskew_west - $core_left)}]

    set regions {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set west [expr {max($core_left, $lane * $lane_pitch)}]
        set east [expr {min($core_right, ($lane + 1) * $lane_pitch)}]
        lappend regions lane$lane [format $lane_pattern $lane] [list [list $west $core_bottom $east $lane_band_top]]
    }
    lappend regions request [dict get $unit_patterns request] [list \
        [list $core_left $lane_band_top $tracker_west $north_band_bottom]]
    lappend regions tracker [dict get $unit_patterns tracker] [list \
        [list [expr {$west_end + $macro_halo}] $north_band_bottom [expr {$response_start - $macro_halo}] $core_top] \
        [list $tracker_west $lane_band_top $deskew_west $north_band_bottom]]
    lappend regions deskew [dict get $unit_patterns deskew] [list \
        [list $deskew_west $lane_band_top $deskew_east $north_band_bottom]]
    lappend regions response [dict get $unit_patterns response] [list \
        [list $deskew_east $lane_band_top $transmit_west $north_band_bottom]]
    lappend regions transmit [dict get $unit_patterns transmit] [list \
        [list $transmit_west $lane_band_top $core_right $north_band_bottom]]
}

# PLACEMENT
set place_density 0.62
set port_buffer BUFx12f_ASAP7_75t_SL
set port_buffered_inputs {core_clk emu_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7
                          scan_clk scan_en test_mode}
set area_per_period 10                ;# percent of area that one percent of the period is worth in repair

# Cells whose names start with one of the prefixes, for the counts by class in each stage's log.
proc count_cells {prefixes} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach prefix $prefixes {
            if {[string match $prefix* [$inst getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

# Hold repair with the delay cells, which the platform's list of cells not to use bars (HBnxp67).
# One delay cell stands for two or three buffers, so the inputs of the SRAMs, which need about
# 50 ps of hold at every corner, get short chains in their channels. Setup repair never uses them.
# A delay cell that repair puts far from its load drives the wire with a slow edge (490 ps on an
# SRAM input 78 um away, against 320), so slew and load are repaired again after it, with buffers.
proc repair_hold {margin mode} {
    global dont_use
    set before [count_cells hold]
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    repair_timing -hold -hold_margin $margin
    set_dont_use $dont_use
    puts "hold buffers, $mode: [expr {[count_cells hold] - $before}]"
    repair_design
}

# LOADING
# Every stage starts from the last stage's database with the slow libraries and the functional constraints.
proc load_design {database} {
    global liberty_files dont_use thread_count project platform
    set_thread_count $thread_count
    foreach lib $liberty_files {
        read_liberty $lib
    }
    read_db $database
    read_outline
    read_sdc $project/constraints/func.sdc
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops any analysis of the grid; these are
    # the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use
}

# From the clock tree on, setup is timed at the slow corner and hold at both.
proc load_design_corners {database tree_built} {
    global liberty_files fast_liberty_files dont_use thread_count project platform
    set_thread_count $thread_count
    define_corners slow fast
    foreach lib $liberty_files {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_liberty_files {
        read_liberty -corner fast $lib
    }
    read_db $database
    read_outline
    set ::clock_tree_built $tree_built
    read_sdc $project/constraints/func.sdc
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use
}
