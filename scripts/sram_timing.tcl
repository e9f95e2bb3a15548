proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "Error: missing input $path"
        exit 1
    }
}

# INPUTS
# One corner a session: slow for setup, fast for hold, both reported
set corner  $::env(SRAM_CORNER)
set netlist $::env(SRAM_NETLIST)
set spef    $::env(SRAM_SPEF)
# The grade's functional constraints: CHECK_GRADE_SUFFIX is empty at 150 MHz and _6ns at the 6.0 ns grade
set sdc     constraints/ldpc_core$::env(CHECK_GRADE_SUFFIX).func.sdc
if {$corner eq "slow"} {
    set libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
} elseif {$corner eq "fast"} {
    set libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
} else {
    puts "Error: unknown corner $corner"
    exit 1
}
set windows flow/ldpc_core/sram_lead.tcl
foreach path [concat $libs $netlist $spef $sdc $windows] {
    require_file $path
}
source $windows

# DESIGN
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design ldpc_core
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The negative control adds uncertainty that no layout can meet
if {[info exists ::env(SRAM_EXTRA_UNCERTAINTY)]} {
    set extra $::env(SRAM_EXTRA_UNCERTAINTY)
    set_clock_uncertainty -setup [expr {0.2 + $extra}] [all_clocks]
    set_clock_uncertainty -hold [expr {0.05 + $extra}] [all_clocks]
}

# SRAM PINS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 17} {
    puts "Error: expected 17 SRAMs, found [llength $macros]"
    exit 1
}
set inputs  [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set clocks  [get_pins -of_objects $macros -filter "direction == input && name =~ *CLK"]

proc worst {paths} {
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set setup_in  [worst [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -sort_by_slack]]
set hold_in   [worst [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -sort_by_slack]]
set setup_out [worst [find_timing_paths -path_delay max -from $macros -group_path_count 1 -sort_by_slack]]
set hold_out  [worst [find_timing_paths -path_delay min -from $macros -group_path_count 1 -sort_by_slack]]
foreach {name value} [list "setup into the SRAMs" $setup_in "hold into the SRAMs" $hold_in \
                          "setup from the SRAMs" $setup_out "hold from the SRAMs" $hold_out] {
    if {$value eq ""} {
        puts "Error: no timed path for $name"
        exit 1
    }
}

# CLOCK LEAD
# The lead is the mean latency of the registers less the latency at an SRAM's
# clock pin.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 [get_full_name $pin]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
set register_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "is_register_clock"] {
    set time [arrival $pin]
    if {$time ne ""} {
        lappend register_times $time
    }
}
set sram_times {}
foreach pin $clocks {
    set time [arrival $pin]
    if {$time eq ""} {
        puts "Error: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend sram_times $time
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set lead_least [expr {$mean - [tcl::mathfunc::max {*}$sram_times]}]
set lead_most  [expr {$mean - [tcl::mathfunc::min {*}$sram_times]}]

# LEAD WINDOWS
# Each SRAM is judged by its latest clock pin. The negative control raises
# every least lead through SRAM_LEAD_RAISE.
set raise 0.0
if {[info exists ::env(SRAM_LEAD_RAISE)]} {
    set raise $::env(SRAM_LEAD_RAISE)
}
set lead_lines {}
set leads_outside 0
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set master [get_property $macro ref_name]
    if {![dict exists $sram_lead_groups $master]} {
        puts "Error: no lead window for $master"
        exit 1
    }
    set group [dict get $sram_lead_groups $master]
    if {![info exists sram_lead_least($group,$corner)]} {
        puts "Error: no least lead for $group at $corner"
        exit 1
    }
    set least [expr {$sram_lead_least($group,$corner) + $raise}]
    set most ""
    if {[info exists sram_lead_most($group,$corner)]} {
        set most $sram_lead_most($group,$corner)
    }
    set times {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input && name =~ *CLK"] {
        lappend times [arrival $pin]
    }
    set lead [expr {$mean - [tcl::mathfunc::max {*}$times]}]
    if {$lead < $least} {
        set judgement short
    } elseif {$most ne "" && $lead > $most} {
        set judgement long
    } else {
        set judgement ok
    }
    if {$judgement ne "ok"} {
        incr leads_outside
    }
    set window [format "least %.2f" $least]
    if {$most ne ""} {
        append window [format ", most %.2f" $most]
    }
    lappend lead_lines [format "lead %-44s %-16s %.3f ns, %-22s %s" [get_full_name $macro] $group $lead $window \
                            $judgement]
}

# HOLD CELLS AT THE SRAM INPUTS
# Delay cells and hold buffers that drive an SRAM input, or that stand in a
# chain that does
set hold_cells 0
set sram_inputs_delayed 0
foreach pin $inputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_dlygate* $master] || [string match hold* [get_full_name $cell]]} {
        incr sram_inputs_delayed
    }
}
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*"] {
    incr hold_cells
}

# REPORT
set failures {}
if {$setup_in < 0 || $hold_in < 0 || $setup_out < 0 || $hold_out < 0} {
    lappend failures slack
}
if {$leads_outside > 0} {
    lappend failures "lead of $leads_outside SRAMs"
}
if {$sram_inputs_delayed > $sram_delayed_inputs_limit} {
    lappend failures "delayed inputs"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set report [open $::env(SRAM_RESULTS)/sram_timing_$corner.txt w]
foreach channel [list stdout $report] {
    puts $channel "corner                     $corner"
    puts $channel [format "setup into the SRAMs       %+.3f ns" $setup_in]
    puts $channel [format "hold into the SRAMs        %+.3f ns" $hold_in]
    puts $channel [format "setup from the SRAMs       %+.3f ns" $setup_out]
    puts $channel [format "hold from the SRAMs        %+.3f ns" $hold_out]
    puts $channel [format "mean register latency      %.3f ns" $mean]
    puts $channel [format "clock lead                 %.3f to %.3f ns over %d SRAM clock pins" $lead_least $lead_most \
                       [llength $sram_times]]
    foreach line $lead_lines {
        puts $channel $line
    }
    puts $channel "SRAM inputs on delay cells $sram_inputs_delayed of [llength $inputs], limit $sram_delayed_inputs_limit"
    puts $channel "delay cells in the block   $hold_cells"
    if {[llength $failures]} {
        puts $channel "failed on                  [join $failures {, }]"
    }
    puts $channel "SRAM TIMING $verdict"
}
close $report
if {$verdict ne "PASS"} {
    exit 1
}
