# ===========================================================================
# cts.tcl : clock wire model and bank clocks taken off the tree
# ===========================================================================

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 and
# up, so it is estimated as M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Bank clocks
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Each bank leaves the tree here and joins the leaf
# net of its nearest register afterwards.
set ::bank_clock_flops {}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram7_256x34"] {
    set inst [sta::sta_to_db_inst $bank]
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found x y

    set nearest ""
    set best 0
    foreach iterm [[$clock_pin getNet] getITerms] {
        set flop [$iterm getInst]
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest [$flop getName]
            set best $distance
        }
    }

    lappend ::bank_clock_flops [$inst getName] $nearest
    $clock_pin disconnect
    puts "cts: [$inst getName] clock follows $nearest"
}
