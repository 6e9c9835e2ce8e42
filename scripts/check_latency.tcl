# ===========================================================================
# check_latency.tcl : fixed latencies and SLVT share in the netlist
# ===========================================================================

# The gather must reach the solver's input registers within 4 cycles of the
# lane term register, and the broadcast must reach every lane's point
# register within 2 cycles of the solver output register. Each cycle is one
# register-to-register timing path, so the check asks the timer for every
# hop and fails where one is missing.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lanes 6

foreach vt {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_db $::env(NETLIST_DB)
set ::env(SIGNOFF_MODE) func
read_sdc flow/tvu_func.sdc

# Shift paths run from any flop to the next in its chain, so scan is held
# off here and a skipped stage is looked for at the data pins only.
set_case_analysis 0 [get_ports scan_en]

set passed 0
set failed 0

proc hop {name from to} {
    global passed failed
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
        puts "FAIL $name: no cells for $from or $to"
        incr failed
        return
    }
    set ends [find_timing_paths -from $from_cells -to $to_cells -path_delay max]
    if {[llength $ends] == 0} {
        puts "FAIL $name: no path from $from to $to"
        incr failed
        return
    }
    puts "PASS $name: [llength $from_cells] to [llength $to_cells] registers"
    incr passed
}

# A register that a stage loses on one bit leaves the hop's other bits in
# place, so each stage is also held to carry every path: none may go from
# the stage before it to the stage after it.
proc no_skip {name from to} {
    global passed failed
    set from_cells [get_cells -quiet $from]
    set to_pins [get_pins -quiet $to/D]
    if {[llength $from_cells] == 0 || [llength $to_pins] == 0} {
        puts "FAIL $name: no cells for $from or no data pins for $to"
        incr failed
        return
    }
    set ends [find_timing_paths -from $from_cells -to $to_pins -path_delay max -group_path_count 10]
    if {[llength $ends] > 0} {
        set end [get_full_name [get_property [lindex $ends 0] endpoint]]
        puts "FAIL $name: [llength $ends] or more paths from $from straight to $to, one ends at $end"
        incr failed
        return
    }
    puts "PASS $name: no path from $from straight to $to"
    incr passed
}

# ---------------------------------------------------------------------------
# Gather: term register, tree input, carry-save, sum, solver input
# ---------------------------------------------------------------------------

for {set lane 0} {$lane < $lanes} {incr lane} {
    hop "gather $lane cycle 1" "lanes?${lane}?.unit/accumulator*" "tree/term_q*"
}
hop "gather cycle 2" "tree/term_q*" "tree/save_a*"
hop "gather cycle 3" "tree/save_a*" "tree/sum_a*"
hop "gather cycle 4" "tree/sum_a*" "solver/*"
for {set lane 0} {$lane < $lanes} {incr lane} {
    no_skip "gather $lane skips no stage" "lanes?${lane}?.unit/accumulator*" "tree/save_a*"
}
no_skip "gather cycle 2 skipped by none" "tree/term_q*" "tree/sum_a*"
no_skip "gather cycle 3 skipped by none" "tree/save_a*" "solver/*"

# ---------------------------------------------------------------------------
# Broadcast: solver output, arm register, lane point register
# ---------------------------------------------------------------------------

hop "broadcast cycle 1, arm 0" "solver/pt_x*" "arm0_pt_x*"
hop "broadcast cycle 1, arm 1" "solver/pt_x*" "arm1_pt_x*"
for {set lane 0} {$lane < $lanes} {incr lane} {
    set arm [expr {$lane < 4 ? 0 : 1}]
    hop "broadcast $lane cycle 2" "arm${arm}_pt_x*" "lanes?${lane}?.unit/point_x*"
    no_skip "broadcast $lane skips no stage" "solver/pt_x*" "lanes?${lane}?.unit/point_x*"
}

# ---------------------------------------------------------------------------
# SLVT share of the cells with a logic function
# ---------------------------------------------------------------------------

set logic_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
if {$logic_cells > 0 && $slvt_share <= 28.0} {
    puts [format "PASS slvt share: %.1f%% of %d cells (at most 28%%)" $slvt_share $logic_cells]
    incr passed
} else {
    puts [format "FAIL slvt share: %.1f%% of %d cells (at most 28%%)" $slvt_share $logic_cells]
    incr failed
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
