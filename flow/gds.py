# Stream out: the routed DEF with the kit's cell layouts, and a picture of it.
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd picture_file=PNG
import os
import re

import pya

design = os.environ["DESIGN"]
tech_lef = os.environ["TECH_LEF"]
cell_lefs = os.environ["CELL_LEF_FILES"].split()
cell_gds = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Layer map and DEF options from the platform's technology. Its LEF paths
# count from the DEF's folder, so they are given here in full, or the vias
# would be lost with only a warning.
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell views from the DEF are replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file_name in cell_gds:
    layout.read(file_name)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allow_empty.match(cell.name):
            print(f"no layout for {cell.name}: allowed, the kit has none")
        else:
            print(f"ERROR no layout for {cell.name}")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(f"{errors} cells without layout")

result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")

# Picture of the routed layout: the wires and the cells beneath them
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH"]), "asap7.lyp"))
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(picture_file, 1600, 1600)
print(f"wrote {picture_file}")
