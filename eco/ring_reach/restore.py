# Ring reach ECO: the held nets of the route get their own wires back
import os
import sys

import odb

rr_dir = os.environ["RR_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(rr_dir, "10_2_held.odb"))
block = db.getChip().getBlock()

restored = 0
with open(os.path.join(rr_dir, "10_2_held.txt")) as table:
    for line in table:
        name, wire_id, swire_id = line.split()
        net = block.findNet(name)
        wire = odb.dbWire_getWire(block, int(wire_id))
        swire = odb.dbSWire_getSWire(block, int(swire_id))
        if net is None or wire is None or swire is None or swire.getNet().getName() != name:
            sys.exit(f"restore.py: held net {name} does not match its wire {wire_id} or shapes {swire_id}")
        if wire.getNet() is not None:
            sys.exit(f"restore.py: wire {wire_id} of {name} is still on net {wire.getNet().getName()}")
        odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wire.attach(net)
        restored += 1

# Every signal net that had a wire before has one again, and no net is left special but the supplies
special = [net.getName() for net in block.getNets() if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
if special:
    sys.exit(f"restore.py: {len(special)} signal nets still special: {special[:5]}")
with open(os.path.join(rr_dir, "eco_nets.txt")) as names:
    routed = names.read().split()
released = []
if os.path.exists(os.path.join(rr_dir, "route_extra_nets.txt")):
    with open(os.path.join(rr_dir, "route_extra_nets.txt")) as names:
        released = names.read().split()
unrouted = [name for name in routed + released if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"restore.py: {len(unrouted)} routed nets without wires: {unrouted[:10]}")
print(f"{restored} held nets given their wires back; each of the {len(routed)} ECO nets and {len(released)} released nets has a wire")

# The area of the new wiring, with a margin of 1 um, for the router's check
edges = []
for name in routed + released:
    paths = odb.dbWirePathItr()
    paths.begin(block.findNet(name).getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            edges.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
margin = block.getDbUnitsPerMicron()
window = (min(edge[0] for edge in edges) - margin, min(edge[1] for edge in edges) - margin,
          max(edge[2] for edge in edges) + margin, max(edge[3] for edge in edges) + margin)
with open(os.path.join(rr_dir, "route_window.txt"), "w") as text:
    text.write(" ".join(str(value) for value in window) + "\n")
print("window of the new wiring (dbu): " + " ".join(str(value) for value in window))
odb.write_db(db, os.path.join(rr_dir, "10_2_ring_reach.odb"))
