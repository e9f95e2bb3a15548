set upf $::env(FLOW_UPF)
set faults {}

# DESIGN
source flow/common/lef.tcl
source flow/common/libraries.tcl
read_verilog $::env(FLOW_INPUT)
link_design $::env(FLOW_LEVEL)

# POWER INTENT
# read_upf runs the file as Tcl and stops at the first command it refuses.
if {[catch {read_upf -file $upf} message]} {
    lappend faults "read_upf stopped: $message"
}

set stream [open $upf]
set text [read $stream]
close $stream

# The reading leaves names unresolved, an unknown domain in set_isolation only
# warns, and an unknown library cell passes. These are looked up here.
set block [ord::get_db_block]
set domains [$block getPowerDomains]
puts "power domains: [llength $domains]"
foreach domain $domains {
    set elements [$domain getElements]
    puts [format "  %-8s elements %s" [$domain getName] $elements]
    foreach element $elements {
        if {$element eq "."} {
            continue
        }
        if {[llength [get_cells -quiet $element]] != 1} {
            lappend faults "domain [$domain getName]: no instance $element in the netlist"
        }
    }
}
if {[llength $domains] != [regexp -all -line {^\s*create_power_domain\s} $text]} {
    lappend faults "[regexp -all -line {^\s*create_power_domain\s} $text] create_power_domain in the file, [llength $domains] domains read"
}

set isolations [$block getIsolations]
puts "isolation strategies: [llength $isolations]"
foreach isolation $isolations {
    set signal [$isolation getIsolationSignal]
    set cells [lmap master [$isolation getIsolationCells] { if {$master eq "NULL"} { string cat NULL } else { $master getName } }]
    puts [format "  %s applies to %s, clamp %s, signal %s (%s), location %s, cells %s" [$isolation getName] \
              [$isolation getAppliesTo] [$isolation getClampValue] $signal [$isolation getIsolationSense] \
              [$isolation getLocation] $cells]
    if {[llength [get_nets -quiet $signal]] == 0 && [llength [get_pins -quiet $signal]] == 0} {
        lappend faults "isolation [$isolation getName]: no net or pin $signal in the netlist"
    }
    if {[llength $cells] == 0 || "NULL" in $cells} {
        lappend faults "isolation [$isolation getName]: no library cell"
    }
}
if {[llength $isolations] != [regexp -all -line {^\s*set_isolation\s} $text]} {
    lappend faults "[regexp -all -line {^\s*set_isolation\s} $text] set_isolation in the file, [llength $isolations] strategies read"
}

# Clamp instances named in the file
foreach {match names} [regexp -all -inline {\-inst\s+\{([^\}]*)\}} $text] {
    foreach name $names {
        if {[llength [get_cells -quiet $name]] != 1} {
            lappend faults "no clamp instance $name in the netlist"
        }
    }
}

# Supply ports against the abstract's supply pins
set ports [lsort [lmap {match name} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} $text] { set name }]]
set stream [open $::env(FLOW_LEF)]
set lef [read $stream]
close $stream
set pins [lsort [lmap {match name} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (?:POWER|GROUND) ;} $lef] { set name }]]
puts "supply ports: $ports; supply pins of $::env(FLOW_LEF): $pins"
if {$ports ne $pins} {
    lappend faults "supply ports {$ports} differ from the abstract's supply pins {$pins}"
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    puts "summary: [lindex $faults 0] ([llength $faults] fault[expr {[llength $faults] == 1 ? {} : {s}}])"
    exit 1
}
puts "summary: read_upf reads it on the netlist: [llength $domains] domains, [llength $isolations] isolation strategy, every name found, supply ports equal the LEF's supply pins"
