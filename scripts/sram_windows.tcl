# SRAM LEAD WINDOWS FROM THE LAYOUT
# For each SRAM of ldpc_core's netlist at one corner: its clock lead over the
# registers' mean latency, the worst setup slack of the reads from it and of
# the functional and BIST paths into it, and the lead that each of them
# allows. A read needs lead - read slack + margin at least; a path into the
# SRAM allows lead + slack - margin at most. The margin is the setup margin
# that sign-off asks at the grade. Run by make sram-windows.
proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "Error: missing input $path"
        exit 1
    }
}
set corner  $::env(SRAM_CORNER)
set netlist $::env(SRAM_NETLIST)
set spef    $::env(SRAM_SPEF)
set margin  $::env(SRAM_WINDOW_MARGIN)
set sdc     constraints/ldpc_core$::env(CHECK_GRADE_SUFFIX).func.sdc
set libs [concat $::env(CELL_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])]
foreach path [concat $libs $netlist $spef $sdc] {
    require_file $path
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design ldpc_core
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 [get_full_name $pin]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
proc worst {paths} {
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set register_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*"] -filter "is_register_clock"] {
    set time [arrival $pin]
    if {$time ne ""} {
        lappend register_times $time
    }
}
if {![llength $register_times]} {
    puts "Error: no register clock arrivals"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 17} {
    puts "Error: expected 17 SRAMs, found [llength $macros]"
    exit 1
}
puts [format "corner %s, registers' mean latency %.3f ns, margin %.2f ns" $corner $mean $margin]
puts [format "%-46s %-32s %6s %7s %7s %7s %7s %7s %7s" sram kind lead read func bist "least" "most f" "most b"]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set times {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input && name =~ *CLK"] {
        lappend times [arrival $pin]
    }
    set lead [expr {$mean - [tcl::mathfunc::max {*}$times]}]
    set functional [get_pins -of_objects $macro -filter "direction == input && name !~ *CLK && name !~ *BIST*"]
    set bist [get_pins -of_objects $macro -filter "direction == input && name =~ *BIST* && name !~ *CLK"]
    set read [worst [find_timing_paths -path_delay max -from $macro -group_path_count 1 -sort_by_slack]]
    set func [worst [find_timing_paths -path_delay max -to $functional -group_path_count 1 -sort_by_slack]]
    set test [worst [find_timing_paths -path_delay max -to $bist -group_path_count 1 -sort_by_slack]]
    foreach value [list $read $func $test] what {read functional BIST} {
        if {$value eq ""} {
            puts "Error: no timed $what path at [get_full_name $macro]"
            exit 1
        }
    }
    puts [format "%-46s %-32s %6.3f %+7.3f %+7.3f %+7.3f %7.3f %7.3f %7.3f" [get_full_name $macro] \
              [get_property $macro ref_name] $lead $read $func $test \
              [expr {$lead - $read + $margin}] [expr {$lead + $func - $margin}] [expr {$lead + $test - $margin}]]
}
puts "SRAM WINDOWS DONE"
