set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Delay cells wait for hold repair behind the clock tree
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# SPARE CELLS
# Two clusters in the always-on strip, beside the register file and between it
# and the power sequencer (doc/specification.rst, spare cells)
set spare_cluster {
    sg13g2_tielo sg13g2_tiehi sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_nor4_1 sg13g2_and4_1 sg13g2_and3_1
    sg13g2_tielo sg13g2_and2_1 sg13g2_and2_1 sg13g2_nand2_1 sg13g2_tielo sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_or2_1 sg13g2_or2_1 sg13g2_a21o_1 sg13g2_tielo sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_tielo sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
}
set spare_sites {{1060 22} {1380 22}}
source flow/common/spares.tcl

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN CHAINS
# One chain on clk (16) and one on aclk (17). No chain may end on the first
# stage of a synchronizer.
set scan_chains {{clk 16 1} {aclk 17 1}}
set scan_band_height 20.0
set scan_no_end {*.meta_q* *.release_q\[0\]*}
source flow/common/scan_stitch.tcl

global_placement -timing_driven -incremental -density $place_density -random_seed 1

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that the chip sees one known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
source flow/common/port_buffers.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# SUPPLY CONNECTIONS
# Every placed cell must sit on a rail that reaches the grid.
foreach net {VDD VDD_DEC VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
source flow/common/timing_report.tcl
source flow/common/summary.tcl

# CHECKPOINT
write_db $results/lawsonite_ldpc.odb
write_def $results/lawsonite_ldpc.def
write_verilog $results/lawsonite_ldpc.v
