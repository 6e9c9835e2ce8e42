# ===========================================================================
# lane_table.tcl : routed length and slack of each lane's gather and broadcast
# ===========================================================================

# Gather: lane term register to the tree's input register at the centre.
# Broadcast: the arm's point register to the lane's point register. Both are
# single register-to-register wires with repeaters only, so the length is
# the routed length of every net from the source register to the sink pin.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lanes 6

# ---------------------------------------------------------------------------
# Libraries, design, constraints and parasitics at SS
# ---------------------------------------------------------------------------

foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(ROUTED_DB)
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc flow/tvu_func.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# Routed lengths per lane, written by scripts/lane_lengths.py, because the
# Tcl binding of the database returns no number for a wire's length.
set lengths {}
set handle [open $::env(LENGTHS)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line lane gather_bits gather_um broadcast_bits broadcast_um
    dict set lengths $lane [list $gather_um $broadcast_um]
}
close $handle

proc worst_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# D pins of the instances whose names match a pattern
proc sink_pins {pattern} {
    set iterms {}
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set iterm [$inst findITerm D]
            lappend iterms $iterm
            lappend pins [sta::find_pin [$inst getName]/D]
        }
    }
    return [list $iterms $pins]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set out [open $::env(TABLE) w]
puts $out "lane  gather_bits  gather_max_um  gather_slack_ps  broadcast_bits  broadcast_max_um  broadcast_slack_ps"
for {set lane 0} {$lane < $lanes} {incr lane} {
    set low [expr {37 * $lane}]
    set high [expr {37 * $lane + 36}]
    set gather_pattern "^tree/term_q\\\\\\\[(\\d+)\\\\\\\]"
    set gather_iterms {}
    set gather_pins {}
    foreach inst [$block getInsts] {
        if {[regexp $gather_pattern [$inst getName] -> bit] && $bit >= $low && $bit <= $high} {
            lappend gather_iterms [$inst findITerm D]
            lappend gather_pins [sta::find_pin [$inst getName]/D]
        }
    }
    lassign [sink_pins "^lanes\\\\\\\[$lane\\\\\\\]\\.unit/point_\[xyz\]\\\\\\\["] broadcast_iterms broadcast_pins

    lassign [dict get $lengths $lane] gather_max broadcast_max
    puts $out [format "%4d  %11d  %13.1f  %15.1f  %14d  %16.1f  %18.1f" $lane \
        [llength $gather_iterms] $gather_max [worst_slack $gather_pins] \
        [llength $broadcast_iterms] $broadcast_max [worst_slack $broadcast_pins]]
}
close $out
puts [read [open $::env(TABLE)]]
