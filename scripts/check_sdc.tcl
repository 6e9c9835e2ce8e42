# ===========================================================================
# check_sdc.tcl : SDC views against the flow's own constraints
# ===========================================================================

# Run in sta from the project's root, with openroad on PATH, with
#   CHECK_SDC_VIEWS  the folder of the views: tvu.v, tvu.spef, tvu_func.sdc
#                    and tvu_shift.sdc
#   CHECK_SDC_OUT    the folder of the result (check_sdc.txt) and the
#                    sessions' logs, the views' folder unless given
#   CHECK_SDC_SPEF   the parasitics, tvu.spef of the views unless given;
#                    "none" times the netlist without wires, for trials on a
#                    database that has not been routed
#   CHECK_SDC_DB     the final database that the views were written from
#   CHECK_SDC_MODES  the modes to check, func and shift unless given
#   CHECK_SDC_FAULT  output_delay, source or object, for the fail test: the
#                    func view is read from a copy with obs_ready's latest
#                    output delay removed, with a source line added, or with
#                    trk_ready renamed in its input delays

set tolerance 0.5
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views [expr {[info exists ::env(CHECK_SDC_VIEWS)] ? $::env(CHECK_SDC_VIEWS) : "build/views"}]
set out [expr {[info exists ::env(CHECK_SDC_OUT)] ? $::env(CHECK_SDC_OUT) : $views}]
set spef [expr {[info exists ::env(CHECK_SDC_SPEF)] ? $::env(CHECK_SDC_SPEF) : "$views/tvu.spef"}]
set netlist $views/tvu.v
set script [file normalize [info script]]

# ---------------------------------------------------------------------------
# Timing session of one mode: view or flow constraints
# ---------------------------------------------------------------------------

