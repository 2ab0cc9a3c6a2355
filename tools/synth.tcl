lassign $argv file_list out_dir
set parameters [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set project [file normalize [file dirname [info script]]/..]

set_thread_count 8

# LIBRARIES
# Slow corner, all three thresholds; leakage keeps SLVT well under a quarter of the cells.
foreach vt {R L SL} {
    foreach group {AO_*VT INVBUF_*VT OA_*VT SIMPLE_*VT SEQ_*VT} {
        set pattern $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]_SS_nldm_*.lib*
        foreach lib [lsort [glob $pattern]] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}

# Weak and hard-to-reach cells as in the platform; DFFHQx4 has no scan twin, and scan flops come
# only from the scan swap. One clock gate is freed for the inferred gates.
set clock_gate ICGx1_ASAP7_75t_R
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use $clock_gate

# SOURCES
set sources {}
set includes {}
foreach line [split [read [open $file_list]] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
            lappend includes $dir
        } else {
            lappend sources $word
        }
    }
}
set options {}
foreach dir $includes {
    lappend options -include $dir
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}

# CLOCK MUX STAND-IN
# gatesyn infers no clock gate for a register whose clock passes through logic (SEQ-011, no enable
# can be taken), and every register sits behind its domain's clock mux. The design is therefore
# built with a pass-through in place of spa_clock_mux, and scripts/restore_clock_muxes.py puts
# the muxes back into the netlist, in front of every clock pin, before anything reads it.
set stand_in $out_dir/spa_clock_mux_through.sv
set file [open $stand_in w]
puts $file "module spa_clock_mux (input logic func_clk, input logic scan_clk, input logic test_mode, output logic clk_out);"
puts $file "  assign clk_out = func_clk;"
puts $file "endmodule"
close $file
set sources [lmap source $sources { expr {[file tail $source] eq "spa_clock_mux.sv" ? $stand_in : $source} }]
read_rtl -top kyoton_spa {*}$options $sources

# HIERARCHY
# Cells are grouped into their modules and written flat with those paths, so the floorplan can
# find every unit's cells by name; logic is still optimised across the module borders. The tracker
# and the deskew FIFOs keep their borders: optimised across them, the tracker's lookup mux moved
# into the response path and each FIFO's read mux into the deskew unit, which took every entry of
# the tracker and every word of the eight FIFOs along the strip and left it unroutable.
set_keep_hierarchy -all -across spa_tracker spa_deskew_fifo

# REGISTERS
# Registers pair one to one with the RTL for the sign-off checks, and keep their polarity for the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Register banks that share an enable get a gate in place of their enable muxes. The gate's test
# enable is left low here and joined to scan_en after the scan swap. Left to the drive of ICGx1,
# gatesyn splits every bank into gates of five or six bits; -max_bits 32 keeps a bank behind one
# gate up to 32 bits, and the tree step copies a gate only where placement spreads its registers.
# -free_trees stops the cost of the buffers behind a gate from splitting the bank again.
set_clock_gating -cells $clock_gate -max_bits 32 -free_trees

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $project/constraints/func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth_no_muxes.v
