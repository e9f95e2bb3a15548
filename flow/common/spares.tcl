# SPARE CELLS
# spare_cluster lists the masters of one cluster and spare_sites the cluster
# origins in um. Each cluster fills two rows from its origin eastward, past
# fixed cells and blockages, and is fixed before global placement. Every input
# goes to the cluster's own tie-low cells, eight loads a tie as the cells'
# fanout limit allows, and outputs stay open. The flops' resets are held
# active, so that their outputs are 0 rather than unknown in simulation. The
# tie-high serves an ECO that holds an input high.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix spare_
set spare_fanout 8

# Boxes that a spare cell must not overlap
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return $bx2
        }
    }
    return ""
}

# The row whose lower edge is nearest below y
proc spare_row {block x y} {
    set best "NULL"
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMin] > $y} {
            continue
        }
        if {$best eq "NULL" || [$box yMin] > [[$best getBBox] yMin]} {
            set best $row
        }
    }
    return $best
}

proc spare_row_above {block row} {
    set top [[$row getBBox] yMax]
    foreach other [$block getRows] {
        if {[[$other getBBox] yMin] == $top && [[$other getBBox] xMin] <= [[$row getBBox] xMin]} {
            return $other
        }
    }
    error "no row above [$row getName]"
}

proc place_spare_cluster {block index origin masters} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $origin x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set margin [expr {round(60 * $dbu)}]
    set boxes {}
    foreach box [spare_obstacles $block] {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 > $x - $margin && $by2 > $y - $margin && $by1 < $y + $margin} {
            lappend boxes $box
        }
    }
    set width 0
    foreach master $masters {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set row [spare_row $block $x $y]
    if {$row eq "NULL"} {
        error "spare cluster $index: no row at ($origin)"
    }
    set rows [list $row [spare_row_above $block $row]]
    set site [[$row getSite] getWidth]
    set row_limit [expr {$width / 2}]
    set cells {}
    set row_index 0
    set cursor [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    set start $cursor
    set count 0
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        set current [lindex $rows $row_index]
        set row_box [$current getBBox]
        while 1 {
            set x2 [expr {$cursor + [$master getWidth]}]
            if {$x2 > [$row_box xMax]} {
                error "spare cluster $index: row [$current getName] ends"
            }
            set blocked [spare_overlaps $boxes $cursor [$row_box yMin] $x2 [$row_box yMax]]
            if {$blocked eq ""} {
                break
            }
            set cursor [expr {[$row_box xMin] + (($blocked - [$row_box xMin] + $site - 1) / $site) * $site}]
        }
        if {$x2 - $start > 2 * $row_limit} {
            error "spare cluster $index: no room in two rows at ($origin)"
        }
        set name [format "%sc%02d_%s_%d" $::spare_prefix $index [string map {sg13g2_ {}} $master_name] $count]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$current getOrient]
        $inst setLocation $cursor [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend boxes [list $cursor [$row_box yMin] $x2 [$row_box yMax]]
        lappend cells $inst
        incr count
        set cursor $x2
        if {$row_index == 0 && $cursor - $start >= $row_limit} {
            set row_index 1
            set cursor $start
        }
    }
    return $cells
}

proc tie_spare_cluster {block index cells} {
    set low_ties {}
    set high_tie "NULL"
    foreach inst $cells {
        switch [[$inst getMaster] getName] {
            sg13g2_tielo { lappend low_ties $inst }
            sg13g2_tiehi { set high_tie $inst }
        }
    }
    set low_nets {}
    foreach tie $low_ties {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        [$tie findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_net [odb::dbNet_create $block "[$high_tie getName]_net"]
    [$high_tie findITerm L_HI] connect $high_net
    set low_loads 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slot [expr {$low_loads / $::spare_fanout}]
            if {$slot >= [llength $low_nets]} {
                error "spare cluster $index: more than $::spare_fanout loads a tie"
            }
            $iterm connect [lindex $low_nets $slot]
            incr low_loads
        }
    }
}

# CLUSTERS
set spare_cells 0
set spare_area 0.0
set spare_index 0
foreach origin $spare_sites {
    set cells [place_spare_cluster $block $spare_index $origin $spare_cluster]
    tie_spare_cluster $block $spare_index $cells
    foreach inst $cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr spare_cells [llength $cells]
    incr spare_index
}
global_connect
puts [format "spare cells: %d in %d clusters, %.1f um2" $spare_cells $spare_index $spare_area]
