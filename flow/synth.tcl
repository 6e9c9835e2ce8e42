# ===========================================================================
# synth.tcl : stock synthesis with an OpenSTA-readable netlist
# ===========================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# OpenSTA's netlist reader rejects signed port declarations, which a
# hierarchical netlist keeps on the multiplier's ports. Connections are equal
# in width, so the keyword carries no meaning in the mapped netlist.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
exec sed -i -E {s/^(\s*(input|output|inout|wire|reg))\s+signed\s/\1 /} $netlist
