# Each timing view read by the timer on its own
set count 0
foreach path $::env(VIEWS_LIBS) {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    set read [catch {read_liberty $path} message]
    set added [lmap library [get_libs -quiet *] { if {[get_name $library] in $before} continue; get_name $library }]
    if {$read || [llength $added] != 1} {
        puts "FAIL the timer does not read $path: $message"
        puts "summary: the timer does not read $path"
        exit 1
    }
    set name [lindex $added 0]
    set cells [get_lib_cells -quiet $name/*]
    set ports [get_lib_pins -quiet $name/*/*]
    puts [format "%s: library %s, %d cell(s), %d pins" $path $name [llength $cells] [llength $ports]]
    if {[llength $cells] != 1 || [llength $ports] == 0} {
        puts "FAIL $path holds [llength $cells] cells and [llength $ports] pins"
        puts "summary: $path holds [llength $cells] cells and [llength $ports] pins"
        exit 1
    }
    incr count
}
puts "summary: the timer reads all $count views"
