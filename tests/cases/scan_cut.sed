# Chain 5 loses its input: the cell that takes scan_in[5] gets a constant instead.
s/(scan_in\[5\])/(1'b0)/
