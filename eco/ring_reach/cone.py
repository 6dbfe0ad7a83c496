#!/usr/bin/env python3
"""Fan-in cones of named registers' D pins in a flat Yosys netlist.

Used by the ring reach ECO: it reads the patched RTL's synthesis and writes,
as a Tcl file for the ECO script, every combinational cell that drives the D
pin of the output packet register, back to register outputs, with its pins
and nets. A cone ends at a register's or macro's output pin (a leaf, found in
the routed database by the register's name) or at a port. Tie cells are part
of the cone.

    cone.py NETLIST REGISTER_GLOB OUT.tcl OUT.txt LEF...

The script stops with an error on any line of the netlist that it cannot
read, on a net with no driver or two, and on a leaf that is not a register.
"""
import fnmatch
import re
import sys


def lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def read_netlist(path):
    """Cells as (type, name, {pin: net}), ports as {net: direction}."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise SystemExit(f"cone.py: no module in {path}")
    ports = {}
    cells = []
    statement = re.compile(r"\s*(.*?);", re.S)
    position = 0
    text = body.group(1)
    token = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)"
    while True:
        match = statement.match(text, position)
        if not match or not match.group(1).strip():
            break
        position = match.end()
        item = " ".join(match.group(1).split())
        if item.startswith("wire "):
            continue
        head = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", item)
        if head:
            direction, high, low, name = head.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if item.startswith("assign "):
            raise SystemExit(f"cone.py: assignments are not read: {item[:120]}")
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", item)
        if not cell:
            raise SystemExit(f"cone.py: unread statement: {item[:120]}")
        cell_type, name, connections = cell.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^\s()]*)\s*\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    if not re.fullmatch(token, net + " " if net.startswith("\\") else net):
                        raise SystemExit(f"cone.py: unread bus member {net} in {name}")
                    pins[f"{pin}[{bit}]"] = net
            elif expression:
                if not re.fullmatch(token, expression + " " if expression.startswith("\\") else expression):
                    raise SystemExit(f"cone.py: unread net {expression} in {name}")
                pins[pin] = expression
        count = len(re.findall(r"(?:^|[,\s])\.\w+\(", connections))
        if count != len({pin.split("[")[0] for pin in pins}) + connections.count("()"):
            raise SystemExit(f"cone.py: unread connection in {name}: {connections[:160]}")
        cells.append((cell_type, name.lstrip("\\"), pins))
    if text[position:].strip():
        raise SystemExit(f"cone.py: unread text: {text[position:position + 120]}")
    return cells, ports


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    netlist, register_glob, tcl_path, text_path = sys.argv[1:5]
    directions = lef_pins(sys.argv[5:])
    cells, ports = read_netlist(netlist)

    driver = {}
    for index, (cell_type, name, pins) in enumerate(cells):
        if cell_type not in directions:
            raise SystemExit(f"cone.py: no LEF for {cell_type} ({name})")
        for pin, net in pins.items():
            direction = directions[cell_type].get(pin)
            if direction is None:
                raise SystemExit(f"cone.py: {cell_type} has no pin {pin}")
            if direction == "OUTPUT" and net:
                if net in driver:
                    raise SystemExit(f"cone.py: net {net} has two drivers")
                driver[net] = (index, pin)

    def sequential(cell_type):
        return re.match(r"(DFF|SDF|DLL|DHL|ICG|fakeregfile)", cell_type) is not None

    roots = [(index, name) for index, (cell_type, name, pins) in enumerate(cells)
             if fnmatch.fnmatchcase(name, register_glob)]
    if not roots:
        raise SystemExit(f"cone.py: no register matches {register_glob}")
    cone = {}
    leaves = {}
    constants = set()
    stack = []
    for index, name in roots:
        cell_type, _, pins = cells[index]
        if not sequential(cell_type) or "D" not in pins:
            raise SystemExit(f"cone.py: {name} is a {cell_type}, not a register with D")
        stack.append(pins["D"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"\d+'", net):
            constants.add(net)
            continue
        if net in ports and ports[net] == "input":
            raise SystemExit(f"cone.py: the cone reaches input port {net}; ports are not handled")
        if net not in driver:
            raise SystemExit(f"cone.py: net {net} has no driver")
        index, pin = driver[net]
        cell_type, name, pins = cells[index]
        if sequential(cell_type):
            leaves[net] = (name, pin)
            continue
        cone[index] = True
        for input_pin, input_net in pins.items():
            if directions[cell_type][input_pin] == "INPUT":
                stack.append(input_net)
    if constants:
        raise SystemExit(f"cone.py: constant nets {sorted(constants)} in the cone; tie cells are expected")

    # Nets inside the cone get new names in the database; leaf nets are found
    # from their register
    inner = sorted({net for index in cone for pin, net in cells[index][2].items()
                    if directions[cells[index][0]][pin] == "OUTPUT"})
    new_net = {net: f"ring_reach_net_{number}" for number, net in enumerate(inner)}
    cone_cells = sorted(cone)
    with open(tcl_path, "w") as tcl:
        tcl.write(f"# Generated by eco/ring_reach/cone.py from {netlist}, cone of {register_glob}. Do not edit.\n")
        tcl.write("set cone_leaves {\n")
        for net in sorted(leaves):
            register, pin = leaves[net]
            tcl.write(f"  {{{net}}} {{{register}}} {pin}\n")
        tcl.write("}\n")
        tcl.write("set cone_nets {\n")
        for net in inner:
            tcl.write(f"  {{{net}}} {new_net[net]}\n")
        tcl.write("}\n")
        tcl.write("set cone_cells {\n")
        for number, index in enumerate(cone_cells):
            cell_type, name, pins = cells[index]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            tcl.write(f"  ring_reach_cell_{number} {cell_type} {{{name}}} {{{connections}}}\n")
        tcl.write("}\n")
        tcl.write("set cone_roots {\n")
        for index, name in roots:
            tcl.write(f"  {{{name}}} D {{{cells[index][2]['D']}}}\n")
        tcl.write("}\n")

    # The count of each kind, for the goals and the run record
    kinds = {}
    for index in cone_cells:
        kinds[cells[index][0]] = kinds.get(cells[index][0], 0) + 1
    leaf_registers = sorted({register for register, pin in leaves.values()})
    with open(text_path, "w") as text:
        text.write(f"cone of {register_glob} in {netlist}\n")
        text.write(f"registers: {len(roots)}\n")
        text.write(f"cells: {len(cone_cells)}\n")
        text.write(f"inner nets: {len(inner)}\n")
        text.write(f"leaf nets: {len(leaves)}, from {len(leaf_registers)} registers\n")
        for kind in sorted(kinds):
            text.write(f"  {kind} {kinds[kind]}\n")
        text.write("leaf registers:\n")
        for register in leaf_registers:
            text.write(f"  {register}\n")
    print(open(text_path).read(), end="")


if __name__ == "__main__":
    main()
