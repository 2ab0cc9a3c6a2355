# Bit 2 of the host response FIFO's wr_gray: its first synchronizer flop is moved to the west end of the strip.
/^ *- u_host\.u_rsp_fifo\.u_sync_wr_gray\.stage1\\\[2\\\]\$_DFF_P_ /s/( [0-9]* [0-9]* )/( 10800 30240 )/
