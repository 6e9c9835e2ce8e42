# ===========================================================================
# lane_lengths.py : routed length of each lane's gather and broadcast wires
# ===========================================================================

# Run as: openroad -python scripts/lane_lengths.py ROUTED_DB OUTPUT
# A gather length is the routed length of the nets from a lane's term
# register output to the registers it feeds, through repeaters. A broadcast
# length runs from the lane's point register back to its source register.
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


def fanout_length(iterm):
    # Routed length of the net driven by iterm and of every net behind the
    # buffers and inverters that it feeds.
    length = 0.0
    pending = [iterm.getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getWire() is None:
            return -1.0
        length += net.getWire().getLength() / units
        for sink in net.getITerms():
            inst = sink.getInst()
            if sink.isInputSignal() and re.match(r'(BUF|INV|HB)', inst.getMaster().getName()):
                pending += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
    return length


# Gather: from the lane's term register outputs. Broadcast: into the lane's
# point registers.
gather = {lane: [] for lane in range(LANES)}
broadcast = {lane: [] for lane in range(LANES)}
for inst in block.getInsts():
    name = inst.getName().replace('\\', '')
    match = re.match(r'lanes\[(\d+)\]\.unit/accumulator\[', name)
    if match:
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
        gather[int(match.group(1))].append(outputs[0])
    match = re.match(r'lanes\[(\d+)\]\.unit/point_[xyz]\[', name)
    if match:
        broadcast[int(match.group(1))].append(inst.findITerm('D'))

with open(sys.argv[2], 'w') as handle:
    for lane in range(LANES):
        gather_lengths = [fanout_length(iterm) for iterm in gather[lane]]
        broadcast_lengths = [path_length(iterm) for iterm in broadcast[lane]]
        handle.write('%d %d %.1f %d %.1f\n' % (lane, len(gather_lengths), max(gather_lengths + [-1.0]),
                                              len(broadcast_lengths), max(broadcast_lengths + [-1.0])))
print(open(sys.argv[2]).read())
