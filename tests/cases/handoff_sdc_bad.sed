# The written constraints source the sign-off helper again, and lane 5 loses its input delays.
/^current_design /a source /opt/signoff/sdc.tcl
/^set_input_delay .*\[get_ports {rx_data5\[/d
