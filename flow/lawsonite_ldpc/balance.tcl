# TOP AGAINST BLOCK
# The top's clk registers against the block's mean register latency, which
# its timing views publish against the transition at its clock pin, at each
# scene of balance_scenes. The block's first stage slows with the edge that
# the top's buffer gives it, by about 0.04 ns at slow, so the transition at
# the pin is read on every measurement.
set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set clk_registers [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "is_register_clock"]
set block_clock [get_pins u_core/clk]
set block_clock_iterm [[$block findInst u_core] findITerm clk]
if {![info exists balance_scenes]} {
    set balance_scenes {slow fast}
}
foreach scene $balance_scenes {
    set insertion [open $::env(CORE_INSERTION_[string toupper $scene])]
    set text [read $insertion]
    close $insertion
    if {![regexp {mean_by_transition ([-0-9. ]+)} $text -> table] || [llength $table] < 4} {
        error "no insertion delay against transition in $::env(CORE_INSERTION_[string toupper $scene])"
    }
    set block_insertion($scene) $table
}

proc pin_transition {pin scene} {
    with_output_to_variable text {report_slews -scene $scene -digits 4 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> transition]} {
        error "no transition at [get_full_name $pin] at $scene"
    }
    return $transition
}

# Linear between the table's points, held at its ends
proc table_value {table x} {
    set points [llength $table]
    if {$x <= [lindex $table 0]} {
        return [lindex $table 1]
    }
    for {set i 2} {$i < $points} {incr i 2} {
        set x1 [lindex $table $i]
        if {$x <= $x1} {
            set x0 [lindex $table [expr {$i - 2}]]
            set y0 [lindex $table [expr {$i - 1}]]
            set y1 [lindex $table [expr {$i + 1}]]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $table end]
}

proc block_arrival {scene} {
    set pin_arrival [lindex [clock_times clk $::block_clock $scene] 0]
    set insertion [table_value $::block_insertion($scene) [pin_transition $::block_clock $scene]]
    return [expr {$pin_arrival + $insertion}]
}

proc level_skew {} {
    set skew {}
    foreach scene $::balance_scenes {
        set top [mean [clock_times clk $::clk_registers $scene]]
        dict set skew $scene [expr {$top - [block_arrival $scene]}]
    }
    return $skew
}

# The worst corner's distance from zero
proc skew_cost {skew} {
    set worst 0.0
    dict for {scene value} $skew {
        set worst [expr {max($worst, abs($value))}]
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
# parasitics up to date after a change. Returns the buffers resized, each
# with its old and new cell.
proc resize_chain {chain update} {
    set resized {}
    set skew [level_skew]
    foreach buffer $chain {
        set original [[$buffer getMaster] getName]
        set best $original
        set best_cost [skew_cost $skew]
        foreach master [same_kind_sizes $original] {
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
            lappend resized [list [$buffer getName] $original $best]
        }
        eval $update
        set skew [level_skew]
    }
    return $resized
}

# The other sizes of a clock buffer or inverter, its own among them
proc same_kind_sizes {master} {
    if {[string match sg13g2_inv_* $master]} {
        return {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    }
    return {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

# Buffers and inverters between the top's clock gate and the block's clock
# pin, from the gate. The tree builder drives the pin through either.
proc core_chain {} {
    set chain {}
    set net [$::block_clock_iterm getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
            && ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}
