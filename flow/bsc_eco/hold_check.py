import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
# moves one point of a held net's wire in memory, to see the check fail
parser.add_argument("--break-net")
args = parser.parse_args()

nets = wires.read_nets(args.nets)
frozen = odb.dbDatabase.create()
odb.read_db(frozen, args.frozen)
patched = odb.dbDatabase.create()
odb.read_db(patched, args.patched)
frozen_block = frozen.getChip().getBlock()
patched_block = patched.getChip().getBlock()
frozen_tech = frozen.getTech()
patched_tech = patched.getTech()

if args.break_net:
    net = patched_block.findNet(args.break_net)
    if net is None or net.getWire() is None or args.break_net in nets:
        sys.exit(f"no held wire {args.break_net}")
    old = net.getWire()
    rects = wires.patches(old, patched_tech)
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(old)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(("point", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append(("point", *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            steps.append(("rect", rects.pop(0)))
        else:
            sys.exit(f"{args.break_net}: opcode {opcode} not handled")
    odb.dbWire_destroy(old)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    moved = False
    for step in steps:
        if step[0] == "path":
            encoder.newPath(step[1], step[2])
        elif step[0] == "point":
            point = list(step[1:3])
            if not moved:
                # one M2 track up
                point[1] += 36
                moved = True
            encoder.addPoint(*point, *step[3:])
        elif step[0] == "via":
            encoder.addTechVia(step[1])
        else:
            layer, x1, y1, x2, y2 = step[1]
            encoder.addRect(x1 - point[0], y1 - point[1], x2 - point[0], y2 - point[1])
    encoder.end()
    print(f"break: one point of {args.break_net} moved by 36 nm")

failures = []

# cells: none added, removed, moved or resized
def cell_table(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus()) for inst in block.getInsts()}

frozen_cells = cell_table(frozen_block)
patched_cells = cell_table(patched_block)
if frozen_cells != patched_cells:
    for name in sorted(set(frozen_cells) | set(patched_cells)):
        if frozen_cells.get(name) != patched_cells.get(name):
            failures.append(f"cell {name}: {frozen_cells.get(name)} against {patched_cells.get(name)}")

# held nets: the same wire codes, special wiring and pins
held = 0
compared_codes = 0
for net in frozen_block.getNets():
    name = net.getName()
    if name in nets:
        continue
    other = patched_block.findNet(name)
    if other is None:
        failures.append(f"net {name}: missing in the patched database")
        continue
    held += 1
    codes = wires.raw_codes(net.getWire())
    compared_codes += len(codes)
    if codes != wires.raw_codes(other.getWire()):
        failures.append(f"net {name}: wire differs")
    if wires.special_boxes(net) != wires.special_boxes(other):
        failures.append(f"net {name}: special wiring differs")
    pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    other_pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in other.getITerms())
    if pins != other_pins or [term.getName() for term in net.getBTerms()] != [term.getName() for term in other.getBTerms()]:
        failures.append(f"net {name}: pins differ")
    if net.isSpecial() != other.isSpecial() or net.getSigType() != other.getSigType():
        failures.append(f"net {name}: kind differs")

for net in patched_block.getNets():
    if frozen_block.findNet(net.getName()) is None and net.getName() not in nets:
        failures.append(f"net {net.getName()}: new but not in the patch")

# the patch's own nets: every one routed; shapes that went and came, by layer
removed = collections.Counter()
added = collections.Counter()
rerouted = 0
for name, change in nets.items():
    before = patched_block.findNet(name)
    if before is None or before.getWire() is None:
        failures.append(f"net {name}: not routed")
        continue
    old_net = frozen_block.findNet(name)
    old = wires.shapes(old_net.getWire(), frozen_tech) if old_net is not None else []
    new = wires.shapes(before.getWire(), patched_tech)
    if old != new:
        rerouted += 1
    for shape in set(old) - set(new):
        for layer in wires.shape_layers([shape], frozen_tech):
            removed[layer] += 1
    for shape in set(new) - set(old):
        for layer in wires.shape_layers([shape], patched_tech):
            added[layer] += 1

layer_order = {layer.getName(): layer.getNumber() for layer in frozen_tech.getLayers()}
changed = sorted(set(removed) | set(added), key=lambda layer: layer_order[layer])
with open(args.report, "w") as handle:
    handle.write(f"held nets compared: {held}, wire codes {compared_codes}\n")
    handle.write(f"cells compared: {len(frozen_cells)}\n")
    handle.write(f"nets rerouted: {rerouted} ({sum(1 for c in nets.values() if c == 'new')} new, "
                 f"{sum(1 for c in nets.values() if c == 'gains')} gain pins, "
                 f"{sum(1 for c in nets.values() if c == 'loses')} lose pins)\n")
    handle.write("layer  shapes removed  shapes added\n")
    for layer in changed:
        handle.write(f"{layer:5s}  {removed[layer]:14d}  {added[layer]:12d}\n")
    handle.write(f"changed layers: {' '.join(changed)}\n")
    for failure in failures:
        handle.write(f"FAIL  {failure}\n")
    handle.write(f"{'FAIL' if failures else 'pass'}  {len(failures)} differences outside the patch's nets\n")
print(open(args.report).read(), end="")
sys.exit(1 if failures else 0)
