# ===========================================================================
# report_placed.tcl : placed timing, Vt share and utilization
# ===========================================================================

# Reads a placed database at both corners, buffers it as the next flow step
# would (repair_design, in this session only), and reports setup at SS, hold
# at FF, the SLVT share of cells and the worst paths.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(REPORT_DIR)
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries by corner
# ---------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {L R SL} {
        foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib
}

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_db $::env(PLACED_DB)
set ::env(SIGNOFF_MODE) func
read_sdc flow/tvu_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
repair_design
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/worst_setup.txt
report_checks -path_delay max -corner slow -path_group clk -group_path_count 40 -endpoint_path_count 1 \
    -format end > $out/worst_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $out/worst_hold.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
# Core L: the die L inset by the core margin.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
        [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [expr {double([$point getX]) / $dbu}]
        set notch_y [expr {double([$point getY]) / $dbu}]
    }
}
set margin [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) \
    - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "cells %d slvt_share_pct %.1f utilization_pct %.1f" $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
