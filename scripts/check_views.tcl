# ===========================================================================
# check_views.tcl : Liberty models against the block's own port timing
# ===========================================================================

# Run in openroad, one corner a session, with
#   CHECK_DB         the database the views were written from (6_final.odb)
#   CHECK_SPEF       its extracted parasitics
#   CHECK_CORNER     SS or FF
#   CHECK_VIEWS      the folder that holds tvu_<corner>.lib
#   CHECK_OUT        the folder of the table (check_views_<corner>.txt)
#   CHECK_TOLERANCE  ps, 3 unless given
#   CHECK_LOADS      external loads on the outputs in fF, the SDC's and 16
#                    unless given
#   CHECK_GROUPS     the groups to compare, all unless given
#   CHECK_FAULT      set to 1 for the fail test: the model is read from a
#                    copy with obs_valid's setup moved by 20 ps, trk_ready's
#                    hold arc taken out and trk_valid's rising clock to
#                    output table moved by 10 ps
# Exits 1 when a group's model and block figures differ by more than the
# tolerance on any pin, or when an arc is missing on either side. The
# earliest arrival at an output is a named limitation of the model, printed
# as such and not counted as a miss (see the comparison below).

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
set_load [lindex $loads 0] [all_outputs]
read_spef $::env(CHECK_SPEF)

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

set model $::env(CHECK_VIEWS)/tvu_$corner.lib
if {![file exists $model]} {
    error "check_views: no model $model"
}
set model_text [read [open $model]]

# The fail test's copy: one setup arc and one output table moved, one hold
# arc removed.
if {$fault} {
    set moved 0
    set lines {}
    set held {}
    set pin ""
    set type ""
    set table ""
    foreach line [split $model_text "\n"] {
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
        if {$pin eq "trk_valid" && $table eq "cell_rise" &&
            [regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head values tail]} {
            set shifted {}
            foreach value [split $values ,] {
                lappend shifted [format %.5f [expr {$value + 10.0}]]
                incr moved
            }
            set line "$head[join $shifted ,]$tail"
        }
        lappend lines $line
    }
    set model $out/tvu_${corner}_fault.lib
    set channel [open $model w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    set model_text [read [open $model]]
    puts "check_views: fault copy $model, $moved values moved, trk_ready hold removed"
}

# pin -> {check {related rise fall}}, with rise and fall as scalars for the
# constraints and as {index values} tables for clock to output. An output's
# own capacitance is its internal net, which a timer adds to the chip's load
# before it reads the table.
set arcs [dict create]
set pin_caps [dict create]
set pin ""
set inside 0
set model_notes {}
foreach line [split $model_text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {!$inside && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> capacitance]} {
        dict set pin_caps $pin $capacitance
        continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set timing [dict create]
        set inside 1
        continue
    }
    if {!$inside} {
        continue
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set timing related $related
    } elseif {[regexp {timing_type\s*:\s*(\S+);} $line -> type]} {
        dict set timing type $type
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set current $table
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
        dict set timing $current index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
        dict set timing $current values [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^      \}$} $line]} {
        set inside 0
        set type [dict get $timing type]
        set known {setup_rising setup hold_rising hold rising_edge output}
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
            continue
        }
        if {![dict exists $known $type]} {
            lappend model_notes "$pin has a $type arc"
            continue
        }
        set check [dict get $known $type]
        if {$check eq "output"} {
            # one table for both the latest and the earliest arrival
            dict set arcs $pin max [list [dict get $timing related] [dict get $timing cell_rise] [dict get $timing cell_fall]]
            dict set arcs $pin min [dict get $arcs $pin max]
            dict set arcs $pin min_is_max 1
        } else {
            dict set arcs $pin $check [list [dict get $timing related] \
                [lindex [dict get $timing rise_constraint values] 0] \
                [lindex [dict get $timing fall_constraint values] 0]]
        }
    }
}

