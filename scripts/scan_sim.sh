#!/usr/bin/env bash
# ===========================================================================
# scan_sim.sh : scan shift simulation of the placed netlist
# ===========================================================================
set -uo pipefail

database=$(realpath -m "${1:-$(dirname "$0")/../build/flow/results/asap7/tvu/base/3_3_place_gp.odb}")
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=${SCAN_SIM_OUT:-build/scan_sim}
rm -rf "$out"
mkdir -p "$out/lib"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -f "$database" ] || fail "no database $database"

# ---------------------------------------------------------------------------
# Netlist and chains from the database
# ---------------------------------------------------------------------------

SCAN_DB=$database SCAN_OUT=$out openroad -no_init -no_splash -exit -threads 4 scripts/scan_sim.tcl \
    > "$out/trace.log" 2>&1
trace=$?
grep -E "^chain|^scan flops" "$out/trace.log"
[ -s "$out/tvu_netlist.v" ] || fail "no netlist written, see $out/trace.log"
[ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "chain trace incomplete, see $out/trace.log"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit's Verilog models misbehave in Verilator, so the cells come from the
# SS Liberty. The clock gate has only a state table there and takes the
# behavioural model instead.
libraries=""
for group in AO INVBUF OA SIMPLE; do
    for flavour in L R SL; do
        packed=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz 2>/dev/null | head -1)
        [ -n "$packed" ] || fail "no $group ${flavour}VT SS library"
        gunzip -c "$packed" > "$out/lib/$(basename "$packed" .gz)" || fail "cannot unpack $packed"
        libraries="$libraries read_liberty -ignore_miss_func $out/lib/$(basename "$packed" .gz);"
    done
done
for flavour in L R SL; do
    libraries="$libraries read_liberty -ignore_miss_func $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib;"
done
yosys -q -l "$out/cells.log" -p "$libraries write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || fail "cell models failed, see $out/cells.log"

# SRAM model without the kit model's OR on write
sed 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
    "$flow_home/platforms/asap7/verilog/fakeram7_256x34.v" > "$out/fakeram7_256x34.v"
grep -q "<= wd_in;" "$out/fakeram7_256x34.v" || fail "SRAM model not corrected"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

longest=$(awk '$2 > max { max = $2 } END { print max + 0 }' "$out/chains.txt")
cycles=$((longest + 300))

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tvu_scan_tb -GCYCLES=$cycles -Mdir "$out/obj" \
    tests/scan/tvu_scan_tb.v "$out/tvu_netlist.v" "$out/cells.v" "$out/fakeram7_256x34.v" tests/unit/icg_cell_model.v \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed"; }

"$out/obj/Vtvu_scan_tb" +chains="$out/chains.txt" > "$out/sim.log" 2>&1
status=$?
grep -v -E "^- |^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status"

# The chain items come from the testbench and one more from the trace, which
# fails on a broken chain or on a scan flop outside every chain.
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1)
[ -n "$last" ] || fail "simulation gave no result"
passed=${last%% passed*}
failed=${last#*passed, }
failed=${failed%% failed}
if [ $trace -eq 0 ]; then
    passed=$((passed + 1))
else
    echo "FAIL trace: broken chain or scan flop outside the chains"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$passed" -eq 9 ] && [ "$failed" -eq 0 ]
