# ROUTING
# Share of tracks kept free for the detailed router. M2 and M3 reach the cells' pins and keep the
# most; the layers above keep less, since over the SRAMs M6 is the only horizontal layer.
set global_route_adjustments {M2-M3 0.20 M4-M7 0.10}
set global_route_iterations 50        ;# most rounds against overflow
set antenna_iterations 3
# Fill and decap of each threshold flavour, since a gap between two cells takes the flavour of its
# neighbours' implant.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set route_thread_count 12             ;# detailed routing alone; results repeat only at a fixed count
