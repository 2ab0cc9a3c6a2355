# One gate of the layout netlist changed: the inverter, buffer or hold buffer that drives tx_data0[0]
# takes the opposite polarity. Each line is held with the next, so the cell line before the port's line is found.
$!N
/\n *\.Y(tx_data0\[0\]));/{
s/^\( *\)INVx[0-9]*_/\1BUFx2_/
t flipped
s/^\( *\)BUFx[0-9a-z]*_/\1INVx1_/
t flipped
s/^\( *\)HB[0-9]xp67_/\1INVx1_/
}
:flipped
P
D
