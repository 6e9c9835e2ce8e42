# ===========================================================================
# views.tcl : hand-off views of the final database, one corner a session
# ===========================================================================

# Run in openroad with
#   VIEW_DB      the final database (6_final.odb)
#   VIEW_SPEF    its extracted parasitics (6_final.spef)
#   VIEW_CORNER  SS or FF
#   VIEW_OUT     the folder of the views
# Writes tvu_<corner>.lib, which scripts/early_model.tcl copies into the
# model of the earliest arrival. At SS it also writes the netlist, the
# abstract LEF as OpenROAD writes it (scripts/shape_lef.py gives it the L),
# and the SDC.
# Each corner needs a session of its own: with both corners loaded, the fast
# model would take the slow clock-to-output delays.

foreach name {VIEW_DB VIEW_SPEF VIEW_CORNER VIEW_OUT} {
    if {![info exists ::env($name)]} {
        error "views: $name is not set"
    }
}
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
if {$corner ni {SS FF}} {
    error "views: corner $corner is neither SS nor FF"
}
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
# the releases that the flow reads
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach flavour {LVT RVT SLVT} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "views: expected one $group $flavour library of $release at $corner, found [llength $found]"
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
# Constraints
# ---------------------------------------------------------------------------

# Function mode, with the tree's latencies propagated. The ports get no
# driving cell here: write_timing_model would count it into every arc of
# the model, clock port included.
set ::SIGNOFF_MODE func
set ::tvu_no_driving_cell 1
set ::clock_tree_built 1
source flow/tvu_func.sdc
set_propagated_clock [all_clocks]

# The model is written without the derates and without the 4 fF of the
# constraints on the outputs. The chip derates the model's arcs itself, and
# a timer reading the model adds the output's own capacitance (its internal
# net) to the chip's load, so a load left on here would count twice.
unset_timing_derate
set_load 0 [all_outputs]

# The parasitics are read after the last set_load. The timer reduces each
# net once, with the port load of that moment, and a later set_load does not
# redo it (the SDC's own timing of the clock references would otherwise fix
# the 4 fF into every output net).
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name tvu_$corner $out/tvu_$corner.lib
puts "views: wrote $out/tvu_$corner.lib"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/tvu_abstract.lef

    # Fill, decap and tap cells have no Liberty view, so write_verilog cannot
    # leave them out by name: they are taken out of this session's copy.
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "views: $removed fill, decap and tap cells left out of the netlist"
    write_verilog $out/tvu.v
    file copy -force flow/tvu_func.sdc $out/tvu.sdc
    puts "views: wrote $out/tvu.v, $out/tvu_abstract.lef, $out/tvu.sdc"
}
