#!/usr/bin/env python3
# Sign-off's power table with every macro at the specification's power alone
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"macro_power_table: FAIL ({message})")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: macro_power_table.py LIMITS TABLE OUTPUT_DIR")
limits_path, table_path, output_dir = sys.argv[1:]

# Figures of the specification
try:
    with open(limits_path, "rb") as limits:
        figures_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {limits_path}: {error}")
if not figures_mw:
    fail(f"{limits_path} gives no [power] macro_mw")

# Sign-off's table
try:
    with open(table_path) as table:
        header = table.readline()
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
except OSError as error:
    fail(f"cannot read {table_path}: {error}")
columns = header.rstrip("\n").split("\t")
missing = [name for name in COLUMNS if name not in columns]
if missing:
    fail(f"{table_path} has no column {', '.join(missing)}")
index = {name: columns.index(name) for name in COLUMNS}
for number, fields in enumerate(rows, start=2):
    if len(fields) != len(columns):
        fail(f"{table_path} line {number} has {len(fields)} fields, not {len(columns)}")

# Macro rows
# A macro is any cell that is not one of the kit's standard cells, so that a
# macro without a figure is caught instead of being kept at its Liberty power.
macros = [fields for fields in rows if not STANDARD_CELL.search(fields[index["cell"]])]
if not macros:
    fail(f"no macro row in {table_path}")
unknown = sorted({fields[index["cell"]] for fields in macros} - figures_mw.keys())
if unknown:
    fail(f"no figure under [power] macro_mw in {limits_path} for {', '.join(unknown)}")

# Both tables
# The macro's one figure stands as internal power. flow/ir.tcl adds the
# specification's figure to each macro itself, so the table that it reads
# holds zero for every macro.
macro_cells = {fields[index["cell"]] for fields in macros}
cells_w = 0.0
liberty_w = dict.fromkeys(macro_cells, 0.0)
count = dict.fromkeys(macro_cells, 0)
with open(f"{output_dir}/instances.tsv", "w") as specification, open(f"{output_dir}/ir_instances.tsv", "w") as ir:
    specification.write(header)
    ir.write(header)
    for fields in rows:
        cell = fields[index["cell"]]
        if cell not in macro_cells:
            cells_w += float(fields[index["total_w"]])
            line = "\t".join(fields) + "\n"
            specification.write(line)
            ir.write(line)
            continue
        liberty_w[cell] += float(fields[index["total_w"]])
        count[cell] += 1
        for table, watts in ((specification, figures_mw[cell] / 1e3), (ir, 0.0)):
            written = list(fields)
            written[index["internal_w"]] = repr(watts)
            written[index["switching_w"]] = "0.0"
            written[index["leakage_w"]] = "0.0"
            written[index["total_w"]] = repr(watts)
            table.write("\t".join(written) + "\n")

# Summary
specification_mw = sum(count[cell] * figures_mw[cell] for cell in count)
liberty_mw = sum(liberty_w.values()) * 1e3
block_mw = cells_w * 1e3 + specification_mw
for cell in sorted(count):
    print(f"{cell}: {count[cell]} macros at {figures_mw[cell]} mW each, "
          f"{liberty_w[cell] * 1e3:.2f} mW in the table")
for cell in sorted(figures_mw.keys() - count.keys()):
    print(f"note: no instance of {cell} in {table_path}")
print(f"standard cells: {len(rows) - len(macros)} rows, {cells_w * 1e3:.2f} mW")
print(f"macros: {specification_mw:.2f} mW at the specification's power alone, "
      f"{liberty_mw:.2f} mW in the table")
print(f"block: {block_mw:.2f} mW with the macros at the specification's power alone, "
      f"{block_mw + liberty_mw:.2f} mW with the table's macro power as well")
with open(f"{output_dir}/block_mw.txt", "w") as summary:
    summary.write(f"{block_mw:.1f}\n")
