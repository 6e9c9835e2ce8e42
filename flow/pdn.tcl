# ===========================================================================
# pdn.tcl : power grid on M8 and M9 with via stacks to rails
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

# Signals own M3 to M7, over the centre too, so the straps sit above them
# and reach the rails through narrow via stacks. pdngen builds the M9
# straps and the stacks; horizontal M8 straps in this grid stop it with
# PDN-0179, so they are drawn after it (flow/m8_straps.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# VDD and VSS straps alternate every half pitch, so any 7.6 um of the core
# holds one strap of each net. The banks are placed on that phase
# (macros.tcl), each under one strap of each net.
set strap_width $::env(TVU_STRAP_WIDTH)
set strap_pitch $::env(TVU_STRAP_PITCH)
set strap_offset $::env(TVU_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $strap_width \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $strap_offset

# Via arrays on the stacks keep their cuts 0.34 um apart: at the default
# pitch the V6 cuts of one array stand 34 nm apart, against 45 nm in the
# layout rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.34 0.34}

# ---------------------------------------------------------------------------
# Bank SRAMs
# ---------------------------------------------------------------------------

# The SRAM supply pins run across the macro on M4. The core grid's M9 straps
# cross them, one of each net over every bank, and drop stacks onto every pin.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x34 \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M9} -max_columns 2 -cut_pitch {0.34 0.34}
