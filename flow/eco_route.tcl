# ===========================================================================
# eco_route.tcl : incremental routing of an ECO's changed nets
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]
set database $::env(ECO_ROUTE_DB)

read_db $database
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

set new_insts {}
set listed_nets {}
set stream [open $::env(ECO_CHANGES)]
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    # Names keep the backslashes of escaped brackets, so the line is not
    # read as a Tcl list.
    if {![regexp {^(\S+) (\S+)$} [string trim $line] -> kind name]} {
        error "eco_route: line not read in the changes: $line"
    }
    switch -- $kind {
        inst {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_route: cell $name of the changes not found"
            }
            lappend new_insts $inst
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco_route: net $name of the changes not found"
            }
            lappend listed_nets $net
        }
        default {
            error "eco_route: unknown line in the changes: $line"
        }
    }
}
close $stream
if {[llength $listed_nets] == 0} {
    error "eco_route: no net listed in $::env(ECO_CHANGES)"
}

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}

proc instance_key {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_key $inst]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    foreach layer [[ord::get_db_tech] getLayers] value [drt::route_layer_lengths $wire] {
        if {[$layer getType] eq "ROUTING"} {
            incr length $value
        }
    }
    return $length
}

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------

# A new cell can take the access points of its neighbours' pins, so the nets
# of every cell within a margin of a new or changed cell are routed again.
set margin_um [expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 1.0}]
set margin [expr {round(max($margin_um, 0.1) * $dbu)}]
set bin_size [expr {10 * $margin}]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
}
set near [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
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

set reroute [dict create]
foreach net $listed_nets {
    dict set reroute [$net getName] $net
}
foreach inst [dict values $near] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}

set length_before 0
set destroyed 0
foreach net [dict values $reroute] {
    incr length_before [routed_length $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco_route: [llength $new_insts] new or changed cells, [dict size $near] with their neighbours"
puts "eco_route: [llength $listed_nets] listed nets, [dict size $reroute] with the neighbours' nets, $destroyed routed wires removed"

# ---------------------------------------------------------------------------
# Global routing of the listed nets
# ---------------------------------------------------------------------------

# The edits were made in an earlier session, so the incremental mode of the
# global router does not see them. Only the listed nets are routed, and the
# neighbours' nets keep the guides of the first routing. The global router
# does not know the other nets' wires, so its congestion figures are those
# of the listed nets alone.
foreach net $listed_nets {
    grt::add_net_to_route $net
}
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt
foreach net [dict values $reroute] {
    if {[llength [$net getGuides]] == 0 && [$net getTermCount] > 1} {
        error "eco_route: net [$net getName] has no route guide"
    }
}

# Fallback: with ECO_ROUTE_ALL set, every regular net loses its wire and is
# routed again on the guides of the first routing, in one detailed route
# of the whole block, and no net is held.
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
if {$route_all} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            incr length_before [routed_length $net]
            odb::dbWire_destroy [$net getWire]
        }
        dict set reroute [$net getName] $net
    }
    puts "eco_route: every net routed again, [dict size $reroute] nets"
}

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

# The detailed router works through the whole die in each pass and rips up
# the regular nets it finds there. On this block the first fifth of a pass
# took four minutes and 28 GB, however few nets had changed.
# Every other routed net is therefore held as special wiring of its own net
# while the router runs, which it treats as fixed, and its own wire, guides
# and pins are put back afterwards. The pins are disconnected meanwhile,
# because the router crashed on writing the access points of pins on a
# special net (dbITerm::setAccessPoint).
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set have_point 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set have_point 0
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set have_point 1
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT
                                        ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$have_point} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                set have_point 1
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set shape [$wire getShape [$decoder getJunctionId]]
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } \
            $::odb::dbWireDecoder_VIA {
                set shape [$wire getShape [$decoder getJunctionId]]
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            } \
            $::odb::dbWireDecoder_RECT {
                # A patch is stored as four offsets from the last point, and
                # the decoder's own accessor cannot be called from Tcl.
                set id [$decoder getJunctionId]
                lassign $point x y
                odb::dbSBox_create $swire [$decoder getLayer] \
                    [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}] NONE
            }
    }
    rename $decoder ""

    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    set pins [$net getITerms]
    foreach iterm $pins {
        $iterm disconnect
    }
    $net setSpecial
    return [list $wire $guides $pins]
}

