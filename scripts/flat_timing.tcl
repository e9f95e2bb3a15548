proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "Error: missing input $path"
        exit 1
    }
}

# ESTIMATED PARASITICS
# Before routing, a level's placed DEF stands in for its extraction. This part runs in openroad, one
# level a session, and writes a SPEF from the placement estimate that the flat run reads like any other.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
    set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)]
    if {[info exists ::env(FLAT_ESTIMATE_LEF)]} {
        lappend lefs $::env(FLAT_ESTIMATE_LEF)
    }
    set libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
    foreach path [concat $lefs $libs $::env(FLAT_ESTIMATE_DEF)] {
        require_file $path
    }

    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_def $::env(FLAT_ESTIMATE_DEF)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
    require_file $::env(FLAT_ESTIMATE_SPEF)
    exit 0
}

# INPUTS
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set results    $::env(FLAT_RESULTS)
set clock_tree $::env(FLAT_CLOCK_TREE)

set core_netlist $::env(FLAT_CORE_NETLIST)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set core_spef    $::env(FLAT_CORE_SPEF)
set top_spef     $::env(FLAT_TOP_SPEF)
# The grade's mode file: CHECK_GRADE_SUFFIX is empty at 150 MHz and _6ns at the 6.0 ns grade
set sdc          constraints/lawsonite_ldpc$::env(CHECK_GRADE_SUFFIX).$mode.sdc

# One corner a session. A second read_spef -corner for a corner replaces the parasitics that the
# first one read, so the two levels could not share a multi-corner session.
if {$corner eq "slow"} {
    set libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
    set path_delay max
    set check setup
} elseif {$corner eq "fast"} {
    set libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
    set path_delay min
    set check hold
} else {
    puts "Error: unknown corner $corner"
    exit 1
}
foreach path [concat $libs $core_netlist $top_netlist $core_spef $top_spef $sdc] {
    require_file $path
}

# LIBRARIES AND NETLISTS
# ldpc_core is linked from its netlist, never from its timing views, so that every path runs through
# the block's own cells.
foreach lib $libs {
    read_liberty $lib
}
read_verilog $core_netlist
read_verilog $top_netlist
link_design -no_black_boxes lawsonite_ldpc

set core [get_cells -quiet u_core]
if {[llength $core] != 1 || ![get_property $core is_hierarchical]} {
    puts "Error: u_core is not linked to the ldpc_core netlist"
    exit 1
}
set core_cells [llength [get_cells -quiet u_core/*]]
if {$core_cells == 0} {
    puts "Error: u_core holds no cells"
    exit 1
}

# PARASITICS
# Drivers without parasitics that drive something mean a SPEF that does not fit its netlist. Unused
# inputs and open macro outputs are left out of the count.
read_spef $top_spef
read_spef -path u_core $core_spef

sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unannotated_names {}
set listed 0
foreach line [split $text "\n"] {
    if {[string match "Found * partially *" $line]} {
        break
    }
    if {[string match "Found * unannotated *" $line]} {
        set listed 1
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 0} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        if {[llength $unannotated_names] < 10} {
            lappend unannotated_names $name
        }
    }
}

# CONSTRAINTS
# The mode's SDC puts its port budgets against the mean clock arrival once the tree is built.
if {$clock_tree} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# WORST PATHS
set report [open $results/${mode}_$corner.rpt w]
puts $report "mode             $mode"
puts $report "corner           $corner ($check)"
puts $report "core netlist     $core_netlist ($core_cells cells)"
puts $report "top netlist      $top_netlist"
puts $report "core parasitics  $core_spef"
puts $report "top parasitics   $top_spef"
puts $report "clocks           [expr {$clock_tree ? {propagated} : {ideal}}]"
puts $report "unannotated      $unannotated loaded drivers $unannotated_names"

set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "Error: no constrained path in mode $mode"
    exit 1
}
set worst [get_property [lindex $paths 0] slack]
set failing 0
set total 0.0
foreach path [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
}
puts $report [format "worst %-10s %8.3f ns" $check $worst]
puts $report [format "total negative %8.3f ns" $total]
puts $report "failing ends     $failing"

# BOUNDARY
# Paths through ldpc_core's ports, grouped by interface. In decoder_off the decoder clock is stopped,
# so no path crosses the boundary there.
set boundary {
    stream_in  {in_valid in_data[*] in_last out_ready}
    stream_out {in_ready out_valid out_data[*] out_last out_status[*]}
    control    {rst_n cfg_* bist_start}
    status     {sts_* bist_busy bist_done bist_fail bist_refused}
    scan       {scan_en test_mode scan_in[*] scan_out[*]}
}
puts $report ""
puts $report [format "%-11s %8s  %-60s  %s" interface slack startpoint endpoint]
set summary {}
foreach {interface ports} $boundary {
    set pins [get_pins -quiet [lmap port $ports { string cat u_core/ $port }]]
    if {[llength $pins] == 0} {
        puts "Error: no ldpc_core pins for $interface"
        exit 1
    }
    set crossing [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {[llength $crossing] == 0} {
        puts $report [format "%-11s %8s" $interface "no path"]
        lappend summary "$interface -"
        continue
    }
    set path [lindex $crossing 0]
    set slack [get_property $path slack]
    puts $report [format "%-11s %8.3f  %-60s  %s" $interface $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend summary "$interface [format %.3f $slack]"
}
close $report

foreach {interface ports} $boundary {
    set pins [get_pins -quiet [lmap port $ports { string cat u_core/ $port }]]
    report_checks -through $pins -path_delay $path_delay -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {capacitance slew fanout} >> $results/${mode}_$corner.rpt
}
report_checks -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    -format full_clock_expanded -fields {capacitance slew fanout} > $results/${mode}_${corner}_paths.rpt

# VERDICT
puts [format "flat %-11s %-4s %-5s worst %8.3f ns  failing %6d  boundary %s" $mode $corner $check $worst $failing \
    [join $summary ", "]]
if {$unannotated > 0} {
    puts "Error: $unannotated loaded drivers have no parasitics, first $unannotated_names"
    exit 1
}
if {$worst < 0.0} {
    exit 1
}
