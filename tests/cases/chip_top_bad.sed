# The host stream loses its input delays, and the transmit lanes get 400 ps more output delay than the block's budget.
/set_input_delay -clock emu_clk /d
s/500\.0 - \$::block_insertion(tx_clk)/900.0 - $::block_insertion(tx_clk)/
