set results $::env(FLOW_RESULTS)
set level lawsonite_ldpc

# DESIGN
read_db $::env(FLOW_INPUT)
source flow/common/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/slew_limit.tcl
set_propagated_clock [all_clocks]
source flow/common/port_margin.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0}
source flow/common/route_settings.tcl
source flow/common/metal_eco.tcl
set before [base_cells]

# EXISTING NETS
# Found through the register file's registers. Bits 0 to 4 of IRQ_STATUS and
# IRQ_ENABLE give the write strobe, the load of IRQ_ENABLE and the read
# decodes of both words, and each find is checked on bit 4's logic.
proc q_of {name} {
    return [pin_net [register $name] Q]
}
set frame     [q_of u_regfile.frame_q]
set converged [q_of u_regfile.converged_q]
set data_0    [q_of u_regfile.w_data_q\[0\]]
set data_4    [q_of u_regfile.w_data_q\[4\]]
set data_5    [q_of u_regfile.w_data_q\[5\]]
set aligned   [pin_net [register u_regfile.live_q] D]
set status_0  [q_of u_regfile.irq_status_q\[0\]]
set enable_0  [q_of u_regfile.irq_enable_q\[0\]]
set read_full [q_of u_regfile.ar_full_q]
set address {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend address [q_of u_regfile.ar_addr_q\[$bit\]]
}

# write_irq_status, beside w_data_q[0] in bit 0's clear term
set next_0 [gate_reading $status_0 sg13g2_a21oi_1]
set clear_0 [driver_of_net [[$next_0 findITerm A2] getNet]]
set write_status [other_input $clear_0 $data_0]
expect_reader $write_status $data_4 "write_irq_status"

# The load of IRQ_ENABLE, on a write or the aligned reset, selects bit 0's new value
set load_0 [driver_of_net [[[driver_of_net [pin_net [register u_regfile.irq_enable_q\[0\]] D]] findITerm A] getNet]]
if {[[$load_0 getMaster] getName] ne "sg13g2_a22oi_1" || [logic_net [[$load_0 findITerm B1] getNet]] ne $enable_0} {
    error "irq_enable_q\[0\] does not load through an a22oi"
}
set load_enable [[$load_0 findITerm A1] getNet]
expect_reader $load_enable [q_of u_regfile.irq_enable_q\[4\]] "IRQ_ENABLE load"

# The read decodes of words 0x007 and 0x008, beside bit 0 of each register
proc read_decode {bit_0} {
    set found {}
    foreach iterm [readers $bit_0] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] eq "sg13g2_a22oi_1" && [[$iterm getMTerm] getName] eq "A2" &&
            ![string match *sdf* [[[driver_of_net [[$gate findITerm A1] getNet]] getMaster] getName]]} {
            lappend found [[$gate findITerm A1] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] read decodes beside [$bit_0 getName]"
    }
    return [lindex $found 0]
}
set word_7 [read_decode $status_0]
set word_8 [read_decode $enable_0]
expect_reader $word_7 [q_of u_regfile.irq_status_q\[4\]] "word 0x007"
expect_reader $word_8 [q_of u_regfile.irq_enable_q\[4\]] "word 0x008"

# The interrupt's OR of bits 0 to 4
set irq_gate [driver_of_net [pin_net [register u_regfile.irq_q] D]]
if {[[$irq_gate getMaster] getName] ne "sg13g2_a21oi_1"} {
    error "irq_q does not load through an a21oi"
}

global_route -start_incremental

# NEW REGISTERS
# Both are reset through their next state by the aligned reset, as bits 0 to
# 4 are, so RESET_B is held high.
set status_5 [spare_flop [centre_of [list [[register u_regfile.irq_status_q\[4\]] findITerm D]]] eco_irq_status_5]
set enable_5 [spare_flop [centre_of [list [[register u_regfile.irq_enable_q\[4\]] findITerm D]]] eco_irq_enable_5]
set status_5_q [[$status_5 findITerm Q] getNet]
set enable_5_q [[$enable_5 findITerm Q] getNet]
join_pin $status_5 RESET_B [spare_high $status_5]
join_pin $enable_5 RESET_B [spare_high $enable_5]

