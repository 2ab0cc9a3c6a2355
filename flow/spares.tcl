# SPARE CELLS
# Clusters of combinational spares on a grid over the lane slots and the middle band, for fixes in
# the metal layers alone. Each cluster is one run of abutted cells in a single row, its inputs tied
# low by the cluster's own tie cell and its outputs open. The cells are placed FIRM and marked
# dont-touch, so that placement, repair and the tree leave them where they are.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Boxes already taken in the rows: taps, end caps and the SRAMs with their halos.
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        continue
    }
    set cell [$inst getBBox]
    set pad [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
    lappend taken [list [expr {[$cell xMin] - $pad}] [expr {[$cell yMin] - $pad}] [expr {[$cell xMax] + $pad}] [expr {[$cell yMax] + $pad}]]
}

# Free spans of a row: its extent less every taken box over it.
proc row_free_spans {row} {
    global taken
    set box [$row getBBox]
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set pieces {}
    foreach piece $taken {
        lassign $piece x0 y0 x1 y1
        if {$y1 <= $row_y0 || $y0 >= $row_y1} {
            continue
        }
        lappend pieces [list $x0 $x1]
    }
    set spans {}
    set x [$box xMin]
    set row_x1 [$box xMax]
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece x0 x1
        if {$x0 > $x} {
            lappend spans [list $x [expr {min($x0, $row_x1)}]]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $row_x1} {
        lappend spans [list $x $row_x1]
    }
    return $spans
}

set masters {}
foreach name [concat $spare_tie $spare_cells] {
    set master [$db findMaster ${name}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "no master ${name}_ASAP7_75t_$spare_flavour for the spare cells"
    }
    dict set masters $name $master
}
set cluster_width 0
foreach name [concat $spare_tie $spare_cells] {
    incr cluster_width [[dict get $masters $name] getWidth]
}
set site_step [expr {round($site_width * $dbu)}]

# Rows by their lower edge, for the row nearest each grid point.
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

set report [open $out/spares.txt w]
puts $report "instance master x_um y_um orientation"
set cluster 0
set spares {}
set tie_nets {}
foreach y_target $spare_y {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x_target [expr {round(($core_left + ($column + 0.5) * ($core_right - $core_left) / $spare_columns) * $dbu)}]
        set y_dbu [expr {round($y_target * $dbu)}]

        # Nearest row, then the free span nearest the grid point that holds the whole cluster.
        set best {}
        foreach entry $rows {
            lassign $entry row_y row
            set row_distance [expr {abs($row_y - $y_dbu)}]
            if {$row_distance > round(3 * $row_height * $dbu)} {
                continue
            }
            foreach span [row_free_spans $row] {
                lassign $span x0 x1
                set start [expr {max($x0, min($x1 - $cluster_width, $x_target - $cluster_width / 2))}]
                set origin [$row getOrigin]
                set start [expr {[lindex $origin 0] + int(ceil(double($start - [lindex $origin 0]) / $site_step)) * $site_step}]
                if {$start + $cluster_width > $x1} {
                    continue
                }
                set distance [expr {abs($start + $cluster_width / 2 - $x_target) + $row_distance}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $row $start]
                }
            }
        }
        if {$best eq {}} {
            error "no free row span for spare cluster $cluster near ($x_target, $y_dbu)"
        }
        lassign $best distance row x

        # Cells, the tie cell first.
        set name [format "spare_%02d" $cluster]
        set tie_net [odb::dbNet_create $block ${name}_tie]
        $tie_net setSigType SIGNAL
        set count 0
        foreach cell [concat $spare_tie $spare_cells] {
            set inst [odb::dbInst_create $block [dict get $masters $cell] [format "%s_%s_%d" $name [string tolower $cell] $count]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend spares $inst
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$cell eq $spare_tie && [$mterm getIoType] eq "OUTPUT"} {
                    $term connect $tie_net
                } elseif {$cell ne $spare_tie && [$mterm getIoType] eq "INPUT"} {
                    $term connect $tie_net
                }
            }
            incr x [[dict get $masters $cell] getWidth]
            incr count
        }
        lappend tie_nets $tie_net
        set row_y0 [[$row getBBox] yMin]
        lappend taken [list [expr {$x - $cluster_width}] $row_y0 $x [[$row getBBox] yMax]]
        foreach inst [lrange $spares end-[llength $spare_cells] end] {
            lassign [$inst getLocation] inst_x inst_y
            puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] [$inst getOrient]]
        }
        incr cluster
    }
}
close $report

# Supplies first, since a dont-touch cell takes no new connection.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "spare cells: $cluster clusters of [llength $spare_cells] cells and a tie cell"
