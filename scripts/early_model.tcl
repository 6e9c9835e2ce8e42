# ===========================================================================
# early_model.tcl : earliest clock to output in a copy of the model
# ===========================================================================

# Run in openroad after scripts/views.tcl, one corner a session, with the
# same VIEW_DB, VIEW_SPEF, VIEW_CORNER and VIEW_OUT. Writes
# tvu_<corner>_early.lib, a copy of tvu_<corner>.lib whose clock to output
# tables hold the earliest arrival and its transition.

foreach name {VIEW_DB VIEW_SPEF VIEW_CORNER VIEW_OUT} {
    if {![info exists ::env($name)]} {
        error "early_model: $name is not set"
    }
}
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
if {$corner ni {SS FF}} {
    error "early_model: corner $corner is neither SS nor FF"
}
set late $out/tvu_$corner.lib
if {![file exists $late]} {
    error "early_model: no model $late"
}
set started [clock seconds]

# ---------------------------------------------------------------------------
# Libraries of the corner, as scripts/views.tcl reads them
# ---------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "early_model: expected one $group $flavour library of $release at $corner, found [llength $found]"
        }
        lappend libs [lindex $found 0]
    }
}
lappend libs $lib_dir/fakeram7_256x34.lib
foreach lib $libs {
    read_liberty $lib
}

read_db $::env(VIEW_DB)

# ---------------------------------------------------------------------------
# Constraints, as scripts/views.tcl sets them
# ---------------------------------------------------------------------------

set ::SIGNOFF_MODE func
set ::tvu_no_driving_cell 1
set ::clock_tree_built 1
source flow/tvu_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_load 0 [all_outputs]

# ---------------------------------------------------------------------------
# Output arcs of the late model
# ---------------------------------------------------------------------------

# {pin type} -> related clock, and {pin type table} -> index
set arcs [dict create]
set indexes [dict create]
set late_text [read [open $late]]
set pin ""
set type ""
set related ""
set table ""
foreach line [split $late_text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set related ""
        continue
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {timing_type\s*:\s*(\S+);} $line -> type
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} continue
    if {$type in {rising_edge falling_edge} && [regexp {index_2\(} $line]} {
        error "early_model: $pin has a two-dimensional $table table"
    }
    if {$type in {rising_edge falling_edge} && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
        dict set arcs [list $pin $type] $related
        dict set indexes [list $pin $type $table] [split [string map {" " ""} $index] ,]
    }
}
if {[dict size $arcs] == 0} {
    error "early_model: no clock to output arc in $late"
}
set output_pins [lsort -unique [lmap key [dict keys $arcs] {lindex $key 0}]]

# ---------------------------------------------------------------------------
# Parasitics without the output nets
# ---------------------------------------------------------------------------

# The model's index is the capacitance on the output driver, lumped, as
# write_timing_model reads it. The nets from the drivers to the output pins
# are read without parasitics, so that set_load on a port puts exactly the
# index's capacitance on its driver. Every other net keeps its parasitics.
set dropped {}
foreach name $output_pins {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "early_model: output $name has no net"
    }
    lappend dropped [[$bterm getNet] getName]
}

# A SPEF can name its nets through a name map, and can escape the
# brackets. Estimated parasitics cannot stand in for the SPEF here: with
# estimate_parasitics before read_spef, the estimated output nets were
# still seen at the first load point.
set spef $::env(VIEW_SPEF)
set reduced $out/tvu_${corner}_early.spef
set source_channel [open $spef]
set target_channel [open $reduced w]
set drop_names [dict create]
foreach name $dropped {
    dict set drop_names [string map {\\ ""} $name] 1
}
set drop_ids [dict create]
set keep 1
set removed 0
while {[gets $source_channel line] >= 0} {
    if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> id name]
        && [dict exists $drop_names [string map {\\ ""} $name]]} {
        dict set drop_ids $id 1
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        set keep [expr {![dict exists $drop_ids $name] && ![dict exists $drop_names [string map {\\ ""} $name]]}]
        if {!$keep} {
            incr removed
        }
    }
    if {$keep} {
        puts $target_channel $line
    } elseif {[regexp {^\*END} $line]} {
        set keep 1
    }
}
close $source_channel
close $target_channel
if {$removed != [llength $dropped]} {
    error "early_model: $removed of [llength $dropped] output nets found in $spef"
}
read_spef $reduced
file delete $reduced
puts "early_model: $removed output nets read without parasitics"

# ---------------------------------------------------------------------------
# Earliest arrival at each index point
# ---------------------------------------------------------------------------

# {pin type table} -> values, in the index's order
set measured [dict create]
set loads [lsort -real -unique [concat {*}[dict values $indexes]]]
foreach load $loads {
    set_load $load [get_ports $output_pins]
    dict for {arc related} $arcs {
        lassign $arc pin type
        set from [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
        foreach edge {rise fall} {
            set delay_table cell_$edge
            set slew_table ${edge}_transition
            if {[lsearch -exact -real [dict get $indexes [list $pin $type $delay_table]] $load] < 0} continue
            set ends [find_timing_paths $from [get_clocks $related] -${edge}_to [get_ports $pin] \
                -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                error "early_model: no earliest path from $related to $pin ($edge)"
            }
            set end [lindex $ends 0]
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            set slew [expr {[[$end vertex] slew $edge min] * 1e12}]
            dict lappend measured [list $pin $type $delay_table] [format %.5f $arrival]
            dict lappend measured [list $pin $type $slew_table] [format %.5f $slew]
        }
    }
}

# ---------------------------------------------------------------------------
# Early model
# ---------------------------------------------------------------------------

set early $out/tvu_${corner}_early.lib
set lines {}
set replaced 0
foreach line [split $late_text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type ""
    } elseif {[regexp {timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$type in {rising_edge falling_edge} && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        set values [dict get $measured [list $pin $type $table]]
        if {[llength $values] != [llength [dict get $indexes [list $pin $type $table]]]} {
            error "early_model: $pin $table has [llength $values] values for its index"
        }
        set line "$head[join $values ,]$tail"
        incr replaced
    } elseif {[regexp {^library \(tvu_[A-Z]+\) \{$} $line]} {
        set line "library (tvu_${corner}_early) \{"
    } elseif {[regexp {^(\s*comment\s*:\s*)".*";$} $line -> head]} {
        set line "${head}\"Generated by make views (scripts/early_model.tcl) from the final database, earliest clock to output\";"
    }
    lappend lines $line
}
if {$replaced != [dict size $measured]} {
    error "early_model: $replaced tables replaced, [dict size $measured] measured"
}
set channel [open $early w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "early_model: wrote $early, $replaced tables of [dict size $arcs] arcs at [llength $loads] loads in [expr {[clock seconds] - $started}] s"
