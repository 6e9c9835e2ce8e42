# ===========================================================================
# lane_lengths.py : routed length of each lane's gather and broadcast wires
# ===========================================================================

# Run as: openroad -python scripts/lane_lengths.py ROUTED_DB OUTPUT
# The length of a path is the routed length of every net from the sink pin
# back to its source register, through buffers and inverters.
import re
import sys

import odb
from openroad import Design, Tech

LANES = 6

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def path_length(iterm):
    length = 0.0
    while True:
        net = iterm.getNet()
        wire = net.getWire() if net else None
        if wire is None:
            return -1.0
        length += wire.getLength() / units
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return length
        inst = drivers[0].getInst()
        if not re.match(r'(BUF|INV|HB)', inst.getMaster().getName()):
            return length
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        iterm = inputs[0]


# sink registers of each lane
gather = {lane: [] for lane in range(LANES)}
broadcast = {lane: [] for lane in range(LANES)}
for inst in block.getInsts():
    name = inst.getName().replace('\\', '')
    match = re.match(r'tree/term_q\[(\d+)\]', name)
    if match:
        gather[int(match.group(1)) // 37].append(inst.findITerm('D'))
    match = re.match(r'lanes\[(\d+)\]\.unit/point_[xyz]\[', name)
    if match:
        broadcast[int(match.group(1))].append(inst.findITerm('D'))

with open(sys.argv[2], 'w') as handle:
    for lane in range(LANES):
        gather_lengths = [path_length(iterm) for iterm in gather[lane]]
        broadcast_lengths = [path_length(iterm) for iterm in broadcast[lane]]
        handle.write('%d %d %.1f %d %.1f\n' % (lane, len(gather_lengths), max(gather_lengths + [-1.0]),
                                              len(broadcast_lengths), max(broadcast_lengths + [-1.0])))
print(open(sys.argv[2]).read())
