#!/usr/bin/env bash
# ===========================================================================
# reset_sim.sh : four-state reset simulation of the block
# ===========================================================================
set -uo pipefail

replacements=()
for file in "$@"; do
    replacements+=("$(realpath -m "$file")")
done
cd "$(dirname "$0")/.."

out=${RESET_SIM_OUT:-build/reset_sim}
bench=${RESET_BENCH:-tests/reset/tvu_reset_tb.v}
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

# SRAM model without the kit model's OR on write. Icarus cannot parse the
# edge path in its specify block, which holds no timing anyway, so it goes.
sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' -e '/^ *specify/,/endspecify/d' \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x34.v" > "$out/fakeram7_256x34.v"
grep -q "<= wd_in;" "$out/fakeram7_256x34.v" || fail "SRAM model not corrected"

# RTL list, where a file named on the command line takes the place of the
# RTL file with the same name
rtl=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    for replacement in "${replacements[@]}"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            echo "using $replacement for $file"
            file=$replacement
        fi
    done
    [ -f "$file" ] || fail "missing $file"
    rtl+=("$file")
done
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"

iverilog -g2012 -o "$out/tvu_reset_tb.vvp" -s tvu_reset_tb \
    "$bench" "${rtl[@]}" tests/unit/icg_cell_model.v "$out/fakeram7_256x34.v" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; fail "build failed"; }

vvp -n "$out/tvu_reset_tb.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "\$finish called" "$out/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status"

last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1)
[ -n "$last" ] || fail "simulation gave no result"
[[ "$last" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
