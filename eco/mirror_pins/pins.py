# Mirror pins ECO: edge pins onto one layer an edge, and global routes for their nets
import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

mp_dir = os.environ["MP_DIR"]
report_dir = os.path.join(mp_dir, "reports")
os.makedirs(report_dir, exist_ok=True)
log = open(os.path.join(report_dir, "eco_pins.txt"), "w")


def say(text):
    print(text)
    log.write(text + "\n")
    log.flush()


def stop(text):
    say("ERROR " + text)
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["MP_START_DB"])
block = design.getBlock()
db_tech = block.getDataBase().getTech()

# The L: die box and the inner corner of the notch
die = block.getDieArea()
inner = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()
         if die.xMin() < point.getX() < die.xMax() and die.yMin() < point.getY() < die.yMax()]
if len(inner) != 1:
    stop(f"the die outline has {len(inner)} inner corners, not one")
notch_x, notch_y = inner[0]

# Edge, direction and move of each signal pin. Pins across a horizontal edge
# run on vertical layers and are placed by x, those across a vertical edge by y.
edges = {
    "south": ("x", "M3", "M5"),
    "notch floor": ("x", "M3", "M5"),
    "west": ("y", "M6", "M4"),
    "notch side": ("y", "M6", "M4"),
}


def edge_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMax() == notch_y and box.xMin() >= notch_x:
        return "notch floor"
    if box.xMax() == notch_x and box.yMin() >= notch_y:
        return "notch side"
    return None


pins = {edge: [] for edge in edges}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = bterm.getBPins()
    boxes = [box for bpin in bpins for box in bpin.getBoxes()]
    if len(bpins) != 1 or len(boxes) != 1:
        stop(f"{bterm.getName()} has {len(bpins)} pins and {len(boxes)} shapes, not one of each")
    box = boxes[0]
    edge = edge_of(box)
    if edge is None:
        stop(f"{bterm.getName()} is not on the south, west or notch edges")
    axis, old_layer, new_layer = edges[edge]
    layer = box.getTechLayer().getName()
    if layer not in (old_layer, new_layer):
        stop(f"{bterm.getName()} on the {edge} edge is on {layer}")
    centre = (box.xMin() + box.xMax()) // 2 if axis == "x" else (box.yMin() + box.yMax()) // 2
    pins[edge].append({"bterm": bterm, "bpin": bpins[0], "box": box, "layer": layer, "centre": centre,
                       "rect": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})
for edge in edges:
    pins[edge].sort(key=lambda pin: pin["centre"])
say(f"start: {os.path.basename(os.environ['MP_START_DB'])}, die {die.xMax()} x {die.yMax()} dbu, "
    f"notch corner at ({notch_x}, {notch_y})")


# Tracks of a layer across the pins' edge
def tracks(layer, axis):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer:
            pattern = grid.getGridPatternX(0) if axis == "x" else grid.getGridPatternY(0)
            return pattern[0], pattern[2]
    stop(f"no track grid on {layer}")


# Shapes near the edges on M4 and M5 that a moved pin must keep a track away
# from: other pins, supply wiring, obstructions and the wires of nets that stay
band = 2 * block.getDbUnitsPerMicron()


def near_edge(rect):
    return (rect[1] < die.yMin() + band or rect[0] < die.xMin() + band
            or (rect[0] >= notch_x - band and notch_y - band < rect[3] <= notch_y)
            or (rect[1] >= notch_y - band and notch_x - band < rect[2] <= notch_x))


moved_nets = set()
for edge, (axis, old_layer, new_layer) in edges.items():
    for pin in pins[edge]:
        if pin["layer"] == old_layer and pin["bterm"].getNet() is not None:
            moved_nets.add(pin["bterm"].getNet().getName())

obstacles = {"M4": [], "M5": []}


def add_shape(layer, rect):
    if layer is not None and layer.getName() in obstacles and near_edge(rect):
        obstacles[layer.getName()].append(rect)


