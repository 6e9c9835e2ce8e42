#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : fan-in cones of changed registers, as a patch
# ===========================================================================

import gzip
import hashlib
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
ROUNDS = 16
WIDTH = 4096


def fail(message):
    print(f"eco_cones: {message}")
    sys.exit(1)


def register_key(name):
    # Yosys appends the flip-flop kind after a dollar sign, and the kind can
    # change with the logic around a register (prdata_q: SDFF_PN0 to SDFF_PP0).
    if name.startswith("$"):
        return name
    return name.split("$")[0]


# Output functions of the cells, from Liberty, as Python expressions on
# integers that carry one pattern a bit
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[^A-Za-z0-9_!*+() ]", text):
                        fail(f"function of {cell}/{pin} not read: {text}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))["modules"]
        if "tvu" not in design:
            fail(f"no module tvu in {path}")
        top = design["tvu"]
        self.cells = top["cells"]
        self.ports = top["ports"]
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                fail(f"cell {name} of {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "output":
                        if isinstance(bit, int):
                            if bit in self.driver:
                                fail(f"bit {bit} has two drivers")
                            self.driver[bit] = (name, pin)
                    elif isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((name, pin))
            if SEQUENTIAL.match(cell["type"]):
                key = register_key(name)
                if key in self.registers:
                    fail(f"two registers share the name {key}")
                self.registers[key] = name
        for port, entry in self.ports.items():
            if entry["direction"] != "input":
                continue
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.driver[bit] = ("PORT", f"{port}[{index}]" if len(entry["bits"]) > 1 else port)
        self.memo = {}
        self.values = {}

    def is_sequential(self, name):
        return SEQUENTIAL.match(self.cells[name]["type"]) is not None

    def inputs(self, name):
        cell = self.cells[name]
        return sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input")

    # Value of a bit for the patterns of a round: base registers' outputs and
    # input ports take the same random patterns in both netlists.
    def value(self, bit, round_seed, functions, width):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                fail(f"constant {bit}")
            return (1 << width) - 1 if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        source = self.driver.get(bit)
        if source is None:
            fail(f"bit {bit} has no driver")
        if source[0] == "PORT":
            result = pattern(f"port {source[1]}", round_seed, width)
        elif self.is_sequential(source[0]):
            result = pattern(f"register {register_key(source[0])} {source[1]}", round_seed, width)
        else:
            name, pin = source
            kind = self.cells[name]["type"]
            if (kind, pin) not in functions:
                fail(f"no function for {kind}/{pin}")
            inputs = {input_pin: self.value(input_bit, round_seed, functions, width)
                      for input_pin, input_bit in self.inputs(name)}
            result = eval(functions[(kind, pin)], {}, inputs) & ((1 << width) - 1)
        self.values[bit] = result
        return result

    # The input of an inverter that drives a bit, through buffers
    def inverted(self, bit):
        while isinstance(bit, int):
            source = self.driver.get(bit)
            if source is None or source[0] == "PORT" or self.is_sequential(source[0]):
                return None
            function = re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", self.cells[source[0]]["type"])
            if function == "BUF":
                bit = self.inputs(source[0])[0][1]
            elif function == "INV":
                return self.inputs(source[0])[0][1]
            else:
                return None
        return None

    # Structure of the logic that drives a bit, down to registers, ports and
    # constants, as a digest. Buffers, inverter pairs and drive strengths are
    # left out, since synthesis and the resizer choose them anew.
    def signature(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        if bit in self.memo:
            return self.memo[bit]
        source = self.driver.get(bit)
        if source is None:
            value = "undriven"
        elif source[0] == "PORT":
            value = "port " + source[1]
        else:
            name, pin = source
            kind = self.cells[name]["type"]
            function = re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", kind)
            inputs = self.inputs(name)
            if self.is_sequential(name):
                value = f"register {register_key(name)} {pin}"
            elif function == "BUF":
                value = self.signature(inputs[0][1])
            elif function == "INV" and self.inverted(inputs[0][1]) is not None:
                value = self.signature(self.inverted(inputs[0][1]))
            else:
                text = function + " " + pin + " " + " ".join(
                    f"{input_pin}={self.signature(input_bit)}" for input_pin, input_bit in inputs)
                value = hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = value
        return value

    # Combinational cells that drive a bit, down to registers, ports and
    # constants.
    def cone(self, bit, cells):
        stack = [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int):
                continue
            source = self.driver.get(bit)
            if source is None or source[0] == "PORT":
                continue
            name = source[0]
            if self.is_sequential(name) or name in cells:
                continue
            cells.add(name)
            stack.extend(input_bit for _, input_bit in self.inputs(name))


def pattern(label, round_seed, width):
    return random.Random(f"{round_seed} {label}").getrandbits(width)


def main():
    if len(sys.argv) < 5:
        fail("usage: eco_cones.py BASE.json NEW.json PATCH LIBERTY...")
    libraries = sys.argv[4:]
    base = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])

    # -----------------------------------------------------------------------
    # Registers, macros and outputs compared
    # -----------------------------------------------------------------------

    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        fail(f"{len(removed)} registers of the base are gone: {' '.join(removed[:10])}")

    # Inputs whose logic differs in structure are simulated in both netlists
    # on the same random patterns, so that only a change of function counts.
    # A fresh synthesis maps unchanged logic differently (ABC), and most of
    # the structural differences are of that kind.
    added = []
    candidates = []
    for key, name in sorted(new.registers.items()):
        cell = new.cells[name]
        if key not in base.registers:
            if cell["type"].startswith(("ICG", "fakeram")):
                fail(f"new {cell['type']} {name}: only new flip-flops can be placed by the patch")
            added.append(key)
            continue
        old = base.cells[base.registers[key]]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input":
                continue
            if pin not in old["connections"]:
                fail(f"{name} has pin {pin} that the base's {key} lacks")
            if new.signature(bits[0]) == base.signature(old["connections"][pin][0]):
                continue
            if pin == "CLK":
                fail(f"{name} has another clock than in the base")
            candidates.append((("register", key, pin), bits[0], old["connections"][pin][0]))

    for port, entry in sorted(new.ports.items()):
        if entry["direction"] != "output":
            continue
        old_bits = base.ports[port]["bits"]
        for index, bit in enumerate(entry["bits"]):
            if new.signature(bit) != base.signature(old_bits[index]):
                candidates.append((("output", port, index), bit, old_bits[index]))

    functions = read_functions(libraries)
    differing = set()
    for round_seed in range(ROUNDS):
        base.values = {}
        new.values = {}
        for label, new_bit, base_bit in candidates:
            if label in differing:
                continue
            if (new.value(new_bit, round_seed, functions, WIDTH)
                    != base.value(base_bit, round_seed, functions, WIDTH)):
                differing.add(label)
    print(f"eco_cones: {len(candidates)} inputs differ in structure, {len(differing)} in function "
          f"on {ROUNDS * WIDTH} random patterns")

    changed = []
    for label, _, _ in candidates:
        if label not in differing:
            continue
        kind, key, pin = label
        if kind == "output":
            fail(f"output {key}[{pin}] changed: only register inputs can be patched")
        if new.cells[new.registers[key]]["type"].startswith(("ICG", "fakeram")):
            fail(f"{key} pin {pin} changed: only flip-flop data inputs can be patched")
        changed.append((key, pin))

    # -----------------------------------------------------------------------
    # Cones of the new and changed inputs
    # -----------------------------------------------------------------------

    cells = set()
    for key, pin in changed:
        new.cone(new.cells[new.registers[key]]["connections"][pin][0], cells)
    for key in added:
        name = new.registers[key]
        for pin, bits in new.cells[name]["connections"].items():
            if pin != "CLK" and new.cells[name]["port_directions"][pin] == "input":
                new.cone(bits[0], cells)

    # Every net that a copied cell or a new register touches is either made
    # anew or found in the routed database: a base register's output or an
    # input port.
    lines = []
    nets = {}
    leaves = {}

    def net_of(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                fail(f"constant {bit} in a cone")
            name = f"eco_constant_{bit}"
            leaves[name] = f"constant {name} {bit}"
            return name
        source = new.driver.get(bit)
        if source is None:
            fail(f"bit {bit} has no driver")
        if source[0] == "PORT":
            name = f"eco_port_{bit}"
            leaves[name] = f"port {name} {source[1]}"
            return name
        driver_name, pin = source
        if new.is_sequential(driver_name) and register_key(driver_name) not in added:
            name = f"eco_leaf_{bit}"
            leaves[name] = f"leaf {name} {register_key(driver_name)} {pin}"
            return name
        name = f"eco_net_{bit}"
        nets[name] = bit
        return name

    for key in added:
        name = new.registers[key]
        cell = new.cells[name]
        clock = new.driver.get(cell["connections"]["CLK"][0])
        if clock is None or clock[0] != "PORT":
            fail(f"new register {name} is not clocked from a port")
        lines.append(f"register {name} {cell['type']} {clock[1]}")
        for pin, bits in sorted(cell["connections"].items()):
            if pin != "CLK":
                lines.append(f"pin {name} {pin} {net_of(bits[0])}")

    for index, name in enumerate(sorted(cells)):
        cell = new.cells[name]
        label = f"eco_cell_{index}"
        lines.append(f"cell {label} {cell['type']}")
        for pin, bits in sorted(cell["connections"].items()):
            lines.append(f"pin {label} {pin} {net_of(bits[0])}")

    for key, pin in changed:
        lines.append(f"root {key} {pin} {net_of(new.cells[new.registers[key]]['connections'][pin][0])}")

    with open(sys.argv[3], "w") as patch:
        patch.write("# Generated by flow/eco_cones.py from the base and the patched netlist\n")
        for line in sorted(leaves.values()):
            patch.write(line + "\n")
        for line in lines:
            patch.write(line + "\n")

    print(f"eco_cones: {len(base.registers)} registers in the base, {len(new.registers)} in the patched netlist")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed register inputs, "
          f"{len(cells)} cone cells, {len(leaves)} nets from the routed design")
    by_unit = {}
    for key in added:
        by_unit.setdefault("new " + re.sub(r"\[\d+\]$", "", key), []).append(key)
    for key, pin in changed:
        by_unit.setdefault("changed " + re.sub(r"\[\d+\]$", "", key), []).append(key)
    for unit, keys in sorted(by_unit.items()):
        print(f"eco_cones: {unit} {len(keys)}")


main()
