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

# The regions have placed their units; they are taken down so that repair buffers, and later the
# clock tree, may sit next to the cells they serve, since a region is closed to all other cells.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# REPAIR
# Repair judges the clock out of reach when the first steps gain little and then stops early;
# a higher price on the period lets it go on buffering the long buses between regions.
set_opt_config -area_per_period $area_per_period -close_reachable 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Repair takes a clock that starts far off as out of reach and stops early; the long buses between
# the regions then keep weak repeaters. A second pass starts near the clock and sizes them.
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
improve_placement -random_seed 1
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
source [file dirname [info script]]/report_placement.tcl

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
