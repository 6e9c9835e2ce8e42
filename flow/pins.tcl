# ===========================================================================
# pins.tcl : port placement by interface and die edge
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
        [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [expr {double([$point getX]) / $dbu}]
        set notch_y [expr {double([$point getY]) / $dbu}]
    }
}

# The banks stand on the north and south core edges and block M1 to M4, so
# west pins on M4 keep to the span between the two bank rows.
set bank_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}
set west_low [expr {$bank_height + 6.0}]
set west_high [expr {$die_height - $bank_height - 6.0}]

# ---------------------------------------------------------------------------
# Spreading
# ---------------------------------------------------------------------------

set pin_depth 0.4
set pin_width 0.024

# Places the ports evenly from one end of an edge segment to the other. Side
# west or notch_west puts M4 pins on a vertical edge, side south or
# notch_south puts M5 pins on a horizontal edge.
proc spread_pins {ports side edge from to} {
    upvar pin_depth depth pin_width width
    set count [llength $ports]
    set step [expr {($to - $from) / max($count, 1)}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $side {
            west {
                place_pin -pin_name $port -layer M4 -pin_size [list $depth $width] \
                    -location [list [expr {$edge + $depth / 2}] $position]
            }
            notch_west {
                place_pin -pin_name $port -layer M4 -pin_size [list $depth $width] \
                    -location [list [expr {$edge - $depth / 2}] $position]
            }
            south {
                place_pin -pin_name $port -layer M5 -pin_size [list $width $depth] \
                    -location [list $position [expr {$edge + $depth / 2}]]
            }
            notch_south {
                place_pin -pin_name $port -layer M5 -pin_size [list $width $depth] \
                    -location [list $position [expr {$edge - $depth / 2}]]
            }
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ---------------------------------------------------------------------------
# Observation link on the notch's inner edges, near the inner corner
# ---------------------------------------------------------------------------

set obs_ports [concat obs_valid obs_ready [bus obs_data 48]]
spread_pins [lrange $obs_ports 0 24] notch_west $notch_x \
    [expr {$notch_y + 1.0}] [expr {$notch_y + 25.0}]
spread_pins [lrange $obs_ports 25 end] notch_south $notch_y \
    [expr {$notch_x + 1.0}] [expr {$notch_x + 25.0}]

# ---------------------------------------------------------------------------
# West edge: poses, APB, resets, pclk and scan
# ---------------------------------------------------------------------------

set west_ports [concat \
    pose_valid pose_ready [bus pose_data 64] \
    rst_n pclk presetn \
    apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] \
    scan_en [bus scan_in 8] [bus scan_out 8]]
spread_pins $west_ports west 0.0 $west_low $west_high

# ---------------------------------------------------------------------------
# South edge below the centre: tracks and clk
# ---------------------------------------------------------------------------

# M5 passes over the south banks. clk enters in the middle of the track bus.
set trk_ports [concat trk_valid trk_ready [bus trk_data 128]]
set south_ports [concat [lrange $trk_ports 0 64] clk [lrange $trk_ports 65 end]]
spread_pins $south_ports south 0.0 [expr {$notch_x - 70.0}] [expr {$notch_x - 5.0}]
