# Insertion delay and skew of every clock at its register and SRAM clock pins, against the
# specification's limits. Sourced by a layout stage once the trees are built and the clocks
# propagated; it reads max_insertion, max_skew, out and report_stage from that stage.

set clock_file [open $out/${report_stage}_clocks.txt w]
set header [format "%-10s %7s %10s %10s %10s %9s  %-8s %s" clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" verdict "latest sink"]
puts $header
puts $clock_file $header

# Latest arrival of the rising edge at each sink, so that the derates do not count as skew.
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if {![llength $pins]} continue
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    lassign [lindex $arrivals end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$latest > $max_insertion || $skew > $max_skew} {
        set verdict over
        incr failures
    }
    set line [format "%-10s %7d %10.1f %10.1f %10.1f %9.1f  %-8s %s" $name [llength $arrivals] $earliest $mean $latest $skew $verdict $latest_pin]
    puts $line
    puts $clock_file $line
}
set line [format "clock trees: %s (limits %.0f ps insertion, %.0f ps skew)" \
    [expr {$failures ? "FAIL, $failures clocks over" : "PASS"}] $max_insertion $max_skew]
puts $line
puts $clock_file $line
close $clock_file
