#!/usr/bin/env bash
# ===========================================================================
# prove_mutants.sh : block-level proofs for the surviving mutants
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases="$root/tests/cases/mutants"
work="${PROVE_DIR:-$root/build/prove_mutants}"
seconds="${PROVE_SECONDS:-300}"

mode=survivors
case "${1:-}" in
    "")    ;;
    --bad) mode=bad ;;
    *)     echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

sources="tvu_sync tvu_reset_sync tvu_clock_gate tvu_sram tvu_bank tvu_mul18
         tvu_lane tvu_tree tvu_recip tvu_solver tvu_seq tvu_out tvu_obs_in
         tvu_pose_in tvu_apb tvu_cfg_sync tvu"

for tool in yosys yosys-abc python3 patch; do
    command -v "$tool" > /dev/null || { echo "prove_mutants: $tool not found" >&2; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Cell boxes
# ---------------------------------------------------------------------------

cat > "$work/boxes.v" << 'EOF'
(* blackbox *)
module fakeram7_256x34 (output [33:0] rd_out, input [7:0] addr_in, input we_in,
                        input [33:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
EOF

# Registers behind a clock gate move to the free-running clock with the
# gate's enable, because the proof engines know a single clock only. The ICG
# latch holds ENA | SE through the high phase, so this is the same register.
cat > "$work/ungate.py" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
module = design['modules']['tvu']
cells = module['cells']
fresh = 1 + max(bit for net in module['netnames'].values()
                for bit in net['bits'] if isinstance(bit, int))

def gate_cell(kind, a, b, y):
    return {'hide_name': 1, 'type': kind, 'attributes': {},
            'parameters': {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
            'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
            'connections': {'A': [a], 'B': [b], 'Y': [y]}}

gates = {}
for name, cell in list(cells.items()):
    if cell['type'] == 'ICGx1_ASAP7_75t_L':
        pins = cell['connections']
        gates[pins['GCLK'][0]] = (pins['CLK'][0], pins['ENA'][0], pins['SE'][0])
        del cells[name]

moved = 0
for name, cell in list(cells.items()):
    pins = cell['connections']
    if 'CLK' not in pins or pins['CLK'][0] not in gates:
        continue
    if cell['type'] not in ('$dff', '$dffe'):
        sys.exit('ungate.py: %s of type %s behind a clock gate' % (name, cell['type']))
    clock, enable, test = gates[pins['CLK'][0]]
    opened = fresh
    fresh += 1
    cells['$ungate_or_%d' % moved] = gate_cell('$or', enable, test, opened)
    if cell['type'] == '$dffe':
        if int(str(cell['parameters']['EN_POLARITY']), 2) != 1:
            sys.exit('ungate.py: %s has a low enable' % name)
        both = fresh
        fresh += 1
        cells['$ungate_and_%d' % moved] = gate_cell('$and', opened, pins['EN'][0], both)
        pins['EN'] = [both]
    else:
        cell['type'] = '$dffe'
        cell['parameters']['EN_POLARITY'] = 1
        cell['port_directions']['EN'] = 'input'
        pins['EN'] = [opened]
    pins['CLK'] = [clock]
    moved += 1

if not gates or moved == 0:
    sys.exit('ungate.py: no clock gate found')
json.dump(design, open(sys.argv[2], 'w'))
print('ungate.py: %d clock gates, %d registers moved to their enable' % (len(gates), moved))
EOF

# Both resets are held low for the first four cycles from an all-zero start,
# then every input is free, resets included. Differences count from cycle 7.
cat > "$work/harness.py" << 'EOF'
import re
import sys

ports = []
inside = False
for line in open(sys.argv[1]):
    if line.startswith('module '):
        inside = line.split()[1] == '\\gold'
    match = re.match(r'\s*wire (?:width (\d+) )?input \d+ \\(\S+)', line)
    if inside and match:
        ports.append((match.group(2), int(match.group(1) or 1)))
if not any(name == 'rst_n' for name, _ in ports):
    sys.exit('harness.py: no rst_n port on gold')

def local(name):
    return 'in_' + re.sub(r'\W', '_', name)

text = ['module harness (']
text.append(',\n'.join(['  input [%d:0] %s' % (width - 1, local(name)) for name, width in ports]
                       + ['  output bad']))
text.append(');')
text.append("  reg [2:0] start = 3'd0;")
text.append("  always @(posedge in_clk) if (start != 3'd7) start <= start + 3'd1;")
text.append('  wire trigger;')
links = []
for name, _ in ports:
    value = local(name)
    if name in ('rst_n', 'presetn'):
        value = "(start < 3'd4) ? 1'b0 : %s" % value
    links.append('    .\\in_%s (%s)' % (name, value))
links.append('    .trigger (trigger)')
text.append('  miter compare (\n' + ',\n'.join(links) + '\n  );')
text.append("  assign bad = trigger & (start == 3'd7);")
text.append('endmodule')
open(sys.argv[2], 'w').write('\n'.join(text) + '\n')
EOF

# ---------------------------------------------------------------------------
# Flat netlist of one RTL copy
# ---------------------------------------------------------------------------

# The SRAM macros and the configuration crossing are cut. Their inputs become
# outputs that the miter compares, and their outputs become inputs that both
# copies share, so the pclk domain drops out of the proof.
flatten_copy() {
    local folder=$1 name=$2 files=""
    for file in $sources; do
        files="$files $folder/rtl/$file.v"
    done

    yosys -q -l "$folder/read.log" -p "
        read_verilog -sv -lib $work/boxes.v
        read_slang --top tvu --ignore-timing --ignore-assertions $files
        proc
        flatten
        opt_clean
        memory -nomap
        memory_map
        opt_clean
        write_json $folder/flat.json" > /dev/null || return 1

    python3 "$work/ungate.py" "$folder/flat.json" "$folder/ungated.json" > "$folder/ungate.log" || return 1

    yosys -q -l "$folder/cut.log" -p "
        read_json $folder/ungated.json
        expose -evert t:fakeram7_256x34
        expose -cut w:cfg_valid w:cfg_shadow w:core_status
        rename tvu $name
        opt_clean
        write_rtlil $folder/$name.il" > /dev/null || return 1
}

# ---------------------------------------------------------------------------
# Miter and proof
# ---------------------------------------------------------------------------

prove() {
    local patch=$1 name folder verdict
    name=$(basename "$patch" .patch)
    folder="$work/$name"
    mkdir -p "$folder"
    cp -r "$root/rtl" "$folder/rtl"
    if ! (cd "$folder" && patch -p1 -s < "$patch"); then
        echo "prove_mutants: $name FAILED (patch does not apply)"
        return 1
    fi
    if ! flatten_copy "$folder" gate; then
        echo "prove_mutants: $name FAILED (no netlist, see $folder)"
        return 1
    fi

    python3 "$work/harness.py" "$work/original/gold.il" "$folder/harness.v" || return 1
    if ! yosys -q -l "$folder/miter.log" -p "
        read_rtlil $work/original/gold.il
        read_rtlil $folder/gate.il
        miter -equiv -flatten gold gate miter
        read_verilog $folder/harness.v
        hierarchy -top harness
        proc
        flatten
        setundef -undriven -expose
        setundef -zero -init
        opt -fast -nosdff -nodffe
        techmap
        dffunmap
        opt -fast -nosdff -nodffe
        aigmap
        setundef -zero
        opt_clean
        write_aiger -zinit -miter -map $folder/miter.map $folder/miter.aig" > /dev/null 2> "$folder/miter.err"; then
        echo "prove_mutants: $name FAILED (no miter, see $folder)"
        return 1
    fi

    # A short bounded search first, then signal correspondence between the
    # two copies and PDR on what stays apart. Status 1 is a proof.
    # dprove leaves the unsolved miter in the working folder
    (cd "$folder" && timeout $((seconds + 900)) yosys-abc -c "read_aiger miter.aig; print_stats;
        bmc3 -F 24 -T 60; &get; &scorr; &put; print_stats;
        dprove -T $seconds -r -m -f -j -i -c -b; print_status" > abc.log 2>&1) || true

    if grep -q "was asserted in frame" "$folder/abc.log"; then
        verdict=FAILED
    elif grep -q "^Status = 1 " "$folder/abc.log"; then
        verdict=proved
    else
        verdict=UNDECIDED
    fi
    grep -E "i/o =|asserted in frame|Reached timeout|UNDECIDED|^Status =" "$folder/abc.log" | sed "s/\x1b\[[0-9;]*m//g; s/^/  $name: /" || true
    echo "prove_mutants: $name $verdict"
    [ "$verdict" = proved ]
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

if [ "$mode" = bad ]; then
    patches=$(ls "$cases"/bad_*.patch 2> /dev/null || true)
else
    patches=$(ls "$cases"/*.patch 2> /dev/null | grep -v '/bad_' || true)
fi
[ -n "$patches" ] || { echo "prove_mutants: no patch in $cases" >&2; exit 1; }

echo "prove_mutants: $mode, $(echo "$patches" | wc -l) patches, PDR limit $seconds s, work in $work"
mkdir -p "$work/original"
cp -r "$root/rtl" "$work/original/rtl"
flatten_copy "$work/original" gold

failed=0
for patch in $patches; do
    prove "$patch" || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "prove_mutants: $failed of $(echo "$patches" | wc -l) not proved"
    exit 1
fi
echo "prove_mutants: all proved"
