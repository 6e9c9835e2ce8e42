# ===========================================================================
# eco_patch.tcl : functional patch placed into the routed database
# ===========================================================================

# Run through the flow's 'run' target in the variant of the patch, with
# ECO_BASE the results folder of the routed base and ECO_PATCH the cone
# file of flow/eco_cones.py. Writes 6_0_patch.odb and the list of changed
# cells and nets that flow/eco_route.tcl routes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set changes {}

proc fail {message} {
    puts "eco_patch: $message"
    exit 1
}

# Instance names in the database escape the brackets of bus bits.
proc unescape {name} {
    return [string map {\\ ""} $name]
}
proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc register_key {name} {
    set name [unescape $name]
    if {[string index $name 0] eq "$"} {
        return $name
    }
    return [lindex [split $name $] 0]
}

proc change_net {net} {
    dict set ::changes "net [$net getName]" 1
}
proc change_inst {inst} {
    dict set ::changes "inst [$inst getName]" 1
}

# ---------------------------------------------------------------------------
# Base registers by name
# ---------------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
        dict set registers [register_key [$inst getName]] $inst
    }
}

# Fill goes, and comes back after routing.
remove_fillers

# ---------------------------------------------------------------------------
# Patch file
# ---------------------------------------------------------------------------

set nets [dict create]
set new_insts {}
set new_registers {}
set roots {}

proc patch_net {name} {
    if {![dict exists $::nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            fail "net $name exists already"
        }
        dict set ::nets $name $net
    }
    return [dict get $::nets $name]
}

# A port's logic takes the net behind its input buffer.
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set net [$bterm getNet]
    set loads [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} continue
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        leaf {
            lassign $fields - name key pin
            if {![dict exists $registers $key]} {
                fail "no register $key in the routed design"
            }
            set net [[[dict get $registers $key] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                fail "$key/$pin drives no net"
            }
            dict set nets $name $net
            change_net $net
        }
        port {
            lassign $fields - name port
            set net [port_net $port]
            dict set nets $name $net
            change_net $net
        }
        constant {
            lassign $fields - name value
            set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set tie [odb::dbInst_create $block $master "${name}_tie"]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect [patch_net $name]
            lappend new_insts $tie
        }
        register {
            # Plain flops are made as their scan twins, as in the flow.
            lassign $fields - name master clock
            if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
                fail "new register $name of $master has no scan twin"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [escape $name]]
            if {$inst eq "NULL"} {
                fail "cannot create $name"
            }
            lappend new_insts $inst
            lappend new_registers [list $inst $clock]
        }
        cell {
            lassign $fields - name master
            set cell_master [$db findMaster $master]
            if {$cell_master eq "NULL"} {
                fail "no master $master"
            }
            lappend new_insts [odb::dbInst_create $block $cell_master $name]
        }
        pin {
            lassign $fields - name pin net_name
            set inst [$block findInst [escape $name]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $name]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "no pin $pin on $name"
            }
            $iterm connect [patch_net $net_name]
        }
        root {
            lassign $fields - key pin net_name
            lappend roots [list $key $pin $net_name]
        }
        default {
            fail "line not read: $line"
        }
    }
}
close $patch

# ---------------------------------------------------------------------------
# Changed inputs of base registers, and the logic left without loads
# ---------------------------------------------------------------------------

set old_nets {}
foreach root $roots {
    lassign $root key pin net_name
    if {![dict exists $registers $key]} {
        fail "no register $key in the routed design"
    }
    set inst [dict get $registers $key]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net_name]
    change_inst $inst
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}

# Gates, buffers and ties whose outputs drive nothing are removed, back to
# the registers and ports.
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        change_net $net
        continue
    }
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|fakeram|TAP)} $master]} {
            change_net $net
            continue
        }
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs > 0} {
            change_net $net
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend pending $input
            }
        }
        lappend removed "[$driver getName] $master"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
# Nets that lost a load to a removed gate are routed again.
foreach name [dict keys $changes] {
    if {[string match "net *" $name] && [$block findNet [lindex $name 1]] eq "NULL"} {
        dict unset changes $name
    }
}
puts "eco_patch: [llength $new_insts] cells added, [llength $new_registers] of them flip-flops, [llength $roots] register inputs patched"
puts "eco_patch: [llength $removed] cells without loads removed"
foreach line $removed {
    puts "eco_patch: removed $line"
}
dict for {name net} $nets {
    change_net $net
}
foreach inst $new_insts {
    change_inst $inst
}

# ---------------------------------------------------------------------------
# Places: each new cell at the mean of the cells it connects to
# ---------------------------------------------------------------------------

