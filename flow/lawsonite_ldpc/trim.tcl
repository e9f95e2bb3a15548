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

# FLAT MEASURE
# The levels' balance as the clock balance check reads it: the top's netlist
# and parasitics as they stand, linked flat with ldpc_core's final netlist and
# parasitics, one corner a session (scripts/clock_balance.tcl). The model
# above, which takes the block's insertion from its timing views, read the
# top 0.004 to 0.006 ns earlier against the block than the check did at every
# corner in r27's runs, which is a tenth of the bound. Returns the offset of
# each corner.
proc flat_skew {label} {
    set folder $::results/flat_$label
    file mkdir $folder
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $folder/lawsonite_ldpc.v
    write_spef $folder/lawsonite_ldpc.spef
    set sessions {}
    foreach corner {slow typ fast} {
        lappend sessions "BALANCE_CORNER=$corner BALANCE_BOUND=0.06 BALANCE_REPORT=$folder/$corner.rpt\
            CHECK_GRADE_SUFFIX=$::env(FLOW_GRADE_SUFFIX)\
            FLAT_CORE_NETLIST=$::env(FLOW_CORE_NETLIST) FLAT_CORE_SPEF=$::env(FLOW_CORE_SPEF)\
            FLAT_TOP_NETLIST=$folder/lawsonite_ldpc.v FLAT_TOP_SPEF=$folder/lawsonite_ldpc.spef\
            $::env(FLOW_STA) -threads 2 -no_init -exit scripts/clock_balance.tcl > $folder/$corner.log 2>&1 < /dev/null &"
    }
    exec sh -c "[join $sessions { }] wait"
    set skew {}
    foreach corner {slow typ fast} {
        set file [open $folder/$corner.log]
        set text [read $file]
        close $file
        if {![regexp -line "^balance $corner +top clk against block +(\[-+0-9.\]+) ns" $text -> value]} {
            error "no flat balance of $corner in $folder/$corner.log"
        }
        dict set skew $corner $value
    }
    return $skew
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
# Every size of each buffer or inverter between the clock gate and the block's
# clock pin, and of each single-load buffer ahead of the top's clk registers,
# is timed on the routed parasitics, and the sizes with the least worst-corner
# offset stay, unless they break a slew, load or fanout limit. Then the changed cells alone are legalized and their nets
# routed again. The stage comes after the ECO stage, whose rerouting moved
# the top's mean by up to 0.03 ns in a trial, so that nothing is routed after
# the balance is set.
#
# The model of the block (its insertion from the timing views) reads the
# offsets a few picoseconds off the flat measure, and each reroute moves them
# by a few more; against a spread of about 0.11 ns between slow and fast
# (r27) that leaves no room in the 0.06 ns bound. So the trim goes in rounds:
# the flat measure gives each corner's bias of the model, the sizes are chosen
# on the model corrected by it, routed, and measured flat again. A round that
# leaves the worst corner no nearer is undone, and the trim stops after four
# rounds or once every corner is within 0.045 ns.
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
}
set chain [core_chain]
if {![llength $chain]} {
    error "no buffer or inverter between the clock gate and u_core/clk"
}
set candidates [concat $chain [chain_buffers]]
set violations_before [limit_violations]
puts $record "chain          [join [lmap buffer $chain {$buffer getName}] { }]"
puts $record "register chain [llength $candidates] buffers tried in all"

# The model's offsets corrected by the bias of the round
proc corrected_skew {} {
    set skew {}
    dict for {scene value} [level_skew] {
        dict set skew $scene [expr {$value + [dict get $::model_bias $scene]}]
    }
    return $skew
}

