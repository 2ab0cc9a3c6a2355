source [file dirname [info script]]/settings.tcl

set_thread_count $thread_count
foreach lib $liberty_files {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $netlist
link_design kyoton_spa
read_sdc $project/constraints/func.sdc

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# UNIT AREAS
# The middle-band regions are sized from these at every later stage.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set unit_areas [dict create]
foreach {unit pattern} $unit_patterns {
    dict set unit_areas $unit 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp [string map {%d {[0-9]}} $lane_pattern] [$inst getName]]} continue
    foreach {unit pattern} $unit_patterns {
        if {[regexp $pattern [$inst getName]]} {
            dict set unit_areas $unit [expr {[dict get $unit_areas $unit] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            break
        }
    }
}
set file [open $out/unit_areas.tcl w]
puts $file [list set unit_areas $unit_areas]
close $file
read_outline
puts [format "middle band: tracker from %.2f, deskew %.2f to %.2f, transmitter from %.2f um" \
    $tracker_west $deskew_west $deskew_east $transmit_west]

report_design_area
write_db $out/floorplan.odb
