# Ring reach ECO, second part: the detailed route of the changed nets alone.
#
# On the routed database the router also rips up nets that the ECO did not
# touch, anywhere on the die, and stops on their pins (DRT-1231). So every
# other routed net is held: its wire is detached and its shapes stand in as
# special wiring, which the router must avoid and cannot move. After the
# route each held net gets its own wire back, unchanged. The router does not
# check corner spacing against such wiring, so route.sh checks afterwards
# and releases the held nets that a violation names.
import os
import sys

import odb
from openroad import Design, Tech

rr_dir = os.environ["RR_DIR"]
report_dir = os.path.join(rr_dir, "reports")
step = os.environ.get("ECO_STEP", "10")
eco_name = os.environ.get("ECO_NAME", "ring_reach")


def read_list(path):
    with open(path) as names:
        return sorted(set(names.read().split()))


tech = Tech()
design = Design(tech)
design.readDb(os.environ.get("RR_ROUTE_START", os.path.join(rr_dir, f"{step}_1_{eco_name}.odb")))
block = design.getBlock()

# Nets to route: the ECO's, and any net that an attempt before left in a
# violation with them. Such a net keeps its wires, so that the router only
# mends it where it must.
route_nets = set(read_list(os.path.join(rr_dir, "eco_nets.txt")))
extra = read_list(os.environ["RR_EXTRA_NETS"]) if os.path.exists(os.environ.get("RR_EXTRA_NETS", "")) else []
for name in sorted(route_nets | set(extra)):
    if block.findNet(name) is None:
        sys.exit(f"route.py: net {name} to route is not in the database")
route_nets |= set(extra)
print(f"{len(extra)} nets released with their wires: {' '.join(extra)}")

# Guides of the nets to route alone
kept = 0
keep = False
with open(os.path.join(rr_dir, f"{step}_1_{eco_name}.guide")) as source, \
        open(os.path.join(rr_dir, f"{step}_2_route.guide"), "w") as guides:
    for line in source:
        text = line.strip()
        if text not in ("(", ")") and len(text.split()) == 1:
            keep = text in route_nets
            kept += keep
        if keep:
            guides.write(line)
if kept != len(route_nets):
    sys.exit(f"route.py: guides found for {kept} of {len(route_nets)} nets to route")

# Held nets
held = []
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in route_nets or net.getWire() is None:
        continue
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    wire.detach()
    net.setSpecial()
    held.append((net, wire, swire))
print(f"{len(held)} routed nets held as {shapes} special shapes; {len(route_nets)} nets to route")

# Access points from release 1.0's route go, as in a database read from DEF.
# The router's write-back stopped on them (a crash in its update of access
# points) once most nets were held.
access_points = list(block.getAccessPoints())
for iterm in block.getITerms():
    iterm.clearPrefAccessPoints()
for access_point in access_points:
    odb.dbAccessPoint_destroy(access_point)
print(f"{len(access_points)} access points of the start database removed")

design.evalTclString(f"read_guides {rr_dir}/{step}_2_route.guide")
design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CLOCK_LAYERS']}")
design.evalTclString(f"set_thread_count {os.environ['ROUTE_THREADS']}")
design.evalTclString(f"detailed_route -output_drc {report_dir}/eco_drc.rpt "
                     f"-droute_end_iter {os.environ['DETAILED_ROUTE_END_ITERATION']} -verbose 1")

# The router's state breaks on later edits of the database in this session,
# so the held nets get their wires back in a session of their own
with open(os.path.join(rr_dir, f"{step}_2_held.txt"), "w") as table:
    for net, wire, swire in held:
        table.write(f"{net.getName()} {wire.getId()} {swire.getId()}\n")
design.writeDb(os.path.join(rr_dir, f"{step}_2_held.odb"))
print("wrote the routed database with the held nets still special")
