# PINS
# Channel pins on the south edge below the register files that they feed,
# core-side pins on the north edge facing the top's strip. Each clock and
# its reset sit between the two halves of the data bus that it serves.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names $bus\[$bit\]
    }
    return $names
}

# South edge, west to east
set_io_pin_constraint -region bottom:2-12 -pin_names [port_names {req_valid req_addr[*] req_tag[*] req_ready}]
set_io_pin_constraint -region bottom:12-39.5 -pin_names [bus_bits rsp_data 0 127]
set_io_pin_constraint -region bottom:39.5-41.5 -pin_names {ch_clk ch_rst_n}
set_io_pin_constraint -region bottom:41.5-70 -pin_names [bus_bits rsp_data 128 255]
set_io_pin_constraint -region bottom:70-74 -pin_names [port_names {rsp_valid rsp_tag[*] scan_in[0] scan_out[0]}]

# North edge, west to east
set_io_pin_constraint -region top:2-22 -pin_names [port_names {cmd_* psum_* stat_*}]
set_io_pin_constraint -region top:22-25 -pin_names {scan_mode scan_en scan_in[1] scan_out[1]}
set_io_pin_constraint -region top:25-50 -pin_names [concat [port_names {actw_valid actw_addr[*]}] [bus_bits actw_data 0 127]]
set_io_pin_constraint -region top:50-52 -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region top:52-79 -pin_names [bus_bits actw_data 128 255]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude left:* -exclude right:*
