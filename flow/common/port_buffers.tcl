# PORT BUFFERS STAY
# The buffer that buffer_ports gives each signal port is held, so that no
# repair takes it out to buffer the port's net again: in r27 the top's setup
# repair at placement removed rst_n's buffer and left the pin on five cells,
# which sign-off's port_buffers item fails. Returns the buffers held.
proc hold_port_buffers {} {
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                && ([string match input* $name] || [string match output* $name])} {
                lappend held $name
            }
        }
    }
    if {[llength $held]} {
        set_dont_touch [get_cells $held]
    }
    return [llength $held]
}
puts "port buffers held: [hold_port_buffers]"
