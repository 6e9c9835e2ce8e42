# ===========================================================================
# clock_insertion.tcl : clock insertion delay and skew, one corner
# ===========================================================================

# Run in openroad with INSERTION_DB, INSERTION_SPEF, INSERTION_CORNER (SS or
# FF) and INSERTION_OUT set, and INSERTION_VIEWS for the folder of the
# Liberty models to compare with. Writes clock_insertion_<corner>.txt.

foreach name {INSERTION_DB INSERTION_SPEF INSERTION_CORNER INSERTION_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_insertion: $name is not set"
    }
}
set corner $::env(INSERTION_CORNER)
set out $::env(INSERTION_OUT)
if {$corner ni {SS FF}} {
    error "clock_insertion: corner $corner is neither SS nor FF"
}
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries of the corner, as scripts/views.tcl reads them
# ---------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "clock_insertion: expected one $group $flavour library of $release at $corner, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $lib_dir/fakeram7_256x34.lib

read_db $::env(INSERTION_DB)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Function mode with the derates, and an ideal edge at each clock pin as
# the timing views are written.
set ::SIGNOFF_MODE func
set ::tvu_no_driving_cell 1
set ::clock_tree_built 1
source flow/tvu_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(INSERTION_SPEF)

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Every register and SRAM is clocked on the rising edge.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "clock_insertion: [get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set is_macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    dict lappend sinks [get_name [lindex $clocks 0]] [list $pin $is_macro]
}

# clock -> {registers macros earliest latest mean late_low late_high
# macro_low macro_high}
proc measure {sinks} {
    set figures [dict create]
    dict for {clock pins} $sinks {
        set registers 0
        set macros 0
        set midpoints 0.0
        set earliest ""
        set latest ""
        set late_low ""
        set late_high ""
        set macro_low ""
        set macro_high ""
        foreach entry $pins {
            lassign $entry pin is_macro
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
            set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
            set late_low [expr {$late_low eq "" ? $late : min($late_low, $late)}]
            set late_high [expr {$late_high eq "" ? $late : max($late_high, $late)}]
            if {$is_macro} {
                incr macros
                set macro_low [expr {$macro_low eq "" ? $late : min($macro_low, $late)}]
                set macro_high [expr {$macro_high eq "" ? $late : max($macro_high, $late)}]
            } else {
                incr registers
                set midpoints [expr {$midpoints + ($early + $late) / 2.0}]
            }
        }
        dict set figures $clock [list $registers $macros $earliest $latest \
            [expr {$midpoints / $registers}] $late_low $late_high $macro_low $macro_high]
    }
    return $figures
}

# The model's clock tree paths, rising.
proc view_paths {lib clock} {
    set found {- -}
    if {![file exists $lib]} {
        return $found
    }
    set pin ""
    set type ""
    set table ""
    foreach line [split [read [open $lib]] "\n"] {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {timing_type\s*:\s*(\S+);} $line -> type
        regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
        if {$pin eq $clock && $table eq "cell_rise" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            if {$type eq "min_clock_tree_path"} {
                lset found 0 $value
            } elseif {$type eq "max_clock_tree_path"} {
                lset found 1 $value
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Measurements
# ---------------------------------------------------------------------------

set derated [measure $sinks]

# Without the derates, as the views are written.
unset_timing_derate
set plain [measure $sinks]

# With the constraints' derates back and sign-off's driving cell on the
# clock pins. The derates are taken from the constraints, not restated here.
set sdc_channel [open flow/tvu_func.sdc]
foreach line [split [read $sdc_channel] "\n"] {
    if {[regexp {^set_timing_derate } $line]} {
        eval $line
    }
}
close $sdc_channel
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set driven [measure $sinks]

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set views [expr {[info exists ::env(INSERTION_VIEWS)] ? $::env(INSERTION_VIEWS) : ""}]
set lib $views/tvu_$corner.lib
set table $out/clock_insertion_$corner.txt
set channel [open $table w]
puts $channel "# clock_insertion_$corner.txt : generated by scripts/clock_insertion.tcl"
puts $channel "# block [file normalize $::env(INSERTION_DB)] with [file normalize $::env(INSERTION_SPEF)], flow/tvu_func.sdc (func)"
puts $channel "# ps, rising edge at the clock pins; no driving cell and derates on, except where a column says otherwise"
puts $channel "# views [expr {[file exists $lib] ? [file normalize $lib] : {none}}]"
set format "%-5s %-6s %-13s %8s %8s %8s %7s %9s %15s %15s %13s %15s"
set header {clock corner sinks earliest latest mean skew derated {macros, late} {no derates} {views} {mean, BUFx2}}
puts $channel [format $format {*}$header]
puts [format $format {*}$header]
foreach clock [lsort [dict keys $derated]] {
    lassign [dict get $derated $clock] registers macros earliest latest mean late_low late_high macro_low macro_high
    lassign [dict get $plain $clock] - - plain_earliest plain_latest
    lassign [dict get $driven $clock] - - - - driven_mean
    lassign [view_paths $lib $clock] view_min view_max
    set count [expr {$macros ? "$registers+$macros" : $registers}]
    set macro_range [expr {$macros ? [format "%.1f-%.1f" $macro_low $macro_high] : "-"}]
    set view_pair [expr {$view_min eq "-" ? "-" : [format "%.1f/%.1f" $view_min $view_max]}]
    set row [list $clock $corner $count \
        [format %.1f $earliest] [format %.1f $latest] [format %.1f $mean] \
        [format %.1f [expr {$late_high - $late_low}]] [format %.1f [expr {$latest - $earliest}]] \
        $macro_range [format "%.1f/%.1f" $plain_earliest $plain_latest] $view_pair [format %.1f $driven_mean]]
    puts $channel [format $format {*}$row]
    puts [format $format {*}$row]
}
close $channel
puts "clock_insertion: $corner, table $table"
