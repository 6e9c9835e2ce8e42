# ===========================================================================
# check_views.tcl : Liberty models against the block's own port timing
# ===========================================================================

# Run in openroad, one corner a session, with
#   CHECK_DB         the database the views were written from (6_final.odb)
#   CHECK_SPEF       its extracted parasitics
#   CHECK_CORNER     SS or FF
#   CHECK_VIEWS      the folder that holds tvu_<corner>.lib and
#                    tvu_<corner>_early.lib
#   CHECK_OUT        the folder of the table (check_views_<corner>.txt)
#   CHECK_TOLERANCE  ps, 3 unless given
#   CHECK_LOADS      external loads on the outputs in fF, the SDC's and 16
#                    unless given
#   CHECK_GROUPS     the groups to compare, all unless given
#   CHECK_FAULT      set to 1 for the fail test: the models are read from
#                    copies with obs_valid's setup moved by 20 ps,
#                    trk_ready's hold arc taken out, trk_valid's latest
#                    rising clock to output moved by 10 ps and obs_ready's
#                    earliest clock to output moved by 10 ps
# The models are read by OpenSTA (scripts/chip_timer.tcl) as a chip's timer
# reads them, the late one with -max and the early one with -min. Exits 1
# when a group's model and block arrival or constraint differ by more than
# the tolerance on any pin, or when an arc is missing on either side.

foreach name {CHECK_DB CHECK_SPEF CHECK_CORNER CHECK_VIEWS CHECK_OUT} {
    if {![info exists ::env($name)]} {
        error "check_views: $name is not set"
    }
}
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
# The input models are scalars, so a faithful model meets the block to
# rounding. The output tables are read linearly between their load points,
# and a lumped table cannot follow the internal wire's response to the
# chip's load exactly. 3 ps covers both and stays below the few ps of hold
# margin the block is signed off with at FF, so an error the check lets
# pass cannot hide a hold miss at the chip.
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? double($::env(CHECK_TOLERANCE)) : 3.0}]
set fault [expr {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne "" && $::env(CHECK_FAULT) ne "0"}]
if {$corner ni {SS FF}} {
    error "check_views: corner $corner is neither SS nor FF"
}
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries of the corner, as scripts/views.tcl reads them
# ---------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "check_views: expected one $group $flavour library of $release at $corner, found [llength $found]"
        }
        lappend libs [lindex $found 0]
    }
}
lappend libs $lib_dir/fakeram7_256x34.lib
foreach lib $libs {
    read_liberty $lib
}

read_db $::env(CHECK_DB)

# ---------------------------------------------------------------------------
# Constraints, as the models were written
# ---------------------------------------------------------------------------

# The models have no driving cell on their inputs (scripts/views.tcl), so
# the block is timed without it too.
set ::SIGNOFF_MODE func
set ::tvu_no_driving_cell 1
set ::clock_tree_built 1
source flow/tvu_func.sdc
set_propagated_clock [all_clocks]

# The block is timed without the derates. write_timing_model leaves them
# out, and the chip applies its own derates to the model's arcs, which
# would count them twice if the model carried them already.
unset_timing_derate

set sdc_text [read [open flow/tvu_func.sdc]]
if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc_text -> port_load]} {
    error "check_views: no set_load on all_outputs in flow/tvu_func.sdc"
}
set loads [expr {[info exists ::env(CHECK_LOADS)] ? $::env(CHECK_LOADS) : [list $port_load 16]}]

# The timer reduces each net's parasitics once, with the port load of that
# moment, and keeps that reduction through a later set_load. The SPEF is
# read after the load is set, and read again for each further load.
proc load_outputs {load} {
    set_load $load [all_outputs]
    read_spef $::env(CHECK_SPEF)
    set ::block_figures [dict create]
}
load_outputs [lindex $loads 0]

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

set late $::env(CHECK_VIEWS)/tvu_$corner.lib
set early $::env(CHECK_VIEWS)/tvu_${corner}_early.lib
foreach model [list $late $early] {
    if {![file exists $model]} {
        error "check_views: no model $model"
    }
}
set late_text [read [open $late]]
set early_text [read [open $early]]

