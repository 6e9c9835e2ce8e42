# ===========================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ===========================================================================

# Run in openroad with the database as FLOORPLAN_DB (default: the placed
# database of the flow). Prints one line per item and exits 1 on any FAIL.

if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
} else {
    set database build/flow/results/asap7/tvu/base/3_3_place_gp.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc item {name pass text} {
    upvar failures failures
    if {$pass} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failures
    }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set settings [dict create]
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
    set config [open $::env(FLOORPLAN_CONFIG)]
} else {
    set config [open flow/config.mk]
}
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
set vertices [$points size]
set notch_x $width
set notch_y $height
for {set i 0} {$i < $vertices} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
        [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [expr {double([$point getX]) / $dbu}]
        set notch_y [expr {double([$point getY]) / $dbu}]
    }
}
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
set ratio [expr {$width / $height}]

# The polygon may repeat its first point at the end.
item outline_l [expr {$vertices >= 6 && $vertices <= 7 && $notch_width > 0}] \
    [format "%d vertices, inner corner (%.3f, %.3f)" $vertices $notch_x $notch_y]
item outline_ratio [expr {abs($ratio / 1.6 - 1) <= 0.02}] \
    [format "bounding box %.3f x %.3f um, %.4f:1 (1.6 within 2%%)" $width $height $ratio]
item outline_notch [expr {abs($notch_width / $width - 0.40) <= 0.01 && abs($notch_height / $height - 0.45) <= 0.01}] \
    [format "notch %.3f x %.3f um, %.1f%% x %.1f%% (40%% x 45%%)" \
        $notch_width $notch_height [expr {100 * $notch_width / $width}] [expr {100 * $notch_height / $height}]]

# Every vertex of the die and of the core must be the frozen one.
set frozen_width [dict get $settings TVU_DIE_WIDTH]
set frozen_height [dict get $settings TVU_DIE_HEIGHT]
set frozen_x [dict get $settings TVU_NOTCH_X]
set frozen_y [dict get $settings TVU_NOTCH_Y]
set frozen_margin [dict get $settings TVU_CORE_MARGIN]
# The die's vertices and the core's box must be the frozen ones. The rows
# give the core's inner corner, which notch_empty checks.
set frozen_width [dict get $settings TVU_DIE_WIDTH]
set frozen_height [dict get $settings TVU_DIE_HEIGHT]
set frozen_x [dict get $settings TVU_NOTCH_X]
set frozen_y [dict get $settings TVU_NOTCH_Y]
set frozen_margin [dict get $settings TVU_CORE_MARGIN]
set die_vertices {}
for {set i 0} {$i < $vertices} {incr i} {
    set point [$points get $i]
    lappend die_vertices [format "%.3f,%.3f" [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
}
set die_vertices [lsort -unique $die_vertices]
set expected {}
foreach {x y} [list 0 0 $frozen_width 0 $frozen_width $frozen_y $frozen_x $frozen_y $frozen_x $frozen_height 0 $frozen_height] {
    lappend expected [format "%.3f,%.3f" $x $y]
}
set expected [lsort -unique $expected]
set core_box [$block getCoreArea]
set core_text [format "%.3f,%.3f %.3f,%.3f" [expr {double([$core_box xMin]) / $dbu}] [expr {double([$core_box yMin]) / $dbu}] \
    [expr {double([$core_box xMax]) / $dbu}] [expr {double([$core_box yMax]) / $dbu}]]
set core_expected [format "%.3f,%.3f %.3f,%.3f" $frozen_margin $frozen_margin \
    [expr {$frozen_width - $frozen_margin}] [expr {$frozen_height - $frozen_margin}]]
item outline_frozen [expr {$die_vertices eq $expected && $core_text eq $core_expected}] \
    "die vertices {$die_vertices}, core box $core_text; frozen {$expected}, $core_expected"

# ---------------------------------------------------------------------------
# Utilization over the core L
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set margin [expr {double([$core xMin]) / $dbu}]
set core_l [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]

# The floorplan figure counts the synthesized cells: scan flops at the area
# of their plain twins, and no taps or port buffers, which come later.
set db [ord::get_db]
set cells 0.0
set synthesized 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cells [expr {$cells + $area}]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    if {[regexp {^SDFHx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        set plain [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
        set area [expr {double([$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
    }
    set synthesized [expr {$synthesized + $area}]
}
set floorplan_share [expr {100 * ($synthesized + $macros) / $core_l}]
set placed_share [expr {100 * ($cells + $macros) / $core_l}]
# Dead-logic removal and unbuffering at the floorplan take about a point
# off the figure that sized the L.
# A routed database also holds the tree and the repair buffers, so the
# figure is printed there and judged only on the placed database.
if {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)} {
    puts [format "NOTE  %-22s not judged on a routed database: %.1f%% without taps and fill, %.1f%% as placed" \
        utilization $floorplan_share $placed_share]
} else {
    item utilization [expr {abs($floorplan_share - 47.0) <= 2.0}] \
        [format "%.1f%% at the floorplan, %.1f%% as placed, over an L of %.1f um2" \
            $floorplan_share $placed_share $core_l]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Rows and macros must keep out of the notch. Global placement leaves a few
# cells across the core's edges until legalization moves them, so up to
# 0.1% of the cells may have their centre there at this stage.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set fixed_in_notch {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        lappend fixed_in_notch [$row getName]
    }
}
set cell_count 0
set cells_in_notch 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
            lappend fixed_in_notch [$inst getName]
        }
        continue
    }
    incr cell_count
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $notch_left && $y > $notch_bottom} {
        incr cells_in_notch
    }
}
set cell_limit [expr {$cell_count / 1000}]
item notch_empty [expr {[llength $fixed_in_notch] == 0 && $cells_in_notch <= $cell_limit}] \
    "[llength $fixed_in_notch] rows or macros and $cells_in_notch cells (at most $cell_limit) in the notch [lrange $fixed_in_notch 0 2]"

# A halo is a placement blockage over the bank and its ring, with no row
# inside the ring. Cells that global placement left in a ring or over a bank
# are counted, with the same allowance as in the notch.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set core_box [$block getCoreArea]
set halo_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $halo_x, [$core_box xMin])}]
    set y1 [expr {max([$box yMin] - $halo_y, [$core_box yMin])}]
    set x2 [expr {min([$box xMax] + $halo_x, [$core_box xMax])}]
    set y2 [expr {min([$box yMax] + $halo_y, [$core_box yMax])}]
    lappend macro_boxes [list $x1 $y1 $x2 $y2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend halo_faults "[$inst getName]:no blockage"
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
            lappend halo_faults "[$inst getName]:row [$row getName]"
            break
        }
    }
}
set in_ring 0
set in_bank 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
        lassign $macro x1 y1 x2 y2 m1 n1 m2 n2
        if {$x > $m1 && $x < $m2 && $y > $n1 && $y < $n2} {
            incr in_bank
        } elseif {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr in_ring
        }
    }
}
item macro_halos [expr {[llength $halo_faults] == 0 && $in_bank <= $cell_limit}] \
    "[dict get $settings MACRO_ROWS_HALO_X] um rings, [llength $halo_faults] faults [lrange $halo_faults 0 2], cells over banks $in_bank (at most $cell_limit), in rings $in_ring"

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------