# Clock, enable and supply nets do not pull. Placed base cells are fixed
# points, and the new cells move toward them round after round.
set new_set [dict create]
foreach inst $new_insts {
    dict set new_set [$inst getName] 1
}
set neighbours [dict create]
foreach inst $new_insts {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours [$inst getName] $others
}
set where [dict create]
set fixed_x 0
set fixed_y 0
set fixed_count 0
foreach inst $new_insts {
    foreach other [dict get $neighbours [$inst getName]] {
        if {![dict exists $new_set [$other getName]]} {
            lassign [$other getLocation] x y
            incr fixed_x $x
            incr fixed_y $y
            incr fixed_count
        }
    }
}
if {$fixed_count == 0} {
    fail "the new cells connect to no placed cell"
}
foreach inst $new_insts {
    dict set where [$inst getName] [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}
proc pull {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $::new_insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other [dict get $::neighbours [$inst getName]] {
                if {[dict exists $::new_set [$other getName]]} {
                    lassign [dict get $::where [$other getName]] x y
                } else {
                    lassign [$other getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count > 0} {
                dict set ::where [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
}
pull 30

# ---------------------------------------------------------------------------
# Free space: no bin denser than most of the base
# ---------------------------------------------------------------------------

# The base routed with every wire free; the patch routes with its
# neighbours' wires held. Where the connections pull all new cells to one
# spot, the first placement (run 014) packed a third of them into lane 3's
# area, up to 0.97 of the row area, and the router's last violations stood
# there. So the core is cut into square bins of ECO_PLACE_BIN um (default
# 4), and a new cell goes to the nearest bin whose density, new cells
# included, stays at or under the base's 75th percentile of bin density.
set bin_um [expr {[info exists ::env(ECO_PLACE_BIN)] ? $::env(ECO_PLACE_BIN) : 4.0}]
set bin [expr {round($bin_um * $units)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bins_x [expr {([$core xMax] - $core_x + $bin - 1) / $bin}]
set bins_y [expr {([$core yMax] - $core_y + $bin - 1) / $bin}]

proc add_area {array_name x0 y0 x1 y1 sign} {
    upvar #0 $array_name area
    set bin $::bin
    for {set i [expr {($x0 - $::core_x) / $bin}]} {$i <= ($x1 - 1 - $::core_x) / $bin} {incr i} {
        set left [expr {$::core_x + $i * $bin}]
        set width [expr {min($x1, $left + $bin) - max($x0, $left)}]
        if {$width <= 0} continue
        for {set j [expr {($y0 - $::core_y) / $bin}]} {$j <= ($y1 - 1 - $::core_y) / $bin} {incr j} {
            set bottom [expr {$::core_y + $j * $bin}]
            set height [expr {min($y1, $bottom + $bin) - max($y0, $bottom)}]
            if {$height <= 0} continue
            if {![info exists area($i,$j)]} {
                set area($i,$j) 0.0
            }
            set area($i,$j) [expr {$area($i,$j) + $sign * double($width) * $height}]
        }
    }
}

# Room: row area less the hard placement blockages over macros and the
# notch. Used: the base's cells (fill was removed above).
array set room {}
array set used {}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    add_area room $x0 $y0 $x1 $y1 1
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        set ox0 [expr {max($x0, $bx0)}]
        set oy0 [expr {max($y0, $by0)}]
        set ox1 [expr {min($x1, $bx1)}]
        set oy1 [expr {min($y1, $by1)}]
        if {$ox0 < $ox1 && $oy0 < $oy1} {
            add_area room $ox0 $oy0 $ox1 $oy1 -1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    add_area used [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
set densities {}
foreach key [array names room] {
    if {$room($key) > 0.5 * $bin * $bin} {
        lappend densities [expr {([info exists used($key)] ? $used($key) : 0.0) / $room($key)}]
    }
}
set densities [lsort -real $densities]
set density_limit [lindex $densities [expr {int(0.75 * [llength $densities])}]]
puts [format "eco_patch: %d bins of %.1f um; base density %.2f at the median, %.2f at the 75th percentile, %.2f at most; limit %.2f" \
    [llength $densities] $bin_um [lindex $densities [expr {[llength $densities] / 2}]] \
    $density_limit [lindex $densities end] $density_limit]

# Cells with the most connections to placed base cells choose first.
set order {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_insts] {
    set fixed 0
    foreach other [dict get $neighbours [$inst getName]] {
        if {![dict exists $new_set [$other getName]]} {
            incr fixed
        }
    }
    lappend order [list $fixed $inst]
}
set order [lsort -integer -decreasing -index 0 $order]

proc spread {} {
    global bin bins_x bins_y core_x core_y room used density_limit
    array set added {}
    set shifts {}
    foreach entry $::order {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set area [expr {double($width) * $height}]
        lassign [dict get $::where [$inst getName]] x y
        set ti [expr {max(0, min($bins_x - 1, ($x - $core_x) / $bin))}]
        set tj [expr {max(0, min($bins_y - 1, ($y - $core_y) / $bin))}]
        set best ""
        set best_cost 0
        for {set ring 0} {$ring < max($bins_x, $bins_y)} {incr ring} {
            if {$best ne "" && $best_cost <= ($ring - 1) * $bin} break
            set candidates {}
            if {$ring == 0} {
                lappend candidates [list $ti $tj]
            } else {
                for {set i [expr {$ti - $ring}]} {$i <= $ti + $ring} {incr i} {
                    lappend candidates [list $i [expr {$tj - $ring}]] [list $i [expr {$tj + $ring}]]
                }
                for {set j [expr {$tj - $ring + 1}]} {$j < $tj + $ring} {incr j} {
                    lappend candidates [list [expr {$ti - $ring}] $j] [list [expr {$ti + $ring}] $j]
                }
            }
            foreach candidate $candidates {
                lassign $candidate i j
                if {![info exists room($i,$j)] || $room($i,$j) <= 0} continue
                set taken [expr {([info exists used($i,$j)] ? $used($i,$j) : 0.0) \
                    + ([info exists added($i,$j)] ? $added($i,$j) : 0.0) + $area}]
                if {$taken > $density_limit * $room($i,$j)} continue
                set left [expr {$core_x + $i * $bin}]
                set bottom [expr {$core_y + $j * $bin}]
                set px [expr {max($left, min($left + $bin - $width, $x))}]
                set py [expr {max($bottom, min($bottom + $bin - $height, $y))}]
                set cost [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $i $j $px $py]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            fail "no bin has room for [$inst getName]"
        }
        lassign $best i j px py
        if {![info exists added($i,$j)]} {
            set added($i,$j) 0.0
        }
        set added($i,$j) [expr {$added($i,$j) + $area}]
        dict set ::where [$inst getName] [list $px $py]
        lappend shifts [expr {$best_cost / double($::units)}]
    }
    set highest 0.0
    foreach key [array names added] {
        set density [expr {(([info exists used($key)] ? $used($key) : 0.0) + $added($key)) / $room($key)}]
        set highest [expr {max($highest, $density)}]
    }
    set shifts [lsort -real $shifts]
    return [list [array size added] $highest [lindex $shifts [expr {[llength $shifts] / 2}]] [lindex $shifts end]]
}

# Spread, then let the connections pull again from the spread places, three
# times; the last spread sets the places.
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [spread] bins_taken highest median_shift largest_shift
    puts [format "eco_patch: spread %d: new cells in %d bins, highest density %.2f; moved from the pulled place %.2f um at the median, %.2f um at most" \
        $pass $bins_taken $highest $median_shift $largest_shift]
    if {$pass < 3} {
        pull 10
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $where [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
foreach inst $new_insts {
    lassign [dict get $where [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($units)}]
}
set moves [lsort -real $moves]
puts [format "eco_patch: legalization moved the new cells %.2f um at the median, %.2f um at most" \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# ---------------------------------------------------------------------------
# Clocks: new flip-flops on leaves of their own clock's tree
# ---------------------------------------------------------------------------

# A leaf qualifies when a buffer drives it, it clocks flip-flops of the
# units named for its clock, and no clock gate lies between it and the
# port. A gated lane leaf runs only when its lane takes a point.
proc ungated {net port} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

set leaf_units {clk {seq/ cfg_sync/} pclk {apb/ cfg_sync/}}
set leaves [dict create clk {} pclk {}]
set seen [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $new_set [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    foreach clock {clk pclk} {
        set matched 0
        foreach prefix [dict get $leaf_units $clock] {
            if {[string match ${prefix}* [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched || ![ungated $net $clock]} continue
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        dict lappend leaves $clock [list $net $driver]
    }
}

# Each flop takes the nearest leaf buffer with room, at most a few new
# sinks a leaf, so that the new load spreads over several leaves.
set leaf_room 6
set taken [dict create]
foreach entry $new_registers {
    lassign $entry inst clock
    if {[llength [dict get $leaves $clock]] == 0} {
        fail "no ungated $clock leaf clocks the units [dict get $leaf_units $clock]"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net driver
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $leaf_room} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "every $clock leaf of the units is full"
    }
    [$inst findITerm CLK] connect $best
    dict incr taken [$best getName]
    change_net $best
}
dict for {name count} $taken {
    puts "eco_patch: leaf $name takes $count new flip-flops"
}

# ---------------------------------------------------------------------------
# Scan: each new flop goes into a chain right ahead of a flop of its leaf
# ---------------------------------------------------------------------------

# The flop ahead of which a new one goes is the nearest on the same leaf,
# so the shift step into it sees no skew. A synchronizer's second stage is
# never taken, since its first stage must drive nothing but that stage.
foreach entry $new_registers {
    lassign $entry inst clock
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {[regexp {/stage2} [$other getName]]} continue
        if {[[$other findITerm SI] getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no chain flop on the leaf of [$inst getName]"
    }
    set scan_in [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
    }
    [$best findITerm SI] connect $output
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    change_net $scan_in
    change_net $output
    change_net [[$best findITerm SE] getNet]
    change_inst $best
}

global_connect

# ---------------------------------------------------------------------------
# Database and the list for routing
# ---------------------------------------------------------------------------

set list [open $::env(RESULTS_DIR)/6_0_patch.changes w]
foreach name [lsort [dict keys $changes]] {
    puts $list $name
}
close $list
set removed_list [open $::env(RESULTS_DIR)/6_0_patch.removed w]
foreach line $removed {
    puts $removed_list $line
}
close $removed_list
puts "eco_patch: [dict size $changes] cells and nets listed for routing"
write_db $::env(RESULTS_DIR)/6_0_patch.odb
