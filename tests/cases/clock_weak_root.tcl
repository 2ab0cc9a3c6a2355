# Every buffer of the rx_clk3 tree becomes the kit's weakest buffer, in the checking session only.
set block [ord::get_db_block]
set weakest [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set nets [list [[[$block findInst {gen_lane\[3\].u_clk_mux_rx.mux}] findITerm Y] getNet]]
set swapped 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                $inst swapMaster $weakest
                lappend next [[$inst findITerm Y] getNet]
                incr swapped
            }
        }
    }
    set nets $next
}
if {!$swapped} {
    error "no clock buffer behind the rx_clk3 clock mux"
}
puts "buffers of the rx_clk3 tree swapped for HB1xp67_ASAP7_75t_R: $swapped"
