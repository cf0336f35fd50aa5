# GDS merge of a routed block

import os
import sys

import klayout.db as db

block = os.environ["BLOCK"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# Read the routed DEF with the kit's LEF views and layer map, the cells as empty shells
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(block)
if top is None:
    sys.exit(f"merge: no cell {block} in {def_file}")

# Fill each shell with its layout from the kit's or a block's GDS, labels and all, so that
# every cell is exactly the one its library ships
fill = db.LoadLayoutOptions()
fill.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds, fill)
top = layout.cell(block)

# Check that every cell placed in the block came with its layout
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and layout.cell(index).child_instances() == 0
)
if empty:
    sys.exit(f"merge: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

layout.write(gds_file)
box = top.dbbox()
print(f"{block} gds: {len(list(top.called_cells()))} cells, {box.width():.2f} x {box.height():.2f} um, {os.path.basename(gds_file)}")
