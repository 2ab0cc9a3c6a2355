source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_cts.tcl
source [file dirname [info script]]/settings_route.tcl
load_design_corners $out/route.odb 1

set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTING CHECKS
detailed_route -check_only -output_drc $out/final_drc.rpt
set drc_count [llength [regexp -all -inline {violation type:} [read [open $out/final_drc.rpt]]]]
set antenna_count [check_antennas -report_file $out/final_antenna.rpt]
set overflow [lindex [read [open $out/global_route_overflow.txt]] end]
set file [open $out/final_checks.txt w]
puts $file "global route overflow $overflow"
puts $file "router DRC violations $drc_count"
puts $file "antenna violations $antenna_count"
close $file

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
# The platform's rules hold one RC model, which both corners read; the SPEF also serves the Gray
# bus and clock checks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
set report_stage final
source [file dirname [info script]]/report_placement.tcl
source $project/scripts/report_clocks.tcl
