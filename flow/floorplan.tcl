# ==============================================================================
# floorplan.tcl : outline check and interface pins
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
utl::info FLW 900 [format "Core %.3f by %.3f um, height over width %.3f." \
    $core_width $core_height [expr {$core_height / $core_width}]]

if {abs($core_height / $core_width - 2.0) > 0.01} {
    utl::error FLW 902 "The core must be twice as tall as it is wide."
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_place.tcl]
