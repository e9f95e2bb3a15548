# TIMING REPORT
# Setup at the slow corner and hold at the fast one, with the worst hold at
# the slow corner too, then the worst setup paths with their logic depth
# (cells between launch and capture). failing_ends.rpt lists every endpoint
# that misses setup at slow, with its clocks.
set report [open $::env(FLOW_RESULTS)/timing.rpt w]

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
set setup_worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
set setup_wns [expr {min(0.0, $setup_worst)}]
set setup_tns 0.0
set setup_failing 0
set failing_ends [open $::env(FLOW_RESULTS)/failing_ends.rpt w]
puts $failing_ends [format "%8s  %-8s  %-8s  %-70s  %s" slack launch capture startpoint endpoint]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -slack_max 0] {
    set setup_tns [expr {$setup_tns + [get_property $path slack]}]
    incr setup_failing
    set launch_clock [get_property $path startpoint_clock]
    set capture_clock [get_property $path endpoint_clock]
    puts $failing_ends [format "%8.3f  %-8s  %-8s  %-70s  %s" [get_property $path slack] \
        [expr {$launch_clock eq "" ? "-" : [get_full_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "-" : [get_full_name $capture_clock]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $failing_ends
set hold_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
set hold_worst [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : 0.0}]
set hold_wns [expr {min(0.0, $hold_worst)}]
set slow_hold_paths [find_timing_paths -path_delay min -scenes slow -group_path_count 1 -sort_by_slack]
set hold_worst_slow [expr {[llength $slow_hold_paths] ? [get_property [lindex $slow_hold_paths 0] slack] : 0.0}]
set hold_tns 0.0
set hold_failing 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -slack_max 0] {
    set hold_tns [expr {$hold_tns + [get_property $path slack]}]
    incr hold_failing
}

puts $report "level            $::env(FLOW_LEVEL)"
puts $report "worst setup slow [format %.3f $setup_worst] ns"
puts $report "setup WNS slow   [format %.3f $setup_wns] ns"
puts $report "setup TNS slow   [format %.3f $setup_tns] ns"
puts $report "failing ends     $setup_failing"
puts $report "worst hold fast  [format %.3f $hold_worst] ns"
puts $report "hold WNS fast    [format %.3f $hold_wns] ns"
puts $report "hold TNS fast    [format %.3f $hold_tns] ns"
puts $report "hold failing     $hold_failing"
puts $report "worst hold slow  [format %.3f $hold_worst_slow] ns"
puts $report ""
puts $report [format "%8s  %5s  %-60s  %s" slack depth startpoint endpoint]

foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set launch {}
    if {![get_property $start is_port]} {
        set launch [get_full_name [get_property $start instance]]
    }
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cell [get_full_name [get_property $pin instance]]
            if {$cell ne $launch} {
                lappend cells $cell
            }
        }
    }
    set depth [llength [lsort -unique $cells]]
    puts $report [format "%8.3f  %5d  %-60s  %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
    > $::env(FLOW_RESULTS)/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack > $::env(FLOW_RESULTS)/hold_paths.rpt
report_design_area
