# ===========================================================================
# chip_timer.tcl : the timing models as a chip's timer reads them
# ===========================================================================

# Run in OpenSTA (sta) with
#   TIMER_LATE   the model of the latest arrival (tvu_<corner>.lib)
#   TIMER_EARLY  the model of the earliest arrival (tvu_<corner>_early.lib)
#   TIMER_PINS   a file of lines "pin direction clock", and "clock clock period"
#   TIMER_LOADS  external loads on the outputs in fF
#   TIMER_OUT    the table written, lines "pin check edge load clock value slew"
# The block is instantiated alone in a chip netlist, one chip port a pin
# with no wire. The checks are setup and hold at the inputs, and the latest
# and earliest arrival and transition at the outputs, in ps.

foreach name {TIMER_LATE TIMER_EARLY TIMER_PINS TIMER_LOADS TIMER_OUT} {
    if {![info exists ::env($name)]} {
        error "chip_timer: $name is not set"
    }
}

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# Both libraries hold a cell tvu. The timer takes the late one's arcs for
# the latest paths and setup, and the early one's for the earliest paths
# and hold.
read_liberty -max $::env(TIMER_LATE)
read_liberty -min $::env(TIMER_EARLY)

# ---------------------------------------------------------------------------
# Chip netlist
# ---------------------------------------------------------------------------

set clocks [dict create]
set pins [dict create]
set widths [dict create]
set channel [open $::env(TIMER_PINS)]
while {[gets $channel line] >= 0} {
    lassign $line pin direction clock
    if {$direction eq "clock"} {
        dict set clocks $pin $clock
        dict set widths $pin [list input 0]
        continue
    }
    dict set pins $pin [list $direction $clock]
    set base $pin
    set width 0
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit]} {
        set width [expr {$bit + 1}]
    }
    if {[dict exists $widths $base]} {
        set width [expr {max($width, [lindex [dict get $widths $base] 1])}]
    }
    dict set widths $base [list $direction $width]
}
close $channel

set netlist [file rootname $::env(TIMER_OUT)].v
set channel [open $netlist w]
puts $channel "module chip ([join [dict keys $widths] {, }]);"
dict for {base port} $widths {
    lassign $port direction width
    puts $channel "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
}
set connections [lmap base [dict keys $widths] {string cat ".$base" "($base)"}]
puts $channel "  tvu block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design chip

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The chip's clock reaches the block's clock pin with no delay. The clocks
# must be propagated: with ideal clocks the timer takes the block's own
# tree latency (its clock tree path arcs) out of every clock to output arc.
dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {pin port} $pins {
    lassign $port direction clock
    if {$clock eq "-"} continue
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $pin]
    } else {
        set_output_delay 0 -clock $clock [get_ports $pin]
    }
}

# ---------------------------------------------------------------------------
# Setup and hold at the inputs
# ---------------------------------------------------------------------------

set rows {}
dict for {pin port} $pins {
    lassign $port direction clock
    if {$direction ne "input" || $clock eq "-"} continue
    foreach check {setup hold} side {max min} {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} continue
            set end [lindex $ends 0]
            if {![$end is_check]} continue
            set path [$end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {$check eq "setup"} {
                set value [expr {$delay - $latency + [$end margin]}]
            } else {
                set value [expr {$latency - $delay + [$end margin]}]
            }
            lappend rows [list $pin $check $edge - [get_name [$end target_clk]] \
                [format %.4f [expr {$value * 1e12}]] -]
        }
    }
}

# ---------------------------------------------------------------------------
# Arrival and transition at the outputs
# ---------------------------------------------------------------------------

set outputs {}
dict for {pin port} $pins {
    if {[lindex $port 0] eq "output"} {
        lappend outputs $pin
    }
}
set outputs [get_ports $outputs]
foreach load $::env(TIMER_LOADS) {
    set_load $load $outputs
    dict for {pin port} $pins {
        lassign $port direction clock
        if {$direction ne "output" || $clock eq "-"} continue
        foreach check {max min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] \
                    -path_delay $check -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] == 0} continue
                set end [lindex $ends 0]
                set slew [[$end vertex] slew $edge $check]
                lappend rows [list $pin $check $edge $load $clock \
                    [format %.4f [expr {[$end data_arrival_time] * 1e12}]] [format %.4f [expr {$slew * 1e12}]]]
            }
        }
    }
}

set channel [open $::env(TIMER_OUT) w]
foreach row $rows {
    puts $channel $row
}
close $channel
puts "chip_timer: [llength $rows] figures in $::env(TIMER_OUT)"
