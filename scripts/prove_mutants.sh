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
tests=function
names=()
for argument in "$@"; do
    case "$argument" in
        --bad)       mode=bad ;;
        --free-scan) tests=free ;;
        -*)          echo "usage: $0 [--bad] [--free-scan] [patch name ...]" >&2; exit 2 ;;
        *)           names+=("$argument") ;;
    esac
done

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

# The copies differ only inside the mutant's cone, which its .cone file names.
# Every register outside the cone is taken from the original copy, and the
# miter asserts instead that its next state is the same in both copies. If
# that holds in every reachable state, the two whole copies stay equal outside
# the cone by induction, so this is the same proof on one shared copy. The
# keep section of a .cone file turns every other register into a free input,
# which can only add behaviour.
cat > "$work/share.py" << 'EOF'
import json
import re
import sys

gold = json.load(open(sys.argv[1]))['modules']['gold']
gate = json.load(open(sys.argv[2]))['modules']['gate']
mode = sys.argv[6]

# cone file
sections = {'cone': [], 'keep': []}
section = None
for line in open(sys.argv[3]):
    line = line.strip()
    if not line or line.startswith('#'):
        continue
    if line.endswith(':') and line[:-1] in sections:
        section = line[:-1]
        continue
    if section is None:
        sys.exit('share.py: pattern outside a section in %s' % sys.argv[3])
    sections[section].append(re.compile(line))
cone_patterns = sections['cone']
keep_patterns = sections['keep'] if mode == 'reduced' else []

# bit names
def bit_names(module):
    best = {}
    every = {}
    for name, net in module['netnames'].items():
        public = not net.get('hide_name', 0)
        for index, bit in enumerate(net['bits']):
            if not isinstance(bit, int):
                continue
            label = '%s[%d]' % (name, index)
            every.setdefault(bit, []).append(label)
            rank = (0 if public else 1, len(label), label)
            if bit not in best or rank < best[bit][0]:
                best[bit] = (rank, label)
    return {bit: entry[1] for bit, entry in best.items()}, every

def registers(module):
    found = {}
    for name, cell in module['cells'].items():
        kind = cell['type']
        if kind in ('$dff', '$dffe'):
            if int(str(cell['parameters']['CLK_POLARITY']), 2) != 1:
                sys.exit('share.py: %s on a falling edge' % name)
            for index, bit in enumerate(cell['connections']['Q']):
                found[bit] = (name, index)
        elif not kind.startswith('$') or 'dff' in kind or 'latch' in kind or kind.startswith('$mem'):
            sys.exit('share.py: %s of type %s' % (name, kind))
    return found

def matches(patterns, labels):
    return any(pattern.search(label) for pattern in patterns for label in labels)

gold_names, gold_every = bit_names(gold)
gate_names, gate_every = bit_names(gate)
gold_registers = registers(gold)
gate_registers = registers(gate)
gold_by_name = {gold_names[bit]: bit for bit in gold_registers}

fresh = 2 + max(bit for module in (gold, gate) for net in module['netnames'].values()
                for bit in net['bits'] if isinstance(bit, int))
offset = fresh
fresh = 2 * fresh

def new_bit():
    global fresh
    fresh += 1
    return fresh - 1

# gate inputs join the gold inputs
move = {}
for name, port in gate['ports'].items():
    if port['direction'] == 'input':
        for bit, target in zip(port['bits'], gold['ports'][name]['bits']):
            move[bit] = target

# pairs by register name
shared = {}
cone = []
unpaired = []
for bit in gate_registers:
    label = gate_names.get(bit, '?')
    if matches(cone_patterns, gate_every.get(bit, [])):
        cone.append(label)
    elif label in gold_by_name:
        shared[bit] = gold_by_name[label]
        move[bit] = gold_by_name[label]
    else:
        unpaired.append(label)

def moved(bit):
    if not isinstance(bit, int):
        return bit
    return move.get(bit, bit + offset)

cells = dict(gold['cells'])

def add_cell(kind, pins, parameters):
    directions = {pin: ('output' if pin == 'Y' else 'input') for pin in pins}
    cells['$share_%d' % new_bit()] = {'hide_name': 1, 'type': kind, 'attributes': {},
                                      'parameters': parameters,
                                      'port_directions': directions, 'connections': pins}

