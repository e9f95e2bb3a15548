set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl

# START
# Every cell of the released layout but the fillers, with its place, so that
# the stage can show that none moved or went away.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}

# NAMES
# The database holds the netlist's names with their brackets escaped, and
# new cells and nets must follow, or the DEF and the extraction name them
# apart from the netlist.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
    return [$::block findInst [escaped $name]]
}

# EXISTING NETS
# Each net the ECO joins is found through a pin of a cell or a port of the
# released netlist, and a missing one stops the stage.
proc pin_net {name pin} {
    set inst [find_cell $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the start layout"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

set frame_done [pin_net {u_regfile.frame_q$_DFF_P_} Q]
set converged  [pin_net {u_regfile.converged_q$_DFF_P_} Q]
set read_full  [pin_net {u_regfile.ar_full_q$_DFF_PP0_} Q]
for {set bit 0} {$bit < 10} {incr bit} {
    set address($bit) [pin_net "u_regfile.ar_addr_q\[$bit\]\$_DFFE_PP0P_" Q]
}
set reset_aligned [pin_net {u_reset_aclk.aligned_q[1]$_DFF_P_} Q]
set test_mode [port_net test_mode]

# aresetn reaches logic only through its port buffer
set reset_port ""
foreach iterm [[port_net aresetn] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set reset_port [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$reset_port eq ""} {
    error "aresetn has no port buffer"
}

# The read data register's D pins, which now take the new register too
for {set bit 0} {$bit < 16} {incr bit} {
    set read_data($bit) [find_cell "u_regfile.r_data_q\[$bit\]\$_DFFE_PP0P_"]
    if {$read_data($bit) eq "NULL"} {
        error "no read data register for bit $bit"
    }
}

# Chain 17 starts at frames_q[30]; the new register goes in front of it
set chain_head [find_cell {u_regfile.frames_q[30]$_DFFE_PP_}]
set chain_in [[$chain_head findITerm SCD] getNet]
set scan_enable [[$chain_head findITerm SCE] getNet]

# The new flops get a branch of their own, built like the one that clocks
# the read data register: an inverter of the same kind on the same net, and
# two leaves of the same kind below it. Hanging the leaves on the existing
# branch instead loaded it and made its 200 registers 0.03 ns later.
set leaf_net [[$read_data(0) findITerm CLK] getNet]
set leaf [[$leaf_net getFirstOutput] getInst]
set leaf_parent [[$leaf findITerm A] getNet]
set branch [[$leaf_parent getFirstOutput] getInst]
set branch_parent [[$branch findITerm A] getNet]

# NEW CELLS
# Counter cells start at the centre of the counters, read cells at the
# centre of the read data register; legalization moves them to free sites.
proc centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "no cell matches $pattern"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set counter_centre [centre {u_regfile.frames_q*}]
set read_centre [centre {u_regfile.r_data_q*}]

set added {}
proc add_cell {master name place connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master [escaped $name]]
    if {$inst eq "NULL"} {
        error "could not add $name"
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
        error "could not add net $name"
    }
    return $net
}

# Aligned reset, as the register file's other counters take it
set reset_n [new_net u_regfile.eco_reset_n]
add_cell sg13g2_mux2_1 u_regfile.eco_reset_mux $counter_centre \
    [list A0 $reset_aligned A1 $reset_port S $test_mode X $reset_n]

# Count enable: a frame done that did not converge, with the counter below 0xFFFF
for {set bit 0} {$bit < 16} {incr bit} {
    set count($bit) [new_net "u_regfile.uncorrected_q\[$bit\]"]
}
set converged_n [new_net u_regfile.eco_converged_n]
add_cell sg13g2_inv_1 u_regfile.eco_converged_inv $counter_centre [list A $converged Y $converged_n]
set not_full_terms {}
for {set group 0} {$group < 4} {incr group} {
    set net [new_net u_regfile.eco_not_full_$group]
    set base [expr {4 * $group}]
    add_cell sg13g2_nand4_1 u_regfile.eco_full_$group $counter_centre \
        [list A $count($base) B $count([expr {$base + 1}]) C $count([expr {$base + 2}]) D $count([expr {$base + 3}]) Y $net]
    lappend not_full_terms $net
}
set not_full [new_net u_regfile.eco_not_full]
add_cell sg13g2_or4_1 u_regfile.eco_not_full_or $counter_centre \
    [list A [lindex $not_full_terms 0] B [lindex $not_full_terms 1] C [lindex $not_full_terms 2] \
         D [lindex $not_full_terms 3] X $not_full]
set carry(0) [new_net u_regfile.eco_count_enable]
add_cell sg13g2_and3_1 u_regfile.eco_count_enable_and $counter_centre \
    [list A $frame_done B $converged_n C $not_full X $carry(0)]

# Increment and aligned reset of each bit
for {set bit 0} {$bit < 16} {incr bit} {
    if {$bit > 0} {
        set carry($bit) [new_net "u_regfile.eco_carry\[$bit\]"]
        add_cell sg13g2_and2_1 "u_regfile.eco_carry_and\[$bit\]" $counter_centre \
            [list A $carry([expr {$bit - 1}]) B $count([expr {$bit - 1}]) X $carry($bit)]
    }
    set sum [new_net "u_regfile.eco_sum\[$bit\]"]
    add_cell sg13g2_xor2_1 "u_regfile.eco_sum_xor\[$bit\]" $counter_centre \
        [list A $count($bit) B $carry($bit) X $sum]
    set next($bit) [new_net "u_regfile.eco_next\[$bit\]"]
    add_cell sg13g2_and2_1 "u_regfile.eco_next_and\[$bit\]" $counter_centre \
        [list A $sum B $reset_n X $next($bit)]
}

# Register: scan flops without an asynchronous reset, on two new clock leaves
set tie_high {}
set branch_net [new_net clknet_eco_branch_aclk]
$branch_net setSigType CLOCK
add_cell [[$branch getMaster] getName] clkbuf_eco_branch_aclk $counter_centre \
    [list A $branch_parent Y $branch_net]
for {set half 0} {$half < 2} {incr half} {
    set net [new_net u_regfile.eco_high_$half]
    add_cell sg13g2_tiehi u_regfile.eco_tie_high_$half $counter_centre [list L_HI $net]
    lappend tie_high $net
    set clock_net [new_net clknet_eco_${half}_aclk]
    $clock_net setSigType CLOCK
    lappend clock_leaves $clock_net
    add_cell [[$leaf getMaster] getName] clkbuf_eco_${half}_aclk $counter_centre \
        [list A $branch_net X $clock_net]
}
set scan_net $chain_in
for {set bit 0} {$bit < 16} {incr bit} {
    set half [expr {$bit / 8}]
    add_cell sg13g2_sdfrbpq_1 "u_regfile.uncorrected_q\[$bit\]\$_DFFE_PP_" $counter_centre \
        [list D $next($bit) Q $count($bit) CLK [lindex $clock_leaves $half] RESET_B [lindex $tie_high $half] \
             SCD $scan_net SCE $scan_enable]
    set scan_net $count($bit)
}
set head_scan [$chain_head findITerm SCD]
$head_scan disconnect
$head_scan connect $count(15)

# READ PATH
# UNCORRECTED is word 0x009 and CAPABILITY word 0x000. A read loads r_data_q
# while ar_full_q is high, and both words read 0 in the bits added here, so
# each bit ORs the new value into the D input of its read data register.
set high_zero [new_net u_regfile.eco_address_high_zero]
add_cell sg13g2_nor4_1 u_regfile.eco_address_high $read_centre \
    [list A $address(9) B $address(8) C $address(7) D $address(6) Y $high_zero]
set middle_zero [new_net u_regfile.eco_address_middle_zero]
add_cell sg13g2_nor4_1 u_regfile.eco_address_middle $read_centre \
    [list A $address(5) B $address(4) C $address(2) D $address(1) Y $middle_zero]
set word_9 [new_net u_regfile.eco_address_uncorrected]
add_cell sg13g2_and4_1 u_regfile.eco_address_uncorrected_and $read_centre \
    [list A $high_zero B $middle_zero C $address(3) D $address(0) X $word_9]
set read_uncorrected [new_net u_regfile.eco_read_uncorrected]
add_cell sg13g2_and2_1 u_regfile.eco_read_uncorrected_and $read_centre \
    [list A $word_9 B $read_full X $read_uncorrected]
set low_zero [new_net u_regfile.eco_address_low_zero]
add_cell sg13g2_nor2_1 u_regfile.eco_address_low $read_centre [list A $address(3) B $address(0) Y $low_zero]
set read_capability [new_net u_regfile.eco_read_capability]
add_cell sg13g2_and4_1 u_regfile.eco_read_capability_and $read_centre \
    [list A $high_zero B $middle_zero C $low_zero D $read_full X $read_capability]

for {set bit 0} {$bit < 16} {incr bit} {
    set d_pin [$read_data($bit) findITerm D]
    set old [$d_pin getNet]
    set merged [new_net "u_regfile.eco_read_data\[$bit\]"]
    add_cell sg13g2_a21o_1 "u_regfile.eco_read_data_or\[$bit\]" $read_centre \
        [list A1 $read_uncorrected A2 $count($bit) B1 $old X $merged]
    # Revision 1 in CAPABILITY[11:8]
    if {$bit == 8} {
        set revision [new_net u_regfile.eco_read_revision]
        add_cell sg13g2_or2_1 u_regfile.eco_read_revision_or $read_centre \
            [list A $merged B $read_capability X $revision]
        set merged $revision
    }
    $d_pin disconnect
    $d_pin connect $merged
}
puts "cells added by the ECO: [llength $added]"

# PLACEMENT
# Fillers give way to the new cells and come back after routing. Every start
# cell is locked while the new ones are legalized into free sites.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Each clock leaf then moves to the centre of its eight flops, which the
# legalization spread over up to 80 um, and the branch inverter next to the
# branch it copies, so that the root's net grows by a short stub only.
foreach half {0 1} {
    set xs {}
    set ys {}
    for {set bit [expr {8 * $half}]} {$bit < 8 * $half + 8} {incr bit} {
        lassign [[find_cell "u_regfile.uncorrected_q\[$bit\]\$_DFFE_PP_"] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set clock_leaf [$block findInst clkbuf_eco_${half}_aclk]
    $clock_leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]
}
[$block findInst clkbuf_eco_branch_aclk] setLocation {*}[$branch getLocation]
foreach inst $added {
    if {![string match clkbuf_eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [concat $locked $added] {
    $inst setPlacementStatus PLACED
}
global_connect

# ROUTING
# Every net on a new cell is routed again, the rest keep their wires.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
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
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
# No start cell may have moved or gone, and the router's check must be clean.
set moved 0
set removed 0
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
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

set record [open $results/functional_eco.rpt w]
set kinds [dict create]
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
puts $record "cells added    [llength $added]"
dict for {master number} $kinds {
    puts $record [format "  %-18s %3d" $master $number]
}
puts $record "nets routed    [llength $touched]"
puts $record "cells moved    $moved"
puts $record "cells removed  $removed"
puts $record [format "after          setup %.3f ns slow, hold %.3f ns fast" $setup_worst $hold_worst]
puts $record "overflow       $overflow"
puts $record "router DRC     $router_violations"
puts $record "antennas       $antenna_violations"
close $record
if {$moved > 0 || $removed > 0 || $overflow > 0 || $router_violations > 0 || $antenna_violations > 0} {
    error "the functional ECO moved $moved and removed $removed start cells, and left an overflow of $overflow,\
        $router_violations router violations and $antenna_violations antenna violations"
}

# SCAN CHAINS
# Chain 17 now starts with the new register, sixteen flops longer
set chains_in [open $::env(FLOW_SCAN_REPORT)]
set chains_out [open $results/scan_chains.rpt w]
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
    if {[lindex $line 0] eq "17"} {
        set line [format "%-6s %-6s %-7d %s / %s" 17 aclk [expr {[lindex $line 2] + 16}] \
                      {u_regfile.uncorrected_q\[0\]$_DFFE_PP_} [lindex $line 5]]
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out

# CHECKPOINT
write_db $results/lawsonite_ldpc.odb
write_def $results/lawsonite_ldpc.def
