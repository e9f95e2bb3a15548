set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_signoff_parts -noise_cures 0
set block [ord::get_db_block]

# CLOCK TREES
# The decoder block's clock pin carries the block's own tree, which its
# timing views publish. The tree builder counts that delay into the pin, so
# the top's clk registers are balanced to the clock gate's delay plus the
# block's insertion delay, and meet the block's registers.
set clock_cells {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2
                 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_cells -max_slew 0.12
detailed_placement

# TOP AGAINST BLOCK
# The tree builder balances the top's clk registers against the latest of
# ldpc_core's registers, the delay that its views publish, so in release 1.0
# they ran behind the block's mean by 0.29 ns at slow and 0.07 ns at fast.
# The single-load chain ahead of them is shortened, one buffer at a time,
# while that brings the two levels' means closer at both corners. A buffer
# slows more from fast to slow than the block's tree, which is partly wire,
# so the corners are balanced together, not each exactly. The routed top is
# measured again and trimmed after routing (trim.tcl).
source flow/common/clock_delay.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/lawsonite_ldpc/balance.tcl

set skew [level_skew]
puts [format "top against block before: %.3f ns at slow, %.3f ns at fast" [dict get $skew slow] [dict get $skew fast]]
set chain_removed 0
while {[dict get $skew slow] > 0.0 && [dict get $skew fast] > 0.0} {
    set chain [chain_buffers]
    if {![llength $chain]} {
        break
    }
    set buffer [lindex $chain end]
    set name [$buffer getName]
    set gain {}
    foreach scene {slow fast} {
        set times [clock_times clk [list $name/A $name/X] $scene]
        dict set gain $scene [expr {[dict get $skew $scene] - ([lindex $times 1] - [lindex $times 0])}]
    }
    if {[skew_cost $gain] >= [skew_cost $skew] - 0.002} {
        break
    }
    remove_buffers [list $name]
    incr chain_removed
    detailed_placement
    estimate_parasitics -placement
    set skew [level_skew]
}
puts [format "top against block after %d buffers removed: %.3f ns at slow, %.3f ns at fast" $chain_removed \
          [dict get $skew slow] [dict get $skew fast]]

set chain_resized [resize_chain [chain_buffers] {estimate_parasitics -placement}]
detailed_placement
estimate_parasitics -placement
set skew [level_skew]
puts [format "top against block after %d buffers resized: %.3f ns at slow, %.3f ns at fast" \
          [llength $chain_resized] [dict get $skew slow] [dict get $skew fast]]

# aclk's tree is built apart and comes out far earlier. Its root is delayed,
# one buffer at a time, until its registers meet the mean of the clk
# registers, since every transfer between the two clocks is timed as
# synchronous.
set aclk_net [[$block findBTerm aclk] getNet]
set clk_mean [mean [clock_times clk $clk_registers]]
set aclk_mean [mean [clock_times aclk $clk_registers]]
set aclk_delay 0
while {$aclk_mean < $clk_mean - 0.05 && $aclk_delay < 40} {
    delay_clock_root $aclk_net {}
    incr aclk_delay
    set aclk_mean [mean [clock_times aclk $clk_registers]]
}
puts [format "aclk root delayed by %d buffers: aclk %.3f ns, clk %.3f ns" $aclk_delay $aclk_mean $clk_mean]

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/common/port_margin.tcl
estimate_parasitics -placement
set report_clocks {clk aclk}
source flow/common/clock_report.tcl

# TIMING REPAIR
repair_timing -setup
detailed_placement
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.08
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl
report_clock_latency -include_internal_latency -digits 3 > $results/latency.rpt
report_cts -out_file $results/cts.rpt

# CHECKPOINT
write_db $results/lawsonite_ldpc.odb
write_def $results/lawsonite_ldpc.def
