# ===========================================================================
# regions.tcl : placement regions for the lanes and the centre
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Regions are sized for cells at this density.
set density 0.55
set halo 2.16

# ---------------------------------------------------------------------------
# Outline and banks
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set margin $core_left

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
set arm_top [expr {$notch_y - $margin}]
set arm_right [expr {$notch_x - $margin}]

set bank_left [dict create]
set bank_right [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {\[([0-9]+)} [$inst getName] -> index
    set box [$inst getBBox]
    dict set bank_left $index [expr {double([$box xMin]) / $dbu}]
    dict set bank_right $index [expr {double([$box xMax]) / $dbu}]
    set bank_bottom [expr {double([$box yMin]) / $dbu}]
    set bank_top [expr {double([$box yMax]) / $dbu}]
    if {$bank_bottom > $arm_top} {
        set north_bottom [expr {$bank_bottom - $halo}]
    } else {
        set south_top [expr {$bank_top + $halo}]
    }
}
set last [expr {[dict size $bank_left] - 1}]

# ---------------------------------------------------------------------------
# Groups and their cell area
# ---------------------------------------------------------------------------

# Lane cells sit under lanes[N], the centre under tree, solver and seq.
# Flip-flops count at the size of the scan flops that replace them.
set db [ord::get_db]
set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^lanes\\?\[([0-9]+)} $name -> index]} {
        set group lane_$index
    } elseif {[regexp {^(tree|solver|seq)/} $name]} {
        set group centre
    } else {
        continue
    }
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    dict lappend members $group $inst
    if {![dict exists $area $group]} {
        dict set area $group 0.0
    }
    dict set area $group [expr {[dict get $area $group] + \
        double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Returns the region's box in microns, after making it with its members.
proc make_region {name box} {
    upvar block block dbu dbu members members area area
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
    puts [format "Region %-8s %8.1f %8.1f %8.1f %8.1f  %6.1f%% full" $name $x1 $y1 $x2 $y2 \
        [expr {100.0 * [dict get $area $name] / (($x2 - $x1) * ($y2 - $y1))}]]
}

# ---------------------------------------------------------------------------
# Lane 3 down the west side, between the north-west and south-west banks
# ---------------------------------------------------------------------------

set height [expr {$north_bottom - $south_top}]
set west_width [expr {[dict get $area lane_3] / $density / $height}]
set west_right [expr {max($core_left + $west_width, [dict get $bank_right 3] + $halo)}]
make_region lane_3 [list $core_left $south_top $west_right $north_bottom]

# ---------------------------------------------------------------------------
# Lanes 0 to 2 in the north arm, between their banks, down to the south arm
# ---------------------------------------------------------------------------

for {set lane 0} {$lane <= 2} {incr lane} {
    set left [expr {[dict get $bank_right [expr {$lane + 1}]] + $halo}]
    if {$lane == 2} {
        set left [expr {max($left, $west_right)}]
    }
    set right [expr {[dict get $bank_left $lane] - $halo}]
    make_region lane_$lane [list $left $arm_top $right $core_top]
}

# ---------------------------------------------------------------------------
# Lanes 4 to LANES - 1 in the south row, between their banks
# ---------------------------------------------------------------------------

for {set lane 4} {$lane < $last} {incr lane} {
    set left [expr {[dict get $bank_right $lane] + $halo}]
    set right [expr {[dict get $bank_left [expr {$lane + 1}]] - $halo}]
    make_region lane_$lane [list $left $core_bottom $right $south_top]
}

# ---------------------------------------------------------------------------
# Centre southwest of the inner corner
# ---------------------------------------------------------------------------

# The centre takes the band between the south banks and the north arm, west
# of the inner corner first and past it only when it needs the room.
set height [expr {$arm_top - $south_top}]
set width [expr {[dict get $area centre] / $density / $height}]
set left [expr {max($west_right, $arm_right - $width)}]
set right [expr {min($core_right, $left + $width)}]
make_region centre [list $left $south_top $right $arm_top]
