set results $::env(FLOW_RESULTS)

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Delay cells are free from here on, for hold repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# No limit asks for buffers against crosstalk, and they cost rows and tracks
set_signoff_parts -noise_cures 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]

# SRAM CLOCK PINS
# The SRAMs get a tree of their own, so that they lead the registers. Their
# clock pins leave clk for a net of their own while the register tree is built.
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set sram_pin_count 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            $iterm disconnect
            $iterm connect $sram_net
            incr sram_pin_count
        }
    }
}
puts "SRAM clock pins: $sram_pin_count"

# REGISTER TREE
# Fanout 8 at most on every level, as the cells' Liberty allows. Inverters
# among the cells take a stage off the deep paths, and the sharper leaf slew
# keeps the tree shallow.
source flow/common/clock_delay.tcl
set clock_cells {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2
                 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# The leaves are small inverters. The gated branches end in many part-filled
# clusters, and with the larger inverter of release 1.2 at every leaf the tree
# took 9,000 um2 more than before the gates.
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_cells -max_slew 0.12 \
    -sink_clustering_buffer sg13g2_inv_2

# SRAM TREE
# The SRAMs' tree is laid out here rather than by the tree builder, which gave
# its 52 pins eight levels and 1.1 ns at the slow corner. A root buffer drives
# one branch inverter for either half of each band and one for the west
# region, and each branch one leaf inverter per SRAM, which stands in front of
# the SRAM's clock pins and drives them. Every SRAM so sees the clock through
# two inverters behind the root.
proc sram_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc sram_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # The net takes its own name, since a netlist may not give a net and an instance the same name.
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set product_tops {}
set bank_bottoms {}
set strip_xs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend product_tops [expr {double([$box yMax]) / $dbu}]
        lappend strip_xs [$box xMin] [$box xMax]
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend bank_bottoms [expr {double([$box yMin]) / $dbu}]
        lappend strip_xs [$box xMin] [$box xMax]
    }
}
set product_tops [lsort -real -unique $product_tops]
set bank_bottoms [lsort -real -unique $bank_bottoms]
set strip_west [expr {double([tcl::mathfunc::min {*}$strip_xs]) / $dbu}]
set strip_east [expr {double([tcl::mathfunc::max {*}$strip_xs]) / $dbu}]
set root_x [expr {double([$port_box xMin]) / $dbu + 20.0}]
for {set tier 0} {$tier < 3} {incr tier} {
    set band_y($tier) [expr {([lindex $product_tops $tier] + [lindex $bank_bottoms $tier]) / 2.0}]
}

# Leaves, 45 um in front of each SRAM's clock pins, beyond the pin channel.
# The small inverter puts little load on the long branch wire, and its slew
# at the pins stays under 0.1 ns.
set leaf_groups [dict create]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $sram_net} {
            lappend pins $iterm
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + double([$box xCenter]) / $dbu}]
            set sum_y [expr {$sum_y + double([$box yCenter]) / $dbu}]
        }
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set box [$inst getBBox]
    set middle [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set leaf_y [expr {$pin_y < $middle ? $pin_y - 45.0 : $pin_y + 45.0}]
    set leaf [sram_buffer sram_clock_leaf_[$inst getId] sg13g2_inv_4 $pin_x $leaf_y ""]
    set leaf_net [sram_output $leaf]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    if {$pin_x < $strip_west} {
        set group west
    } else {
        set group tier_0
        for {set tier 1} {$tier < 3} {incr tier} {
            if {$leaf_y > ([lindex $product_tops $tier] + [lindex $bank_bottoms [expr {$tier - 1}]]) / 2.0} {
                set group tier_$tier
            }
        }
    }
    dict lappend leaf_groups $group $leaf
}