def next_state(cell, index, current, fix):
    pins = cell['connections']
    data = fix(pins['D'][index])
    if cell['type'] == '$dff':
        return data
    enable = fix(pins['EN'][0])
    out = new_bit()
    if int(str(cell['parameters']['EN_POLARITY']), 2) == 1:
        choice = {'A': [current], 'B': [data], 'S': [enable], 'Y': [out]}
    else:
        choice = {'A': [data], 'B': [current], 'S': [enable], 'Y': [out]}
    add_cell('$mux', choice, {'WIDTH': 1})
    return out

# next state of every shared register in both copies
gold_next = []
gate_next = []
for bit, target in shared.items():
    gate_cell, index = gate_registers[bit]
    gold_cell, gold_index = gold_registers[target]
    gold_next.append(next_state(gold['cells'][gold_cell], gold_index, target, lambda b: b))
    gate_next.append(next_state(gate['cells'][gate_cell], index, target, moved))

# gate copy, registers of the cone only
for name, cell in gate['cells'].items():
    copy = dict(cell)
    copy['connections'] = {pin: [moved(bit) for bit in bits]
                           for pin, bits in cell['connections'].items()}
    if cell['type'] in ('$dff', '$dffe'):
        keep = [index for index, bit in enumerate(cell['connections']['Q']) if bit not in shared]
        if not keep:
            continue
        for pin in ('D', 'Q'):
            copy['connections'][pin] = [copy['connections'][pin][index] for index in keep]
        copy['parameters'] = dict(cell['parameters'], WIDTH=len(keep))
    cells['gate.' + name] = copy

# registers outside the keep list become free inputs
cut_bits = []
if keep_patterns:
    doomed = set()
    for bit in gold_registers:
        if not matches(keep_patterns, gold_every.get(bit, [])):
            doomed.add(bit)
    for bit in gate_registers:
        if bit not in shared and not matches(keep_patterns, gate_every.get(bit, [])):
            doomed.add(moved(bit))
    for name in list(cells):
        cell = cells[name]
        if cell['type'] not in ('$dff', '$dffe'):
            continue
        keep = [index for index, bit in enumerate(cell['connections']['Q']) if bit not in doomed]
        cut_bits.extend(bit for bit in cell['connections']['Q'] if bit in doomed)
        if len(keep) == len(cell['connections']['Q']):
            continue
        if not keep:
            del cells[name]
            continue
        cell = dict(cell)
        cell['connections'] = dict(cell['connections'])
        for pin in ('D', 'Q'):
            cell['connections'][pin] = [cell['connections'][pin][index] for index in keep]
        cell['parameters'] = dict(cell['parameters'], WIDTH=len(keep))
        cells[name] = cell

def differ(first, second):
    out = new_bit()
    add_cell('$ne', {'A': first, 'B': second, 'Y': [out]},
             {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': len(first),
              'B_WIDTH': len(second), 'Y_WIDTH': 1})
    return out

gold_out = []
gate_out = []
for name, port in gold['ports'].items():
    if port['direction'] == 'output':
        gold_out += port['bits']
        gate_out += [moved(bit) for bit in gate['ports'][name]['bits']]
ports = {name: port for name, port in gold['ports'].items() if port['direction'] == 'input'}
if cut_bits:
    ports['cut'] = {'direction': 'input', 'bits': cut_bits}
ports['output_differ'] = {'direction': 'output', 'bits': [differ(gold_out, gate_out)]}
ports['state_differ'] = {'direction': 'output',
                         'bits': [differ(gold_next, gate_next) if gold_next else '0']}

netnames = dict(gold['netnames'])
for name, net in gate['netnames'].items():
    netnames['gate.' + name] = dict(net, bits=[moved(bit) for bit in net['bits']])

module = {'attributes': {}, 'ports': ports, 'cells': cells, 'netnames': netnames}
json.dump({'modules': {'shared': module}}, open(sys.argv[4], 'w'))
open(sys.argv[5], 'w').write(''.join('%s\n' % label for label in sorted(cone + unpaired)))
print('share.py: %d register bits shared, %d apart (%d unpaired), %d cut'
      % (len(shared), len(cone) + len(unpaired), len(unpaired), len(cut_bits)))
