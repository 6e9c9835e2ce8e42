#!/usr/bin/env python3
# ===========================================================================
# check_recip_table.py : reciprocal seed table of the RTL against the model
# ===========================================================================
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', 'model'))
import tvu_model

path = sys.argv[1] if len(sys.argv) > 1 else 'rtl/tvu_recip.v'
text = open(path).read()
entries = [(index, seed, square) for seed, square, index in
           re.findall(r"\{14'd(\d+), 28'd(\d+)\},?  // (\d+)", text)]

# every index once, seed and exact square
failed = 0
if sorted(int(index) for index, _, _ in entries) != list(range(256)):
    print('FAIL table indices: %d entries' % len(entries))
    failed += 1
for index, seed, square in entries:
    expected = tvu_model.recip_seed(int(index))
    if int(seed) != expected or int(square) != expected * expected:
        print('FAIL entry %s: %s %s, expected %d %d' % (index, seed, square, expected, expected * expected))
        failed += 1

passed = 0 if failed else 1
print('recip table: %d passed, %d failed' % (passed, failed))
sys.exit(1 if failed else 0)
