# SCAN CHAIN STITCHING
# scan_chains lists {clock first_chain chain_count} for each clock. The flops
# of a clock are grouped by the clock net at their pins, so that a chain
# crosses from one clock gate's branch to another only where a group ends,
# then ordered along rows of scan_band_height, west to east and back, and cut
# into chains of nearly equal length, which are numbered from first_chain on
# the scan_in and scan_out ports. Shift paths between branches of different
# gates see the skew between those branches and need hold cells, so there
# are few of them. A flop whose name matches
# scan_no_end may not end a chain, because synchronizer first stages must not
# drive a scan output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_1]
if {![info exists scan_no_end]} {
    set scan_no_end {}
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

set chain_report {}
foreach chain_set $scan_chains {
    lassign $chain_set clock first_chain chain_count

    # Flops of the clock with their places
    set entries {}
    foreach cell [get_cells [all_registers -clock $clock -edge_triggered]] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band_height * $dbu))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        set branch [[[$inst findITerm CLK] getNet] getName]
        lappend entries [list $band $key $inst $branch]
    }
    # lsort is stable, so each later sort keeps the order of the earlier ones
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    set entries [lsort -index 3 $entries]
    set flops {}
    foreach entry $entries {
        lappend flops [lindex $entry 2]
    }

    set total [llength $flops]
    if {$total < $chain_count} {
        error "clock $clock has $total scan flops for $chain_count chains"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [lrange $flops $first $last]

        # A synchronizer stage at the end trades places with an earlier flop
        set end [expr {[llength $members] - 1}]
        for {set i $end} {$i >= 0} {incr i -1} {
            set name [string map {\\ {}} [[lindex $members $i] getName]]
            set barred 0
            foreach pattern $scan_no_end {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                break
            }
        }
        if {$i < 0} {
            error "chain [expr {$first_chain + $chain}] holds only synchronizer stages"
        }
        if {$i != $end} {
            set swap [lindex $members $i]
            lset members $i [lindex $members $end]
            lset members $end $swap
        }

        # Chain: scan_in, flops in order, then a buffer to scan_out
        set port [expr {$first_chain + $chain}]
        set previous [port_net $block "scan_in\[$port\]"]
        foreach flop $members {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $block $flop Q]
        }

        # The RTL ties scan_out low through a port buffer. The port net keeps
        # its driver if that is a buffer, fed now from the chain. A tie cell
        # that loses its last reader goes.
        set out_net [port_net $block "scan_out\[$port\]"]
        set driver [$out_net getFirstOutput]
        set last_flop [lindex $members end]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set input [$buffer findITerm A]
            set tie_net [$input getNet]
            $input connect $previous
        } else {
            if {$driver ne "NULL"} {
                $driver disconnect
            }
            set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$port]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $out_net
            set tie_net NULL
        }
        $buffer setLocation {*}[$last_flop getLocation]
        $buffer setPlacementStatus PLACED
        if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
            set tie [[$tie_net getFirstOutput] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }

        lappend chain_report [list $port $clock [llength $members] \
            [[lindex $members 0] getName] [$last_flop getName]]
    }
}

set chain_file [open $::env(FLOW_RESULTS)/scan_chains.rpt w]
puts $chain_file [format "%-6s %-6s %-7s %s" chain clock flops "first / last"]
foreach entry $chain_report {
    lassign $entry port clock length first last
    puts $chain_file [format "%-6s %-6s %-7s %s / %s" $port $clock $length $first $last]
}
close $chain_file
