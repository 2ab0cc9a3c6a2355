# CLOCK TREES
# Clock wires are estimated as M5 (19 ohm/um) rather than the platform's 51 ohm/um average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_buffer_delay 25.0            ;# ps, the SRAM's own clock buffer
set clock_wire_delay 0.3              ;# ps per um to a buffer off the tree, estimated on M5
set sram_arrival_window 10.0          ;# ps either side of the aim
set sram_lead 12.0                    ;# ps, aim before the flops' mean; routed SRAM branches came about 15 ps later than estimated
set max_insertion 380.0
set max_skew 60.0
set tree_skew_target 35.0             ;# leaves room for routing within the 60 ps limit
set tree_max_slew 55.0                ;# at SS; the libraries' own aim of 37.5 ps held the leaves to five or six sinks
set trunk_layers M6-M7
set trunk_rule_layers M6:M7
set trunk_levels 2                    ;# nets from the root down this many buffer levels form the trunk
set trunk_min_span 40.0               ;# um; shorter nets near the root stay on the tree's own layers
set gate_cluster_span 20.0            ;# um, half perimeter of the flops that one clock gate drives
set gate_cluster_least 4             ;# fewest flops behind a gate copy
set gate_cluster_size 16              ;# flops on one gate copy at most
set gate_strengths {3 x1 8 x2 12 x3 16 x4} ;# largest group for each gate strength; 16 flops on an ICGx1 gave 66.8 ps at TT
set gate_flavour SL                   ;# gates in SLVT, a few per cent of the cells, for a shorter gated branch
set hold_margin 10.0                  ;# ps; at 5 ps core_clk hold came out at -0.9 ps after routing
set sink_cluster_size 40              ;# registers under one leaf buffer, for fewer leaf buffers
set sink_cluster_diameter 24.0        ;# um, so that a leaf net stays inside its region
set buffer_distance 120.0             ;# um between two cells of the tree, so that the strong buffers drive longer wires

# SCAN CLOCK BRANCHES
set scan_branch_tap BUFx4_ASAP7_75t_SL
set scan_branch_root BUFx24_ASAP7_75t_SL
set scan_branch_transport BUFx24_ASAP7_75t_SL
set scan_branch_pad BUFx2_ASAP7_75t_R
set scan_branch_span 90.0             ;# um of way for each strong stage; at 60 um the far lanes came 28 ps after the core
set scan_direct_way 220.0            ;# um; a longer branch starts at the scan clock's port buffer
set scan_branch_step 16.0             ;# ps, about one delay stage; a branch gets stages only while it leads by a whole one
set scan_core_lead 10.0               ;# ps; the core's routed scan arrivals came 12 ps before their estimate, the branches' within 2 ps
set scan_branch_rounds 12
set scan_branch_sample 400            ;# registers of each domain in the mean
set shift_hold_margin 16.0            ;# ps; 5 ps left a scan hop 0.7 ps short at FF after routing, and 8 and 12 ps left ends of the host request FIFO 4.3 and 7.6 ps short in shift and capture

# CORE CLOCK TRUNK
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_tap_buffer BUFx24_ASAP7_75t_SL
set gate_leaf_buffer BUFx16f_ASAP7_75t_SL
set gate_leaf_sinks 12                ;# clock gates under one leaf of the core clock
set register_tap_buffer BUFx24_ASAP7_75t_SL  ;# delay stage in front of the registers' leaves, as a gate
set register_leaf_buffer BUFx12_ASAP7_75t_SL
set register_tap_fanout 8             ;# register leaves on one delay stage
set register_leaf_sinks 24            ;# registers under one leaf of the core clock
set leaf_span 20.0                    ;# um, half perimeter of a leaf's sinks
set trunk_pad_buffer BUFx8_ASAP7_75t_SL ;# about 15 ps in front of a tap; a BUFx4 took 37 ps
set trunk_pad_rounds 4
set trunk_tolerance 14.0              ;# ps between a tap's mean arrival and the latest tap's; a stage adds about 20
set trunk_parts {2 16}                ;# buffers on each level of the trunk; the last are the taps
set trunk_max_wire 200.0              ;# um of trunk wire that one buffer drives; a stage costs about 30 ps
set gate_max_slew 40.0                ;# ps at SS on estimated wires, for 60 ps at TT after routing
set gate_trim_window 20.0             ;# ps from the core clock's mean beyond which a gate is resized
