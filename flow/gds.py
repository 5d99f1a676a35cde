import os
import sys

import pya

# LAYOUT FROM DEF
# Every cell takes its drawn layout from the kit's GDS, never the LEF abstract, so a cell missing from the GDS
# files is an error here rather than a hole in the streamed layout.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["GDS_MAP"]
config.lef_files = os.environ["LEF_FILES"].split()
config.macro_resolution_mode = 2
config.macro_layout_files = os.environ["GDS_FILES"].split()
config.produce_pins = True
config.produce_lef_pins = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# CELL LAYOUTS
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.stderr.write("cells with no layout in the GDS files: %s\n" % " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(os.environ["GDS_OUT"])
print("GDS %s: top cell %s, %d cells, %.1f x %.1f um" % (
    os.environ["GDS_OUT"], top.name, layout.cells(),
    top.bbox().width() * layout.dbu, top.bbox().height() * layout.dbu))
