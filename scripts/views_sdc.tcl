set level $::env(FLOW_LEVEL)
set mode  $::env(VIEWS_MODE)

# DESIGN
# From the layout, which tells the sign-off helper which cells are macros; it
# leaves them out of the mean clock arrival, as sign-off does. Both corners
# are loaded, so that each port budget takes the register nearest the mean at
# both, where sign-off takes the nearest at each corner on its own.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
source flow/common/lef.tcl
read_def $::env(FLOW_INPUT)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# CONSTRAINTS
# Read from the project's root, where the mode's file finds the level's shared
# constraints. The written file holds every port budget against a pin.
set ::clock_tree_built 1
# VIEWS_GRADE_SUFFIX is empty at 150 MHz and _6ns at the 6.0 ns grade.
set sdc constraints/$level$::env(VIEWS_GRADE_SUFFIX).$mode.sdc
if {[catch {source $sdc} message]} {
    puts "Error: $sdc: $message"
    exit 1
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUT)
puts "wrote $::env(VIEWS_OUT) from $sdc"
