# ===========================================================================
# layout.mk : flow settings from resizing to the final database
# ===========================================================================

include flow/config.mk

export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = flow/cts.tcl

# Port budgets follow the built tree, so timing repair waits for the SDC to
# be read again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
export TVU_SDC                = flow/tvu_func.sdc

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = flow/final.tcl

# ---------------------------------------------------------------------------
# Repair margins
# ---------------------------------------------------------------------------

# Sign-off extracts its own parasitics: repair aims 10% inside the slew and
# capacitance limits, and 10 ps inside the setup limit, so that the routed
# design keeps what the estimates promised.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10
export SETUP_SLACK_MARGIN     = 10

# Extra hold uncertainty, in ps, that the flow's repairs give the banks'
# data inputs for their long clock wire (flow/post_cts.tcl).
export TVU_BANK_HOLD_EXTRA    = 10
