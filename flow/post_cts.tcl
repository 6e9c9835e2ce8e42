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
