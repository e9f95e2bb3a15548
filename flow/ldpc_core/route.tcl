set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# GLOBAL ROUTE
# Overflow stops the stage here, before detailed routing.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl
set overflow [route_globally $results/congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# Setup to 0.15 ns beyond zero and the SRAM inputs with 0.1 ns of hold in
# hand, as in the clock tree stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                   -filter "direction == input && name =~ *CLK"]
set hold_uncertainty 0.05
set sram_hold_margin 0.1
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_pins
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
set_clock_uncertainty -hold $hold_uncertainty $sram_pins
detailed_placement
set overflow [route_globally $results/congestion.rpt]
source flow/common/global_stop.tcl

# ANTENNAS
# Diodes where a net's gates see too much metal before the upper layers join
# them, with 30% of the ratio kept in hand for the detailed routes.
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
write_spef $results/ldpc_core.spef
read_spef $results/ldpc_core.spef
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl

# CHECKPOINT
write_db $results/ldpc_core.odb
write_def $results/ldpc_core.def
write_verilog $results/ldpc_core.v
