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
# Start cells that the change moved or removed, as the frozen check names
# them: the moved and removed lines of build/eco1/flow/reports/eco.cells.rpt,
# printed by scripts/frozen_except.py. Legalization moves a fanout buffer
# beside the patch's new cells, and the patch removes an old inverter of a
# cone that it changes (eco_removals in build/eco1/flow/patch.tcl).
except = [
    "fanout12554", "rebuffer3043"
]
reason = "legalization moves one old buffer beside the new cells, and the patch replaces one old inverter of the cone that it changes"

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
