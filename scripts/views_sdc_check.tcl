set level     $::env(VIEWS_LEVEL)
set mode      $::env(VIEWS_MODE)
set corner    $::env(VIEWS_CORNER)
set sdc       $::env(VIEWS_SDC)
set expected  $::env(VIEWS_EXPECTED)
set tolerance $::env(VIEWS_TOLERANCE)

proc fail {message} {
    puts "FAIL $message"
    puts "summary: $message"
    exit 1
}

if {![string is double -strict $expected]} {
    fail "no sign-off figure of this layout for $mode at $corner"
}
if {$corner eq "slow"} {
    set path_delay max
    set check setup
} elseif {$corner eq "fast"} {
    set path_delay min
    set check hold
} else {
    fail "unknown corner $corner"
}

# STANDALONE
# The file is read in a session that has neither the sign-off helper nor the
# mode variable. Anything it still needs from them stops the reading.
set stream [open $sdc]
set text [read $stream]
close $stream
foreach {pattern what} {
    {(?n)^\s*source\s} "a source command"
    {sdc_mode} "the mode variable"
    {(?:at_mean|mean_clock)_arrival} "the sign-off helper"
} {
    if {[regexp $pattern $text]} {
        fail "$sdc holds $what"
    }
}

# DESIGN
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
    fail "$level does not link"
}
read_spef $::env(VIEWS_SPEF)

# Loaded drivers without parasitics mean a SPEF that does not fit the netlist
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listed 0
foreach line [split $report "\n"] {
    if {[string match "Found * partially *" $line]} {
        break
    }
    if {[string match "Found * unannotated *" $line]} {
        set listed 1
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated} {
    fail "$unannotated loaded drivers have no parasitics in $::env(VIEWS_SPEF)"
}

if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read alone: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# AGREEMENT
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    fail "no constrained path in mode $mode"
}
set path [lindex $paths 0]
set worst [get_property $path slack]
puts [format "worst %s of %s at %s: %.4f ns, %s to %s" $check $mode $corner $worst \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay $path_delay -group_path_count 1 -sort_by_slack -digits 4 -format full_clock_expanded

set difference [expr {$worst - $expected}]
set line [format "%s %s %s %.4f ns, sign-off %.4f ns, off by %+.4f ns (tolerance %.3f)" $mode $corner $check \
              $worst $expected $difference $tolerance]
if {abs($difference) > $tolerance} {
    fail "$line"
}
puts "summary: $line"
