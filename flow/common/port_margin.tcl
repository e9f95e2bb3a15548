# PORT REGISTER HOLD MARGIN
# The chip may time the top's ports against ldpc_core's registers, whose
# clock arrives up to a few tens of picoseconds apart from the top's, rather
# than against the top's own. The top's registers behind its data inputs are
# therefore repaired with port_hold_margin more hold uncertainty than the
# constraints give. Clocks, resets, the asynchronous power inputs and the
# test controls held by case analysis are left out.
set port_hold_margin 0.1
set port_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact {scan_en test_mode rst_n aresetn pwr_req pwr_good} [get_name $port]] < 0} {
        lappend port_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_* [get_property $cell ref_name]] && [lsearch -exact $port_registers $cell] < 0} {
        lappend port_registers $cell
    }
}
set port_register_clocks [get_pins -of_objects $port_registers -filter "is_register_clock"]
set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin}] $port_register_clocks
puts [format "port registers with %.2f ns more hold margin: %d" $port_hold_margin [llength $port_register_clocks]]