# IRQ_STATUS[5]: set by an uncorrected frame, cleared by a write of 1
set not_converged [spare_gate sg13g2_inv_1 [list A $converged] eco_not_converged Y]
set uncorrected [spare_gate sg13g2_and2_1 [list A $frame B $not_converged] eco_uncorrected_frame]
set keep [spare_gate sg13g2_nand2_1 [list A $write_status B $data_5] eco_status_5_keep Y]
set next [spare_gate sg13g2_a21o_1 [list A1 $status_5_q A2 $keep B1 $uncorrected] eco_status_5_next]
join_pin $status_5 D [spare_gate sg13g2_and2_1 [list A $aligned B $next] eco_status_5_d]

# IRQ_ENABLE[5]: loads w_data_q[5], or 0 in reset, with the other bits
set enable_5_new [spare_gate sg13g2_and2_1 [list A $aligned B $data_5] eco_enable_5_new]
join_pin $enable_5 D [spare_gate sg13g2_mux2_1 [list A0 $enable_5_q A1 $enable_5_new S $load_enable] eco_enable_5_d]

# irq: the AND of the new bits joins the OR of the others
set both_5 [spare_gate sg13g2_nand2_1 [list A $status_5_q B $enable_5_q] eco_irq_5 Y]
set others [[$irq_gate findITerm A2] getNet]
join_pin $irq_gate A2 [spare_gate sg13g2_and3_1 [list A $others B $both_5 C ""] eco_irq_term]

# READ DATA
# Each read data flop's next state is its old one, with the change ORed in
# or masked out while a read is taken (ar_full_q). Before the ECO, words
# 0x007 and 0x008 read 0 in bit 5.
set status_read [spare_gate sg13g2_and3_1 [list A $word_7 B $status_5_q C ""] eco_read_status_5]
set read_5 [spare_gate sg13g2_a21o_1 [list A1 $word_8 A2 $enable_5_q B1 $status_read] eco_read_5]
set taken_5 [spare_gate sg13g2_and4_1 [list A $read_full B $read_5 C "" D ""] eco_read_taken_5]
set data_5_flop [register u_regfile.r_data_q\[5\]]
join_pin $data_5_flop D [spare_gate sg13g2_or2_1 [list A [pin_net $data_5_flop D] B $taken_5] eco_read_data_5]

# CAPABILITY revision 2: a read of word 0 clears bit 8 and sets bit 9
set low_zero [spare_gate sg13g2_nor4_1 [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
                                           D [lindex $address 3]] eco_word_0_low Y]
set middle_zero [spare_gate sg13g2_nor4_1 [list A [lindex $address 4] B [lindex $address 5] \
                                              C [lindex $address 6] D [lindex $address 7]] eco_word_0_middle Y]
set high_zero [spare_gate sg13g2_nor2_1 [list A [lindex $address 8] B [lindex $address 9]] eco_word_0_high Y]
set word_0 [spare_gate sg13g2_and4_1 [list A $read_full B $low_zero C $middle_zero D $high_zero] eco_word_0]
set not_word_0 [spare_gate sg13g2_inv_1 [list A $word_0] eco_not_word_0 Y]
set data_8_flop [register u_regfile.r_data_q\[8\]]
join_pin $data_8_flop D [spare_gate sg13g2_and2_1 [list A [pin_net $data_8_flop D] B $not_word_0] eco_read_data_8]
set data_9_flop [register u_regfile.r_data_q\[9\]]
join_pin $data_9_flop D [spare_gate sg13g2_or2_1 [list A [pin_net $data_9_flop D] B $word_0] eco_read_data_9]

# CLOCK AND SCAN
# The new flops take aclk from a register-file leaf with room for both, and
# lead chain 17 ahead of its first flop.
set leaf [least_loaded CLK u_regfile.irq_status_q 5 2]
join_pin $status_5 CLK $leaf
join_pin $enable_5 CLK $leaf
set chain_in [port_net scan_in\[17\]]
set head [scan_loads $chain_in]
if {[llength $head] != 1} {
    error "scan_in\[17\] reaches [llength $head] scan inputs"
}
set shift [copy_with_room [pin_net $head SCE] 2]
join_pin $status_5 SCD $chain_in
join_pin $status_5 SCE $shift
join_pin $enable_5 SCD $status_5_q
join_pin $enable_5 SCE $shift
join_pin $head SCD $enable_5_q
write_scan_report $results 17 [list $status_5 $enable_5]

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
