set level    $::env(VIEWS_LEVEL)
set netlists $::env(VIEWS_NETLISTS)
set layout   $::env(VIEWS_DEF)
set fillers  {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc fail {message} {
    puts "FAIL $message"
    puts "summary: $message"
    exit 1
}

# LIBRARIES AND NETLISTS
# Every cell must come from a Liberty file, so no black box may stand in.
if {[catch {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
} message]} {
    fail $message
}
if {[catch {link_design -no_black_boxes $level} linked]} {
    fail "$level does not link: $linked"
}
if {$linked == 0} {
    fail "$level does not link: a cell has no Liberty view (warnings above)"
}

# CELL COUNTS
set leaves 0
foreach cell [get_cells -hierarchical -quiet *] {
    if {![get_property $cell is_hierarchical]} {
        incr leaves
    }
}
set top_cells [get_cells -quiet *]
set masters {}
foreach cell $top_cells {
    dict incr masters [get_property $cell ref_name]
}
puts [format "%s: %d cells at the top, %d leaf cells in all, %d kinds at the top" $level \
          [llength $top_cells] $leaves [dict size $masters]]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %-36s %7d" $master $count]
}
foreach cell $top_cells {
    if {[get_property $cell is_hierarchical]} {
        puts [format "%s (%s): %d cells" [get_full_name $cell] [get_property $cell ref_name] \
                  [llength [get_cells -quiet [get_full_name $cell]/*]]]
    }
}

# AGAINST THE LAYOUT
# The netlist leaves out the filler cells, and nothing else, of the DEF.
set components 0
set filled 0
set stream [open $layout]
set inside 0
while {[gets $stream line] >= 0} {
    if {!$inside} {
        set inside [string match "COMPONENTS *" $line]
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        incr components
        if {$master in $fillers} {
            incr filled
        }
    }
}
close $stream
puts "$layout: $components components, $filled fillers"
if {$components == 0} {
    fail "no components in $layout"
}
if {$components - $filled != [llength $top_cells]} {
    fail [format "%d cells at the top of the netlist, but %d components that are no fillers in the DEF" \
              [llength $top_cells] [expr {$components - $filled}]]
}
puts [format "summary: %s links with every cell from Liberty, %d cells at the top (the DEF's %d less %d fillers), %d leaf cells" \
          $level [llength $top_cells] $components $filled $leaves]
