source [file dirname [info script]]/settings.tcl
load_design $out/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# SWAP
# Every plain flop becomes its scan twin of the same drive and threshold. Until the chains are
# stitched after global placement, each SI is tied back to the flop's own QN.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $master]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master]] $name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}.scan_qn"]
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flops swapped: $swapped"

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain
        puts "not swapped: [$inst getName] ([$master getName])"
    }
}
puts "flops without a scan twin: $plain"

# CLOCK GATE TEST ENABLES
# Synthesis ties each clock gate's SE low; scan_en takes it over, so that the gate is open in
# shift mode and every flop behind it shifts.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0
            && [[lindex [$tie getITerms] 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
    incr gates
}
puts "clock gates on scan_en: $gates"

global_connect
report_design_area
write_db $out/scan.odb
