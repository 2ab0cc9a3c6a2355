if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(SYNTH_NETLIST)]} {
    set ::env(SYNTH_NETLIST) $::env(FLOW_OUT)/synth.v
}
source [file dirname [info script]]/../flow/settings.tcl

set handoff $::env(TOP_HANDOFF)
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set sdc $::env(TOP_SDC)
set report_path $::env(TOP_REPORT)
set design [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "kyoton_spa"}]
set report [open $report_path w]

# LIBRARIES AND VIEWS
# The kit's cells are read only for the drivers that the top's constraints name.
set_thread_count 4
set cell_libraries [dict create slow $liberty_files fast $fast_liberty_files]
foreach lib [dict get $cell_libraries $corner] {
    if {![string match *fakeram* $lib]} {
        read_liberty $lib
    }
}
read_liberty $handoff/${design}_${mode}_$corner.lib
read_lef $tech_lef
read_lef $handoff/$design.lef
read_verilog [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$project/tests/cases/chip_top.v"}]
link_design chip_top

# PINS OF THE TWO VIEWS
# Every pin of the abstract must have its timing in the model, and the reverse.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "the LEF in $handoff has no macro $design"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
set lib_pins [lsort [lmap pin [get_lib_pins ${design}_${mode}_$corner/$design/*] { get_name $pin }]]
set lib_bits {}
foreach pin $lib_pins {
    set bits [get_lib_pins -quiet ${design}_${mode}_$corner/$design/$pin\[*\]]
    if {[llength $bits]} {
        lappend lib_bits {*}[lmap bit $bits { get_name $bit }]
    } else {
        lappend lib_bits $pin
    }
}
set lib_bits [lsort -unique $lib_bits]
foreach pin $lef_pins {
    if {$pin ni $lib_bits} {
        puts $report "pin $pin lef_only"
    }
}
foreach pin $lib_bits {
    if {$pin ni $lef_pins} {
        puts $report "pin $pin liberty_only"
    }
}
puts $report "pins lef [llength $lef_pins] liberty [llength $lib_bits]"

# BLOCK ARRIVALS
# In this mode and corner, from the hand-off: the mean, early and late arrival of each clock at the
# block's registers (the last two at the register that its port budgets count from), and the early
# arrival at each reset's first synchronizer stage.
array set ::block_clock {}
array set ::block_reset {}
set clocks_file [open $handoff/${design}_clocks.csv]
foreach line [lrange [split [string trim [read $clocks_file]] \n] 1 end] {
    lassign [split $line ,] row_mode row_corner clock sinks mean early late
    if {$row_mode ne $mode || $row_corner ne $corner} {
        continue
    }
    if {$sinks eq "registers"} {
        set ::block_clock($clock,mean) $mean
        set ::block_clock($clock,early) $early
        set ::block_clock($clock,late) $late
    } else {
        set ::block_reset($sinks) $early
    }
}
close $clocks_file

read_sdc $sdc

# A test case under tests/cases may change the top in this session only.
if {[info exists ::env(TOP_EDIT)] && $::env(TOP_EDIT) ne ""} {
    source $::env(TOP_EDIT)
}

# CONSTRAINT CHECK
check_setup -verbose > [file rootname $report_path]_check.txt

# PATHS BY PORT GROUP
# The worst path into and out of each port group of each instance, late and early. The block's
# pin is the last pin of the instance on the data path.
source [file dirname [info script]]/port_groups.tcl
foreach port {0 1} {
    report_port_groups $report $mode $corner u_port$port port${port}_ {u_port[01]/\S+} [file rootname $report_path]_path.txt
}
puts $report "end"
close $report
