# ===========================================================================
# final.tcl : M8 and M9 resistance for the final report
# ===========================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis on the straps (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# ---------------------------------------------------------------------------
# Notch obstructions
# ---------------------------------------------------------------------------

# The notch of the L-shaped die is held by system obstructions, and the
# stock step that clears routing obstructions before the DEF stops on them
# (ODB-1111). Only the other obstructions are deleted.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy_any $obstruction
    }
}