EOF

# Both resets are held low for the first four cycles from an all-zero start,
# then every input is free, resets included. Output differences count from
# cycle 7, register differences from the start. The test inputs are held at
# their function values (scan_en and scan_in low) unless --free-scan is given,
# because scan_en opens every clock gate and the block is then shifting, not
# computing.
cat > "$work/harness.py" << 'EOF'
import json
import re
import sys

module = json.load(open(sys.argv[1]))['modules']['shared']
tests = sys.argv[3]
ports = [(name, len(port['bits'])) for name, port in module['ports'].items()
         if port['direction'] == 'input']
for needed in ('rst_n', 'presetn', 'scan_en', 'scan_in'):
    if not any(name == needed for name, _ in ports):
        sys.exit('harness.py: no %s port' % needed)

def local(name):
    return 'in_' + re.sub(r'\W', '_', name)

text = ['module harness (']
text.append(',\n'.join(['  input [%d:0] %s' % (width - 1, local(name)) for name, width in ports]
                       + ['  output bad_output', '  output bad_state']))
text.append(');')
text.append("  reg [2:0] start = 3'd0;")
text.append("  always @(posedge in_clk) if (start != 3'd7) start <= start + 3'd1;")
text.append('  wire output_differ;')
text.append('  wire state_differ;')
links = []
for name, width in ports:
    value = local(name)
    if name in ('rst_n', 'presetn'):
        value = "(start < 3'd4) ? 1'b0 : %s" % value
    if name in ('scan_en', 'scan_in') and tests == 'function':
        value = "%d'd0" % width
    links.append('    .\\%s (%s)' % (name, value))
links.append('    .output_differ (output_differ)')
links.append('    .state_differ (state_differ)')
text.append('  shared compare (\n' + ',\n'.join(links) + '\n  );')
text.append("  assign bad_output = output_differ & (start == 3'd7);")
text.append('  assign bad_state = state_differ;')
text.append('endmodule')
open(sys.argv[2], 'w').write('\n'.join(text) + '\n')
EOF

# A PDR trace of the reduced miter may lean on the free values of its cut
# registers. Its port values are replayed on the whole miter from the common
# start, and only a failure there is a real trace.
cat > "$work/replay.py" << 'EOF'
import re
import sys

def read_map(path):
    inputs = {}
    outputs = {}
    for line in open(path):
        kind, index, bit, name = line.split()
        if kind == 'input':
            inputs[int(index)] = (name, int(bit))
        elif kind == 'output':
            outputs[int(index)] = name
    return inputs, outputs

def read_aig(path):
    data = open(path, 'rb').read()
    end = data.index(b'\n')
    header = data[:end].split()
    if header[0] != b'aig':
        sys.exit('replay.py: %s is not a binary AIGER file' % path)
    _, inputs, latches, outputs, ands = map(int, header[1:6])
    position = end + 1
    nexts = []
    for _ in range(latches):
        end = data.index(b'\n', position)
        fields = data[position:end].split()
        if len(fields) > 1 and fields[1] != b'0':
            sys.exit('replay.py: latch with a nonzero start in %s' % path)
        nexts.append(int(fields[0]))
        position = end + 1
    results = []
    for _ in range(outputs):
        end = data.index(b'\n', position)
        results.append(int(data[position:end]))
        position = end + 1
    gates = []

    def number():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7f) << shift
            shift += 7
            if not byte & 0x80:
                return value

    for index in range(ands):
        left = 2 * (inputs + latches + index + 1)
        first = left - number()
        second = first - number()
        gates.append((left >> 1, first, second))
    return inputs, nexts, results, gates

trace_model, trace_map, trace_file, trace_log, model, model_map = sys.argv[1:7]
trace_inputs, _ = read_map(trace_map)
frame = re.search(r'asserted in frame (\d+)', open(trace_log).read())
if not frame:
    sys.exit('replay.py: no failing frame in %s' % trace_log)
