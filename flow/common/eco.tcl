set results $::env(FLOW_RESULTS)
set level $::env(FLOW_LEVEL)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
set_propagated_clock [all_clocks]
if {$level eq "lawsonite_ldpc"} {
    source flow/common/port_margin.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl

# TIMING ON THE ROUTES
# The margins ask the repair for slack beyond zero, and a trial can set them.
# ldpc_core's setup margin is 0.25 ns: sign-off asks 0.30 ns of setup at
# slow, and in the gated block it read the worst path 0.1 ns better than this
# stage does (out_ready into the sequencer, +0.156 ns here and +0.251 ns at
# sign-off, r15). The top's margins are zero.
set default_setup_margin [expr {$level eq "ldpc_core" ? 0.25 : 0.0}]
set setup_margin [expr {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] ? $::env(FLOW_ECO_SETUP_MARGIN) : $default_setup_margin}]
set hold_margin  [expr {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] ? $::env(FLOW_ECO_HOLD_MARGIN) : 0.0}]
set limit_margin 15
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/routed.spef
read_spef $results/routed.spef

proc worst_slack {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
}
set setup_before [worst_slack max slow]
set hold_before  [worst_slack min fast]
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                       [sta::max_fanout_violation_count]]
puts [format "before the ECO: setup %.3f ns (slow), hold %.3f ns (fast)" $setup_before $hold_before]

# Each cell's master before the repair, to list what the repair changed
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set record [open $results/eco.rpt w]
puts $record "level          $level"
puts $record [format "before         setup %.3f ns slow, hold %.3f ns fast" $setup_before $hold_before]
puts $record [format "limits before  %d slew, %d capacitance, %d fanout violations" {*}$limits_before]
puts $record [format "margins        setup %.3f ns, hold %.3f ns, slew and capacitance %d%%" \
                  $setup_margin $hold_margin $limit_margin]

# REPAIR
# The design repair keeps a share of each slew and load limit in hand,
# because sign-off's extraction reads slews up to an eighth above the
# flow's. Only the new and resized cells may move: every other cell is
# locked while the placement is legalized.
remove_fillers
set overflow 0
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold_before < $hold_margin} {
    # The SRAM inputs keep 0.1 ns of hold in hand, as in the earlier stages
    set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] \
                       -filter "direction == input && name =~ *CLK"]
    set hold_uncertainty 0.05
    if {[llength $sram_pins]} {
        set_clock_uncertainty -hold [expr {$hold_uncertainty + 0.1}] $sram_pins
    }
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    if {[llength $sram_pins]} {
        set_clock_uncertainty -hold $hold_uncertainty $sram_pins
    }
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend moved $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    }
}
if {![llength $moved]} {
    puts $record "changes        none: no limit broken and no setup or hold path below its margin"
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
} else {
    set changed_nets {}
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

    # The wires of every net on a new or resized cell are routed again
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

    set added 0
    set resized 0
    foreach inst $moved {
        if {[dict exists $masters_before [$inst getName]]} {
            incr resized
        } else {
            incr added
        }
    }
    set removed 0
    dict for {name master} $masters_before {
        if {![string match sg13g2_fill_* $master] && [$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts $record "changes        $added cells added, $resized resized, $removed removed, [llength $changed_nets] nets routed again"

    # DETAILED ROUTE
    detailed_route -output_drc $results/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}

# CHECKS
# The router's own check and the antenna check run on every output of the
# stage, changed or not.
drt::check_drc -output_file $results/drc.rpt
set router_violations [count_violations $results/drc.rpt]
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
check_wiring

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/$level.spef
read_spef $results/$level.spef
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl
puts $record [format "after          setup %.3f ns slow, hold %.3f ns fast" $setup_worst $hold_worst]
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