# Root and branches. The wires cost more than the cells: at the slow corner
# a millimetre of branch wire takes about 0.3 ns, a buffer about 0.13 ns and
# an inverter half that. The branches stand beside the root and drive their
# wires straight to the leaves, except tier 2's, which stand halfway because
# 1.5 mm of wire behind one driver is slower than two stages.
set strip_middle [expr {($strip_west + $strip_east) / 2.0}]
set sram_root [sram_buffer sram_clock_root sg13g2_buf_16 $root_x $band_y(0) $clock_net]
set root_net [sram_output $sram_root]
dict for {group leaves} $leaf_groups {
    set halves [dict create]
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        dict lappend halves [expr {double($x) / $dbu < $strip_middle ? "west" : "east"}] $leaf
    }
    set reach [expr {$group eq "tier_2" ? 0.5 : 0.0}]
    dict for {half members} $halves {
        set sum_x 0.0
        set sum_y 0.0
        foreach leaf $members {
            lassign [$leaf getLocation] x y
            set sum_x [expr {$sum_x + double($x) / $dbu}]
            set sum_y [expr {$sum_y + double($y) / $dbu}]
        }
        set branch_x [expr {$root_x + $reach * ($sum_x / [llength $members] - $root_x)}]
        set branch_y [expr {$band_y(0) + $reach * ($sum_y / [llength $members] - $band_y(0))}]
        set branch [sram_buffer sram_clock_branch_${group}_$half sg13g2_inv_8 $branch_x $branch_y $root_net]
        set branch_net [sram_output $branch]
        foreach leaf $members {
            [$leaf findITerm A] connect $branch_net
        }
        puts "SRAM branch $group $half: [llength $members] SRAMs"
    }
}
odb::dbNet_destroy $sram_net
detailed_placement

# SRAM LEAD
# The lead windows of the SRAMs come from sram_lead.tcl, which the SRAM
# timing check reads too. This stage aims 0.05 ns inside each window, since
# the routed layout's leads came out up to 0.03 ns off this stage's estimate,
# and at 0.45 ns at fast the north tier's product memories still kept 63
# inputs on delay cells. An SRAM that leads by more than its window at slow
# is held back at its leaf, one buffer at a time. Where SRAMs lead by less at
# either corner, the register tree is delayed at its root the same way, until
# either every SRAM meets its window or the registers' mean latency reaches
# 2.16 ns at slow by this stage's estimate. The estimate read 0.34 to 0.39 ns
# above the extracted latency that the timing views publish (limit 1.9 ns) in
# the release 1.3 layouts, 0.36 ns in r26's and 0.283 ns in release 1.4's,
# whose limit of 2.24 ns let L reach 1.908 ns. A step past the limit is
# taken back. At 2.2 ns r26's third root buffer (2.207 ns) was taken back,
# which left the SRAMs 0.006 ns short at fast and the block's tree with more
# wire in its delay than the top's, so that the levels' balance spread over
# 0.12 ns between slow and fast against 0.095 ns with three buffers (r25).
source flow/ldpc_core/sram_lead.tcl
set_propagated_clock [all_clocks]
set latency_limit 2.16
set lead_margin 0.05
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "is_register_clock"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                   -filter "direction == input && name =~ *CLK"]
set sram_leaves {}
foreach leaf [$block getInsts] {
    if {![string match sram_clock_leaf_* [$leaf getName]]} {
        continue
    }
    set pins {}
    foreach iterm [[sram_output $leaf] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [$iterm getName]
            set master [[[$iterm getInst] getMaster] getName]
        }
    }
    lappend sram_leaves [list $leaf [dict get $sram_lead_groups $master] [get_pins $pins]]
}
proc lead_state {} {
    set shortfall -1.0
    foreach scene {fast slow} {
        set mean($scene) [mean [clock_times clk $::register_pins $scene]]
        foreach entry $::sram_leaves {
            lassign $entry leaf group pins
            set lead [expr {$mean($scene) - [tcl::mathfunc::max {*}[clock_times clk $pins $scene]]}]
            set shortfall [tcl::mathfunc::max $shortfall \
                               [expr {$::sram_lead_least($group,$scene) + $::lead_margin - $lead}]]
        }
    }
    return [list $mean(slow) $shortfall]
}

# Holds back each SRAM that leads by more than its window less the margin,
# one leaf buffer at a time, against the registers' mean as it stands
proc hold_back_leaves {} {
    set register_mean [mean [clock_times clk $::register_pins]]
    set delays 0
    foreach entry $::sram_leaves {
        lassign $entry leaf group pins
        while {$register_mean - [tcl::mathfunc::max {*}[clock_times clk $pins]] \
                   > $::sram_lead_most($group,slow) - $::lead_margin && $delays < 40} {
            delay_clock_loads [list [$leaf findITerm A]]
            incr delays
        }
    }
    return $delays
}
estimate_parasitics -placement
set leaf_delays [hold_back_leaves]
puts "SRAM leaf delay buffers: $leaf_delays"

