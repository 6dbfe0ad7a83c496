# Ring reach ECO: the held nets of the route get their own wires back
import os
import sys

import odb

rr_dir = os.environ["RR_DIR"]
step = os.environ.get("ECO_STEP", "10")
eco_name = os.environ.get("ECO_NAME", "ring_reach")
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(rr_dir, f"{step}_2_held.odb"))
block = db.getChip().getBlock()

restored = 0
with open(os.path.join(rr_dir, f"{step}_2_held.txt")) as table:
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

# The area of the new wiring, for the router's check: 10 um tiles that a
# shape comes within 1 um of, joined along each row of tiles. A check of the
# whole die took 47 GB and was stopped.
margin = block.getDbUnitsPerMicron()
tile = 10 * margin
marked = set()
for name in routed + released:
    paths = odb.dbWirePathItr()
    paths.begin(block.findNet(name).getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            for column in range((shape.xMin() - margin) // tile, (shape.xMax() + margin) // tile + 1):
                for row in range((shape.yMin() - margin) // tile, (shape.yMax() + margin) // tile + 1):
                    marked.add((row, column))
windows = []
for row, column in sorted(marked):
    if windows and windows[-1][0] == row and windows[-1][2] == column - 1:
        windows[-1][2] = column
    else:
        windows.append([row, column, column])
with open(os.path.join(rr_dir, "route_windows.txt"), "w") as text:
    for row, first, last in windows:
        text.write(f"{first * tile} {row * tile} {(last + 1) * tile} {(row + 1) * tile}\n")
print(f"new wiring in {len(marked)} tiles of 10 um, checked as {len(windows)} windows")
odb.write_db(db, os.path.join(rr_dir, f"{step}_2_{eco_name}.odb"))
