# ROUTING
# Share of tracks kept free for the detailed router. The upper layers keep less, because over the
# SRAMs M6 is the only horizontal layer and the first route overflowed there.
set global_route_adjustments {M2-M3 0.3 M4-M7 0.15}
set global_route_iterations 50        ;# most rounds against overflow
set antenna_iterations 3
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
