# ==============================================================================
# merge_gds.py : routed DEF merged with the cell and SRAM GDS
# ==============================================================================

import os
import sys

import klayout.db as db

# def_file and gds_file are given on the command line (-rd NAME=VALUE).
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
layouts = [os.environ["CELL_GDS"]] + os.environ["SRAM_GDS"].split()
via_prefix = "VIA_"


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

# The LEF files are named by their full paths and none is looked for beside
# the DEF, so the result does not depend on the folder that the DEF is in.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.abspath(os.environ["LAYER_MAP"])
lefdef.via_cellname_prefix = via_prefix
lefdef.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Vias stay as the DEF draws them; every other cell is emptied of its LEF
# view and takes its drawn view from the GDS read next.
placed = [layout.cell(index) for index in top.each_child_cell()]
masters = [cell for cell in placed if not cell.name.startswith(via_prefix)]
for cell in masters:
    cell.clear()

# ------------------------------------------------------------------------------
# Cell and SRAM layouts
# ------------------------------------------------------------------------------

for path in layouts:
    layout.read(path)
    print(f"read {path}")

# The libraries' unused cells come in as further top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in masters if cell.is_empty()]
if empty:
    fail(f"{len(empty)} placed masters have no drawn view, such as {', '.join(empty[:5])}")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The kit draws a pin on datatype 2 over metal on datatype 0, with its name
# on datatype 25. Pin shapes of the top cell that lack metal under them get
# it, so that extraction finds each port on its wire.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
for name, number in metals.items():
    pins = db.Region(top.shapes(layout.layer(number, 2)))
    drawn = db.Region(top.shapes(layout.layer(number, 0)))
    bare = pins - drawn
    labels = top.shapes(layout.layer(number, 25)).size()
    if pins.count() or labels:
        print(f"{name:10s} {pins.count():5d} pin shapes, {labels:5d} labels, {bare.count():5d} given metal")
    top.shapes(layout.layer(number, 0)).insert(bare)

layout.write(gds_file)
print(f"wrote {gds_file}: {len(masters)} masters, {len(list(layout.each_cell()))} cells")
