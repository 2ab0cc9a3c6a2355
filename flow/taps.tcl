source [file dirname [info script]]/settings.tcl
load_design $out/pins.odb

# Rows are cut at every SRAM with the halo; the tap cell doubles as the end cap.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out/taps.odb
