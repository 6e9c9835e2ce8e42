# ===========================================================================
# eco.tcl : bounded timing and slew repair on the routed database
# ===========================================================================

# Run through the flow's 'run' target in the variant of the result, with
# ECO_SOURCE the results folder of the routed, filled design. Writes
# 6_1_fill.odb and 6_1_fill.sdc of the variant, from which the flow's
# final report and GDS steps go on.

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)

# ---------------------------------------------------------------------------
# Routed design and its extracted parasitics
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
# The constraints as sign-off reads them in the function mode, without the
# flow's own extra hold uncertainty at the banks (flow/post_cts.tcl): the
# stage repairs what sign-off would miss, not what the flow aimed for.
set ::clock_tree_built 1
source $::env(TVU_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}
set block [ord::get_db_block]

puts "eco: before repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Nothing to repair
# ---------------------------------------------------------------------------

set misses [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
puts "eco: misses $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    puts "eco: nothing to repair; 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    # The flow runs this file as OpenROAD's script, not from a procedure.
    exit 0
}

# ---------------------------------------------------------------------------
# Threshold-voltage swaps
# ---------------------------------------------------------------------------

# The ASAP7 flavours of a cell (R, L, SL) share its layout but for the
# implant, so a swap leaves every pin, wire and fill cell where it is: the
# routing and its extraction stay valid and nothing is routed again. Hold
# misses take slower flavours on their data path, setup misses faster ones,
# worst endpoint first. A swap stays only if it raises the endpoint's slack,
# keeps the other check through the cell above the target and adds no slew
# or capacitance miss. What swaps cannot mend goes on to the repair below.
# The timing is that of the routed extraction, so the targets are small.

set swap_target 1.0
set flavours {R L SL}

proc swap_candidate {cell direction} {
    set name [get_property $cell ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
        return ""
    }
    if {[regexp {^(ICG|TAP|FILL|DECAP)} $base]} {
        return ""
    }
    set index [expr {[lsearch $::flavours $flavour] + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    set target "${base}_ASAP7_75t_[lindex $::flavours $index]"
    # The flow's list keeps new cells of some kinds out (scan flops among
    # them); a cell already placed may change flavour.
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $target] && ![string match $pattern $name]} {
            return ""
        }
    }
    set lib_cell [get_lib_cells -quiet */$target]
    if {[llength $lib_cell] == 0} {
        return ""
    }
    return [lindex $lib_cell 0]
}

# Cells of the worst path to an endpoint, from the endpoint back, the
# launching register included. Macros have no flavour to swap to, and clock
# nets are left alone.
proc path_cells {endpoint check} {
    set path_end [find_timing_paths -path_delay $check -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    set cells {}
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
        lappend cells [list $cell $pin]
    }
    return $cells
}

# Misses of every kind, so that a swap makes none elsewhere: a register's
# flavour also moves its own setup and hold and its clock pin's load.
proc all_misses {} {
    return [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
                [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
proc no_worse {after before} {
    foreach a $after b $before {
        if {$a > $b} {
            return 0
        }
    }
    return 1
}

set swapped {}
foreach {check other direction property other_property} {
    min max slower slack_min slack_max
    max min faster slack_max slack_min
} {
    for {set round 1} {$round <= 5} {incr round} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay $check -slack_max $swap_target \
                              -group_path_count 10000 -endpoint_path_count 1] {
            lappend endpoints [get_property $path_end endpoint]
        }
        if {[llength $endpoints] == 0} break
        set progress 0
        foreach endpoint $endpoints {
            foreach item [path_cells $endpoint $check] {
                lassign $item cell pin
                set slack [get_property $endpoint $property]
                if {$slack >= $swap_target} break
                set lib_cell [swap_candidate $cell $direction]
                if {$lib_cell eq ""} continue
                set old_name [get_property $cell ref_name]
                set old [lindex [get_lib_cells */$old_name] 0]
                set before [all_misses]
                replace_cell $cell $lib_cell
                if {[get_property $endpoint $property] > $slack
                    && [get_property $pin $other_property] >= $swap_target
                    && [no_worse [all_misses] $before]} {
                    lappend swapped "[get_full_name $cell] $old_name [get_property $cell ref_name]"
                    incr progress
                } else {
                    replace_cell $cell $old
                }
            }
        }
        puts "eco: swap round $round for [expr {$check eq "min" ? "hold" : "setup"}]: [llength $endpoints] endpoints under $swap_target ps, $progress swaps"
        if {$progress == 0} break
    }
}
# A hold miss that its data path cannot mend may still be mended by the
# flavour of the capturing register, whose hold time differs by a few ps
# between flavours. Each other flavour is tried, and the best one stays
# under the same rules as above.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $swap_target \
                      -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path_end endpoint]
}
foreach endpoint $endpoints {
    set cell [get_cells -quiet -of_objects $endpoint]
    if {[llength $cell] == 0} continue
    set name [get_property $cell ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 0} continue
    set old [lindex [get_lib_cells */$name] 0]
    set best $old
    set best_slack [get_property $endpoint slack_min]
    set before [all_misses]
    foreach other $flavours {
        if {$other eq $flavour} continue
        set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_$other]
        if {[llength $lib_cell] == 0} continue
        replace_cell $cell [lindex $lib_cell 0]
        set slack [get_property $endpoint slack_min]
        if {$slack > $best_slack && [get_property [lindex $outputs 0] slack_max] >= $swap_target
            && [no_worse [all_misses] $before]} {
            set best [lindex $lib_cell 0]
            set best_slack $slack
        }
    }
    replace_cell $cell $best
    if {$best ne $old} {
        lappend swapped "[get_full_name $cell] $name [get_property $cell ref_name]"
    }
    puts "eco: capturing register [get_full_name $cell] for hold: [get_property $cell ref_name], slack [format %.4f $best_slack] ps"
}

