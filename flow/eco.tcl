# ===========================================================================
# eco.tcl : slew and setup repair on the routed database
# ===========================================================================

# Run through the flow's 'run' target in the variant of the result, with
# ECO_SOURCE the results folder of the routed, filled design. Writes
# 6_1_fill.odb and 6_1_fill.sdc of the variant, from which the flow's
# final report and GDS steps go on.

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)

# ---------------------------------------------------------------------------
# Routed design and its extracted parasitics
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}
set block [ord::get_db_block]

puts "eco: before repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------------------
# What the repair may change
# ---------------------------------------------------------------------------

remove_fillers

proc instance_key {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc net_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_key $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_key $net]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Repair aims inside the sign-off limits by the flow's margins, since the
# new wires are estimated until they are routed and extracted.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_key $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------

set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_key $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]} {
        dict set changed $name 1
    }
}
set destroyed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $changed] nets changed, $destroyed routed wires removed"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
