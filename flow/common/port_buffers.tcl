# PORT BUFFERS STAY
# Each signal port keeps one buffer of its own, which no repair may take out
# to buffer the port's net again: in r27 the timing-driven placement had put
# a repair buffer on rst_n before buffer_ports ran, so buffer_ports left the
# port alone, and the top's setup repair then took that buffer out and left
# the pin on five cells, which sign-off's port_buffers item fails. An input
# whose net reaches anything but one buffer, and an output driven by
# anything but a buffer, gets one here; then every buffer on a port's net is
# held. Clock ports are left to the clock trees. Returns the ports given a
# buffer and the number of buffers held.
proc hold_port_buffers {} {
    set block [ord::get_db_block]
    # Clock ports are the trees' roots, not the ports' buffers'
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
            || [$bterm getName] in $clock_ports} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        set buffered 0
        if {[$bterm getIoType] eq "INPUT"} {
            set buffered [expr {[llength $iterms] == 1
                                && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
        } else {
            foreach iterm $iterms {
                if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set buffered 1
                }
            }
        }
        if {!$buffered} {
            if {[$bterm getIoType] eq "INPUT"} {
                insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                    -buffer_name port_buffer -net_name port_buffer_net
            } else {
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
                    -buffer_name port_buffer -net_name port_buffer_net
            }
            lappend added [$bterm getName]
        }
    }
    set held {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
            || [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend held [$inst getName]
            }
        }
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    return [list $added [llength $held]]
}
lassign [hold_port_buffers] port_buffers_added port_buffers_held
puts "port buffers: [llength $port_buffers_added] added ($port_buffers_added), $port_buffers_held held"
