# ===========================================================================
# post_cts.tcl : bank clocks back on the tree, repair at both corners
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Bank clocks on register leaves
# ---------------------------------------------------------------------------

foreach {bank flop} $::bank_clock_flops {
    set leaf [[[$block findInst $flop] findITerm CLK] getNet]
    [[$block findInst $bank] findITerm clk] connect $leaf
    puts "post_cts: $bank clocked from [$leaf getName]"
}

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only now. SDC_FILE is cleared by this stage, so the flow passes the
# path under its own name.
set ::clock_tree_built 1
source $::env(TVU_SDC)
set_propagated_clock [all_clocks]

# The banks' clock pins sit at the macros' top corners, up to 60 um from the
# nearest leaf buffer, and the router takes that wire on M3 and M4 where the
# estimate assumes M5: in run 007, bank 3's clock came 45 ps through that
# wire at FF with a 0.10 ns slew, and the hold slack at its data input fell
# from the repaired 8 ps to -2.75 ps at sign-off. The flow's repair therefore
# gives the banks' inputs TVU_BANK_HOLD_EXTRA ps more hold uncertainty than
# the constraints. The extra is the flow's own: sign-off and the ECO stage
# read the constraints without it.
set bank_clock_pins [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name == fakeram7_256x34"] -filter "name == clk"]
# 8 ps is the constraints' hold uncertainty.
set bank_hold_uncertainty [expr {8 + $::env(TVU_BANK_HOLD_EXTRA)}]
set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_pins
puts "post_cts: hold uncertainty $bank_hold_uncertainty ps at [llength $bank_clock_pins] bank clock pins"

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