# The fail test's copies: one setup arc, one latest and one earliest clock
# to output table moved, one hold arc removed. The input arcs are edited in
# both models, because the chip takes setup from the late model and hold
# from the early one.
proc fault_copy {text shifted} {
    set moved 0
    set lines {}
    set held {}
    set pin ""
    set type ""
    set table ""
    foreach line [split $text "\n"] {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
        regexp {^\s*(\w+)\(template} $line -> table
        if {$pin eq "trk_ready" && ([regexp {^\s*timing\(\)} $line] || [llength $held])} {
            lappend held $line
            if {[regexp {^      \}$} $line]} {
                if {![string match *hold_rising* [join $held]]} {
                    lappend lines {*}$held
                }
                set held {}
            }
            continue
        }
        if {$pin eq "obs_valid" && $type eq "setup_rising" &&
            [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
            set line "$head[format %.5f [expr {$value + 20.0}]]$tail"
            incr moved
        }
        if {[dict exists $shifted $pin] && $table in [dict get $shifted $pin] &&
            [regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head values tail]} {
            set shifted_values [lmap value [split $values ,] {format %.5f [expr {$value + 10.0}]}]
            set line "$head[join $shifted_values ,]$tail"
            incr moved [llength $shifted_values]
        }
        lappend lines $line
    }
    return [list [join $lines "\n"] $moved]
}

if {$fault} {
    lassign [fault_copy $late_text {trk_valid cell_rise}] late_text late_moved
    lassign [fault_copy $early_text {obs_ready {cell_rise cell_fall}}] early_text early_moved
    set late $out/tvu_${corner}_fault.lib
    set early $out/tvu_${corner}_early_fault.lib
    foreach model [list $late $early] text [list $late_text $early_text] {
        set channel [open $model w]
        puts -nonewline $channel $text
        close $channel
    }
    puts "check_views: fault copies $late ($late_moved values moved) and $early ($early_moved values moved), trk_ready hold removed"
}

# Arcs of a kind the comparison does not know are misses.
set model_notes {}
foreach model [list $late $early] text [list $late_text $early_text] {
    set pin ""
    foreach line [split $text "\n"] {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {timing_type\s*:\s*(\S+);} $line -> type] &&
            $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            lappend model_notes "$pin has a $type arc in [file tail $model]"
        }
    }
}

# The early model is the late one with other clock to output tables, so any
# other line that differs is a miss.
set late_lines [split $late_text "\n"]
set early_lines [split $early_text "\n"]
if {[llength $late_lines] != [llength $early_lines]} {
    lappend model_notes "the early model has [llength $early_lines] lines, the late one [llength $late_lines]"
} else {
    set type ""
    set differ 0
    foreach late_line $late_lines early_line $early_lines {
        regexp {timing_type\s*:\s*(\S+);} $late_line -> type
        if {$late_line eq $early_line} continue
        if {$type in {rising_edge falling_edge} && [regexp {^\s*values\(} $late_line]} continue
        if {[regexp {^library \(|^\s*comment\s*:} $late_line]} continue
        incr differ
    }
    if {$differ > 0} {
        lappend model_notes "the early model differs from the late one in $differ lines outside the clock to output tables"
    }
}

# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

# Setup and hold as the model states them: the data delay from the port
# against the capture clock's latency, with the library margin. Clock to
# output is the arrival at the port from the clock edge at its pin, with
# the transition there.
proc block_figure {pin check edge clock} {
    set key [list $pin $check $edge $clock]
    if {![dict exists $::block_figures $key]} {
        dict set ::block_figures $key [time_block $pin $check $edge $clock]
    }
    return [dict get $::block_figures $key]
}

proc time_block {pin check edge clock} {
    set port [get_ports $pin]
    set side [dict get {setup max hold min max max min min} $check]
    if {$check in {setup hold}} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port \
            -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set path [$end path]
    if {$check in {max min}} {
        set slew [[$end vertex] slew $edge $side]
        return [list $clock [expr {[$end data_arrival_time] * 1e12}] [expr {$slew * 1e12}]]
    }
    if {![$end is_check] && ![$end is_path_delay]} {
        return {}
    }
    set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$check eq "setup"} {
        set value [expr {$delay - $latency + [$end margin]}]
    } else {
        set value [expr {$latency - $delay + [$end margin]}]
    }
    return [list [get_name [$end target_clk]] [expr {$value * 1e12}] -]
}

# ---------------------------------------------------------------------------
# Port groups by interface
# ---------------------------------------------------------------------------

proc bits {name width {from 0}} {
    set names {}
    for {set bit $from} {$bit < $from + $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# name, clock, checks, ports; scan_en is held at 0 in function, so
# neither side may time it
set groups [list \
    [list obs_in        clk  {setup hold} [concat obs_valid [bits obs_data 48]]] \
    [list obs_out       clk  {max min}    obs_ready] \
    [list pose_in       clk  {setup hold} [concat pose_valid [bits pose_data 64]]] \
    [list pose_out      clk  {max min}    pose_ready] \
    [list trk_in        clk  {setup hold} trk_ready] \
    [list trk_out       clk  {max min}    [concat trk_valid [bits trk_data 128]]] \
    [list apb_in        pclk {setup hold} [concat apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32]]] \
    [list apb_out       pclk {max min}    [concat apb_pready apb_pslverr [bits apb_prdata 32]]] \
    [list scan_in_clk   clk  {setup hold} [bits scan_in 7]] \
    [list scan_out_clk  clk  {max min}    [bits scan_out 7]] \
    [list scan_in_pclk  pclk {setup hold} [bits scan_in 1 7]] \
    [list scan_out_pclk pclk {max min}    [bits scan_out 1 7]] \
    [list rst_n         clk  {setup}      rst_n] \
    [list presetn       pclk {setup}      presetn] \
    [list scan_en       {}   {}           scan_en] \
]
set check_names {
    setup          setup
    hold           hold
    max            {clock to output, max}
    min            {clock to output, min}
    max_transition {transition, max}
    min_transition {transition, min}
}

# Every signal port is in exactly one group.
set grouped {}
foreach group $groups {
    lappend grouped {*}[lindex $group 3]
}
set misses [llength $model_notes]
set notes $model_notes
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk pclk} || [$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $grouped $name] < 0} {
        lappend notes "port $name is in no group"
        incr misses
    }
}
if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
    lappend notes "a port is in two groups"
    incr misses
}