if {[info exists ::env(CHECK_SDC_SESSION)]} {
    set side $::env(CHECK_SDC_SESSION)
    set mode $::env(CHECK_SDC_MODE)
    set figures $::env(CHECK_SDC_FIGURES)

    # Libraries at SS, as scripts/views.tcl reads them
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        foreach flavour {LVT RVT SLVT} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                error "check_sdc: expected one $group $flavour library of $release at SS, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    read_liberty $lib_dir/fakeram7_256x34.lib
    # The view is timed on the netlist in OpenSTA alone. The flow's
    # constraints are timed in OpenROAD on the database that the views were
    # written from, as scripts/views.tcl reads it, because the sign-off
    # helper leaves the banks out of the mean clock arrival only when it
    # finds them in a database.
    if {$side eq "view"} {
        read_verilog $netlist
        link_design tvu
    } else {
        read_db $::env(CHECK_SDC_DB)
    }

    # The parasitics come before the constraints, as in sign-off, so that
    # the flow's constraints choose their reference registers on the routed
    # clock tree.
    if {$spef ne "none"} {
        read_spef $spef
    }

    # The lines between the two markers are the reading's own messages.
    puts "check_sdc: reading constraints"
    if {$side eq "view"} {
        set failed [catch {read_sdc $::env(CHECK_SDC_FILE)} message]
    } else {
        set ::env(SIGNOFF_MODE) $mode
        set ::SIGNOFF_MODE $mode
        set ::clock_tree_built 1
        set failed [catch {
            source flow/tvu_func.sdc
            set_propagated_clock [all_clocks]
        } message]
    }
    if {$failed} {
        puts "Error: $message"
        exit 1
    }
    puts "check_sdc: constraints read"

    write_sdc -no_timestamp -digits 3 [file rootname $figures].sdc

    set channel [open $figures.part w]
    puts $channel "setup [worst_slack -max]"
    puts $channel "hold [worst_slack -min]"
    sta::redirect_string_begin
    check_setup -verbose
    set setup_text [sta::redirect_string_end]
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
    puts $channel "unconstrained $unconstrained"
    foreach line [split [string trim $setup_text] "\n"] {
        puts $channel [list check_setup $line]
    }
    foreach pin [sta::endpoints] {
        puts $channel [list endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    foreach port [get_ports *] {
        puts $channel [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $channel
    file rename -force $figures.part $figures
    exit 0
}

# ---------------------------------------------------------------------------
# Views to check
# ---------------------------------------------------------------------------

file mkdir $out
set modes [expr {[info exists ::env(CHECK_SDC_MODES)] ? $::env(CHECK_SDC_MODES) : {func shift}}]
set fault [expr {[info exists ::env(CHECK_SDC_FAULT)] ? $::env(CHECK_SDC_FAULT) : ""}]
foreach mode $modes {
    if {$mode ni {func shift}} {
        error "check_sdc: mode $mode is neither func nor shift"
    }
    set view_file($mode) $views/tvu_$mode.sdc
}
foreach input [list $netlist {*}[expr {$spef eq "none" ? {} : [list $spef]}]] {
    if {![file exists $input]} {
        error "check_sdc: no $input"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The fail test's copies, each with exactly one change to the func view
if {$fault ne ""} {
    if {$fault ni {output_delay source object}} {
        error "check_sdc: fault $fault is none of output_delay, source, object"
    }
    set text [read_file $view_file(func)]
    switch $fault {
        output_delay {
            set pattern {\nset_output_delay [^\n]*-max [^\n]*\[get_ports \{obs_ready\}\]\n}
            set changed [regsub $pattern $text "\n" text]
        }
        source {
            set changed [regsub {\ncurrent_design } $text "\nsource /opt/signoff/sdc.tcl\ncurrent_design " text]
        }
        object {
            set changed [regsub -all {\[get_ports \{trk_ready\}\]} $text {[get_ports {trk_ready_in}]} text]
        }
    }
    if {$changed == 0} {
        error "check_sdc: the func view has no line for the $fault fault"
    }
    set view_file(func) $out/tvu_func_$fault.sdc
    write_file $view_file(func) $text
    puts "check_sdc: fault copy $view_file(func), $fault ($changed changes)"
}

# ---------------------------------------------------------------------------
# Plain SDC: commands of the format only, no Tcl
# ---------------------------------------------------------------------------

set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_groups
    set_clock_latency set_clock_transition set_clock_uncertainty set_propagated_clock
    set_clock_gating_check set_clock_sense set_sense set_ideal_network set_ideal_latency
    set_ideal_transition set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_case_analysis set_load
    set_driving_cell set_drive set_input_transition set_fanout_load set_timing_derate
    set_max_fanout set_max_transition set_max_capacitance set_min_capacitance
    set_max_area set_operating_conditions set_wire_load_model set_wire_load_mode
    set_port_fanout_number set_data_check set_max_time_borrow set_min_pulse_width
    set_logic_zero set_logic_one set_logic_dc set_resistance group_path
}
# write_sdc gathers several objects of an option in a list.
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design list
}

# Problems of a view's text, each with its line number
proc text_problems {path} {
    set problems {}
    set number 0
    set start 0
    set command ""
    foreach line [split [read_file $path] "\n"] {
        incr number
        foreach {word pattern} {source {(^|[^-\w])source\M} /opt/signoff {/opt/signoff}
                                at_mean_arrival {at_mean_arrival} SIGNOFF_MODE {SIGNOFF_MODE}} {
            if {[regexp $pattern $line]} {
                lappend problems "line $number has $word"
            }
        }
        if {$command eq ""} {
            set start $number
            if {[regexp {^\s*(#|$)} $line]} continue
        }
        if {[regexp {^(.*)\\$} $line -> head]} {
            append command "$head "
            continue
        }
        append command $line
        lappend problems {*}[command_problems $start $command]
        set command ""
    }
    if {$command ne ""} {
        lappend problems "line $start continues past the end"
    }
    return $problems
}

# A command is a format command whose brackets hold object queries only,
# with no variable, expansion, separator or script body.
proc command_problems {number command} {
    set first [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$first ni $::sdc_commands} {
        return [list "line $number runs $first"]
    }
    if {[string first "\{*\}" $command] >= 0} {
        return [list "line $number has an expansion"]
    }
    regsub -all {\\.} $command {} bare
    regsub -all {\{[^{}]*\}} $bare {} bare
    foreach {mark what} [list "\$" "a variable" ";" "a second command" "\{" "a script body" "\}" "a script body"] {
        if {[string first $mark $bare] >= 0} {
            return [list "line $number has $what"]
        }
    }
    foreach {-> query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$query ni $::object_commands} {
            return [list "line $number runs $query"]
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# {name value...} lines of a session's figures
proc read_figures {path} {
    set figures [dict create check_setup {}]
    foreach line [split [string trim [read_file $path]] "\n"] {
        set kind [lindex $line 0]
        switch $kind {
            endpoint - port { dict set figures $kind [lindex $line 1] [lrange $line 2 3] }
            check_setup { dict lappend figures check_setup [lindex $line 1] }
            default { dict set figures $kind [lindex $line 1] }
        }
    }
    return $figures
}

# Runs one session; returns {figures problems}, figures empty when it failed.
proc run_session {mode side sdc} {
    set base $::out/check_sdc_${mode}_$side
    set log $base.log
    file delete $base.figures $base.sdc
    set ::env(CHECK_SDC_SESSION) $side
    set ::env(CHECK_SDC_MODE) $mode
    set ::env(CHECK_SDC_FILE) $sdc
    set ::env(CHECK_SDC_FIGURES) $base.figures
    set tool [expr {$side eq "view" ? "sta" : "openroad"}]
    set failed [catch {exec $tool -no_init -no_splash -exit $::script >& $log}]
    unset ::env(CHECK_SDC_SESSION)
    set problems {}
    set reading 0
    foreach line [split [read_file $log] "\n"] {
        if {$line eq "check_sdc: reading constraints"} {
            set reading 1
        } elseif {$line eq "check_sdc: constraints read"} {
            set reading 0
        } elseif {$reading && [regexp {^(Warning|Error)} $line]} {
            lappend problems $line
        }
    }
    if {$failed || ![file exists $base.figures]} {
        lappend problems "session failed, see $log"
        return [list {} $problems]
    }
    return [list [read_figures $base.figures] $problems]
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

# Each mode is timed at SS twice, in sessions of their own with the same
# parasitics: with the view alone on the netlist, and with flow/tvu_func.sdc
# and the sign-off helper it sources on the database. A view that is not plain SDC is not
# read at all, so that the view's session never runs the helper.

# A slack of no path is INF, or a huge number from worst_slack.
proc is_slack {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Difference of two slacks, 0 when both have no path and infinite when one
# only has none.
proc difference {view flow} {
    if {$view eq $flow || (![is_slack $view] && ![is_slack $flow])} {
        return 0.0
    }
    if {![is_slack $view] || ![is_slack $flow]} {
        return Inf
    }
    return [expr {$view - $flow}]
}

proc format_slack {value} {
    if {![is_slack $value]} {
        return INF
    }
    return [format %.2f $value]
}

proc format_difference {value} {
    if {$value eq "Inf"} {
        return INF
    }
    return [format %+.2f $value]
}

# Slacks of a kind compared pin by pin, max and min:
# {compared differing worst pin}
proc compare_pins {view flow kind} {
    set names [lsort -unique [concat [dict keys [dict get $view $kind]] [dict keys [dict get $flow $kind]]]]
    set differing 0
    set worst 0.0
    set worst_name -
    foreach name $names {
        foreach index {0 1} {
            set view_value [expr {[dict exists $view $kind $name] ? [lindex [dict get $view $kind $name] $index] : "none"}]
            set flow_value [expr {[dict exists $flow $kind $name] ? [lindex [dict get $flow $kind $name] $index] : "none"}]
            set diff [difference $view_value $flow_value]
            if {abs($diff) > $::tolerance} {
                incr differing
            }
            if {abs($diff) > abs($worst)} {
                set worst $diff
                set worst_name "$name [expr {$index ? "min" : "max"}]"
            }
        }
    }
    return [list [expr {2 * [llength $names]}] $differing $worst $worst_name]
}

set rows {}
set misses 0
proc row {mode item view flow difference status} {
    lappend ::rows [list $mode $item $view $flow $difference $status]
    if {[string match miss* $status]} {
        incr ::misses
    }
}

proc first_of {problems} {
    set text [lindex $problems 0]
    if {[llength $problems] > 1} {
        append text " and [expr {[llength $problems] - 1}] more"
    }
    return $text
}

foreach mode $modes {
    set view_path $view_file($mode)
    if {![file exists $view_path]} {
        row $mode "view file" - - - "miss: no $view_path"
        continue
    }
    set problems [text_problems $view_path]
    if {[llength $problems]} {
        row $mode "view file" - - - "miss: [first_of $problems]"
        continue
    }
    row $mode "view file" - - - pass

    lassign [run_session $mode view $view_path] view view_problems
    lassign [run_session $mode flow flow/tvu_func.sdc] flow flow_problems
    row $mode "view read" - - - [expr {[llength $view_problems] ? "miss: [first_of $view_problems]" : "pass"}]
    row $mode "flow read" - - - [expr {[llength $flow_problems] ? "miss: [first_of $flow_problems]" : "pass"}]
    if {$view eq {} || $flow eq {}} continue

    foreach {figure item} {setup "worst setup slack" hold "worst hold slack"} {
        set diff [difference [dict get $view $figure] [dict get $flow $figure]]
        row $mode $item [format_slack [dict get $view $figure]] [format_slack [dict get $flow $figure]] \
            [format_difference $diff] \
            [expr {abs($diff) > $tolerance ? "miss" : "pass"}]
    }

    set view_count [dict get $view unconstrained]
    set flow_count [dict get $flow unconstrained]
    row $mode "unconstrained endpoints" $view_count $flow_count [expr {$view_count - $flow_count}] \
        [expr {$view_count == $flow_count ? "pass" : "miss"}]
    row $mode "check_setup" [llength [dict get $view check_setup]] [llength [dict get $flow check_setup]] - \
        [expr {[dict get $view check_setup] eq [dict get $flow check_setup] ? "pass" : "miss: the reports differ"}]

    foreach {kind item} {endpoint "endpoint slacks" port "port slacks"} {
        lassign [compare_pins $view $flow $kind] compared differing worst worst_name
        if {$differing} {
            set status "miss: $differing of $compared differ, worst $worst_name"
        } elseif {$worst_name ne "-"} {
            set status "pass, worst $worst_name"
        } else {
            set status pass
        }
        row $mode $item [dict size [dict get $view $kind]] [dict size [dict get $flow $kind]] \
            [format_difference $worst] $status
    }

    # The timer's own write of both constraint sets, which differs when a
    # reference pin or any value does. Lines found on one side only count.
    set view_written [split [read_file $out/check_sdc_${mode}_view.sdc] "\n"]
    set flow_written [split [read_file $out/check_sdc_${mode}_flow.sdc] "\n"]
    set balance [dict create]
    foreach line $view_written {
        dict incr balance $line
    }
    foreach line $flow_written {
        dict incr balance $line -1
    }
    set differing 0
    dict for {line count} $balance {
        incr differing [expr {abs($count)}]
    }
    row $mode "constraints as written back" [llength $view_written] [llength $flow_written] $differing \
        [expr {$differing ? "miss: $differing lines on one side only" : "pass"}]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set result $out/check_sdc.txt
set channel [open $result w]
puts $channel "# check_sdc.txt : generated by scripts/check_sdc.tcl"
foreach mode $modes {
    puts $channel "# $mode: view [file normalize $view_file($mode)] against flow/tvu_func.sdc"
}
puts $channel "# netlist [file normalize $netlist], parasitics [expr {$spef eq "none" ? "none" : [file normalize $spef]}], SS libraries"
puts $channel "# slacks in ps, tolerance $tolerance ps"
set format "%-6s %-30s %10s %10s %10s  %s"
set line [format $format mode item view flow difference status]
puts $channel $line
puts $line
foreach row $rows {
    set line [format $format {*}$row]
    puts $channel $line
    puts $line
}
close $channel

puts "check_sdc: [llength $rows] rows, $misses misses, result $result"
if {$misses > 0} {
    puts "check_sdc: FAIL"
    exit 1
}
puts "check_sdc: PASS"