set delay_cells {}
lassign [lead_state] latency shortfall
puts [format "register tree: mean %.3f ns, SRAM lead short by %.3f ns at most" $latency $shortfall]
while {$shortfall > 0 && $latency < $latency_limit && [llength $delay_cells] < 12} {
    lappend delay_cells [delay_clock_root $clock_net [$sram_root getName]]
    lassign [lead_state] latency shortfall
    puts [format "register tree delayed by %d buffers: mean %.3f ns, SRAM lead short by %.3f ns at most" \
              [llength $delay_cells] $latency $shortfall]
    if {$latency > $latency_limit} {
        remove_buffers [list [get_full_name [lindex $delay_cells end]]]
        set delay_cells [lrange $delay_cells 0 end-1]
        detailed_placement
        break
    }
}
puts "register tree delay buffers: [llength $delay_cells]"

# The root's delay raises every lead, so an SRAM that the leaves left inside
# its window can stand past it now: in r27's first run, bank g_row[0] macro 0
# led by 1.510 ns against the edge banks' 1.50 ns. The leaves are held back
# again against the delayed registers.
set late_leaf_delays [hold_back_leaves]
puts "SRAM leaf delay buffers after the root delay: $late_leaf_delays"

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the mean clock arrival once the tree
# stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/clock_report.tcl

# LATE PORT REGISTERS
# An input's path counts from the registers' mean late arrival to its
# register's early one, with no common path given back, so the clock derates
# cost it about 0.25 ns at slow that a path between registers gets back. In
# r32's first layout the serializer's beat count read +0.075 ns from out_ready
# at sign-off at 6.0 ns, against the +0.10 ns asked, on 1.2 ns of logic that
# repair could not shorten. The registers that take an input's path with
# under 0.1 ns of slack here, and whose own paths have over 0.5 ns, are
# clocked one buffer later, the worst eight at most.
set late_loads [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0.1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ne "D" || [dict size $late_loads] >= 8} {
        continue
    }
    set inst_name [get_full_name [get_cells -of_objects $end]]
    set clock_iterm [$block findITerm $inst_name/CLK]
    if {$clock_iterm eq "NULL" || [dict exists $late_loads [$clock_iterm getName]]} {
        continue
    }
    set onward [find_timing_paths -from [get_pins $inst_name/CLK] -path_delay max -scenes slow -group_path_count 1 \
                    -sort_by_slack]
    set onward_slack [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1e9}]
    if {$onward_slack > 0.5} {
        dict set late_loads [$clock_iterm getName] $clock_iterm
        puts [format "late port register %s: slack %.3f ns in, %.3f ns onward" $inst_name \
                  [get_property $path slack] $onward_slack]
    }
}
set late_nets [dict create]
foreach iterm [dict values $late_loads] {
    dict lappend late_nets [[$iterm getNet] getName] $iterm
}
dict for {net iterms} $late_nets {
    delay_clock_loads $iterms
}
puts "late port register clock buffers: [dict size $late_nets]"

# TIMING REPAIR
# Hold is repaired at both corners. The SRAM inputs keep 0.1 ns more in hand
# than their Liberty checks ask, given as hold uncertainty at the SRAM clock
# pins for the repair alone, on top of the constraints' 0.05 ns. The same
# margin on every end would pad port and enable paths that setup needs, such
# as the one from out_ready. Setup is repaired to 0.15 ns beyond zero: at
# 6.0 ns sign-off read the bank reads into the check-node transform, over
# the long wires across the SRAM strip, 0.05 ns below the ECO stage's figure,
# and the ECO stage can only resize cells on the routed block (r27).
repair_timing -setup -setup_margin 0.15
detailed_placement
set hold_uncertainty 0.05
set sram_hold_margin 0.1
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_pins
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
set_clock_uncertainty -hold $hold_uncertainty $sram_pins
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
source flow/common/summary.tcl
report_cts -out_file $results/cts.rpt

# CHECKPOINT
write_db $results/ldpc_core.odb
write_def $results/ldpc_core.def
