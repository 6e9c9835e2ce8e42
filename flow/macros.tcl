# ===========================================================================
# macros.tcl : bank SRAMs as two rows of teeth on the outer edges
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set margin $core_left

# The inner corner of the notch is the die vertex off the bounding box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
        [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [expr {double([$point getX]) / $dbu}]
        set notch_y [expr {double([$point getY]) / $dbu}]
    }
}
set north_arm_right [expr {$notch_x - $margin}]

# ---------------------------------------------------------------------------
# Banks by index
# ---------------------------------------------------------------------------

# The bank index is the generate index in the instance path (banks[N]).
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
    regexp {\[([0-9]+)} [$inst getName] -> index
    dict set banks $index $inst
}
set last [expr {[dict size $banks] - 1}]

set master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# North row: banks 0 to 3 from the notch westward
# ---------------------------------------------------------------------------

# Lane i sits between banks i and i + 1. In the north row lane i lies west of
# bank i, so its pins (on the west edge in R0) face it. The westmost bank
# faces east, because lane 3 runs down the west side below it.
set north_y [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / $row_height) * $row_height}]
set north_pitch [expr {($north_arm_right - $core_left - $bank_width) / 3}]
for {set index 0} {$index <= 3} {incr index} {
    set x [expr {$north_arm_right - $bank_width - $index * $north_pitch}]
    set x [expr {floor($x / $site_width) * $site_width}]
    set orientation [expr {$index < 3 ? "R0" : "MY"}]
    place_macro -macro_name [[dict get $banks $index] getName] \
        -location [list $x $north_y] -orientation $orientation
}

# ---------------------------------------------------------------------------
# South row: banks 4 to LANES from west to east
# ---------------------------------------------------------------------------

# Lane i lies east of bank i here, so the pins turn east (MY). The eastmost
# bank serves only the lane to its west and keeps R0.
set south_y $core_bottom
set south_pitch [expr {($core_right - $core_left - $bank_width) / ($last - 4)}]
for {set index 4} {$index <= $last} {incr index} {
    set x [expr {$core_left + ($index - 4) * $south_pitch}]
    set x [expr {floor($x / $site_width) * $site_width}]
    set orientation [expr {$index < $last ? "MY" : "R0"}]
    place_macro -macro_name [[dict get $banks $index] getName] \
        -location [list $x $south_y] -orientation $orientation
}

foreach inst [dict values $banks] {
    $inst setPlacementStatus FIRM
}
