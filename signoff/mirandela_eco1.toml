# ==============================================================================
# mirandela_eco1.toml : sign-off configuration of ECO 1 (rounding and inclusive bounds)
# ==============================================================================

include  = ["signoff/mirandela.limits.toml", "signoff/block.toml", "signoff/feed_base.toml", "signoff/modes.toml"]
design   = "eco/design_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/mirandela.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the routed base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1"]
# Start cells that the change removed or moved, as the frozen check names them
# on the result of make eco1 (build/eco1/flow/reports/eco.cells.rpt lists
# them too): one gate left without loads and swept, and four old gates on
# the rounded pixel's late path that the setup repair upsized and
# legalization moved by up to one row.
except = ["u_region_stats._4138_", "rebuffer2751", "rebuffer2873", "u_region_stats._4233_", "u_region_stats._4277_"]
reason = "the patch sweeps the gate that it leaves without loads, and the repair of the rounded pixel's path upsizes four old gates, which legalization moves beside their place"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved + cells_resized"
max    = 250

[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"
