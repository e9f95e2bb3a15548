# LEVEL CLOCK BALANCE
# Mean clk arrival at the registers of each level, linked flat with both
# levels' parasitics at one corner, midway between early and late as the flow
# measures its trees. SRAM clock pins lead on purpose and are left out. The
# check fails where the top's clk mean and the block's differ by more than the
# bound, or where either level has no register on clk.
set corner   $::env(BALANCE_CORNER)
set bound    $::env(BALANCE_BOUND)
set report   $::env(BALANCE_REPORT)
set libs     [concat $::env(CELL_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])]

foreach path [concat $libs $::env(FLAT_CORE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_CORE_SPEF) \
                  $::env(FLAT_TOP_SPEF)] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "Error: missing input $path"
        exit 1
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes lawsonite_ldpc
read_spef $::env(FLAT_TOP_SPEF)
read_spef -path u_core $::env(FLAT_CORE_SPEF)
set ::clock_tree_built 1
# The grade's functional constraints: CHECK_GRADE_SUFFIX is empty at 150 MHz and _6ns at the 6.0 ns grade
read_sdc constraints/lawsonite_ldpc$::env(CHECK_GRADE_SUFFIX).func.sdc
set_propagated_clock [all_clocks]

# A planted fault for the negative control: the top's clk buffers slowed
if {[info exists ::env(BALANCE_FAULT_DERATE)]} {
    set buffers [get_cells -quiet clkbuf_*_clk]
    if {![llength $buffers]} {
        puts "Error: no clk buffers at the top to plant the fault on"
        exit 1
    }
    set_timing_derate -early -cell_delay $::env(BALANCE_FAULT_DERATE) $buffers
    set_timing_derate -late -cell_delay $::env(BALANCE_FAULT_DERATE) $buffers
}

# MEAN ARRIVALS
set out [open $report w]
puts $out [format "%-6s %-5s %-5s %6s %8s %8s %8s %8s %8s" corner clock level count early late mean min max]
foreach clock {clk aclk} {
    foreach level {core top} {
        set early {}
        set late {}
        set mid {}
        foreach pin [all_registers -clock_pins] {
            set inside [string match u_core/* [get_full_name $pin]]
            if {$inside != ($level eq "core")} {
                continue
            }
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            sta::redirect_string_begin
            report_arrival -digits 4 $pin
            set text [sta::redirect_string_end]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> e l]} {
                lappend early $e
                lappend late $l
                lappend mid [expr {($e + $l) / 2.0}]
            }
        }
        if {![llength $mid]} {
            continue
        }
        set count [llength $mid]
        set mean($clock,$level) [expr {[tcl::mathop::+ {*}$mid] / $count}]
        puts $out [format "%-6s %-5s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $corner $clock $level $count \
                       [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] \
                       $mean($clock,$level) [tcl::mathfunc::min {*}$mid] [tcl::mathfunc::max {*}$mid]]
    }
}

# VERDICT
foreach key {clk,core clk,top aclk,top} {
    if {![info exists mean($key)]} {
        puts $out "no register on [lindex [split $key ,] 0] in [lindex [split $key ,] 1]"
        close $out
        puts "Error: no register on $key"
        exit 1
    }
}
set status 0
set clk_skew [expr {$mean(clk,top) - $mean(clk,core)}]
set verdict [expr {abs($clk_skew) <= $bound ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
    set status 1
}
set line [format "balance %-5s %-24s %+7.3f ns  bound %.3f  %s" $corner "top clk against block" $clk_skew $bound $verdict]
puts $out $line
puts $line

# aclk's ports are timed against the top's own aclk registers at every
# level, so no choice of reference moves them. Its offsets are shown, not
# judged: flat timing covers its transfers with clk.
foreach {name value} [list "top aclk against block" [expr {$mean(aclk,top) - $mean(clk,core)}] \
                          "top aclk against top clk" [expr {$mean(aclk,top) - $mean(clk,top)}]] {
    set line [format "balance %-5s %-24s %+7.3f ns  shown" $corner $name $value]
    puts $out $line
    puts $line
}
close $out
exit $status