foreach line $swapped {
    puts "eco: swapped $line"
}

set misses [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
puts "eco: misses after [llength $swapped] swaps $misses"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    puts "eco: repaired by swaps; 0 cells added, [llength $swapped] resized to another flavour of the same layout, 0 moved, 0 removed, 0 nets rerouted"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    # The flow runs this file as OpenROAD's script, not from a procedure.
    exit 0
}

# ---------------------------------------------------------------------------
# What the repair may change
# ---------------------------------------------------------------------------

remove_fillers

proc instance_key {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_key $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_key $net]
}

# The clock nets and the scan enable tree are not the repair's to change.
# Nets of a tree from a port through buffers, inverters and clock gates.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG)} $master]} continue
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}
set untouched {}
foreach port {scan_en clk pclk} {
    lappend untouched {*}[tree_nets [[$block findBTerm $port] getNet]]
}
set untouched [lsort -unique $untouched]
foreach net $untouched {
    $net setDoNotTouch 1
}
puts "eco: [llength $untouched] clock and scan enable nets left as routed"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Repair aims inside the sign-off limits by the flow's margins, since the
# new wires are estimated until they are routed and extracted.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# Hold passed at sign-off, so only misses that the repair itself makes are
# mended; a margin would add buffers, and neighbours, for no sign-off item.
repair_timing -hold -hold_margin 0

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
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

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------

# A new or moved cell can take the access points of its neighbours' pins,
# and the detailed router then stops on an untouched net (DRT-1231). The
# nets of every cell within a margin of a changed cell are routed again too.
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set bin_size [expr {10 * $margin}]
set bins [dict create]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_key $inst]} {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
    } else {
        lappend moved $inst
    }
}
set near [dict create]
foreach inst $moved {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    dict set near [$inst getName] $inst
    for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $bins "$bx $by"]} continue
            foreach other [dict get $bins "$bx $by"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
                    || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                dict set near [$other getName] $other
            }
        }
    }
}
set changed [dict create]
foreach inst [dict values $near] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            dict set changed [$net getName] 1
        }
    }
}
puts "eco: [llength $moved] new or changed cells, [dict size $near] with their neighbours"
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]} {
        dict set changed $name 1
    }
}
set destroyed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $changed] nets changed, $destroyed routed wires removed"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# The router keeps the access points of the first routing. Computing them
# again for every pin made it reroute nearly every net.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# DRT-1231 names only the first pin without an access point and stops. The
# nets of that pin's cell lose their wires too, and the router runs again,
# up to three times; the pin is read from this session's log.
set log $::env(LOG_DIR)/6_0_eco.log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
    if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
        error "eco: detailed routing failed: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        set pin [string map {\\ ""} $pin]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    }
    if {$inst eq "NULL"} {
        error "eco: detailed routing failed at $pin, a cell not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: attempt $attempt stopped at $pin, wires of [$inst getName] removed"
}
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# ---------------------------------------------------------------------------
# What changed
# ---------------------------------------------------------------------------

set added 0
set resized 0
set moved_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $before_insts $name] master
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $before_insts $name] ne [instance_key $inst]} {
        incr moved_count
    }
}
set removed 0
foreach name [dict keys $before_insts] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: $added cells added, $resized resized, $moved_count moved, $removed removed, [dict size $changed] nets rerouted"

foreach net $untouched {
    $net setDoNotTouch 0
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
