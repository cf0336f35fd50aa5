# GDS merge of a routed block

import os
import sys

import klayout.db as db

block = os.environ["BLOCK"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# Read the routed DEF with the kit's LEF views and layer map, and take every cell's and macro's
# layout from the kit's GDS files, which are referenced where they lie
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.macro_layout_files = os.environ["CELL_GDS"].split()
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(block)
if top is None:
    sys.exit(f"merge: no cell {block} in {def_file}")

# Check that every placed cell came with its layout
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).child_instances() == 0
)
if empty:
    sys.exit(f"merge: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

layout.write(gds_file)
box = top.dbbox()
print(f"{block} gds: {len(list(top.called_cells()))} cells, {box.width():.2f} x {box.height():.2f} um, {os.path.basename(gds_file)}")
