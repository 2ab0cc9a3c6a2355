source [file dirname [info script]]/settings.tcl

# NAMED COPY
# The layout read back from a DEF whose design carries the name that the hand-off gives the cell.
# The DEF holds the placement, every wire and via, the pins and the supply nets, so the copy is the
# same layout under another name.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(NAMED_DEF)
write_db $::env(NAMED_DB)
