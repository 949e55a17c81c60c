# ==============================================================================
# pin_groups.tcl : port groups of prach and their order by edge
# ==============================================================================

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Ports of each group in their order along the edge: west to east on the
# north and south edges, north to south on the west edge
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }

set pin_groups [dict create \
    spectrum_west      [bus_bits spec_tdata 0 63] \
    spectrum_handshake {spec_tvalid spec_tlast spec_tuser spec_tready} \
    spectrum_east      [bus_bits spec_tdata 64 127] \
    ahb_control        [concat ahb_hsel [bus_bits ahb_htrans 0 1] ahb_hwrite [bus_bits ahb_hsize 0 2] ahb_hready] \
    ahb_address        [bus_bits ahb_haddr 0 11] \
    ahb_write_data     [bus_bits ahb_hwdata 0 31] \
    ahb_read_data      [bus_bits ahb_hrdata 0 31] \
    ahb_response       {ahb_hreadyout ahb_hresp ahb_irq} \
    result             [concat [bus_bits res_tdata 0 63] res_tvalid res_tready] \
    clocks             {clk hclk} \
    resets             {rst_n hresetn} \
    test               {test_mode scan_en} \
    scan               $scan_pins]

set edge_groups {
    north {spectrum_west spectrum_handshake spectrum_east}
    south {ahb_control ahb_address ahb_write_data ahb_read_data ahb_response result}
    west  {clocks resets test scan}
}
