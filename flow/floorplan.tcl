# ===========================================================================
# floorplan.tcl : L-shaped outline sized from the synthesized area
# ===========================================================================

# ---------------------------------------------------------------------------
# Constants across unit boundaries
# ---------------------------------------------------------------------------

# Cells that drive only constants go first (constants.tcl), and the flow's
# dead-logic sweep follows this hook; the outline is sized without them.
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

# Cells and macros fill 47% of the core L. The die is a 1.6:1 box whose
# northeast corner is cut away, 40% of its width by 45% of its height.
set utilization 0.47
set aspect 1.6
set notch_width_share 0.40
set notch_height_share 0.45
set margin 1.08
set site_width 0.054
set row_height 0.27

set l_area [expr {($cell_area + $macro_area) / $utilization}]

# The core is the die L inset by the margin, so its area is the inset box
# less the notch. Solve for the die width by bisection.
set low 10.0
set high 5000.0
while {$high - $low > 0.001} {
    set width [expr {($low + $high) / 2}]
    set height [expr {$width / $aspect}]
    set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) \
        - $notch_width_share * $width * $notch_height_share * $height}]
    if {$core < $l_area} {
        set low $width
    } else {
        set high $width
    }
}

# Snap every vertex to the site and row grid, rounding outward.
set die_width [expr {ceil($high / $site_width) * $site_width}]
set die_height [expr {ceil($high / $aspect / $row_height) * $row_height}]
set notch_x [expr {round($die_width * (1 - $notch_width_share) / $site_width) * $site_width}]
set notch_y [expr {round($die_height * (1 - $notch_height_share) / $row_height) * $row_height}]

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
