# ==============================================================================
# mirandela_150_eco3.toml : sign-off configuration of ECO 3 (label regions)
# ==============================================================================

# ECO 3 is the 150 MHz grade with eco/eco3.patch on top, a metal-only change
# of the grade's routed layout. Its sources are the patched copy that
# make GRADE=150 eco3-src writes to build/g150/eco3/src.
include  = ["signoff/mirandela_150.limits.toml", "signoff/block.toml", "signoff/feed_150.toml"]
design   = "grade/design_150_eco3.json"
patience = 3

[files]
synth = "build/g150/eco3/synth/mirandela.v"
def   = "build/g150/eco3/flow/final.def"
gds   = "build/g150/eco3/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Faults of the label bit
# ------------------------------------------------------------------------------

# Both patches act on the patched copy that the bench reads, so they need no
# build step.
[[fault]]
patch = "eco/faults/label_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/label_wrong_region.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Frozen against the grade's routed database
# ------------------------------------------------------------------------------

# A metal-only change: the grade's cells, fill included, stay where they
# are, and no layer above Metal3 may change. Metal5, TopVia1 and TopMetal1
# carry the power grid.
[frozen]
start  = "build/g150/flow/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0