# With keep 0 the wire of the first routing is dropped, for a net that the
# router is to route again.
proc release_net {net held keep} {
    lassign $held wire guides pins
    $net destroySWires
    $net clearSpecial
    foreach iterm $pins {
        $iterm connect $net
    }
    $wire attach $net
    if {!$keep} {
        odb::dbWire_destroy $wire
    }
    foreach item $guides {
        lassign $item layer via_layer x0 y0 x1 y1 congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}

set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]] || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [hold_net $net]
}
puts "eco_route: [dict size $held] nets held as special wiring"

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

proc report_violations {file} {
    if {![file exists $file]} {
        return {}
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return [list [regexp -all {violation type:} $text] [lsort -unique $names] $boxes]
}

# Non-special nets of the cells within a margin of a box given in um
proc nets_near {box margin} {
    global bins bin_size dbu
    lassign $box x0 y0 x1 y1
    set x0 [expr {round(($x0 - $margin) * $dbu)}]
    set y0 [expr {round(($y0 - $margin) * $dbu)}]
    set x1 [expr {round(($x1 + $margin) * $dbu)}]
    set y1 [expr {round(($y1 + $margin) * $dbu)}]
    set nets {}
    for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $bins "$bx $by"]} continue
            foreach inst [dict get $bins "$bx $by"] {
                set box [$inst getBBox]
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets $net
                    }
                }
            }
        }
    }
    return $nets
}

# One detailed route a session: a second one in the same session stops
# with DRT-0053 once nets have been held and released. When an attempt
# leaves violations, they lie against held wiring as a rule, since the
# router cannot move it, so every net that the report names loses its wire
# and the database goes to a fresh session with those nets listed. DRT-1231
# names the first pin without an access point and stops, and the nets of
# that pin's cell are passed on in the same way. The Makefile runs three
# attempts at most.
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set retry_margin 2.0
set drc_report $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : ($route_all ? 64 : 12)}]
set attempt_log $::env(LOG_DIR)/eco_route_attempt_$attempt.log
file delete $drc_report
set failed [catch {
    tee -file $attempt_log [list detailed_route -output_drc $drc_report -droute_end_iter $end_iteration \
                                -drc_report_iter_step 1 -verbose 1]
} message]

set again {}
if {$failed} {
    set stream [open $attempt_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0} {
        error "eco_route: detailed routing failed in attempt $attempt: $message"
    }
    set pin [string map {\\ ""} [lindex $pins end]]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_route: detailed routing failed at $pin, a cell not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend again $net
        }
    }
    puts "eco_route: attempt $attempt stopped at $pin"
} else {
    # The nets of the cells around each violation go too, so that the next
    # attempt has room to move them: the violations left against held
    # wiring (shorts and spacing to the supply stacks on M3 among them)
    # came back when only the two nets of each were routed again.
    lassign [report_violations $drc_report] violations names boxes
    foreach name $names {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net ne "NULL" && (![$net isSpecial] || [dict exists $held [$net getName]])} {
            lappend again $net
        }
    }
    if {$violations > 0} {
        puts "eco_route: attempt $attempt left $violations violations"
    }
}

foreach name [dict keys $held] {
    release_net [$block findNet $name] [dict get $held $name] 1
}
if {!$failed && [llength $again] > 0} {
    foreach box $boxes {
        lappend again {*}[nets_near $box $retry_margin]
    }
}

if {[llength $again] > 0} {
    set next $::env(RESULTS_DIR)/6_1_retry_$attempt
    set stream [open $next.changes w]
    foreach net [lsort -unique $again] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $stream "net [$net getName]"
    }
    close $stream
    write_db $next.odb
    file copy -force [file rootname $database].sdc $next.sdc
    puts "eco_route: [llength [lsort -unique $again]] nets passed to attempt [expr {$attempt + 1}] in $next.odb"
    exit 3
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set violations [lindex [report_violations $drc_report] 0]
if {$violations eq ""} {
    error "eco_route: no violation report from the router"
}
set length_after 0
foreach net [dict values $reroute] {
    incr length_after [routed_length $net]
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [instance_key $inst]} {
        incr moved
    }
}
set stream [open $::env(REPORTS_DIR)/eco_route_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
    puts $stream $name
}
close $stream

set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "eco_route: %d nets rerouted, %d violations, %.1f minutes" [dict size $reroute] $violations $minutes]
puts [format "eco_route: wire length of the rerouted nets %.1f um before, %.1f um after, %d cells moved" \
          [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $moved]
if {![design_is_routed -verbose]} {
    error "eco_route: nets left unrouted"
}
if {$violations > 0} {
    error "eco_route: $violations routing violations left, see $drc_report"
}
if {$moved > 0} {
    error "eco_route: $moved cells moved"
}

# ---------------------------------------------------------------------------
# Fill and result
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $database].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
