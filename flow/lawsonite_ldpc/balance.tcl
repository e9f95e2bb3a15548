# TOP AGAINST BLOCK
# The top's clk registers against the block's mean register latency, which
# its timing views publish, at slow and fast.
set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set clk_registers [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "is_register_clock"]
set block_clock [get_pins u_core/clk]
foreach scene {slow fast} {
    set insertion [open $::env(CORE_INSERTION_[string toupper $scene])]
    regexp {mean ([-0-9.]+)} [read $insertion] -> block_insertion($scene)
    close $insertion
}

proc level_skew {} {
    set skew {}
    foreach scene {slow fast} {
        set top [mean [clock_times clk $::clk_registers $scene]]
        set core [expr {[lindex [clock_times clk $::block_clock $scene] 0] + $::block_insertion($scene)}]
        dict set skew $scene [expr {$top - $core}]
    }
    return $skew
}

proc skew_cost {skew} {
    set worst 0.0
    foreach scene {slow fast} {
        set worst [expr {max($worst, abs([dict get $skew $scene] - [dict get $::estimate_offset $scene]))}]
    }
    return $worst
}

# Buffers from the clk port towards the top's registers that drive one buffer each
proc chain_buffers {} {
    set chain {}
    set net $::clk_net
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next $inst
            }
        }
        if {$next eq ""} {
            break
        }
        set output [[$next findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getMaster]
            }
        }
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[lindex $loads 0] getName]]} {
            break
        }
        lappend chain $next
        set net $output
    }
    return $chain
}

# A whole buffer is a coarse step against the levels' bound of 0.06 ns, so
# each buffer left in the chain is tried in the other sizes, and the size
# that brings the levels closest stays. update is the command that brings the
# parasitics up to date after a change. Returns the number of buffers resized.
proc resize_chain {update} {
    set resized 0
    set skew [level_skew]
    foreach buffer [chain_buffers] {
        set original [[$buffer getMaster] getName]
        set best $original
        set best_cost [skew_cost $skew]
        foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            if {$master eq $original} {
                continue
            }
            $buffer swapMaster [[ord::get_db] findMaster $master]
            eval $update
            set cost [skew_cost [level_skew]]
            if {$cost < $best_cost - 0.002} {
                set best $master
                set best_cost $cost
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} {
            incr resized
        }
        eval $update
        set skew [level_skew]
    }
    return $resized
}
