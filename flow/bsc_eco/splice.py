import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

out = os.environ["ECO_OUT"]
nets = wires.read_nets(f"{out}/1_patch_nets.tsv")

patched = odb.dbDatabase.create()
odb.read_db(patched, f"{out}/1_patch.odb")
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{out}/2_route.odb")
block = patched.getChip().getBlock()
tech = patched.getTech()
routed_block = routed.getChip().getBlock()
routed_tech = routed.getTech()

# the touched nets' wires, from the scratch session into the patched database
failures = []
for name in nets:
    net = block.findNet(name)
    source = routed_block.findNet(name)
    if net is None or source is None:
        failures.append(f"{name}: missing")
        continue
    if net.getWire() is not None:
        failures.append(f"{name}: has a wire before the splice")
        continue
    if source.getWire() is None:
        failures.append(f"{name}: not routed")
        continue
    wires.copy_wire(source.getWire(), routed_tech, net, tech)
    # the scratch session's guides replace the taped-out ones
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    for guide in source.getGuides():
        copy = odb.dbGuide_create(net, tech.findLayer(guide.getLayer().getName()), tech.findLayer(guide.getViaLayer().getName()),
                                  guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
    if wires.shapes(net.getWire(), tech) != wires.shapes(source.getWire(), routed_tech):
        failures.append(f"{name}: shapes differ after the copy")

# the scratch session may add no wire of its own
for net in routed_block.getNets():
    if net.getName() not in nets and net.getWire() is not None:
        failures.append(f"{net.getName()}: routed in the scratch session but not touched")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"splice: {len(nets)} nets copied from the scratch session")
odb.write_db(patched, f"{out}/3_splice.odb")
