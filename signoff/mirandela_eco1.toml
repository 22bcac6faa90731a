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
# printed by scripts/frozen_except.py. The patch removes four old inverters
# of the cones that it changes (eco_removals in build/eco1/flow/patch.tcl),
# and legalization moves no old cell.
except = [
    "rebuffer13571", "rebuffer2768", "rebuffer2790",
    "rebuffer2972"
]
reason = "the patch replaces four old inverters of the cones that it changes"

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
