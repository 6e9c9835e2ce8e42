# ===========================================================================
# halos.tcl : placement blockages around the bank SRAMs
# ===========================================================================

# The tap step cuts the rows within MACRO_ROWS_HALO_X and _Y of each bank,
# and a placement blockage over the same ring keeps the global placer out of
# it too. The macro placer reads such blockages as oversized macros
# (MPL-0006), so they are made once it has finished.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# ---------------------------------------------------------------------------
# Strips between a bank and the core's edge
# ---------------------------------------------------------------------------

# The banks sit on the phase of the M9 straps (macros.tcl), so an end bank
# may stop short of the core's edge. Rows in the strip left between its ring
# and the edge would cross a strap of one net only, or none, and the grid
# could not reach their rails (PDN-0179). Rows that end in such a strip,
# narrower than two strap pitches, are cut back to the ring; the strip stays
# empty.
set strip_limit [expr {round(2 * $::env(TVU_STRAP_PITCH) * $dbu)}]
set cut 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set ring_x0 [expr {[$box xMin] - $halo_x}]
    set ring_x1 [expr {[$box xMax] + $halo_x}]
    set ring_y0 [expr {[$box yMin] - $halo_y}]
    set ring_y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $ring_y0 || [$row_box yMin] >= $ring_y1} continue
        if {[$row_box xMax] <= $ring_x0 || [$row_box xMin] >= $ring_x1} continue
        set x0 [$row_box xMin]
        set x1 [$row_box xMax]
        set west [expr {$ring_x0 - $x0}]
        set east [expr {$x1 - $ring_x1}]
        if {$west > 0 && $west < $strip_limit} {
            set x0 $ring_x0
        }
        if {$east > 0 && $east < $strip_limit} {
            set x1 $ring_x1
        }
        if {$x0 == [$row_box xMin] && $x1 == [$row_box xMax]} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [lindex [$row getOrigin] 1]
        odb::dbRow_destroy $row
        set sites [expr {($x1 - $x0) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
        }
        incr cut
    }
}
puts "halos: $cut rows cut back from strips beside the banks"
