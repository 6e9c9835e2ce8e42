# ===========================================================================
# m8_straps.tcl : M8 supply straps over their own net's rails
# ===========================================================================

# pdngen cannot build horizontal M8 straps over horizontal rails (PDN-0179),
# so the straps are drawn here after it. Each lies on one rail of its net,
# where the rail's stack to M9 passes through M8, and so joins the M9 strap
# of its net at every crossing through that stack's V8 cuts. It is narrow
# enough to clear the other net's stacks on the neighbouring rails.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]

set width [ord::microns_to_dbu $::env(TVU_M8_WIDTH)]
set clearance [ord::microns_to_dbu $::env(TVU_M8_CLEARANCE)]
set rails_apart $::env(TVU_M8_RAILS)
set first_rail $::env(TVU_M8_FIRST_RAIL)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ---------------------------------------------------------------------------
# Rails and M8 shapes of each net
# ---------------------------------------------------------------------------

proc via_boxes {box layer} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set boxes {}
    foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$centre_x + [$via_box xMin]}] [expr {$centre_y + [$via_box yMin]}] \
                [expr {$centre_x + [$via_box xMax]}] [expr {$centre_y + [$via_box yMax]}]]
        }
    }
    return $boxes
}

set lowest_rail ""
foreach name {VDD VSS} {
    set rails($name) {}
    set m8_shapes($name) {}
    set stacks($name) {}
    set joins($name) 0
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set boxes [via_boxes $box $m8]
                lappend m8_shapes($name) {*}$boxes
                if {[llength [via_boxes $box [$tech findLayer V8]]] > 0} {
                    lappend stacks($name) {*}$boxes
                }
            } elseif {[$box getTechLayer] eq $m8} {
                lappend m8_shapes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                set rail_y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend rails($name) [list [$box xMin] [$box xMax] $rail_y]
                if {$lowest_rail eq "" || $rail_y < $lowest_rail} {
                    set lowest_rail $rail_y
                }
            }
        }
    }
    set swire_of($name) [lindex [$net getSWires] 0]
}

# ---------------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------------

# VDD and VSS straps alternate every half of rails_apart, an odd number of
# rails, so each half step lands on a rail of the other net.
set half [expr {$rails_apart / 2}]
set straps 0
set skipped 0
set conflicts 0
foreach name {VDD VSS} other {VSS VDD} phase [list $first_rail [expr {$first_rail + $half}]] {
    foreach rail $rails($name) {
        lassign $rail x_min x_max rail_y
        set index [expr {round(double($rail_y - $lowest_rail) / $row_height)}]
        if {($index - $phase) % $rails_apart != 0} {
            continue
        }
        set y_min [expr {$rail_y - $width / 2}]
        set y_max [expr {$rail_y + $width / 2}]

        # a strap must meet a stack of its own net, else it floats
        set joined 0
        foreach shape $stacks($name) {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sy0 >= $y_min && $sy1 <= $y_max && $sx0 >= $x_min && $sx1 <= $x_max} {
                incr joined
            }
        }
        if {$joined == 0} {
            incr skipped
            continue
        }

        foreach shape $m8_shapes($other) {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 + $clearance > $x_min && $sx0 - $clearance < $x_max
                && $sy1 + $clearance > $y_min && $sy0 - $clearance < $y_max} {
                puts "m8_straps: $name strap at y [ord::dbu_to_microns $rail_y] comes within\
                    [ord::dbu_to_microns $clearance] um of $other M8 at $shape"
                incr conflicts
            }
        }
        odb::dbSBox_create $swire_of($name) $m8 $x_min $y_min $x_max $y_max STRIPE
        incr straps
        incr joins($name) $joined
    }
}

puts "m8_straps: $straps straps of [ord::dbu_to_microns $width] um, every $rails_apart rails,\
    joined to M9 at $joins(VDD) VDD and $joins(VSS) VSS stacks; $skipped rail segments without a stack"
if {$conflicts > 0 || $straps == 0} {
    error "m8_straps: $conflicts straps too close to the other net, $straps straps drawn"
}
