# CHECKS
# The router's own check and the antenna check run on the whole level.
drt::check_drc -output_file $results/drc.rpt
set router_violations [count_violations $results/drc.rpt]
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
check_wiring

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$level.spef
read_spef $results/$level.spef
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl
# Paths through the new cells' outputs
set through_setup 1e9
set through_hold 1e9
foreach inst $eco_used {
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach {delay scene} {max slow min fast} {
        set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -scenes $scene \
                       -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            if {$delay eq "max"} {
                set through_setup [expr {min($through_setup, $slack)}]
            } else {
                set through_hold [expr {min($through_hold, $slack)}]
            }
        }
    }
}
set record [open $results/metal_eco.rpt w]
puts $record "level          $level"
puts $record "spares used    [llength $eco_used]: [lsort [lmap inst $eco_used {$inst getName}]]"
puts $record "nets touched   [llength $eco_touched]"
puts $record "base layers    [dict size $before] cells, none added, removed, moved or resized"
puts $record [format "after          setup %.3f ns slow, hold %.3f ns fast" $setup_worst $hold_worst]
puts $record [format "through ECO    setup %.3f ns slow, hold %.3f ns fast" $through_setup $through_hold]
puts $record [format "limits after   %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
                  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $record "overflow       $overflow"
puts $record "router DRC     $router_violations"
puts $record "antennas       $antenna_violations"
close $record
if {$overflow > 0 || $router_violations > 0 || $antenna_violations > 0} {
    error "the ECO left an overflow of $overflow tracks, $router_violations router violations and\
        $antenna_violations antenna violations"
}

# CHECKPOINT
write_db $results/$level.odb
write_def $results/$level.def
write_verilog $results/$level.v
