import os
import re
import sys
import tkinter

import klayout.db as kdb

build_dir = os.environ.get("BUILD_DIR", "build/gneiss_ctx")
tech_dir = os.environ.get("TECH_DIR", "build/tech")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
top_name = "gneiss_ctx"

settings = tkinter.Tcl()
settings.eval(f"source {tech_dir}/settings.tcl")


def setting(name):
    return [str(item) for item in settings.splitlist(settings.getvar(name))]


tech_lef = setting("tech_lef")
cell_lefs = setting("cell_lefs")
macro_lefs = setting("macro_lefs")
cell_gds = [
    os.path.join(platform, "gds", re.sub(r"_1x_", "_", os.path.basename(lef))[: -len(".lef")] + ".gds")
    for lef in cell_lefs
]

# macro outlines from the LEF SIZE statement, in um
outlines = {}
for lef in macro_lefs:
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
            outlines[name] = kdb.DBox(0, 0, float(width), float(height))

# The platform's layer map comes from its .lyt. Its LEF paths count from the DEF's folder, and a
# DEF read without the technology LEF loses every via with only a warning, so they are replaced
# by absolute paths, and no LEF that happens to lie beside the DEF is read.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in tech_lef + cell_lefs + macro_lefs]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(top_name)
outline_layer = layout.layer(235, 0)

# The register files have no GDS and stay black boxes that hold only their LEF outline. Every
# other cell is emptied here and filled from the cell library's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name, box in outlines.items():
    if layout.has_cell(name):
        layout.cell(name).shapes(outline_layer).insert(box)

for path in cell_gds:
    layout.read(path)

merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = []
for cell in merged.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")
    if cell.name not in outlines and cell.is_empty():
        errors.append(f"cell {cell.name} has no GDS")

# cuts of the signal and supply routing, V1 (21/0) to V8 (85/0), outside the cells
merged_top = merged.cell(top_name)
for name, number in [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65), ("V7", 75), ("V8", 85)]:
    layer = merged.find_layer(number, 0)
    count = 0
    if layer is not None:
        shapes = merged_top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells("VIA_*")
        shapes.select_cells([merged_top.cell_index()])
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"gds: {name} {count} cuts")
    if not count:
        errors.append(f"no {name} cuts")

if errors:
    for error in errors:
        print(f"gds: {error}")
    sys.exit(f"gds: {len(errors)} errors, no GDS written")

merged.write(os.path.join(build_dir, "final.gds"))
print(f"gds: {build_dir}/final.gds with {len(outlines)} black boxes: {', '.join(sorted(outlines))}")