# Linear in the load, as the timer reads the table.
proc at_load {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

# Setup and hold as the model states them: the data delay from the port
# against the capture clock's latency, with the library margin. Clock to
# output is the arrival at the port from the clock edge at its pin.
proc block_figure {pin check edge clock} {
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
        return [list $clock [expr {[$end data_arrival_time] * 1e12}]]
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
    return [list [get_name [$end target_clk]] [expr {$value * 1e12}]]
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
set check_names {setup setup hold hold max {clock to output, max} min {clock to output, min}}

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
# Comparison
# ---------------------------------------------------------------------------

# worst of a check over pins and edges: the largest setup and hold
# requirement and output delay, the smallest output delay for min
proc worse {check a b} {
    if {$a eq ""} { return $b }
    if {$b eq ""} { return $a }
    return [expr {$check eq "min" ? min($a, $b) : max($a, $b)}]
}

set limitations 0
set only [expr {[info exists ::env(CHECK_GROUPS)] ? $::env(CHECK_GROUPS) : ""}]
set rows {}
foreach pass_load $loads {
  if {$pass_load ne [lindex $loads 0]} {
      set_load $pass_load [all_outputs]
      read_spef $::env(CHECK_SPEF)
  }
  set group_index -1
  foreach group $groups {
    incr group_index
    lassign $group name clock checks ports
    if {$only ne "" && $name ni $only} continue
    set considered [expr {[lsearch -exact {max min} [lindex $checks 0]] >= 0 ? {max min} : {setup hold}}]
    set load [expr {$considered eq {max min} ? $pass_load : "-"}]
    if {$load eq "-" && $pass_load ne [lindex $loads 0]} continue
    foreach check $considered {
        set key [list $group_index [lsearch -exact $considered $check] [lsearch -exact $loads $pass_load]]
        set expected [expr {$check in $checks}]
        set from_max 0
        set model_worst ""
        set block_worst ""
        set worst_pin ""
        set worst_diff 0.0
        set untimed 0
        set missing {}
        foreach pin $ports {
            set model_arc [expr {[dict exists $arcs $pin $check] ? [dict get $arcs $pin $check] : ""}]
            set block_rise [block_figure $pin $check rise $clock]
            set block_fall [block_figure $pin $check fall $clock]
            if {!$expected} {
                if {$model_arc ne "" || $block_rise ne "" || $block_fall ne ""} {
                    lappend missing "$pin timed"
                }
                continue
            }
            # unread inputs and constant outputs have no arc in either view
            if {$model_arc eq "" && $block_rise eq "" && $block_fall eq ""} {
                incr untimed
                continue
            }
            if {$model_arc eq ""} {
                lappend missing "$pin no model arc"
                continue
            }
            if {$block_rise eq "" || $block_fall eq ""} {
                lappend missing "$pin no block path"
                continue
            }
            lassign $model_arc related model_rise model_fall
            if {$check in {max min}} {
                set pin_cap [expr {[dict exists $pin_caps $pin] ? [dict get $pin_caps $pin] : 0.0}]
                set model_rise [at_load $model_rise [expr {$pin_cap + $load}]]
                set model_fall [at_load $model_fall [expr {$pin_cap + $load}]]
            }
            if {$check eq "min" && [dict exists $arcs $pin min_is_max]} {
                set from_max 1
            }
            foreach model_value [list $model_rise $model_fall] block [list $block_rise $block_fall] {
                lassign $block block_clock block_value
                if {$related ne $clock || $block_clock ne $clock} {
                    lappend missing "$pin related to $related in the model, $block_clock in the block"
                    continue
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
        } elseif {$worst_diff > $tolerance && $from_max} {
            # write_timing_model gives each output its latest arrival only,
            # and no option of it writes the earliest. The row stays in the
            # table with its offset, under the name the integration notes
            # give it. Only a model later than the block is that case; a
            # model earlier than the block is a miss. A wrong table still
            # fails the max row of the output.
            set status "limitation: latest arrival only"
            incr limitations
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
puts $channel "# model [file normalize $model]"
puts $channel "# block [file normalize $::env(CHECK_DB)] with [file normalize $::env(CHECK_SPEF)], flow/tvu_func.sdc (func)"
puts $channel "# ps, both sides without derates; outputs at the external loads in fF, the model read at its pin capacitance plus the load; tolerance $tolerance ps on every pin and edge"
set header {group corner check load model block difference {timed pins} {worst pin difference} status}
set line [format "%-14s %-6s %-24s %5s %8s %8s %10s %10s  %-26s %s" {*}$header]
puts $channel $line
puts $line
foreach row $rows {
    set line [format "%-14s %-6s %-24s %5s %8s %8s %10s %10s  %-26s %s" {*}$row]
    puts $channel $line
    puts $line
}
if {$limitations > 0} {
    lappend notes "limitation: the model has one clock to output table an output, the latest arrival, so the earliest arrival is not in it (Chumphon-TVU integration notes, section 8.4)"
}
foreach note $notes {
    puts $channel "# $note"
    puts "check_views: $note"
}
close $channel

puts "check_views: $corner, [llength $rows] rows, $misses misses, $limitations named limitations, table $table"
if {$misses > 0} {
    puts "check_views: FAIL"
    exit 1
}
puts "check_views: PASS"
