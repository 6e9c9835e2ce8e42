#!/usr/bin/env bash
# ===========================================================================
# unit.sh : build and run the unit benches
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/unit
rm -rf "$out"
mkdir -p "$out"

# SRAM model without the kit model's OR on write
sed 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x34.v" > "$out/fakeram7_256x34.v"
grep -q "<= wd_in;" "$out/fakeram7_256x34.v" || { echo "SRAM model not corrected"; exit 1; }

flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
cell=tests/unit/icg_cell_model.v
sram=$out/fakeram7_256x34.v

build_and_run() {
    local name=$1
    shift
    local extra=()
    while [ "$1" != "--" ]; do extra+=("$1"); shift; done
    shift
    verilator $flags --top-module "${name}_tb" -Mdir "$out/$name" "${extra[@]}" "tests/unit/${name}_tb.sv" "$@" \
        > "$out/$name.build.log" 2>&1 || { echo "$name: build failed"; return 1; }
    "$out/$name/V${name}_tb" > "$out/$name.log" 2>&1
    local last
    last=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/$name.log" | tail -1)
    echo "$name: ${last:-no result line}"
    [[ "$last" =~ ^[0-9]+\ passed,\ 0\ failed$ ]] && [[ ! "$last" =~ ^0\ passed ]]
}

build_and_run tvu_solver -- rtl/tvu_solver.v rtl/tvu_recip.v &
solver=$!
build_and_run tvu_lane -GINDEX=3 -- rtl/tvu_lane.v rtl/tvu_mul18.v rtl/tvu_clock_gate.v rtl/tvu_sram.v $cell $sram &
lane=$!
build_and_run tvu_tree -- rtl/tvu_tree.v &
tree=$!
build_and_run tvu_io -- rtl/tvu_obs_in.v rtl/tvu_pose_in.v rtl/tvu_bank.v rtl/tvu_sram.v rtl/tvu_clock_gate.v \
    rtl/tvu_out.v rtl/tvu_apb.v rtl/tvu_reset_sync.v rtl/tvu_sync.v $cell $sram &
io=$!
build_and_run tvu_cfg_sync -- rtl/tvu_cfg_sync.v rtl/tvu_apb.v rtl/tvu_sync.v &
cfg=$!
build_and_run tvu_segments -- rtl/tvu_sync.v rtl/tvu_reset_sync.v rtl/tvu_clock_gate.v rtl/tvu_sram.v \
    rtl/tvu_bank.v rtl/tvu_mul18.v rtl/tvu_lane.v rtl/tvu_tree.v rtl/tvu_recip.v rtl/tvu_solver.v rtl/tvu_seq.v \
    rtl/tvu_out.v rtl/tvu_obs_in.v rtl/tvu_pose_in.v rtl/tvu_apb.v rtl/tvu_cfg_sync.v rtl/tvu.v $cell $sram &
segments=$!

status=0
for job in $solver $lane $tree $io $cfg $segments; do
    wait $job || status=1
done
exit $status
