# ======================================================================
# merge_gds.py
# DEF streamed to GDS with the kit's cell layouts
# ======================================================================

import re
import sys

import pya

# Arguments from klayout -rd
def_path = globals()["def"]
gds_path = globals()["out"]
technology_path = globals()["lyt"]
map_path = globals()["map"]
lef_paths = globals()["lefs"].split()
cell_gds_paths = globals()["gds"].split()
allow_empty = globals().get("allow_empty", "")

# Technology, with every path absolute. The technology file's LEF list
# counts from the DEF's folder, and a DEF read from elsewhere would lose
# its vias with nothing but a warning.
technology = pya.Technology()
technology.load(technology_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.map_file = map_path
config.read_lef_with_def = False

# Cell layouts from the kit stand in for the LEF views
cell_layouts = []
for path in cell_gds_paths:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit("merge_gds: %d top cells in %s" % (len(top_cells), def_path))
top = top_cells[0]

# Every placed master must have its drawn layout
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not (allow_empty and re.match(allow_empty, cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: no layout for %s" % ", ".join(sorted(empty)))

# Via cells count, so a lost via list shows
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
print("merge_gds: top %s, %d cells, %d via cells" % (top.name, layout.cells(), vias))
if vias == 0:
    sys.exit("merge_gds: no via cells, the LEF vias were not read")

layout.write(gds_path)
print("merge_gds: wrote %s" % gds_path)