# Steepest descent over the candidates' sizes: each step tries every other
# size of every candidate, keeps the one move that brings the worst corner
# nearest, and ends when no move gains 0.001 ns or after twelve steps. A
# buffer's size moves by 0.003 to 0.05 ns at slow, so the best single move
# is taken rather than the first that gains. Returns the changes, each as the
# cell, its master and the new master, and leaves every cell as it was.
proc choose_sizes {} {
    set originals [dict create]
    foreach buffer $::candidates {
        dict set originals [$buffer getName] [[$buffer getMaster] getName]
    }
    for {set step 0} {$step < 12} {incr step} {
        set now_cost [skew_cost [corrected_skew]]
        set best_move {}
        set best_cost [expr {$now_cost - 0.001}]
        foreach buffer $::candidates {
            set current [[$buffer getMaster] getName]
            foreach master [same_kind_sizes $current] {
                if {$master eq $current} {
                    continue
                }
                $buffer swapMaster [[ord::get_db] findMaster $master]
                set cost [skew_cost [corrected_skew]]
                if {$cost < $best_cost && [limit_violations] <= $::violations_before} {
                    set best_move [list $buffer $master]
                    set best_cost $cost
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $current]
        }
        if {![llength $best_move]} {
            break
        }
        lassign $best_move buffer master
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    set changes {}
    foreach buffer $::candidates {
        set name [$buffer getName]
        set original [dict get $originals $name]
        set best [[$buffer getMaster] getName]
        if {$best ne $original} {
            lappend changes [list $name $original $best]
        }
        $buffer swapMaster [[ord::get_db] findMaster $original]
    }
    return $changes
}

# Swaps each named cell to its new master, legalizes it alone and routes its
# nets again, then extracts the top. Returns the overflow of the incremental
# global route.
proc resize_and_route {changes} {
    set block $::block
    remove_fillers
    global_route -start_incremental
    set moved {}
    foreach change $changes {
        lassign $change name master
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend moved $inst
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
    set overflow 0
    global_route -end_incremental -congestion_report_file $::results/congestion.rpt
    if {[file exists $::results/congestion.rpt]} {
        set file [open $::results/congestion.rpt]
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
            incr overflow $tracks
        }
        close $file
    }
    puts $::record "nets routed    [llength $changed_nets]"
    detailed_route -output_drc $::results/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::results/lawsonite_ldpc.spef
    read_spef $::results/lawsonite_ldpc.spef
    return $overflow
}

proc flat_line {label skew} {
    return [format "%-14s %+.4f slow, %+.4f typ, %+.4f fast" $label {*}[dict values $skew]]
}

set overflow 0
set routed 0
set flat_now [flat_skew before]
set flat_before $flat_now
puts $record [flat_line "flat before" $flat_now]
for {set round 1} {$round <= 4 && [skew_cost $flat_now] > 0.045} {incr round} {
    set model_bias {}
    dict for {scene value} [level_skew] {
        dict set model_bias $scene [expr {[dict get $flat_now $scene] - $value}]
    }
    puts $record [format "round %d        bias of the model %+.4f slow, %+.4f typ, %+.4f fast" $round \
                      {*}[dict values $model_bias]]
    set changes [choose_sizes]
    if {![llength $changes]} {
        puts $record "changes        none: no other size brings the worst corner 0.001 ns nearer"
        break
    }
    foreach change $changes {
        puts $record "changes        [join $change { -> }]"
    }
    set overflow [expr {$overflow + [resize_and_route [lmap change $changes {list [lindex $change 0] [lindex $change 2]}]]}]
    set routed 1
    set flat_new [flat_skew round$round]
    puts $record [flat_line "flat after" $flat_new]
    if {[skew_cost $flat_new] >= [skew_cost $flat_now]} {
        puts $record [format "undone         the routed round left the worst corner at %.4f ns flat, against %.4f ns" \
                          [skew_cost $flat_new] [skew_cost $flat_now]]
        set overflow [expr {$overflow + [resize_and_route [lmap change $changes {list [lindex $change 0] [lindex $change 1]}]]}]
        break
    }
    set flat_now $flat_new
}

# CHECKS
drt::check_drc -output_file $results/drc.rpt
set router_violations [count_violations $results/drc.rpt]
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
check_wiring

# AFTER
# The parasitics are those extracted after the last routing, or the stage's
# first extraction where nothing was routed.
if {!$routed} {
    write_spef $results/lawsonite_ldpc.spef
}
foreach line [balance_lines after] {
    puts $record $line
}
set skew_after [level_skew]
set flat_after [flat_skew after]
lassign [port_register_slacks] setup_after hold_after
puts $record [flat_line "flat final" $flat_after]
puts $record [format "worst corner   %.4f ns before, %.4f ns after (model); %.4f ns before, %.4f ns after (flat)" \
                  [skew_cost $skew_before] [skew_cost $skew_after] [skew_cost $flat_before] [skew_cost $flat_after]]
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
