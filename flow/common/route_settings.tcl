# ROUTING SETTINGS
# Signals stay on Metal1 to Metal5. Global routing keeps a tenth of Metal2
# back for the detailed router's access to the cells' and SRAMs' pins at the
# top, and nothing in ldpc_core, where the gcells west of bank 1's first macro
# were one track short with a tenth or a twentieth once the clock gates'
# enables and trees joined the shuffle's nets there, and the detailed router
# still closed every route. No level keeps anything back on the other
# layers: the gaps between the macros of a strip and the
# corners of the strips, where the supply vias take tracks, have few to
# spare, and the detailed router closes these routes in two passes.
set_routing_layers -signal Metal1-Metal5
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Global routing that ends with overflow stops the stage, so that detailed
# routing never starts on it. The report lists each short gcell edge.
proc route_globally {report} {
    file delete -force $report
    global_route -verbose -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
            incr overflow $tracks
        }
        close $file
    }
    if {$overflow > 0} {
        error "global routing left an overflow of $overflow tracks, listed in $report"
    }
    return $overflow
}

# Markers in a report of the router's checker
proc count_violations {report} {
    set file [open $report]
    set count [llength [regexp -all -inline {violation type:} [read $file]]]
    close $file
    return $count
}
