# ===========================================================================
# scan_sim.tcl : netlist and scan chain trace for the shift simulation
# ===========================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Tap and other physical cells have no signal pins and no Liberty function,
# so they are dropped from the copy in memory before the netlist is written.
foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $out/tvu_netlist.v

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

# Returns every scan input pin and port reached from a net through buffers
# and inverters, each with the number of inverters passed. The last stage's
# output also feeds function logic, so the search must look past buffer
# trees that lead elsewhere.
proc scan_ends {net inverters depth} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ends [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            lappend ends [list flop $inst $inverters]
        } elseif {$pin eq "A" && $depth < 8 && [regexp {^(BUF|INV)} $master -> kind]} {
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} continue
            set step [expr {$kind eq "INV"}]
            lappend ends {*}[scan_ends $next [expr {$inverters + $step}] [expr {$depth + 1}]]
        }
    }
    return $ends
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chains [open $out/chains.txt w]
set traced 0
set broken 0
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    set inverters 0
    set error ""
    while {$error eq ""} {
        if {$net eq "NULL"} {
            set error "unconnected stage"
            break
        }
        set ends [scan_ends $net 0 0]
        if {[llength $ends] != 1} {
            set error "[llength $ends] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $ends 0] kind target count
        incr inverters $count
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                set error "ends at $target"
            }
            break
        }
        incr flops
        incr inverters
        set net [[$target findITerm QN] getNet]
        if {$flops > $scan_flops} {
            set error "loop"
        }
    }
    if {$error ne ""} {
        puts "chain $index: broken after $flops flops, $error"
        incr broken
        set flops -1
    } else {
        puts "chain $index: $flops flops, $inverters inversions"
        incr traced $flops
    }
    puts $chains "$index $flops [expr {$inverters % 2}]"
}
close $chains

puts "scan flops in chains: $traced of $scan_flops"
if {$broken > 0 || $traced != $scan_flops} {
    exit 1
}
