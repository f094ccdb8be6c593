import pya

# The LEFs are named with full paths here, because the platform's technology file names
# them relative to the DEF's own folder, and a DEF streamed from anywhere else would
# lose its vias with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = cell_gds.split()
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells stay instances, each with the library's own layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
# KLayout ends with status 0 on sys.exit with a message, so failures raise instead.
if empty:
    raise RuntimeError(f"stream: {len(empty)} cells without layout, such as {empty[0]}")
if top.child_instances() == 0:
    raise RuntimeError("stream: the top cell holds no instances")

layout.write(gds_file)
print(f"stream: {top.name} with {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells to {gds_file}")
