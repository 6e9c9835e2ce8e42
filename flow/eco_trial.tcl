# ===========================================================================
# eco_trial.tcl : trial patch of buffers for the ECO router
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set buffer_cell   [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set trial_count   [expr {[info exists ::env(ECO_TRIAL_COUNT)] ? $::env(ECO_TRIAL_COUNT) : 6}]
set changes_file  $::env(RESULTS_DIR)/eco_changes.txt

# ---------------------------------------------------------------------------
# Nets to buffer
# ---------------------------------------------------------------------------

# Data outputs of the sequencer's and the handshake's flip-flops, longest
# routed wire first. Nets that only feed the scan chain are left out.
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

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match seq/* $name] && ![string match cfg_sync/* $name]} continue
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set functional 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
                set functional 1
            }
        }
        if {!$functional || [llength [$net getBTerms]] > 0} continue
        lappend candidates [list [routed_length $net] $net $iterm]
    }
}
set candidates [lrange [lsort -integer -decreasing -index 0 $candidates] 0 [expr {$trial_count - 1}]]
if {[llength $candidates] < 4} {
    error "eco_trial: only [llength $candidates] nets found to buffer"
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

# Cells that stay where they are, to count moves after legalization.
proc instance_key {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

remove_fillers
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_key $inst]
}

# Each buffer is placed halfway between the driver and the centre of its
# loads. insert_buffer crashes without -buffer_name and -net_name.
set new_insts {}
set new_nets {}
set index 0
foreach item $candidates {
    lassign $item length net driver
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend loads $iterm
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $y / [llength $loads]) / 2.0 / $dbu}]

    set net_name [$net getName]
    set buffer_name "eco_trial_buffer_$index"
    set output_name "eco_trial_net_$index"
    insert_buffer -net [get_nets $net_name] -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name $buffer_name -net_name $output_name

    # insert_buffer appends a number to both names, so the new objects are
    # found from the driver.
    set input_net [$driver getNet]
    set buffer NULL
    foreach iterm [$input_net getITerms] {
        if {![dict exists $before_insts [[$iterm getInst] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        error "eco_trial: no buffer found on $net_name"
    }
    lappend new_insts [$buffer getName]
    lappend new_nets $net_name [$input_net getName]
    puts [format "eco_trial: %s (%.1f um, %d loads) buffered at (%.2f %.2f) by %s" \
              $net_name [expr {$length / double($dbu)}] [llength $loads] $x $y [$buffer getName]]
    incr index
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Only the new buffers may move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [instance_key $inst]} {
        incr moved
    }
}
if {$moved > 0} {
    error "eco_trial: $moved cells of the base moved in legalization"
}
puts "eco_trial: [llength $new_insts] buffers added, $moved cells moved"

# ---------------------------------------------------------------------------
# Patched database and list of changes
# ---------------------------------------------------------------------------

set stream [open $changes_file w]
foreach name $new_insts {
    puts $stream "inst $name"
}
foreach name $new_nets {
    puts $stream "net $name"
}
close $stream

write_db $::env(RESULTS_DIR)/6_0_trial.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_trial.sdc
