source [file dirname [info script]]/settings.tcl
load_design $out/scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGIONS
# Each region holds its group's cells inside its boxes during global placement.
set members [dict create]
foreach {name pattern boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    odb::dbGroup_create $region $name
    dict set members $name 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set instance_name [$inst getName]
    foreach {name pattern boxes} $regions {
        if {[regexp $pattern $instance_name]} {
            [$block findGroup $name] addInst $inst
            dict incr members $name
            break
        }
    }
}
dict for {name count} $members {
    puts [format "region %-10s %6d cells" $name $count]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# CLOCK MUXES AT THEIR PINS
# Each root mux goes next to the pin of its functional clock, so that the port drives a short net
# and the tree starts at the pin. Left to the placer, the emu_clk mux followed its registers west
# and the port's long net reached the mux with 110 ps of slew. Detailed placement legalises them.
foreach inst [$block getInsts] {
    if {![string match *u_clk_mux_*.mux [$inst getName]]} continue
    set clock_net [[$inst findITerm B2] getNet]
    set bterms [$clock_net getBTerms]
    if {[llength $bterms] != 1} {
        error "[$inst getName]: its functional clock comes from [llength $bterms] ports"
    }
    set pin_box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set north [expr {[$pin_box yMin] > $die_height * $dbu / 2}]
    set y [expr {round(($north ? $core_top - 3 * $row_height : $core_bottom + 2 * $row_height) * $dbu)}]
    $inst setLocation $x $y
    puts [format "%s at its pin %s, x %.2f um" [$inst getName] [[lindex $bterms 0] getName] [expr {$x / double($dbu)}]]
}

# The regions have placed their units; they are taken down so that repair buffers, and later the
# clock tree, may sit next to the cells they serve, since a region is closed to all other cells.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every port meets a buffer beside its pin. buffer_ports leaves out the clock inputs and the test
# inputs that the constraints hold constant, so those get one each.
buffer_ports -inputs -outputs
foreach port $port_buffered_inputs {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, $core_bottom + 0.5), $core_top - 0.5)}]
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -location [list $x $y] \
        -buffer_name port_buffer_$port -net_name ${port}_buffered
}

# REPAIR
# Repair judges the clock out of reach when the first steps gain little and then stops early;
# a higher price on the period lets it go on buffering the long buses between regions.
# Repair leaves constant nets alone, so the scan enable and test mode lose their case analysis
# here and get their buffer trees; later stages read the constraints again and keep the trees.
set_opt_config -area_per_period $area_per_period -close_reachable 1
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin 0

# Repair takes a clock that starts far off as out of reach and stops early; the long buses between
# the regions then keep weak repeaters. A second pass starts near the clock and sizes them.
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
improve_placement -random_seed 1
check_placement -verbose
source [file dirname [info script]]/scan_ends.tcl

# REPORTS
estimate_parasitics -placement
report_design_area
source [file dirname [info script]]/report_placement.tcl

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