frames = int(frame.group(1)) + 1
bits = open(trace_file).read().split()[0].rstrip('#')
start = len(bits) - frames * len(trace_inputs)
if start < 0:
    sys.exit('replay.py: %s is shorter than %d frames' % (trace_file, frames))
vectors = [bits[start + k * len(trace_inputs):start + (k + 1) * len(trace_inputs)]
           for k in range(frames)]

inputs, nexts, results, gates = read_aig(model)
model_inputs, model_outputs = read_map(model_map)
source = {value: index for index, value in trace_inputs.items()}
missing = [index for index in range(inputs) if model_inputs[index] not in source]
if missing:
    sys.exit('replay.py: %d inputs of %s are not in the trace' % (len(missing), model))

value = bytearray(inputs + len(nexts) + len(gates) + 1)
state = [0] * len(nexts)
failed = None
for frame, vector in enumerate(vectors):
    for index in range(inputs):
        value[index + 1] = vector[source[model_inputs[index]]] == '1'
    value[inputs + 1:inputs + 1 + len(nexts)] = bytes(state)
    for variable, first, second in gates:
        value[variable] = (value[first >> 1] ^ (first & 1)) & (value[second >> 1] ^ (second & 1))
    asserted = [model_outputs[index] for index, literal in enumerate(results)
                if value[literal >> 1] ^ (literal & 1)]
    if asserted:
        failed = (frame, asserted)
        break
    state = [value[literal >> 1] ^ (literal & 1) for literal in nexts]

if failed:
    print('replay.py: %s asserted in frame %d of the whole miter' % (' '.join(failed[1]), failed[0]))
else:
    print('replay.py: no output asserted in the %d frames of the trace' % frames)
EOF

# ---------------------------------------------------------------------------
# Flat netlist of one RTL copy
# ---------------------------------------------------------------------------

# The SRAM macros and the configuration outputs of the crossing are cut. Their
# inputs become outputs that the miter compares, and their outputs become
# inputs that both copies share, so nothing from the pclk domain reaches the
# core. core_status stays whole, because its net is the sequencer's own
# running, waiting and count registers, and cutting it would let the core read
# those registers as free inputs.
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
        expose -cut w:cfg_valid w:cfg_shadow
        rename tvu $name
        opt_clean
        write_rtlil $folder/$name.il" > /dev/null || return 1
}

# ---------------------------------------------------------------------------
# Miter and proof
# ---------------------------------------------------------------------------

shared_miter() {
    local folder=$1 cone=$2 kind=$3
    python3 "$work/share.py" "$work/original/gold.json" "$folder/gate.json" "$cone" \
        "$folder/$kind.json" "$folder/apart.txt" "$kind" > "$folder/$kind.log" || return 1
    python3 "$work/harness.py" "$folder/$kind.json" "$folder/$kind.v" "$tests" || return 1
    yosys -q -l "$folder/$kind.yosys.log" -p "
        read_json $folder/$kind.json
        read_verilog $folder/$kind.v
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
        write_aiger -zinit -map $folder/$kind.map $folder/$kind.aig" > /dev/null 2> "$folder/$kind.err"
}

# Output number of bad_output in the AIGER file, empty if it is constant
output_index() {
    awk '$1 == "output" && $4 == "bad_output" { print $2 }' "$1"
}

failing_output() {
    sed -n 's/.*Output \([0-9]*\) of miter .* was asserted in frame.*/\1/p' "$1" | head -1
}

