# ==============================================================================
# floorplan.tcl : outline check and interface pins
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is the block's boundary at chip integration: the DEF's die and the
# LEF's SIZE. It must be twice as tall as wide; the core keeps a 2.7 um margin
# inside it.
set die         [$block getDieArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
utl::info FLW 900 [format "Die %.3f by %.3f um, height over width %.4f; core %.3f by %.3f um." \
    $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height]

if {abs($die_height / $die_width - 2.0) > 0.0005} {
    utl::error FLW 902 "The die must be twice as tall as it is wide."
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_place.tcl]
