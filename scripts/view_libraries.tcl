# ==============================================================================
# view_libraries.tcl : cell libraries of one corner for the views
# ==============================================================================

# The kit's clock gates carry conditional CLK to GCLK arcs, for the falling
# edge only, beside the plain arc. Where SE is held at 1, as in shift, the
# timer takes the condition as true and disables the plain arc, so no rising
# edge passes and every register behind a gate goes untimed. The views read a
# copy of each library that holds clock gates, with the gates' conditional
# arcs and checks left out, and the plain arcs then time both edges.
set corner_libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $::env(VIEW_CORNER)]
foreach library $::env($corner_libraries) {
    if {[file extension $library] ne ".lib"} {
        read_liberty $library
        continue
    }
    set input [open $library]
    set text  [read $input]
    close $input
    if {![regexp {cell\s*\(\s*ICG} $text]} {
        read_liberty $library
        continue
    }

    set copy    $::env(LOG_DIR)/[file rootname [file tail $library]]_[pid].lib
    set output  [open $copy w]
    set gate    0
    set depth   0
    set dropped 0
    foreach line [split $text \n] {
        if {$depth == 0 && [regexp {^\s*cell\s*\(\s*"?([^")]+)} $line -> cell]} {
            set gate [string match ICG* $cell]
        }
        if {$gate && $depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                if {[regexp {\n\s*when\s*:} \n[join $group \n]]} {
                    incr dropped
                } else {
                    puts $output [join $group \n]
                }
            }
            continue
        }
        puts $output $line
    }
    close $output
    if {$dropped == 0} {
        error "no conditional clock gate arc found in $library"
    }
    read_liberty $copy
    file delete $copy
}
