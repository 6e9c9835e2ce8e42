# ===========================================================================
# constants.tcl : constants carried across unit boundaries, swept
# ===========================================================================

# Synthesis keeps each unit as a module, so a constant that one unit drives
# into another (the missing neighbours of the end banks, the fixed bits of a
# lane's pose index, the multiplier's sign bits) is not propagated: the
# receiving logic stays in the netlist with an output that never changes.
# Repair skips such nets, so a constant select that drives 53 loads kept a
# slew of 0.75 ns at SS.
#
# Here every combinational cell whose outputs are all constant is replaced by
# a tie cell, one net at a time, and the flow's dead-logic sweep and tie
# fanout repair follow. Sequential cells, macros and clock gates are left as
# they are. Constants are read from the tie cells alone: the sweep stops if
# any port is held by case analysis, since a mode's constant is no constant
# of the netlist.

set block [ord::get_db_block]

foreach port {scan_en clk pclk rst_n presetn} {
    foreach pin [get_pins -of_objects [get_nets $port]] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            error "constants: port $port reads as $value, so a mode is set; the sweep needs the flow's constraints"
        }
    }
}

lassign $::env(TIEHI_CELL_AND_PORT) tiehi_cell tiehi_port
lassign $::env(TIELO_CELL_AND_PORT) tielo_cell tielo_port
set tiehi [[ord::get_db] findMaster $tiehi_cell]
set tielo [[ord::get_db] findMaster $tielo_cell]

# Values are read for the whole netlist first, then the cells are replaced,
# so that no edit makes the simulation start again.
set constant {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set name [$master getName]
    if {[string match TIE* $name] || [string match ICG* $name]} continue
    if {[$inst isDoNotTouch]} continue

    # Every output pin must be constant.
    set outputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value ni {0 1}} {
            set outputs {}
            break
        }
        lappend outputs [sta::sta_to_db_pin $pin] $value
    }
    if {[llength $outputs] > 0} {
        lappend constant $inst $outputs
    }
}

set ties 0
foreach {inst outputs} $constant {
    foreach {iterm value} $outputs {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net eq "NULL"} continue
        set tie_master [expr {$value == 1 ? $tiehi : $tielo}]
        set tie_port [expr {$value == 1 ? $tiehi_port : $tielo_port}]
        set tie [odb::dbInst_create $block $tie_master "constant_tie_[incr ties]"]
        [$tie findITerm $tie_port] connect $net
    }
    odb::dbInst_destroy $inst
}

puts "constants: [expr {[llength $constant] / 2}] cells with constant outputs replaced by $ties tie cells"
