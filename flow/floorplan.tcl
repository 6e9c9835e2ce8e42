# ===========================================================================
# floorplan.tcl : frozen L-shaped outline and its utilization
# ===========================================================================

# ---------------------------------------------------------------------------
# Constants across unit boundaries
# ---------------------------------------------------------------------------

# Cells that drive only constants go first (constants.tcl), and the flow's
# dead-logic sweep follows this hook.
source [file join [file dirname [info script]] constants.tcl]
eliminate_dead_logic

# ---------------------------------------------------------------------------
# Synthesized area
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline is frozen with the RTL (TVU_DIE_* and TVU_NOTCH_* in
# config.mk): the L of the synthesized frozen netlist at 47% of the core,
# 1.6:1, with the notch 40% of its width by 45% of its height. Later
# changes to synthesis or repair move the utilization, not the die.
set die_width $::env(TVU_DIE_WIDTH)
set die_height $::env(TVU_DIE_HEIGHT)
set notch_x $::env(TVU_NOTCH_X)
set notch_y $::env(TVU_NOTCH_Y)
set margin $::env(TVU_CORE_MARGIN)

set ::env(DIE_AREA) [list \
    0 0 \
    $die_width 0 \
    $die_width $notch_y \
    $notch_x $notch_y \
    $notch_x $die_height \
    0 $die_height]

set ::env(CORE_AREA) [list \
    $margin $margin \
    [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
    $margin [expr {$die_height - $margin}]]

set core_l [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
    - ($die_width - $notch_x) * ($die_height - $notch_y)}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core L %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_l [expr {100 * ($cell_area + $macro_area) / $core_l}]]
puts [format "Floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, inner corner (%.3f, %.3f)" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
