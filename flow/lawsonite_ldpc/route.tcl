set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/common/port_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# BLOCK ANTENNAS
# The block's abstract has no antenna values, so neither the router nor the
# antenna check sees what a wire into or out of the block collects. A diode
# stands beside each input of the block and beside each gate that the block
# drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_inst {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_core"} {
        set core_inst $inst
    }
}
proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master block_antenna_$::block_diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::block_diodes
}
set block_diodes 0
foreach iterm [$core_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [$box xCenter] [$box yCenter]
    } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $core_inst} {
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "block antenna diodes: $block_diodes"
global_connect
detailed_placement

# GLOBAL ROUTE
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl
set overflow [route_globally $results/congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.08
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
set overflow [route_globally $results/congestion.rpt]
source flow/common/global_stop.tcl

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
set overflow [route_globally $results/congestion.rpt]

# DETAILED ROUTE
detailed_route -output_drc $results/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# FILLERS
# Fillers close the rows once the cells stand. Decap cells stay out, since
# their Metal1 breaks the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $results/drc.rpt
set router_violations [count_violations $results/drc.rpt]
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
check_wiring

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/lawsonite_ldpc.spef
read_spef $results/lawsonite_ldpc.spef
set report_clocks {clk aclk}
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl
report_clock_latency -include_internal_latency -digits 3 > $results/latency.rpt

# CHECKPOINT
write_db $results/lawsonite_ldpc.odb
write_def $results/lawsonite_ldpc.def
write_verilog $results/lawsonite_ldpc.v
