# METAL-ONLY ECO
# Procedures that a level's ECO script uses on its routed database: find nets
# by pins of named cells, take the nearest free spare of a kind, join its pins,
# and route the touched nets again. No cell is added, removed, moved or
# resized: base_cells records every instance first and base_check compares.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_touched {}
set eco_used {}

proc base_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Every difference between the instances now and the record
proc base_differences {before} {
    set differences {}
    set seen 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend differences "$name added"
            continue
        }
        incr seen
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                     [$inst getPlacementStatus]]
        if {$now ne [dict get $before $name]} {
            lappend differences "$name: [dict get $before $name] -> $now"
        }
    }
    if {$seen != [dict size $before]} {
        lappend differences "[expr {[dict size $before] - $seen}] cells removed"
    }
    return $differences
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on [$inst getName]/$pin"
    }
    return [$iterm getNet]
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    return [$bterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "no output on [$inst getName]"
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A spare is free while its outputs are open
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The nearest free spare of a master to a point in database units
proc take_spare {master point} {
    lassign $point x y
    set best "NULL"
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master ||
            ![spare_free $inst] || [lsearch -exact $::eco_used $inst] >= 0} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $master"
    }
    lappend ::eco_used $best
    puts [format "spare %-28s %-22s %.0f um from the centre of its pins" [$best getName] $master \
              [expr {$best_distance / double($::dbu)}]]
    return $best
}

# The cluster's tie-high net of a spare, for inputs that a mapping holds high
proc spare_high {inst} {
    regexp {^(spare_c\d+)_} [$inst getName] match cluster
    foreach tie [[ord::get_db_block] getInsts] {
        if {[string match ${cluster}_* [$tie getName]] && [[$tie getMaster] getName] eq "sg13g2_tiehi"} {
            return [[$tie findITerm L_HI] getNet]
        }
    }
    error "no tie-high in cluster $cluster"
}

proc touch {net} {
    if {[lsearch -exact $::eco_touched $net] < 0} {
        lappend ::eco_touched $net
    }
}

# Joins a pin to a net, cutting its tie or former net
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A spare gate of a master near the pins it joins, its inputs joined in order
# (an empty name holds the input high), its output on a new net
proc spare_gate {master inputs output_name {output_pin X}} {
    set loads {}
    foreach {pin net} $inputs {
        if {$net eq ""} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend loads $driver
        }
    }
    set inst [take_spare $master [centre_of $loads]]
    foreach {pin net} $inputs {
        if {$net eq ""} {
            set net [spare_high $inst]
        } elseif {![string match eco_* [$net getName]]} {
            set net [copy_with_room $net]
        }
        join_pin $inst $pin $net
    }
    set output [odb::dbNet_create [ord::get_db_block] $output_name]
    join_pin $inst $output_pin $output
    return $output
}

# Moves every load of a net, or the loads given, to another net
proc move_loads {from to {iterms {}}} {
    if {![llength $iterms]} {
        set iterms [load_iterms $from]
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        join_pin $inst [[$iterm getMTerm] getName] $to
    }
    touch $from
}

# Routes the touched nets again, incrementally
proc route_touched {results} {
    foreach net $::eco_touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $results/congestion.rpt
    set overflow 0
    if {[file exists $results/congestion.rpt]} {
        set file [open $results/congestion.rpt]
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
            incr overflow $tracks
        }
        close $file
    }
    detailed_route -output_drc $results/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    return $overflow
}

# QUERIES
# A register by its RTL name, which synthesis extends with its flop kind
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc driver_of_net {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "no cell drives [$net getName]"
    }
    return [$driver getInst]
}

proc repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The net behind any buffers and delay cells
proc logic_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The input pins that a net reaches, through buffers and delay cells
proc readers {net} {
    set found {}
    foreach iterm [load_iterms $net] {
        if {[repeater [$iterm getInst]]} {
            lappend found {*}[readers [[output_of [$iterm getInst]] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The one cell of a master that reads a net
proc gate_reading {net master} {
    set found [lsort -unique [lmap iterm [readers $net] {
        expr {[[[$iterm getInst] getMaster] getName] eq $master ? [$iterm getInst] : [continue]}
    }]]
    if {[llength $found] != 1} {
        error "[llength $found] cells $master read [$net getName]"
    }
    return [lindex $found 0]
}

# The input of a two-input gate that is not the net given
proc other_input {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [logic_net [$iterm getNet]] ne [logic_net $net]} {
            lappend found [$iterm getNet]
        }
    }
    if {[llength $found] != 1} {
        error "[$inst getName] has [llength $found] inputs besides [$net getName]"
    }
    return [lindex $found 0]
}

# A net must meet another at some cell, or the query found the wrong one
proc expect_reader {net other what} {
    set cells [lmap iterm [readers $net] {$iterm getInst}]
    foreach iterm [readers $other] {
        if {[lsearch -exact $cells [$iterm getInst]] >= 0} {
            return
        }
    }
    error "$what: [$net getName] does not meet [$other getName]"
}

proc load_count {net} {
    return [llength [load_iterms $net]]
}

# The net on a pin of registers NAME[0] to NAME[count-1] with the fewest loads,
# which must take more loads within the fanout limit of 8
proc least_loaded {pin name count {more 1}} {
    set best "NULL"
    for {set bit 0} {$bit < $count} {incr bit} {
        set net [pin_net [register "$name\[$bit\]"] $pin]
        if {$best eq "NULL" || [load_count $net] < [load_count $best]} {
            set best $net
        }
    }
    if {[load_count $best] + $more > 8} {
        error "no $pin net of $name with room for $more more loads"
    }
    return $best
}

# A spare flop near a point, its output on a new net
proc spare_flop {point name} {
    set inst [take_spare sg13g2_sdfrbpq_1 $point]
    join_pin $inst Q [odb::dbNet_create [ord::get_db_block] $name]
    return $inst
}

proc scan_loads {net} {
    return [lmap iterm [readers $net] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]}
    }]
}

# The buffered copy of a net, the net itself included, with the most room
# under the fanout limit of 8 for more loads. Behind a port the search starts
# at the net given, since a port must reach logic through its buffer only.
proc copy_with_room {net {more 1}} {
    set best $net
    set origin [logic_net $net]
    set queue [list [expr {[llength [$origin getBTerms]] ? $net : $origin}]]
    while {[llength $queue]} {
        set queue [lassign $queue copy]
        if {[load_count $copy] < [load_count $best]} {
            set best $copy
        }
        foreach iterm [load_iterms $copy] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[output_of [$iterm getInst]] getNet]
            }
        }
    }
    if {[load_count $best] + $more > 8} {
        error "no copy of [$net getName] with room for $more more loads"
    }
    return $best
}

# SCAN REPORT
# The base's chain report, with a chain grown by flops joined at its head
proc write_scan_report {results {chain ""} {added {}}} {
    set input [open $::env(FLOW_SCAN_REPORT)]
    set output [open $results/scan_chains.rpt w]
    while {[gets $input line] >= 0} {
        if {$chain ne "" && [regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)$} $line match index clock flops first last] &&
            $index eq $chain} {
            set line [format "%-6s %-6s %-7s %s / %s" $index $clock [expr {$flops + [llength $added]}] \
                          [[lindex $added 0] getName] $last]
        }
        puts $output $line
    }
    close $input
    close $output
}
