#!/usr/bin/env python3
"""Print the clock-pin figures of vector_rename's SS, TT and FF Liberty timing models, in ps and fF."""
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')
TIME_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_FF = {"ff": 1.0, "pf": 1000.0, "nf": 1e6}


def fail(message):
    print(f"view_figures: FAIL ({message})")
    sys.exit(1)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("file", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                stack.pop()
                position += 1
            elif tokens[position + 1] == ":":
                end = tokens.index(";", position)
                stack[-1].attributes[name] = " ".join(tokens[position + 2:end])
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [token for token in tokens[position + 2:end] if token != ","]
                if tokens[end + 1] == "{":
                    group = Group(name, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position = end + 2
                else:
                    stack[-1].attributes[name] = arguments
                    position = end + (2 if tokens[end + 1] == ";" else 1)
            else:
                raise ValueError(f"unexpected {name!r}")
    except (ValueError, IndexError) as error:
        fail(f"{path} does not parse near token {position}: {error}")
    if len(stack) != 1 or len(root.find("library")) != 1:
        fail(f"{path} has unbalanced braces or no library group")
    return root.find("library")[0]


def unit_scale(path, text, scales):
    match = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]+)", text or "")
    if not match or match.group(2).lower() not in scales:
        fail(f"{path} has a unit {text!r} that is not understood")
    return float(match.group(1)) * scales[match.group(2).lower()]


def numbers(path, text):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{path} has a table entry that is not a number ({text[:40]})")


def load_table(path, library, table, load_ff, cap_scale):
    values = numbers(path, " ".join(table.attributes.get("values", [])))
    if table.arguments == ["scalar"]:
        if len(values) != 1:
            fail(f"{path} has a scalar table with {len(values)} values")
        return values[0]

    # The models' tables are indexed by output load alone, since write_timing_model fixes the clock slew
    # at the pin from its session. A table with a second index stops the script rather than guess a slew.
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    template = templates.get(table.arguments[0])
    if template is None or "variable_2" in template.attributes:
        fail(f"{path} has a table {table.arguments} that is not indexed by output load alone")
    if template.attributes.get("variable_1") != "total_output_net_capacitance":
        fail(f"{path} has a template {table.arguments[0]} not indexed by output load")
    index = table.attributes.get("index_1", template.attributes.get("index_1"))
    loads = [load * cap_scale for load in numbers(path, " ".join(index or []))]
    if len(loads) < 2 or len(loads) != len(values) or loads != sorted(loads):
        fail(f"{path} has a {table.kind} table whose index and values do not agree")

    # Linear interpolation, extrapolated from the end segments
    segment = 0
    while segment < len(loads) - 2 and load_ff > loads[segment + 1]:
        segment += 1
    (x0, x1), (y0, y1) = loads[segment:segment + 2], values[segment:segment + 2]
    return y0 + (y1 - y0) * (load_ff - x0) / (x1 - x0)


def arcs(pins, related_pin, timing_type):
    for name, pin in pins.items():
        for arc in pin.find("timing"):
            attributes = arc.attributes
            if attributes.get("related_pin") == related_pin and attributes.get("timing_type") == timing_type:
                yield name, arc


def figures(path):
    if not path.is_file():
        fail(f"{path} is missing")
    library = parse(path)
    time_scale = unit_scale(path, library.attributes.get("time_unit"), TIME_PS)
    cap_unit = library.attributes.get("capacitive_load_unit", [])
    cap_scale = unit_scale(path, " ".join(cap_unit), CAPACITANCE_FF)
    pins = {pin.arguments[0]: pin for pin in library.walk("pin")}
    result = {}

    # Clock pins
    for clock in ["core_clk", "ring_clk"]:
        if clock not in pins:
            fail(f"{path} has no pin {clock}")
        spans = []
        for timing_type in ["min_clock_tree_path", "max_clock_tree_path"]:
            tree_arcs = arcs({clock: pins[clock]}, None, timing_type)
            rises = [table for name, arc in tree_arcs for table in arc.find("cell_rise")]
            if len(rises) != 1:
                fail(f"{path} has {len(rises)} rising {timing_type} on {clock}")
            spans.append(load_table(path, library, rises[0], 0.0, cap_scale) * time_scale)
        result[f"{clock} tree path, min and max (rising)"] = f"{spans[0]:.1f}, {spans[1]:.1f} ps"
    if "capacitance" not in pins["core_clk"].attributes:
        fail(f"{path} gives no capacitance on core_clk")
    capacitance = numbers(path, pins["core_clk"].attributes["capacitance"])[0] * cap_scale

    # Input constraints, the larger of the rise and fall values
    for timing_type, label in [("hold_rising", "hold"), ("setup_rising", "setup")]:
        constraints = []
        for name, arc in arcs(pins, "core_clk", timing_type):
            for table in arc.find("rise_constraint") + arc.find("fall_constraint"):
                constraints.append((load_table(path, library, table, 0.0, cap_scale) * time_scale, name))
        if not constraints:
            fail(f"{path} has no {timing_type} arc related to core_clk")
        value, name = max(constraints)
        result[f"Largest {label} on a core_clk input"] = f"{value:.1f} ps ({name})"

    # Clock to output, rising and falling output from the rising clock
    # The scan outputs are tabled from 11.52 fF, so 5 fF is extrapolated below their range.
    for clock, load_ff in [("core_clk", 5.0), ("ring_clk", 10.0)]:
        delays = []
        for name, arc in arcs(pins, clock, "rising_edge"):
            for table in arc.find("cell_rise") + arc.find("cell_fall"):
                delays.append(load_table(path, library, table, load_ff, cap_scale) * time_scale)
        if not delays:
            fail(f"{path} has no rising_edge arc from {clock}")
        result[f"{clock} to output at {load_ff:g} fF"] = f"{min(delays):.1f} to {max(delays):.1f} ps"
    return result, capacitance


folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "views"
corners = {corner: figures(folder / f"vector_rename_{corner}.lib") for corner in CORNERS}

# Table by corner
labels = list(corners["SS"][0])
print(f"{'Figure':40}" + "".join(f"{corner:>26}" for corner in CORNERS))
for label in labels:
    print(f"{label:40}" + "".join(f"{corners[corner][0][label]:>26}" for corner in CORNERS))
print(f"{'core_clk pin capacitance (SS)':40}{corners['SS'][1]:.1f} fF")
