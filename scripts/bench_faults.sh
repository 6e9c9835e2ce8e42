#!/usr/bin/env bash
# ===========================================================================
# bench_faults.sh : the top-level bench on RTL with one-line faults
# ===========================================================================
# Each patch in tests/cases/faults/ puts one fault into a copy of rtl/ and
# names a run of the bench's run list (design.json) and a line that the run
# must print. The bench is built on the faulty copy and that run must end in
# BENCH FAIL with the line. With --bad the copy is left without its fault,
# so every run must pass and the script must fail: that is its bad input.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

out=${BENCH_FAULTS_OUT:-build/bench_faults}
mode=faults
case "${1:-}" in
    "")    ;;
    --bad) mode=bad ;;
    *)     echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

status=0
fail() {
    echo "bench_faults: $1"
    exit 1
}

for tool in verilator patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# SRAM model without the kit model's OR on write
sed 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x34.v" > "$out/fakeram7_256x34.v"
grep -q "<= wd_in;" "$out/fakeram7_256x34.v" || fail "SRAM model not corrected"

mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in design.json"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"

shopt -s nullglob
patches=(tests/cases/faults/*.patch)
[ ${#patches[@]} -gt 0 ] || fail "no patches in tests/cases/faults"

for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    run=$(sed -n 's/^run: //p' "$patch_file" | head -1)
    expect=$(sed -n 's/^expect: //p' "$patch_file" | head -1)
    if [ -z "$run" ] || [ -z "$expect" ]; then
        echo "NO VERDICT $name: the patch names no run or no expected line"
        status=1
        continue
    fi
    listed=0
    for entry in "${runs[@]}"; do
        [ "$entry" = "$run" ] && listed=1
    done
    if [ $listed -eq 0 ]; then
        echo "NO VERDICT $name: run '$run' is not in the bench's run list"
        status=1
        continue
    fi

    work="$out/$name"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    if [ $mode = faults ]; then
        if ! (cd "$work" && patch -p1 -s --no-backup-if-mismatch < "$root/$patch_file") > "$work/patch.log" 2>&1; then
            echo "NO VERDICT $name: the patch does not apply ($(tail -1 "$work/patch.log"))"
            status=1
            continue
        fi
        if diff -rq rtl "$work/rtl" > /dev/null; then
            echo "NO VERDICT $name: the patch changes nothing"
            status=1
            continue
        fi
    fi

    sources=()
    for file in "${files[@]}"; do
        sources+=("$work/$file")
    done
    # Without C++ optimization the build takes about a minute and the run a
    # minute; the sign-off bench builds the same sources optimized.
    if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            --top-module tvu_tb -Mdir "$work/obj" \
            tests/unit/icg_cell_model.v "$out/fakeram7_256x34.v" "${sources[@]}" tb/tvu_tb.sv \
            > "$work/build.log" 2>&1; then
        echo "NO VERDICT $name: bench build failed ($(tail -1 "$work/build.log"))"
        status=1
        continue
    fi

    # shellcheck disable=SC2086
    timeout 600 "$work/obj/Vtvu_tb" $run +period_ns=0.941 > "$work/run.log" 2>&1
    code=$?
    line=$(grep -m1 -F -- "$expect" "$work/run.log")
    if grep -q '^BENCH FAIL$' "$work/run.log" && [ -n "$line" ]; then
        echo "CAUGHT $name: ${line#ERROR }"
    elif grep -q '^BENCH PASS$' "$work/run.log" && ! grep -q '^BENCH FAIL$' "$work/run.log"; then
        echo "NOT CAUGHT $name: run '$run' passes"
        status=1
    else
        echo "NO VERDICT $name: run '$run' ended with exit $code without its line ($(grep -m1 -E '^BENCH|ERROR' "$work/run.log"))"
        status=1
    fi
done

[ $status -eq 0 ] && echo "bench_faults: ${#patches[@]} of ${#patches[@]} caught" || echo "bench_faults: failed"
exit $status
