# The host stream loses its input delays, and the transmit lanes get 400 ps more output delay than the block's budget.
/set_input_delay .*block_clock(emu_clk/d
s/500\.0 - \$::block_clock(tx_clk,early)/900.0 - $::block_clock(tx_clk,early)/
