# CLOCKS
# The clocks are propagated, and between a port and the block's clock pins the top has only the
# port's driver. The chip balances every clock to one insertion at the registers on both sides of
# a pin, so a budget that counts from the mean arrival at the block's registers moves by the
# block's own insertion, counted from the block's clock pin. As in the block, a late launch or an
# early capture takes the late or early arrival of the register nearest the mean.
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name emu_clk -period 4000.0 [get_ports emu_clk]
foreach port {0 1} {
    create_clock -name port${port}_tx_clk -period 1000.0 [get_ports port${port}_tx_clk]
    foreach lane {0 1 2 3 4 5 6 7} {
        create_clock -name port${port}_rx_clk$lane -period 999.7 [get_ports port${port}_rx_clk$lane]
    }
}

set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {port*_rx_clk* port*_tx_clk}]
set_clock_uncertainty -setup 120.0 [get_clocks emu_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Options that count a budget from the clock's arrival at one block's pin.
proc at_block_pin {port clock block_clock} {
    list -clock $clock -reference_pin [get_pins u_port$port/$block_clock]
}

foreach port {0 1} {
    # RECEIVE LANES
    foreach lane {0 1 2 3 4 5 6 7} {
        set inputs [get_ports port${port}_rx_data$lane*]
        set pin [at_block_pin $port port${port}_rx_clk$lane rx_clk$lane]
        set_input_delay {*}$pin -max [expr {450.0 + $::block_clock(rx_clk$lane,late)}] $inputs
        set_input_delay {*}$pin -min $::block_clock(rx_clk$lane,early) $inputs
    }

    # TRANSMIT LANES
    set outputs [get_ports port${port}_tx_data*]
    set pin [at_block_pin $port port${port}_tx_clk tx_clk]
    set_output_delay {*}$pin -max [expr {500.0 - $::block_clock(tx_clk,early)}] $outputs
    set_output_delay {*}$pin -min [expr {-$::block_clock(tx_clk,late)}] $outputs

    # HOST STREAM
    set inputs [get_ports "port${port}_host_req_valid port${port}_host_req_sop port${port}_host_req_data* port${port}_host_rsp_ready"]
    set outputs [get_ports "port${port}_host_req_ready port${port}_host_rsp_valid port${port}_host_rsp_sop port${port}_host_rsp_hdr* port${port}_host_rsp_data*"]
    set pin [at_block_pin $port emu_clk emu_clk]
    set_input_delay {*}$pin -max [expr {1600.0 + $::block_clock(emu_clk,late)}] $inputs
    set_input_delay {*}$pin -min $::block_clock(emu_clk,early) $inputs
    set_output_delay {*}$pin -max [expr {1600.0 - $::block_clock(emu_clk,early)}] $outputs
    set_output_delay {*}$pin -min [expr {-$::block_clock(emu_clk,late)}] $outputs

    # RESETS
    # The block bounds each reset's flight from its pin to the first synchronizer stage by 600 ps,
    # with the clock's latency set aside. The timing model counts the early arrival at that stage
    # into its check of the pin, so the bound at the pin is 600 ps less that arrival, also with the
    # latency set aside. The zero input delay only gives the path a start.
    set resets [dict create core_rst_n core_clk emu_rst_n emu_clk tx_rst_n port${port}_tx_clk]
    foreach lane {0 1 2 3 4 5 6 7} {
        dict set resets rx_rst_n$lane port${port}_rx_clk$lane
    }
    dict for {reset clock} $resets {
        set_input_delay -clock $clock 0.0 [get_ports port${port}_$reset]
        set_max_delay [expr {600.0 - $::block_reset($reset)}] -ignore_clock_latency -from [get_ports port${port}_$reset]
        # The synchronizer resolves the reset edge, so there is no hold relation to the pin.
        set_false_path -hold -from [get_ports port${port}_$reset]
    }

    # SCAN PORTS
    # The block's functional bounds on its scan inputs end at SI pins, which the timing model cannot
    # carry, and the scan outputs carry no data in functional mode. Shift mode times both.
    set_input_delay -clock core_clk 0.0 [get_ports port${port}_scan_in*]
    set_output_delay -clock core_clk 0.0 [get_ports port${port}_scan_out*]
    set_false_path -from [get_ports port${port}_scan_in*]
    set_false_path -to [get_ports port${port}_scan_out*]
}
