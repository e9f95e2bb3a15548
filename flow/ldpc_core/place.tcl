set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Delay cells wait for hold repair behind the clock tree
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# The shuffle is a crossbar with a pin on almost every net of its
# neighbourhood. A site of room on each side of its cells spreads its pins.
set shuffle_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_variable_nodes.u_shuffle.* [string map {\\ {}} [$inst getName]]]} {
        lappend shuffle_cells [$inst getName]
    }
}
set_placement_padding -instances $shuffle_cells -left 1 -right 1

# SPARE CELLS
# 30 clusters for metal-only fixes (doc/specification.rst, spare cells): three
# at the sequencer and the register-file ports, six along each tier's band
# from its check-node control eastward, and nine in the west region
set spare_cluster {
    sg13g2_tielo sg13g2_tiehi sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_xor2_1 sg13g2_and2_1
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_tielo sg13g2_a21o_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_tielo sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor4_1 sg13g2_inv_1 sg13g2_tielo sg13g2_inv_2
    sg13g2_buf_2 sg13g2_buf_4 sg13g2_tielo sg13g2_dlygate4sd3_1 sg13g2_antennanp
}
set spare_sites {
    {500 156} {600 196} {660 170}
    {760 300} {1140 281} {1520 281} {1900 281} {2280 281} {2700 281}
    {680 900} {1140 892} {1520 892} {1900 892} {2280 892} {2700 892}
    {760 1470} {1140 1503} {1520 1503} {1900 1503} {2280 1503} {2500 1420}
    {160 450} {480 450} {160 780} {480 780} {160 1110} {480 1110} {160 1440} {480 1440} {220 1720}
}
source flow/common/spares.tcl

# GLOBAL PLACEMENT
# The first pass gives the flops places to stitch the chains by. While the
# unit regions stand, the placer adds no buffers, since every region is spoken
# for and new cells would have no room of their own.
set place_density 0.70
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed 1

# SCAN CHAINS
# Sixteen chains on clk, ordered along 40 um rows
set scan_chains {{clk 0 16}}
set scan_band_height 40.0
source flow/common/scan_stitch.tcl

# The chains change the netlist, so the placement is refined once more
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $place_density \
    -random_seed 1

# TIE CELLS AT THE SRAMS
# Synthesis ties each SRAM's mask and delay pins through one buffer that runs the whole macro edge, which gave
# 0.9 ns of slew at the slow corner, and repair leaves constant nets alone. Each tied SRAM pin gets a tie cell of
# its own just below the pin, and buffers left without loads are removed.
proc constant_level {net} {
    set seen 0
    while {$net ne "NULL" && $seen < 8} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            return 1
        }
        if {$master eq "sg13g2_tielo"} {
            return 0
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr seen
    }
    return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters [list [[ord::get_db] findMaster sg13g2_tielo] [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_outputs {L_LO L_HI}
set macro_ties 0
set emptied {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set level [constant_level $net]
        if {$level eq ""} {
            continue
        }
        set name "sram_tie_$macro_ties"
        set tie [odb::dbInst_create $block [lindex $tie_masters $level] $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm [lindex $tie_outputs $level]] connect $tie_net
        set pin_box [$iterm getBBox]
        set macro_box [$inst getBBox]
        if {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
            set tie_y [expr {[$macro_box yMax] + round(4.0 * $dbu)}]
        } else {
            set tie_y [expr {[$macro_box yMin] - round(8.0 * $dbu)}]
        }
        $tie setLocation [$pin_box xMin] $tie_y
        $tie setPlacementStatus PLACED
        lappend emptied $net
        incr macro_ties
    }
}
# Buffers and tie cells left without loads go, up the chain.
set removed_buffers 0
set emptied [lsort -unique $emptied]
while {[llength $emptied]} {
    set upstream {}
    foreach net $emptied {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend upstream [[$driver findITerm A] getNet]
        } elseif {$master ni {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
    }
    set emptied [lsort -unique $upstream]
}
puts "SRAM tie cells: $macro_ties, cells left without loads and removed: $removed_buffers"

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that the top sees one known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
source flow/common/port_buffers.tcl

# Region boxes, for the buffers below and the density report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# NETS ACROSS REGIONS
# A net that fans out to several regions gets a buffer for its loads in each
# region but the driver's, at the region's west end, which the other regions
# reach without crossing a strip. Left to electrical repair, the trees of the
# reset, scan enable and BIST nets join loads across a strip, through the
# gaps between its macros.
proc region_of {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    lassign [$inst getLocation] x y
    foreach {name box} $::region_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return west
}
foreach {name box} $region_boxes {
    lassign $box x1 y1 x2 y2
    set entry_y [expr {($y1 + $y2) / 2.0 / $dbu}]
    set region_entry($name) [list [expr {$x1 / double($dbu) + 20.0}] $entry_y]
}
set fanout_least 8
set region_buffers 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $fanout_least} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set home [region_of [$driver getInst]]
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set region [region_of [$iterm getInst]]
            if {$region ne $home} {
                dict lappend loads $region [$iterm getName]
            }
        }
    }
    dict for {region pins} $loads {
        if {[llength $pins] < 2} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location $region_entry($region) \
            -buffer_name region_buffer -net_name region_net
        incr region_buffers
    }
}
puts "region buffers: $region_buffers"

# The unit regions guide global placement only. Legalization would shut
# every cell outside a unit, and the buffers of later repairs, out of them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# REPAIR AND LEGALIZATION
# Electrical repair builds the scan enable and reset into buffer trees within
# the fanout limit. Setup repair then sizes and buffers what the placement
# left, so the paths that still miss point at the RTL.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# SUPPLY CONNECTIONS
# Every placed cell must sit on a rail that reaches the grid.
foreach net {VDD_DEC VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
source flow/common/timing_report.tcl
source flow/common/density_report.tcl
source flow/common/summary.tcl

# CHECKPOINT
write_db $results/ldpc_core.odb
write_def $results/ldpc_core.def
write_verilog $results/ldpc_core.v