# ---------------------------------------------------------------------------
# Models as the chip's timer reads them
# ---------------------------------------------------------------------------

set timer_pins $out/chip_timer_$corner.pins
set channel [open $timer_pins w]
foreach clock {clk pclk} {
    puts $channel "$clock clock [get_property [get_clocks $clock] period]"
}
foreach group $groups {
    lassign $group name clock checks ports
    foreach pin $ports {
        set direction [string tolower [[[ord::get_db_block] findBTerm $pin] getIoType]]
        puts $channel "$pin $direction [expr {$clock eq "" ? "-" : $clock}]"
    }
}
close $channel

set timer_table $out/chip_timer_$corner.txt
set timer_log $out/chip_timer_$corner.log
file delete $timer_table
set ::env(TIMER_LATE) $late
set ::env(TIMER_EARLY) $early
set ::env(TIMER_PINS) $timer_pins
set ::env(TIMER_LOADS) $loads
set ::env(TIMER_OUT) $timer_table
if {[catch {exec sta -no_init -no_splash -exit scripts/chip_timer.tcl >& $timer_log}] ||
    ![file exists $timer_table] || ![catch {exec grep -q {^Error} $timer_log}]} {
    error "check_views: the chip timer failed, see $timer_log"
}

# {pin check edge load} -> {clock value transition}, load "-" for the inputs
set model_figures [dict create]
set channel [open $timer_table]
while {[gets $channel row] >= 0} {
    lassign $row pin check edge load clock value slew
    dict set model_figures [list $pin $check $edge $load] [list $clock $value $slew]
}
close $channel

