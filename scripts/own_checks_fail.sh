#!/usr/bin/env bash
# ===========================================================================
# own_checks_fail.sh : each own check run once on a bad input
# ===========================================================================
set -uo pipefail

work=$(realpath -m "${1:-/var/cache/tvu-fail}")
cd "$(dirname "$0")/.."
mkdir -p "$work" || exit 1

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/flow/results/asap7/tvu/base
status=0

# A check that fails without its expected line may have crashed or failed
# for another reason, so it counts against the run like a pass.
verdict() {
    local check=$1 code=$2 expected=$3 log=$4 line
    line=$(grep -m1 -E "$expected" "$log")
    if [ "$code" -eq 0 ]; then
        echo "NOT CAUGHT $check"
        status=1
    elif [ -n "$line" ]; then
        echo "FAILED AS EXPECTED $check: $line"
    else
        echo "FAILED OTHERWISE $check: $(tail -1 "$log")"
        status=1
    fi
}

no_input() {
    echo "NO BAD INPUT $1: $(tail -1 "$2")"
    status=1
}

# Runs a Tcl edit on a copy of a database: SOURCE_DB in, TARGET_DB out.
edit_db() {
    local script=$1 source=$2 target=$3 log=$4
    rm -f "$target"
    SOURCE_DB=$source TARGET_DB=$target openroad -no_init -no_splash -exit "$script" > "$log" 2>&1 \
        && [ -s "$target" ]
}

# ---------------------------------------------------------------------------
# Floorplan: one bank 3 um east of its straps
# ---------------------------------------------------------------------------

cat > "$work/move_bank.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * $dbu}] $y
$inst setPlacementStatus FIRM
puts "moved [$inst getName] 3 um east"
write_db $::env(TARGET_DB)
EOF

if edit_db "$work/move_bank.tcl" $results/2_floorplan.odb "$work/floorplan_moved_bank.odb" "$work/move_bank.log"; then
    FLOORPLAN_DB=$work/floorplan_moved_bank.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
        > "$work/check_floorplan.log" 2>&1
    verdict check_floorplan $? '^FAIL +bank_supply' "$work/check_floorplan.log"
else
    no_input check_floorplan "$work/move_bank.log"
fi

# ---------------------------------------------------------------------------
# Floorplan: frozen inner corner one site east of the database's
# ---------------------------------------------------------------------------

sed -E 's/^(export TVU_NOTCH_X +=) .*/\1 154.224/' flow/config.mk > "$work/config_moved_notch.mk"
if grep -q -E '^export TVU_NOTCH_X += 154.224$' "$work/config_moved_notch.mk"; then
    FLOORPLAN_CONFIG=$work/config_moved_notch.mk FLOORPLAN_DB=$results/2_floorplan.odb \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check_outline.log" 2>&1
    verdict check_floorplan_outline $? '^FAIL +outline_frozen' "$work/check_outline.log"
else
    echo "TVU_NOTCH_X not found in flow/config.mk" > "$work/config_moved_notch.log"
    no_input check_floorplan_outline "$work/config_moved_notch.log"
fi

# ---------------------------------------------------------------------------
# SLVT share: every second logic cell swapped to its SLVT twin
# ---------------------------------------------------------------------------

cat > "$work/swap_slvt.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(TARGET_DB)
EOF

if edit_db "$work/swap_slvt.tcl" $results/3_3_place_gp.odb "$work/place_slvt.odb" "$work/swap_slvt.log"; then
    NETLIST_DB=$work/place_slvt.odb openroad -no_init -no_splash -exit scripts/check_latency.tcl \
        > "$work/check_slvt.log" 2>&1
    verdict check_latency_slvt $? '^FAIL slvt share' "$work/check_slvt.log"
else
    no_input check_latency_slvt "$work/swap_slvt.log"
fi

# ---------------------------------------------------------------------------
# LEF: obstruction reaching into the notch
# ---------------------------------------------------------------------------

python3 scripts/check_lef.py tests/cases/lef_notch_obstructed.lef > "$work/check_lef.log" 2>&1
verdict check_lef $? '^FAIL +notch' "$work/check_lef.log"

# ---------------------------------------------------------------------------
# Scan: one SI pin on an undriven net
# ---------------------------------------------------------------------------

cat > "$work/open_scan_input.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} break
}
$pin disconnect
$pin connect [odb::dbNet_create $block scan_open]
puts "[$inst getName]/SI moved to the undriven net scan_open"
write_db $::env(TARGET_DB)
EOF

