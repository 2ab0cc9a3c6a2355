# PORT GROUPS
# Each group: the side of its ports on the path, the ports, and the checks. The resets have no
# hold relation, as in the block.
set port_groups [dict create \
    func {
        host_request_in {-from {host_req_valid host_req_sop host_req_data*} {max min}}
        host_request_out {-to {host_req_ready} {max min}}
        host_response_in {-from {host_rsp_ready} {max min}}
        host_response_out {-to {host_rsp_valid host_rsp_sop host_rsp_hdr* host_rsp_data*} {max min}}
        lane_receive_in {-from {rx_data*} {max min}}
        transmit_lane_out {-to {tx_data*} {max min}}
        reset_in {-from {core_rst_n emu_rst_n tx_rst_n rx_rst_n*} {max}}
    } \
    shift {
        scan_in {-from {scan_in*} {max min}}
        scan_out {-to {scan_out*} {max min}}
    }]

# Writes one line for the worst path of each group and check: its start, its end and its slack, or
# "none" where no path is constrained. With a pin_pattern, the pin at the far end from the port is
# the last pin on the data path that matches it.
proc report_port_groups {report mode corner label prefix pin_pattern path_file} {
    global port_groups
    dict for {group selection} [dict get $port_groups $mode] {
        lassign $selection direction names checks
        set ports [get_ports [lmap name $names { string cat $prefix $name }]]
        foreach check $checks {
            report_checks $direction $ports -path_delay $check -format full -digits 2 > $path_file
            set channel [open $path_file]
            set text [read $channel]
            close $channel
            set arrival_part [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0]
            set pins [regexp -all -inline -line "^\\s*\\S+\\s+\\S+ \[v^\] ($pin_pattern) " $arrival_part]
            set far_pin [lindex $pins end]
            set startpoint [expr {[regexp -line {^Startpoint: (\S+)} $text -> found] ? $found : ""}]
            set endpoint [expr {[regexp -line {^Endpoint: (\S+)} $text -> found] ? $found : ""}]
            if {$pin_pattern ne "" && $direction eq "-from"} {
                set endpoint $far_pin
            } elseif {$pin_pattern ne ""} {
                set startpoint $far_pin
            }
            if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                puts $report "path $mode $corner $label $group $check start $startpoint end $endpoint slack $slack"
            } else {
                puts $report "path $mode $corner $label $group $check none"
            }
        }
    }
}
