#!/usr/bin/env python3
# ===========================================================================
# eco_netlist.py : patched netlist with the base's unchanged modules
# ===========================================================================

# ABC maps a module differently when other modules of the same run change,
# so a fresh synthesis of the patched RTL restructures units whose source
# is untouched (the solver and the reciprocal). Those modules are taken
# from the base's netlist, which the routed layout holds, and every module
# whose source the patches change comes from the fresh synthesis.

import filecmp
import os
import re
import sys


def modules(path):
    text = open(path).read()
    found = {}
    order = []
    for match in re.finditer(r"^module (.+?) ?\(.*?^endmodule\n", text, re.S | re.M):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if not found:
        sys.exit(f"eco_netlist: no module in {path}")
    return text, found, order


def source_name(module):
    # \$paramod$HASH\tvu_bank or \$paramod\tvu_apb\LANES=... or tvu_out
    match = re.search(r"(tvu[a-z0-9_]*)", module)
    if not match:
        sys.exit(f"eco_netlist: no source module in the name {module}")
    return match.group(1)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco_netlist.py BASE.v FRESH.v OUT.v BASE_RTL PATCHED_RTL")
    base_path, fresh_path, out_path, base_rtl, patched_rtl = sys.argv[1:]
    _, base, _ = modules(base_path)
    fresh_text, fresh, order = modules(fresh_path)

    kept = []
    taken = []
    for name in order:
        source = source_name(name)
        base_file = os.path.join(base_rtl, source + ".v")
        patched_file = os.path.join(patched_rtl, source + ".v")
        if not os.path.exists(base_file) or not os.path.exists(patched_file):
            sys.exit(f"eco_netlist: no source {source}.v for module {name}")
        if filecmp.cmp(base_file, patched_file, shallow=False) and name in base:
            fresh_text = fresh_text.replace(fresh[name], base[name], 1)
            kept.append(name)
        else:
            taken.append(name)

    with open(out_path, "w") as out:
        out.write(fresh_text)
    print(f"eco_netlist: {len(kept)} modules from the base, {len(taken)} from the patched synthesis")
    for name in taken:
        print(f"eco_netlist: patched {name}")


main()
