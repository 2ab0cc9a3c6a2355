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

report_design_area
write_db $out/floorplan.odb