proc model_figure {pin check edge load} {
    set key [list $pin $check $edge $load]
    if {![dict exists $::model_figures $key]} {
        return {}
    }
    return [dict get $::model_figures $key]
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

# worst of a check over pins and edges: the largest setup and hold
# requirement, output delay and transition, the smallest output delay for
# min
proc worse {check a b} {
    if {$a eq ""} { return $b }
    if {$b eq ""} { return $a }
    return [expr {$check eq "min" ? min($a, $b) : max($a, $b)}]
}

set only [expr {[info exists ::env(CHECK_GROUPS)] ? $::env(CHECK_GROUPS) : ""}]
set rows {}
foreach pass_load $loads {
  if {$pass_load ne [lindex $loads 0]} {
      load_outputs $pass_load
  }
  set group_index -1
  foreach group $groups {
    incr group_index
    lassign $group name clock checks ports
    if {$only ne "" && $name ni $only} continue
    set output [expr {[lindex $checks 0] in {max min}}]
    set considered [expr {$output ? {max min max_transition min_transition} : {setup hold}}]
    set load [expr {$output ? $pass_load : "-"}]
    if {!$output && $pass_load ne [lindex $loads 0]} continue
    foreach check $considered {
        set key [list $group_index [lsearch -exact $considered $check] [lsearch -exact $loads $pass_load]]
        set side [lindex [split $check _] 0]
        set transition [string match *_transition $check]
        set expected [expr {$side in $checks}]
        set model_worst ""
        set block_worst ""
        set worst_pin ""
        set worst_diff 0.0
        set untimed 0
        set missing {}
        foreach pin $ports {
            set model_rise [model_figure $pin $side rise $load]
            set model_fall [model_figure $pin $side fall $load]
            set block_rise [block_figure $pin $side rise $clock]
            set block_fall [block_figure $pin $side fall $clock]
            set found [lsearch -all -not -exact [list $model_rise $model_fall $block_rise $block_fall] {}]
            if {!$expected} {
                if {[llength $found] > 0} {
                    lappend missing "$pin timed"
                }
                continue
            }
            # unread inputs and constant outputs have no arc in either view
            if {[llength $found] == 0} {
                incr untimed
                continue
            }
            if {$model_rise eq "" || $model_fall eq ""} {
                lappend missing "$pin no model arc"
                continue
            }
            if {$block_rise eq "" || $block_fall eq ""} {
                lappend missing "$pin no block path"
                continue
            }
            foreach model [list $model_rise $model_fall] block [list $block_rise $block_fall] {
                lassign $model model_clock model_value model_slew
                lassign $block block_clock block_value block_slew
                if {$model_clock ne $clock || $block_clock ne $clock} {
                    lappend missing "$pin related to $model_clock in the model, $block_clock in the block"
                    continue
                }
                if {$transition} {
                    set model_value $model_slew
                    set block_value $block_slew
                }
                set model_worst [worse $check $model_worst $model_value]
                set block_worst [worse $check $block_worst $block_value]
                set diff [expr {$model_value - $block_value}]
                if {$worst_pin eq "" || abs($diff) > abs($worst_diff)} {
                    set worst_pin $pin
                    set worst_diff $diff
                }
            }
        }
        if {!$expected && [llength $missing] == 0} {
            lappend rows [list $key $name $corner [dict get $check_names $check] $load - - - [llength $ports] - "untimed on both sides"]
            continue
        }
        if {!$expected} {
            set status "miss: [join $missing {, }]"
            incr misses
            lappend rows [list $key $name $corner [dict get $check_names $check] $load - - - [llength $ports] - $status]
            continue
        }
        if {$untimed == [llength $ports]} {
            lappend missing "no pin timed"
        }
        if {[llength $missing] > 0} {
            set status "missing: [lindex $missing 0][expr {[llength $missing] > 1 ? " and [expr {[llength $missing] - 1}] more" : ""}]"
            incr misses
        } elseif {$transition} {
            set status "reported"
        } elseif {abs($worst_diff) > $tolerance} {
            set status "miss"
            incr misses
        } else {
            set status "pass"
        }
        set format_value {{value} {expr {$value eq "" ? "-" : [format %.1f $value]}}}
        lappend rows [list $key $name $corner [dict get $check_names $check] $load \
            [apply $format_value $model_worst] [apply $format_value $block_worst] \
            [expr {$model_worst eq "" || $block_worst eq "" ? "-" : [format %+.1f [expr {$model_worst - $block_worst}]]}] \
            [expr {$untimed ? "[expr {[llength $ports] - $untimed}]/[llength $ports]" : [llength $ports]}] \
            [expr {$worst_pin eq "" ? "-" : "[format %+.1f $worst_diff] $worst_pin"}] $status]
    }
  }
}
proc by_key {a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
}
set rows [lmap row [lsort -command by_key $rows] {lrange $row 1 end}]

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set table $out/check_views_$corner.txt
set channel [open $table w]
puts $channel "# check_views_$corner.txt : generated by scripts/check_views.tcl"
puts $channel "# models [file normalize $late] (-max) and [file normalize $early] (-min), read by OpenSTA as a chip's timer (scripts/chip_timer.tcl)"
puts $channel "# block [file normalize $::env(CHECK_DB)] with [file normalize $::env(CHECK_SPEF)], flow/tvu_func.sdc (func)"
puts $channel "# ps, both sides without derates; outputs at the external loads in fF, to which the timer adds the model's pin capacitance; tolerance $tolerance ps on every pin and edge of the arrivals, setup and hold"
puts $channel "# transitions are reported and not judged: the model gives the output buffer's own transition on a lumped load, the block the transition at the port after its wire"
set header {group corner check load model block difference {timed pins} {worst pin difference} status}
set line [format "%-14s %-6s %-24s %5s %8s %8s %10s %10s  %-26s %s" {*}$header]
puts $channel $line
puts $line
foreach row $rows {
    set line [format "%-14s %-6s %-24s %5s %8s %8s %10s %10s  %-26s %s" {*}$row]
    puts $channel $line
    puts $line
}
foreach note $notes {
    puts $channel "# $note"
    puts "check_views: $note"
}
close $channel

puts "check_views: $corner, [llength $rows] rows, $misses misses, table $table"
if {$misses > 0} {
    puts "check_views: FAIL"
    exit 1
}
puts "check_views: PASS"
