# ===========================================================================
# scan.tcl : scan flop swap and placement-ordered chain stitching
# ===========================================================================

# Sourced before and after global placement. Plain flops are swapped for
# their scan twins before placement, so that the placer sees their size, and
# the chains are stitched once every flop has a place. scan_replace crashes
# on this kit, so both steps edit the database directly.

set db [ord::get_db]
set block [ord::get_db_block]
set chains_in_clk 7

# ---------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ---------------------------------------------------------------------------

# SDFH has the same CLK, D and QN pins plus SE and SI, and no Q, so every
# chain inverts at each stage. swapMaster refuses a master with more pins,
# so each flop is made again under its own name, in its own group.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
if {$swapped > 0} {
    global_connect
    puts "scan: $swapped flip-flops swapped for scan flops"
}

# ---------------------------------------------------------------------------
# Scan flops and their clock domains
# ---------------------------------------------------------------------------

set flops {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0 || [llength $flops] == 0} {
    return
}

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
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
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# ---------------------------------------------------------------------------
# Chain units in placement order
# ---------------------------------------------------------------------------

# A synchronizer's first stage goes into its chain right ahead of its second
# stage, so it drives nothing but that stage and never ends a chain.
set by_name [dict create]
foreach inst $flops {
    dict set by_name [$inst getName] $inst
}
set seconds [dict create]
foreach inst $flops {
    if {[regexp {^(.*/)stage1(.*)$} [$inst getName] -> path tail] &&
        [dict exists $by_name ${path}stage2$tail]} {
        dict set seconds [$inst getName] [dict get $by_name ${path}stage2$tail]
    }
}

# Each unit is sorted along a serpentine of horizontal bands, within the
# flops of its clock net. A chain that wanders between a gated and a free
# branch of the tree meets their skew at every step, which hold repair then
# pays in buffers (8,567 on scan inputs in run 005).
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set units [dict create clk {} pclk {}]
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*/)stage2(.*)$} $name -> path tail] &&
        [dict exists $seconds ${path}stage1$tail]} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $seconds $name]} {
        lappend unit [dict get $seconds $name]
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni {clk pclk}} {
        error "scan: [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    dict lappend units $domain [list $row $key $unit $clock_net $x $y]
}

# Splits the units of a domain into the given number of chains of about
# equal length.
proc split_chains {units count band} {
    # clock nets in the serpentine order of their flops' centroids
    set sums [dict create]
    foreach entry $units {
        lassign $entry row key unit clock_net x y
        if {![dict exists $sums $clock_net]} {
            dict set sums $clock_net {0 0 0}
        }
        lassign [dict get $sums $clock_net] count_x sum_x sum_y
        dict set sums $clock_net [list [expr {$count_x + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    set net_keys {}
    dict for {clock_net sum} $sums {
        lassign $sum flops sum_x sum_y
        set row [expr {round($sum_y / $flops) / $band}]
        set x [expr {round($sum_x / $flops)}]
        lappend net_keys [list $clock_net $row [expr {$row % 2 ? -$x : $x}]]
    }
    set rank [dict create]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $net_keys]] {
        dict set rank [lindex $entry 0] [dict size $rank]
    }
    set ranked {}
    foreach entry $units {
        lappend ranked [linsert $entry 0 [dict get $rank [lindex $entry 3]]]
    }

    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {
        lappend ordered [lindex $entry 3]
    }
    set total 0
    foreach unit $ordered {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set length 0
    set target [expr {double($total) / $count}]
    foreach unit $ordered {
        lappend chain {*}$unit
        incr length [llength $unit]
        if {$length >= $target * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set chains [concat \
    [split_chains [dict get $units clk] $chains_in_clk $band] \
    [split_chains [dict get $units pclk] 1 $band]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# The enable joins the net behind its port buffer, which also feeds the
# clock gates' test enables.
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set enable [[[$iterm getInst] findITerm Y] getNet]
    }
}

# The scan inputs drove nothing when the ports were buffered, so each gets
# its own buffer here, placed at its pin.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

set index 0
foreach chain $chains {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$index"]
        $port_in connect $port_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
    set pins [$port_in getBPins]
    if {[llength $pins] > 0} {
        set pin_box [[lindex $pins 0] getBBox]
        $buffer setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
    } else {
        $buffer setLocation {*}[[lindex $chain 0] getLocation]
    }
    $buffer setPlacementStatus PLACED

    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low. A port buffer keeps its place and takes the
    # chain's last stage; the tie cell goes.
    set port_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$port_out getNet]
    set driver ""
    if {$tied ne "NULL"} {
        foreach candidate [$tied getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tied [$input getNet]
        $input connect $previous
    } else {
        # No port buffer survived the tie: the chain's last stage reaches the
        # port through a buffer of its own, placed at its pin like the scan
        # inputs' buffers. Placed on the last stage instead (run 007), the
        # buffer drove up to 220 um of wire to the pin, which the block's
        # timing model could not follow (84 ps at SS).
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
        [$buffer findITerm Y] connect $buffered
        if {$tied ne "NULL"} {
            $port_out disconnect
        }
        $port_out connect $buffered
        set pins [$port_out getBPins]
        if {[llength $pins] > 0} {
            set pin_box [[lindex $pins 0] getBBox]
            $buffer setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
        } else {
            $buffer setLocation {*}[[lindex $chain end] getLocation]
        }
        $buffer setPlacementStatus PLACED
    }
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts "scan: chain $index has [llength $chain] flops"
    incr index
}

global_connect

# Output port buffers beside their pins, before the resize stage's repair.
source flow/port_buffers.tcl
