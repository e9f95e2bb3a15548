# GLOBAL-ROUTE STOP
# With FLOW_ROUTE_STOP=global, the routing stage ends once the global routes
# are repaired and routed again, before antenna repair and detailed routing:
# a layout is judged there on the global routes' parasitics, with the
# stage's reports and a checkpoint.
if {[info exists ::env(FLOW_ROUTE_STOP)] && $::env(FLOW_ROUTE_STOP) eq "global"} {
    estimate_parasitics -global_routing
    source flow/common/clock_report.tcl
    source flow/common/timing_report.tcl
    source flow/common/summary.tcl
    write_db $results/$::env(FLOW_LEVEL).odb
    write_def $results/$::env(FLOW_LEVEL).def
    exit
}
