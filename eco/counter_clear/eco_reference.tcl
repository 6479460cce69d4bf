# ==============================================================================
# eco_reference.tcl : reference database that marks nets for another route
# ==============================================================================

# The closing ECO's router routes every net that differs from its reference
# database. The reference is the routed result with each net of ECO_MARKED
# renamed, so that another pass routes exactly those nets again.

read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/$::env(ECO_MARKED)]
set names  [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream

foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 976 "Marked net $name is not in the database"
    }
    $net rename counter_clear_reference_$name
}
puts "Nets marked for another route: [llength $names]"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
