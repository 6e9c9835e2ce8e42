# ===========================================================================
# hold_buffers.tcl : hold repair buffers by path class
# ===========================================================================

# Counts the cells that hold repair added (named hold*) by the pins at the
# end of their buffer chain: a chain that ends only on scan inputs (SI) is
# scan shift, any other is functional. Prints one line per class.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {(^|/)hold[0-9]+$} [$inst getName]
}

# Sinks of a net, looking through further hold buffers.
proc chain_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[chain_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks [[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks port
    }
    return $sinks
}

set counts [dict create scan_shift 0 functional 0]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set sinks {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[chain_sinks [$output getNet]]
        }
    }
    if {[llength $sinks] > 0 && [llength [lsearch -all -inline -not -exact $sinks SI]] == 0} {
        dict incr counts scan_shift
    } else {
        dict incr counts functional
    }
}

dict for {class count} $counts {
    puts [format "hold_buffers %-12s %6d" $class $count]
}
puts [format "hold_buffers %-12s %6d" total [expr {[dict get $counts scan_shift] + [dict get $counts functional]}]]
