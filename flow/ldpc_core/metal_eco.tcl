set results $::env(FLOW_RESULTS)
set level ldpc_core

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl
source flow/common/metal_eco.tcl
set before [base_cells]

# ITERATION LIMIT ZERO
# Every load of cfg_iter_limit behind its port buffer is in the cone of the
# sequencer's limit register. A zero on the four bits raises bits 1 and 3, so
# the clamp reads 10 where it read 0 and gave 1. Each raised bit is one A21O
# behind a NOR2 or an inverter, since the port's budget leaves this path
# about 0.4 ns, too little for a NOR4 ahead of an OR.
set limit {}
foreach bit {0 1 2 3} {
    set port [port_net "cfg_iter_limit\[$bit\]"]
    set buffers [load_iterms $port]
    set buffer [[lindex $buffers 0] getInst]
    if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "cfg_iter_limit\[$bit\] does not drive one port buffer"
    }
    lappend limit [[output_of $buffer] getNet]
}
lassign $limit limit_0 limit_1 limit_2 limit_3
set raised_loads [dict create 1 [load_iterms $limit_1] 3 [load_iterms $limit_3]]

global_route -start_incremental
set low_zero [spare_gate sg13g2_nor2_1 [list A $limit_0 B $limit_2] eco_limit_0_2_zero Y]
set not_1 [spare_gate sg13g2_inv_1 [list A $limit_1] eco_limit_not_1 Y]
set not_3 [spare_gate sg13g2_inv_1 [list A $limit_3] eco_limit_not_3 Y]
set raised_1 [spare_gate sg13g2_a21o_1 [list A1 $low_zero A2 $not_3 B1 $limit_1] eco_limit_1]
set raised_3 [spare_gate sg13g2_a21o_1 [list A1 $low_zero A2 $not_1 B1 $limit_3] eco_limit_3]
move_loads $limit_1 $raised_1 [dict get $raised_loads 1]
move_loads $limit_3 $raised_3 [dict get $raised_loads 3]

write_scan_report $results

# ROUTING
set overflow [route_touched $results]

# BASE LAYERS
# The negative control moves one cell, which must stop the stage.
if {[info exists ::env(FLOW_ECO_FAULT)] && $::env(FLOW_ECO_FAULT) eq "moved_cell"} {
    set victim [lindex [$block getInsts] 0]
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + 480}] $y
}
set differences [base_differences $before]
if {[llength $differences]} {
    error "the ECO changed the base layers: [llength $differences] cells differ, first [lrange $differences 0 3]"
}

source flow/common/metal_eco_finish.tcl
