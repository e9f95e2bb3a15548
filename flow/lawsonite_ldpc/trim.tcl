set results $::env(FLOW_RESULTS)

# DESIGN
# Three corners, since the levels' balance is judged at slow, typical and fast
read_db $::env(FLOW_INPUT)
define_corners slow typ fast
foreach corner {slow typ fast} {
    set corner_name [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$corner_name)
    foreach lib $::env(MACRO_LIBS_$corner_name) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(CORE_LIB_$corner_name)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/common/port_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/routed.spef
read_spef $results/routed.spef

source flow/common/clock_delay.tcl
set balance_scenes {slow typ fast}
source flow/lawsonite_ldpc/balance.tcl

# MEASUREMENT
proc balance_lines {label} {
    set lines {}
    foreach scene $::balance_scenes {
        set top [mean [clock_times clk $::clk_registers $scene]]
        set pin [lindex [clock_times clk $::block_clock $scene] 0]
        set transition [pin_transition $::block_clock $scene]
        set insertion [table_value $::block_insertion($scene) $transition]
        lappend lines [format "%-7s %-5s %9.4f %9.4f %10.4f %9.4f %+9.4f" $label $scene $top $pin $transition \
                           $insertion [expr {$top - $pin - $insertion}]]
    }
    return $lines
}

proc port_register_slacks {} {
    set slacks {}
    foreach {delay scene} {max slow min fast} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -to $::port_registers \
                       -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no $delay path into the port registers at $scene"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

set record [open $results/trim.rpt w]
puts $record [format "%-7s %-5s %9s %9s %10s %9s %9s" stage corner "top mean" "core pin" "transition" \
                  insertion "top-core"]
foreach line [balance_lines before] {
    puts $record $line
}
set skew_before [level_skew]
lassign [port_register_slacks] setup_before hold_before

# TRIM
# Every size of each buffer between the clock gate and the block's clock pin
# is timed on the routed parasitics, and the size with the least worst-corner
# offset stays, unless it breaks a slew, load or fanout limit. Then the
# changed cell alone is legalized and its nets routed again. The stage comes
# after the ECO stage, whose rerouting moved the top's mean by up to 0.03 ns
# in a trial, so that nothing is routed after the balance is set.
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
}

set chain [core_chain]
if {![llength $chain]} {
    error "no buffer between the clock gate and u_core/clk"
}
set violations_before [limit_violations]
set trimmed {}
foreach buffer $chain {
    set original [[$buffer getMaster] getName]
    set best $original
    set best_cost [skew_cost [level_skew]]
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        if {$master eq $original} {
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set cost [skew_cost [level_skew]]
        if {$cost < $best_cost - 0.002 && [limit_violations] <= $violations_before} {
            set best $master
            set best_cost $cost
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $original]
    if {$best ne $original} {
        lappend trimmed [list [$buffer getName] $original $best]
    }
}
puts $record "chain          [join [lmap buffer $chain {$buffer getName}] { }]"

set overflow 0
if {![llength $trimmed]} {
    puts $record "changes        none: no other size brings the worst corner 0.002 ns nearer"
} else {
    remove_fillers
    global_route -start_incremental
    set moved {}
    foreach change $trimmed {
        lassign $change name original best
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $best]
        lappend moved $inst
        puts $record "changes        $name $original -> $best"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed_nets {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend changed_nets $net
            }
        }
    }
    set changed_nets [lsort -unique $changed_nets]
    foreach net $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $results/congestion.rpt
    if {[file exists $results/congestion.rpt]} {
        set file [open $results/congestion.rpt]
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
            incr overflow $tracks
        }
        close $file
    }
    puts $record "nets routed    [llength $changed_nets]"
    detailed_route -output_drc $results/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}

# CHECKS
drt::check_drc -output_file $results/drc.rpt
set router_violations [count_violations $results/drc.rpt]
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
check_wiring

# AFTER
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/lawsonite_ldpc.spef
read_spef $results/lawsonite_ldpc.spef
foreach line [balance_lines after] {
    puts $record $line
}
set skew_after [level_skew]
lassign [port_register_slacks] setup_after hold_after
puts $record [format "worst corner   %.4f ns before, %.4f ns after" [skew_cost $skew_before] [skew_cost $skew_after]]
puts $record [format "port registers setup %.3f ns slow, hold %.3f ns fast before; setup %.3f, hold %.3f after" \
                  $setup_before $hold_before $setup_after $hold_after]
puts $record "              (hold with the port registers' extra 0.1 ns of hold uncertainty)"
puts $record [format "limits         %d slew, capacitance and fanout violations before, %d after" \
                  $violations_before [limit_violations]]
puts $record "overflow       $overflow"
puts $record "router DRC     $router_violations"
puts $record "antennas       $antenna_violations"
close $record
if {$overflow > 0 || $router_violations > 0 || $antenna_violations > 0} {
    error "the trim left an overflow of $overflow tracks, $router_violations router violations and\
        $antenna_violations antenna violations"
}

# REPORTS
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl

# CHECKPOINT
write_db $results/lawsonite_ldpc.odb
write_def $results/lawsonite_ldpc.def
write_verilog $results/lawsonite_ldpc.v