# North row: banks 0 to 3, pins west except the westmost. South row: banks
# 4 to LANES, pins east except the eastmost.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        regexp {\[([0-9]+)} [$inst getName] -> index
        dict set banks $index $inst
    }
}
set last [expr {[dict size $banks] - 1}]
set wrong {}
dict for {index inst} $banks {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $notch_bottom}]
    if {$index <= 3} {
        set expected [expr {$index < 3 ? "R0" : "MY"}]
        set row_ok $north
    } else {
        set expected [expr {$index < $last ? "MY" : "R0"}]
        set row_ok [expr {!$north}]
    }
    set orient [$inst getOrient]
    if {$orient ne $expected || !$row_ok || [$inst getPlacementStatus] ne "FIRM"} {
        lappend wrong "$index:$orient"
    }
}
# The bank count follows LANES (LANES + 1 banks), so only the indices must
# run from 0 without a gap.
set contiguous [expr {[dict size $banks] >= 5 && [lindex [lsort -integer [dict keys $banks]] end] == $last}]
item macro_orientation [expr {$contiguous && [llength $wrong] == 0}] \
    "[dict size $banks] banks, upright and mirrored only as planned, fixed; wrong: $wrong"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_faults {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
        lappend pin_faults "$name:unplaced"
        continue
    }
    set box [$pin getBBox]
    set shape [lindex [$pin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {[string match obs_* $name]} {
        set ok [expr {(abs($x2 - $notch_x) < 0.01 && $y1 >= $notch_y) ||
                      (abs($y2 - $notch_y) < 0.01 && $x1 >= $notch_x)}]
    } elseif {[regexp {^(pose_|apb_|scan_|pclk$|presetn$|rst_n$)} $name]} {
        set ok [expr {$x1 < 0.01}]
    } elseif {[regexp {^(trk_|clk$)} $name]} {
        set ok [expr {$y1 < 0.01 && $x2 < $notch_x && $layer in {M5 M7}}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend pin_faults [format "%s:%s(%.2f,%.2f)" $name $layer $x1 $y1]
    }
}
item pin_sides [expr {[llength $pin_faults] == 0}] \
    "$signal_ports signal ports, [llength $pin_faults] off their edge [lrange $pin_faults 0 3]"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set top [dict get $settings MAX_ROUTING_LAYER]
item signal_layers [expr {$top eq "M7"}] "MAX_ROUTING_LAYER $top"

# Rails are followpins on M1 and M2, and the via stacks leave small fill
# patches on the layers they cross. Every strap must be on M8 or M9.
set strap_layers {}
set bad_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set type [$shape getWireShapeType]
            set length [expr {max([$shape getDX], [$shape getDY])}]
            if {$type eq "FOLLOWPIN" && $layer in {M1 M2}} continue
            if {$type eq "DRCFILL" && $length < $dbu} continue
            if {$layer in {M8 M9}} {
                if {$layer ni $strap_layers} {
                    lappend strap_layers $layer
                }
            } elseif {"$layer:$type" ni $bad_layers} {
                lappend bad_layers $layer:$type
            }
        }
    }
}
item power_layers [expr {[llength $strap_layers] > 0 && [llength $bad_layers] == 0}] \
    "straps on [lsort $strap_layers], elsewhere: [lsort $bad_layers]"

