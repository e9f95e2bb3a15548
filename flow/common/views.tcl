set results $::env(FLOW_RESULTS)
set level   $::env(FLOW_LEVEL)
set corner  $::env(FLOW_CORNER)

# DESIGN
# One corner a session, so that the view holds that corner's delays alone
read_db $::env(FLOW_INPUT)
set corner_name [string toupper $corner]
read_liberty $::env(CELL_LIB_$corner_name)
foreach lib $::env(MACRO_LIBS_$corner_name) {
    read_liberty $lib
}
if {$level eq "lawsonite_ldpc"} {
    read_liberty $::env(CORE_LIB_$corner_name)
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${level}_$corner.spef
read_spef $results/${level}_$corner.spef

# CONSTRAINTS
# The view must not carry the driving cell of the level's own constraints,
# which would add its delay to every arc at the level above. The constraints
# are read with set_driving_cell passed over, behind the clock tree.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_from_library
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_from_library set_driving_cell
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# INSERTION DELAY
# The view publishes the latest register's delay (max_clock_tree_path). The
# mean, which the level above balances its own registers against, goes into
# a file of its own, midway between the early and late arrival as the flow
# measures its trees. The mean is also given against the transition at the
# clock pin, since a buffer at the level above slows the block's first stage
# by up to a few tens of picoseconds at slow against the ideal edge.
proc mean_insertion {} {
    set latencies {}
    set midpoints {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "is_register_clock"] {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend latencies $late
            lappend midpoints [expr {($early + $late) / 2.0}]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}] \
                [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
                [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}

lassign [mean_insertion] mean_mid mean_late latest registers
puts [format "insertion delay of clk at %s: mean %.3f ns, latest %.3f ns over %d registers" $corner \
          $mean_late $latest $registers]
set insertion [open $results/${level}_$corner.insertion w]
puts $insertion [format "clk %s mean %.4f late %.4f latest %.4f registers %d" $corner $mean_mid $mean_late \
                     $latest $registers]

set by_transition {}
foreach transition {0.00 0.05 0.10 0.15 0.20 0.30} {
    set_input_transition $transition [get_ports clk]
    lappend by_transition $transition [format %.4f [lindex [mean_insertion] 0]]
}
set_input_transition 0 [get_ports clk]
puts $insertion "clk $corner mean_by_transition $by_transition"
close $insertion

# LAYOUT VIEW
# Every routing layer of the level is closed over its area, so the level
# above joins only the pins and the supply straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