prove() {
    local patch=$1 name folder cone model verdict reason started output failing
    name=$(basename "$patch" .patch)
    folder="$work/$name"
    started=$SECONDS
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
    yosys -q -p "read_rtlil $folder/gate.il; write_json $folder/gate.json" > /dev/null || return 1

    cone="$cases/$name.cone"
    [ -f "$cone" ] || cone=/dev/null
    if ! shared_miter "$folder" "$cone" whole; then
        echo "prove_mutants: $name FAILED (no miter, see $folder)"
        return 1
    fi
    sed "s/^/  $name: /" "$folder/whole.log"

    # Bounded search on the whole miter, so a trace here is a real one
    (cd "$folder" && timeout 300 yosys-abc -c "read_aiger whole.aig; print_stats;
        bmc3 -F 24 -T 60; print_status" > bmc.log 2>&1) || true

    # PDR after signal correspondence, on the reduced miter if the cone file
    # has a keep section
    if grep -q "^keep:" "$cone"; then
        if ! shared_miter "$folder" "$cone" reduced; then
            echo "prove_mutants: $name FAILED (no reduced miter, see $folder)"
            return 1
        fi
        sed "s/^/  $name: /" "$folder/reduced.log"
        model=reduced
    else
        model=whole
    fi
    if ! grep -q "was asserted in frame" "$folder/bmc.log"; then
        (cd "$folder" && timeout $((seconds + 900)) yosys-abc -c "read_aiger $model.aig; print_stats;
            &get; &scorr; &put; print_stats; pdr -T $seconds; print_status;
            write_cex pdr.cex" > pdr.log 2>&1) || true
    fi
    if [ "$model" = reduced ] && grep -q "was asserted in frame" "$folder/pdr.log" 2> /dev/null; then
        python3 "$work/replay.py" "$folder/reduced.aig" "$folder/reduced.map" "$folder/pdr.cex" \
            "$folder/pdr.log" "$folder/whole.aig" "$folder/whole.map" > "$folder/replay.log" 2>&1 || true
    fi

    output=$(output_index "$folder/whole.map")
    failing=$(failing_output "$folder/bmc.log")
    verdict=UNDECIDED
    reason=""
    if [ -n "$failing" ]; then
        if [ "$failing" = "$output" ]; then
            verdict=FAILED
            reason=" (outputs differ)"
        else
            reason=" (a register outside the cone differs)"
        fi
    elif [ -f "$folder/pdr.log" ]; then
        failing=$(failing_output "$folder/pdr.log")
        if grep -q "^Status = 1 " "$folder/pdr.log"; then
            verdict=proved
        elif grep -q "bad_output asserted" "$folder/replay.log" 2> /dev/null; then
            verdict=FAILED
            reason=" (outputs differ, trace replayed on the whole miter)"
        elif grep -q "bad_state asserted" "$folder/replay.log" 2> /dev/null; then
            reason=" (a register outside the cone differs, trace replayed on the whole miter)"
        elif grep -q "no output asserted" "$folder/replay.log" 2> /dev/null; then
            reason=" (trace on the reduced miter only, none on the whole one)"
        elif [ -n "$failing" ] && [ "$model" = whole ] && [ "$failing" = "$output" ]; then
            verdict=FAILED
            reason=" (outputs differ)"
        elif [ -n "$failing" ] && [ "$model" = whole ]; then
            reason=" (a register outside the cone differs)"
        elif [ -n "$failing" ]; then
            reason=" (trace on the reduced miter only)"
        fi
    fi
    cat "$folder/bmc.log" "$folder/pdr.log" "$folder/replay.log" 2> /dev/null |
        grep -E "i/o =|asserted in frame|No output asserted|Reached timeout|Property proved|^Status =|^replay.py" |
        sed "s/\x1b\[[0-9;]*m//g; s/^/  $name: /" || true
    echo "  $name: $((SECONDS - started)) s"
    echo "prove_mutants: $name $verdict$reason"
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
if [ ${#names[@]} -ne 0 ]; then
    chosen=""
    for name in "${names[@]}"; do
        match=$(echo "$patches" | grep "/$name.patch$" || true)
        [ -n "$match" ] || { echo "prove_mutants: no patch $name in $cases" >&2; exit 1; }
        chosen="$chosen$match"$'\n'
    done
    patches=${chosen%$'\n'}
fi

echo "prove_mutants: $mode, $(echo "$patches" | wc -l) patches, PDR limit $seconds s, test inputs $tests, work in $work"
mkdir -p "$work/original"
cp -r "$root/rtl" "$work/original/rtl"
flatten_copy "$work/original" gold
yosys -q -p "read_rtlil $work/original/gold.il; write_json $work/original/gold.json" > /dev/null

failed=0
for patch in $patches; do
    prove "$patch" || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "prove_mutants: $failed of $(echo "$patches" | wc -l) not proved"
    exit 1
fi
echo "prove_mutants: all proved"