if edit_db "$work/open_scan_input.tcl" $results/3_3_place_gp.odb "$work/place_open_scan.odb" "$work/open_scan_input.log"; then
    SCAN_SIM_OUT=$work/scan_sim bash scripts/scan_sim.sh "$work/place_open_scan.odb" > "$work/scan_sim.log" 2>&1
    verdict scan_sim $? '^chain [0-9]+: broken' "$work/scan_sim.log"
else
    no_input scan_sim "$work/open_scan_input.log"
fi

# ---------------------------------------------------------------------------
# Reset: bench that never asserts reset
# ---------------------------------------------------------------------------

sed -e "s/^\( *reg rst_n *\)= 1'b0;/\1= 1'b1;/" -e "s/^\( *reg presetn *\)= 1'b0;/\1= 1'b1;/" \
    tests/reset/tvu_reset_tb.v > "$work/tvu_reset_tb.v"
if [ "$(grep -c -E "^ *reg (rst_n|presetn) *= 1'b1;" "$work/tvu_reset_tb.v")" -eq 2 ]; then
    RESET_SIM_OUT=$work/reset_sim RESET_BENCH=$work/tvu_reset_tb.v bash scripts/reset_sim.sh \
        > "$work/reset_sim.log" 2>&1
    verdict reset_sim $? '^FAIL (obs_ready|pose_ready|trk_valid) known' "$work/reset_sim.log"
else
    echo "reset levels not found in tests/reset/tvu_reset_tb.v" > "$work/reset_bench.log"
    no_input reset_sim "$work/reset_bench.log"
fi

# ---------------------------------------------------------------------------
# Latency: one broadcast arm register bypassed
# ---------------------------------------------------------------------------

cat > "$work/bypass_register.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match arm0_pt_x* [$inst getName]]} break
}
set input [[$inst findITerm D] getNet]
set output [[$inst findITerm QN] getNet]
foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
        $pin disconnect
        $pin connect $input
    }
}
foreach port [$output getBTerms] {
    $port connect $input
}
puts "bypassed [$inst getName], [$input getName] now drives the loads of [$output getName]"
odb::dbInst_destroy $inst
odb::dbNet_destroy $output
write_db $::env(TARGET_DB)
EOF

if edit_db "$work/bypass_register.tcl" $results/3_3_place_gp.odb "$work/place_bypassed.odb" "$work/bypass_register.log"; then
    NETLIST_DB=$work/place_bypassed.odb openroad -no_init -no_splash -exit scripts/check_latency.tcl \
        > "$work/check_latency.log" 2>&1
    verdict check_latency $? '^FAIL' "$work/check_latency.log"
else
    no_input check_latency "$work/bypass_register.log"
fi

# ---------------------------------------------------------------------------
# Lane table: SPEF that does not exist
# ---------------------------------------------------------------------------

# The placed database stands in for the routed one, which may not exist
# yet, so that the SPEF is the only fault.
for lane in 0 1 2 3 4 5; do
    echo "$lane 37 100.0 24 100.0"
done > "$work/lane_lengths.txt"
rm -f "$work/missing.spef" "$work/lane_table.txt"
ROUTED_DB=$results/3_3_place_gp.odb SPEF=$work/missing.spef LENGTHS=$work/lane_lengths.txt \
    TABLE=$work/lane_table.txt openroad -no_init -no_splash -exit scripts/lane_table.tcl \
    > "$work/lane_table.log" 2>&1
verdict lane_table $? '^Error.*missing\.spef' "$work/lane_table.log"

# ---------------------------------------------------------------------------
# SDC view: obs_ready's latest output delay removed
# ---------------------------------------------------------------------------

if [ -f build/views/tvu_func.sdc ]; then
    CHECK_SDC_VIEWS=build/views CHECK_SDC_DB=build/flow/results/asap7/tvu/base-eco/6_final.odb CHECK_SDC_OUT=$work/check_sdc CHECK_SDC_MODES=func CHECK_SDC_FAULT=output_delay \
        sta -no_init -no_splash -exit scripts/check_sdc.tcl > "$work/check_sdc.log" 2>&1
    verdict check_sdc $? '^func +port slacks .* miss: ' "$work/check_sdc.log"
else
    echo "no build/views/tvu_func.sdc, make views writes it" > "$work/check_sdc.log"
    no_input check_sdc "$work/check_sdc.log"
fi

exit $status
