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
# Start cells that the change moved, as the frozen check names them on the
# result of make eco1 (build/eco1/flow/reports/eco.cells.rpt lists them
# too): four old gates that the setup repair after the patch upsized and
# legalization moved beside their place. The patch removes no cell.
except = ["u_region_stats._3869_", "rebuffer3001", "rebuffer3002", "rebuffer3009"]
reason = "the setup repair after the patch upsizes four old gates, which legalization moves beside their place"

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
