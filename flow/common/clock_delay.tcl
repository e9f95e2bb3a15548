# CLOCK ROOT DELAY
# clock_times gives the latency of a clock at the given pins, at the slow
# corner unless another scene is named.
# delay_clock_root puts one buffer between a clock net and its loads, less
# the instance named by skip, beside the first of them, and returns it.
# delay_clock_loads does so for the given loads alone.
proc clock_times {clock pins {scene slow}} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_clock_root {net skip} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $skip} {
            lappend loads $iterm
        }
    }
    return [delay_clock_loads $loads]
}

proc delay_clock_loads {iterms} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set cell [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [lmap iterm $iterms {$iterm getName}]] \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name clock_delay -net_name clock_delay]
    detailed_placement
    estimate_parasitics -placement
    return $cell
}
