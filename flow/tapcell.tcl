# ==============================================================================
# tapcell.tcl : rows cut at macros and keep-outs, then taps
# ==============================================================================

set block [ord::get_db_block]
set tap   $::env(TAP_CELL_NAME)

cut_rows -endcap_master $tap \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------------
# Pin-side keep-outs
# ------------------------------------------------------------------------------

# The macro placement leaves a hard blockage on each macro's pin edge. Rows
# are trimmed back to it here, so that no end cap or tap lands inside it.
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
            [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue

        set name    [$row getName]
        set site    [$row getSite]
        set spacing [$row getSpacing]
        set orient  [$row getOrient]
        set left    [expr {([$area xMin] - [$box xMin]) / $spacing}]
        set skip    [expr {([$area xMax] - [$box xMin] + $spacing - 1) / $spacing}]
        set right   [expr {[$row getSiteCount] - $skip}]
        set x       [$box xMin]
        set y       [$box yMin]
        odb::dbRow_destroy $row

        if {$left >= 4} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left $spacing
        }
        if {$right >= 4} {
            odb::dbRow_create $block ${name}_e $site [expr {$x + $skip * $spacing}] $y $orient HORIZONTAL $right $spacing
        }
    }
}

# ------------------------------------------------------------------------------
# End caps and taps
# ------------------------------------------------------------------------------

# Taps every 25 um keep each cell within the kit's 30 um of a tap.
place_endcaps  -left_edge $tap -right_edge $tap
place_tapcells -master $tap -distance 25