def add_via(via, x, y):
    for box in via.getBoxes():
        add_shape(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                add_via(sbox.getTechVia() or sbox.getBlockVia(), x, y)
            else:
                add_shape(sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    if net.getName() in moved_nets or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                add_via(shape.getTechVia() or shape.getVia(), x, y)
            else:
                add_shape(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    add_shape(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
pin_shapes = {layer: [pin["rect"] for edge in edges for pin in pins[edge] if pin["layer"] == layer] for layer in obstacles}
say("shapes within 2 um of the edges: " + ", ".join(f"{len(rects)} on {layer}" for layer, rects in obstacles.items())
    + "; pins: " + ", ".join(f"{len(rects)} on {layer}" for layer, rects in pin_shapes.items()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Moves, along each edge in order. A new pin keeps its layer's spacing from
# any wire, and a free track between it and the next pin, so that the router
# can reach both.
moves = []
for edge, (axis, old_layer, new_layer) in edges.items():
    layer = db_tech.findLayer(new_layer)
    offset, pitch = tracks(new_layer, axis)
    kept = [pin for pin in pins[edge] if pin["layer"] == new_layer]
    widths = Counter((pin["rect"][2] - pin["rect"][0]) if axis == "x" else (pin["rect"][3] - pin["rect"][1]) for pin in kept)
    width = widths.most_common(1)[0][0]
    spacing = layer.getSpacing()
    for index, pin in enumerate(pins[edge]):
        if pin["layer"] != old_layer:
            continue
        low = pins[edge][index - 1]["centre"] if index > 0 else None
        high = pins[edge][index + 1]["centre"] if index + 1 < len(pins[edge]) else None
        nearest = round((pin["centre"] - offset) / pitch)
        chosen = None
        for step in sorted(range(-8, 9), key=abs):
            track = offset + (nearest + step) * pitch
            if (low is not None and track <= low) or (high is not None and track >= high):
                continue
            x0, y0, x1, y1 = pin["rect"]
            if axis == "x":
                rect = (track - width // 2, y0, track + width // 2, y1)
                wire_room = (rect[0] - spacing, y0 - spacing, rect[2] + spacing, y1 + spacing)
                pin_room = (track - pitch, y0, track + pitch, y1)
            else:
                rect = (x0, track - width // 2, x1, track + width // 2)
                wire_room = (x0 - spacing, rect[1] - spacing, x1 + spacing, rect[3] + spacing)
                pin_room = (x0, track - pitch, x1, track + pitch)
            if not any(overlaps(wire_room, other) for other in obstacles[new_layer]) and \
                    not any(overlaps(pin_room, other) for other in pin_shapes[new_layer]):
                chosen = (track, rect)
                break
        if chosen is None:
            stop(f"no free {new_layer} track within 8 of {pin['bterm'].getName()} on the {edge} edge")
        track, rect = chosen
        pin_shapes[new_layer].append(rect)
        moves.append((edge, pin, new_layer, track, rect))
        pin["centre"] = track
        pin["new"] = (new_layer, rect)

# The incremental global route starts before the first edit, from release
# 1.1's guides, since its database keeps only those of the nets that its ECO
# routed
design.evalTclString(f"read_guides {os.environ['MP_START_GUIDES']}")
design.evalTclString(f"set_routing_layers -signal {os.environ['SIGNAL_LAYERS']} -clock {os.environ['CLOCK_LAYERS']}")
adjustments = os.environ["LAYER_ADJUSTMENTS"].split()
for layer_name, adjustment in zip(adjustments[::2], adjustments[1::2]):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer_name} {adjustment}")
design.evalTclString("global_route -start_incremental")

# New pins in place of the old
for edge, pin, new_layer, track, rect in moves:
    bterm = pin["bterm"]
    status = pin["bpin"].getPlacementStatus()
    odb.dbBPin_destroy(pin["bpin"])
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, db_tech.findLayer(new_layer), *rect)
    bpin.setPlacementStatus(status)

    # The global router takes a net up again only when its connections change
    net = bterm.getNet()
    if net is not None:
        bterm.disconnect()
        bterm.connect(net)

# Order along each edge, after the moves
for edge, (axis, old_layer, new_layer) in edges.items():
    before = [pin["bterm"].getName() for pin in pins[edge]]
    after = []
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND") or edge_of(boxes[0]) != edge:
            continue
        box = boxes[0]
        if box.getTechLayer().getName() != new_layer:
            stop(f"{bterm.getName()} on the {edge} edge is still on {box.getTechLayer().getName()}")
        after.append(((box.xMin() + box.xMax()) // 2 if axis == "x" else (box.yMin() + box.yMax()) // 2, bterm.getName()))
    after = [name for centre, name in sorted(after)]
    if after != before:
        stop(f"the order of the pins on the {edge} edge changed")

# Counts by edge and layer
counts = Counter((edge, pin["layer"]) for edge in edges for pin in pins[edge])
for edge, (axis, old_layer, new_layer) in edges.items():
    moved = [move for move in moves if move[0] == edge]
    shift = max((abs(move[3] - (move[1]["rect"][0] + move[1]["rect"][2] if axis == "x" else move[1]["rect"][1] + move[1]["rect"][3]) // 2)
                 for move in moved), default=0)
    say(f"{edge}: {len(pins[edge])} pins, {counts[(edge, new_layer)]} on {new_layer} stay, "
        f"{counts[(edge, old_layer)]} moved from {old_layer} to {new_layer}, at most {shift} dbu along the edge")
say(f"pins moved: {len(moves)}")

# Wires of the moved pins' nets go, and the global route finds them again
reroute = []
for edge, pin, new_layer, track, rect in moves:
    net = pin["bterm"].getNet()
    if net is None or len(net.getITerms()) == 0:
        say(f"{pin['bterm'].getName()} reaches no cell, so it has nothing to route")
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    reroute.append(net.getName())
design.evalTclString(f"global_route -end_incremental -congestion_report_file {report_dir}/eco_congestion.rpt")
say(f"nets to route: {len(reroute)}")
with open(os.path.join(mp_dir, "eco_nets.txt"), "w") as names:
    names.write("\n".join(sorted(reroute)) + "\n")
with open(os.path.join(mp_dir, "eco_moves.txt"), "w") as table:
    for edge, pin, new_layer, track, rect in moves:
        table.write(f"{pin['bterm'].getName()} {edge.replace(' ', '_')} {pin['layer']} "
                    f"{' '.join(str(value) for value in pin['rect'])} {new_layer} {' '.join(str(value) for value in rect)}\n")

# Every rerouted net's guides reach its new pin on the pin's layer
guide_file = os.path.join(mp_dir, "11_1_mirror_pins.guide")
design.evalTclString(f"write_guides {guide_file}")
guides = {}
name = None
with open(guide_file) as text:
    for line in text:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            name = fields[0]
            guides[name] = []
        elif len(fields) == 5:
            guides[name].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
unreached = []
for edge, pin, new_layer, track, rect in moves:
    net = pin["bterm"].getNet()
    if net is None or net.getName() not in reroute:
        continue
    if not any(layer == new_layer and overlaps(rect, (x0, y0, x1, y1))
               for x0, y0, x1, y1, layer in guides.get(net.getName(), [])):
        unreached.append(net.getName())
if unreached:
    stop(f"{len(unreached)} nets have no guide on their new pin: {' '.join(unreached[:10])}")
say("every rerouted net has a guide on its new pin")
design.writeDb(os.path.join(mp_dir, "11_1_mirror_pins.odb"))
say("wrote 11_1_mirror_pins.odb")
