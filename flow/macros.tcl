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
# Supply strap phase
# ---------------------------------------------------------------------------

# The M9 straps of VDD and VSS alternate every half pitch from the core's
# west edge (pdn.tcl). A bank's M4 supply pins span its width less an inset
# at each end, so a bank whose west edge lies between the inset and (pin span - half pitch -
# strap width) um west of a strap's west edge is crossed in full by that
# strap and the next, one of each net. Each bank goes to the nearest such
# place on the site grid.
# The flow sources this file inside a procedure, so the procedure below
# reads its settings from the global namespace.
set ::tvu_strap_step [expr {$::env(TVU_STRAP_PITCH) / 2}]
# pdngen's offset places the centre of the first strap.
set ::tvu_strap_first [expr {$core_left + $::env(TVU_STRAP_OFFSET) - $::env(TVU_STRAP_WIDTH) / 2}]
set ::tvu_site_width $site_width
# The supply pins' inset from the bank's edges, from its LEF (48 nm).
set pin_inset $bank_width
foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        set pin_inset [expr {min($pin_inset, double([$box xMin]) / $dbu, $bank_width - double([$box xMax]) / $dbu)}]
    }
}
set slack [expr {$bank_width - 2 * $pin_inset - $::tvu_strap_step - $::env(TVU_STRAP_WIDTH)}]
if {$slack < 2 * $site_width} {
    error "macros: a bank of $bank_width um cannot hold two straps $::tvu_strap_step um apart"
}
# West edge of a bank, measured back from the strap it starts on: the middle
# of the allowed range.
set ::tvu_strap_back [expr {$pin_inset + $slack / 2}]

# Nearest place on the strap phase to x, kept within low and high.
proc on_straps {x low high} {
    set step $::tvu_strap_step
    set site $::tvu_site_width
    set strap [expr {$::tvu_strap_first + round(($x + $::tvu_strap_back - $::tvu_strap_first) / $step) * $step}]
    while {$strap - $::tvu_strap_back > $high} {
        set strap [expr {$strap - $step}]
    }
    while {$strap - $::tvu_strap_back < $low} {
        set strap [expr {$strap + $step}]
    }
    set placed [expr {ceil(($strap - $::tvu_strap_back) / $site - 1e-6) * $site}]
    if {$placed > $high} {
        error "macros: no place on the strap phase between $low and $high um"
    }
    return $placed
}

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
    set x [on_straps $x $core_left [expr {$north_arm_right - $bank_width}]]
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
    set x [on_straps $x $core_left [expr {$core_right - $bank_width}]]
    set orientation [expr {$index < $last ? "MY" : "R0"}]
    place_macro -macro_name [[dict get $banks $index] getName] \
        -location [list $x $south_y] -orientation $orientation
}

foreach inst [dict values $banks] {
    $inst setPlacementStatus FIRM
}
