source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# CONGESTION
# The viewer cannot read the router's database; its map of routing demand is the RUDY estimate
# from the placed cells and their nets, which the router's congestion report backs up.
set heat_map "Heat Maps/Placement Density"
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set heat_map "Heat Maps/Estimated Congestion (RUDY)"
}

# Display controls exist only in the window, which runs offscreen for the picture.
set view [string map [list HEAT_MAP $heat_map] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "HEAT_MAP" visible true
    save_image -width 1600 $::env(PICTURE)
}]
gui::show $view false
