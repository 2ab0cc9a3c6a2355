if {![info exists report_stage]} {
    set report_stage place
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING BY CLOCK AND UNIT
# Failing ends are put under the unit of their register, the first two levels of its path.
proc unit_of {pin} {
    set name [regsub -all {\\} [get_full_name $pin] {}]
    set levels [lrange [split $name .] 0 end-1]
    if {![llength $levels]} {
        return top
    }
    return [regsub -all {\[[0-9]+\]} [join [lrange $levels 0 1] .] {[*]}]
}

set timing_file [open $out/${report_stage}_timing.txt w]
set unit_file [open $out/${report_stage}_units.txt w]
puts $unit_file "clock      unit                             worst slack  ends under 10 % of the period  worst path"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set worst 0.0
    set total 0.0
    set ends 0
    set units [dict create]
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [expr {0.1 * $period}]] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr ends
        }
        set unit [unit_of [get_property $path endpoint]]
        if {![dict exists $units $unit]} {
            set start [regsub -all {\\} [get_full_name [get_property $path startpoint]] {}]
            set end [regsub -all {\\} [get_full_name [get_property $path endpoint]] {}]
            dict set units $unit [list $slack 0 $start $end]
        }
        dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
    }
    if {!$ends} {
        set slacks [lmap path [find_timing_paths -path_delay max -to $clock -group_path_count 1] { get_property $path slack }]
        if {[llength $slacks]} {
            set worst [tcl::mathfunc::min {*}$slacks]
        }
    }
    set hold {}
    foreach path [find_timing_paths -path_delay min -to $clock -group_path_count 1] {
        set hold [get_property $path slack]
    }
    set hold [expr {$hold eq "" ? "none" : [format "%.1f" $hold]}]
    set line [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing ends %6d  hold %8s ps" $clock_name $worst $total $ends $hold]
    puts $line
    puts $timing_file $line
    foreach entry [lsort -real -index 1 [lmap {unit value} $units { list $unit [lindex $value 0] }]] {
        lassign [dict get $units [lindex $entry 0]] slack count start end
        puts $unit_file [format "%-10s %-32s %8.1f ps %6d ends  %s -> %s" $clock_name [lindex $entry 0] $slack $count $start $end]
    }
}
close $timing_file
close $unit_file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/${report_stage}_worst_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $out/${report_stage}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $out/${report_stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${report_stage}_drv.txt

# CELLS AND THRESHOLDS
# Placed cells as sign-off counts them: no tap, fill or decap cells, and no SRAMs.
set counts [dict create R 0 L 0 SL 0]
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr placed
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    }
}
set cell_file [open $out/${report_stage}_cells.txt w]
set line [format "placed cells %d, cell area %.1f um2, RVT %.1f %%, LVT %.1f %%, SLVT %.1f %%" $placed $cell_area \
    {*}[lmap flavour {R L SL} { expr {100.0 * [dict get $counts $flavour] / $placed} }]]
puts $line
puts $cell_file $line
close $cell_file

# REGION DENSITY
# Cell area over the free area of each region box, macros and their halos left out.
set density_file [open $out/${report_stage}_density.txt w]
foreach {name pattern boxes} $regions {
    set free 0.0
    set used 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            set cx0 [expr {max($x0, [$bbox xMin] / double($dbu))}]
            set cy0 [expr {max($y0, [$bbox yMin] / double($dbu))}]
            set cx1 [expr {min($x1, [$bbox xMax] / double($dbu))}]
            set cy1 [expr {min($y1, [$bbox yMax] / double($dbu))}]
            if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
            set overlap [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
            if {[[$inst getMaster] isBlock]} {
                set area [expr {$area - $overlap}]
            } else {
                set used [expr {$used + $overlap}]
            }
        }
        set free [expr {$free + $area}]
    }
    set line [format "%-10s free %9.1f um2  cells %9.1f um2  density %5.1f %%" $name $free $used [expr {100.0 * $used / $free}]]
    puts $line
    puts $density_file $line
}
close $density_file
