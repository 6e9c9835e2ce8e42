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
