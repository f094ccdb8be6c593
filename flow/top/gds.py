import os
import re

import pya

design = os.environ["DESIGN"]
allow_empty = os.environ.get("ALLOW_EMPTY", "")

# the DEF is read with the platform's layer map, and every cell comes in empty, to be
# filled from the GDS files below, so that cells stay instances
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: no cell {design} in {os.environ['DEF']}")

# every cell under the top needs a layout, except those named as black boxes
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not (allow_empty and re.fullmatch(allow_empty, cell.name)):
        missing.append(cell.name)
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(sorted(missing)))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
merged.write(os.environ["OUT"])
print(f"gds: wrote {os.environ['OUT']} with {merged.cells()} cells")