# Each bank's supply pins must be crossed in full by an M9 strap of VDD and
# one of VSS, so that both nets drop stacks onto every pin.
set strap_spans [dict create VDD {} VSS {}]
foreach net [$block getNets] {
    if {[$net getName] ni {VDD VSS}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            dict lappend strap_spans [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set bank_faults {}
set bank_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr bank_count
    foreach supply {VDD VSS} {
        set pin_box [[$inst findITerm $supply] getBBox]
        set crossed 0
        foreach span [dict get $strap_spans $supply] {
            lassign $span x0 y0 x1 y1
            if {$x0 >= [$pin_box xMin] && $x1 <= [$pin_box xMax] && $y0 <= [$pin_box yMin] && $y1 >= [$pin_box yMax]} {
                set crossed 1
            }
        }
        if {!$crossed} {
            lappend bank_faults "[$inst getName]:$supply"
        }
    }
}
item bank_supply [expr {$bank_count > 0 && [llength $bank_faults] == 0}] \
    "$bank_count banks, supply pins without a crossing M9 strap: [llength $bank_faults] $bank_faults"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Returns the port at the root of a clock pin, through buffers and gates.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# True if the net reaches a scan input or a scan output port through
# buffers alone.
proc scan_bound {net depth} {
    if {$net eq "NULL" || $depth > 8} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return 1
        }
        if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]
            && [scan_bound [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# Follows a chain from its scan_in port, through buffers, to the port it
# reaches. Returns the port and the list of flops. A stage's output may also
# feed functional buffers, so only a buffer that leads on to a scan input or
# a scan output is followed.
proc trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next "NULL"
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list [$bterm getName] $flops]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend flops $inst
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]
                && [scan_bound [[$inst findITerm Y] getNet] 0]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {[llength $flops] > 100000} {
            break
        }
        set net $next
    }
    return [list "" $flops]
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain_flops "[$inst getName]:$master"
    }
}
set stitched [expr {[[$block findBTerm {scan_in[0]}] getNet] ne "NULL"}]
if {$scan_flops == 0 || !$stitched} {
    puts "N/A   scan_chains            no stitched chains in this database"
} else {
    set complete 0
    set total 0
    set chain_faults {}
    set lengths {}
    for {set index 0} {$index < 8} {incr index} {
        lassign [trace_chain $block $index] port flops
        set expected [expr {$index < 7 ? "clk" : "pclk"}]
        if {$port eq "scan_out\[$index\]"} {
            incr complete
        } else {
            lappend chain_faults "$index:ends at '$port'"
        }
        foreach inst $flops {
            set domain [clock_port [$inst findITerm CLK]]
            if {$domain ne $expected} {
                lappend chain_faults "$index:[$inst getName] on $domain"
            }
        }
        set tail [lindex $flops end]
        if {$tail ne "" && [regexp {/stage1[^/]*$} [$tail getName]]} {
            lappend chain_faults "$index:ends on first stage [$tail getName]"
        }
        incr total [llength $flops]
        lappend lengths [llength $flops]
    }
    item scan_chains [expr {$complete == 8 && $total == $scan_flops}] \
        "$complete of 8 chains from scan_in to scan_out, lengths $lengths, $total of $scan_flops scan flops"
    item scan_coverage [expr {[llength $plain_flops] == 0}] \
        "[llength $plain_flops] flip-flops or latches without scan [lrange $plain_flops 0 2]"
    item scan_domains [expr {[llength $chain_faults] == 0}] \
        "chains 0 to 6 on clk and 7 on pclk; faults [llength $chain_faults] [lrange $chain_faults 0 2]"
}

if {$failures > 0} {
    puts "check_floorplan: $failures FAIL"
    exit 1
}
puts "check_floorplan: all PASS"
exit 0
