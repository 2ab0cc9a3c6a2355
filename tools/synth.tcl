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

# Weak and hard-to-reach cells as in the platform; DFFHQx4 has no scan twin, and scan flops and
# clock gates come only from the scan swap and the RTL's own wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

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
read_rtl -top kyoton_spa {*}$options $sources

# HIERARCHY
# Cells are grouped into their modules and written flat with those paths, so the floorplan can
# find every unit's cells by name; logic is still optimised across the module borders.
set_keep_hierarchy -all -across

# REGISTERS
# Registers pair one to one with the RTL for the sign-off checks, and keep their polarity for the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $project/constraints/func.sdc

synthesize
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v
