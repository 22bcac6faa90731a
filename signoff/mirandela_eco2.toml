# ==============================================================================
# mirandela_eco2.toml : sign-off configuration of ECO 2 (region mask)
# ==============================================================================

include  = ["signoff/mirandela.limits.toml", "signoff/block.toml", "signoff/feed_base.toml", "signoff/modes.toml"]
design   = "eco/design_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/mirandela.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# ------------------------------------------------------------------------------
# Frozen against the routed ECO 1 database
# ------------------------------------------------------------------------------

[frozen]
start  = "build/eco1/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1"]
# Start cells that the change removed, as the frozen check names them: the
# removed lines of build/eco2/flow/reports/eco.cells.rpt, printed by
# scripts/frozen_except.py. They are the old gates of the end points patched
# through their own inputs, left without loads and swept.
except = [
    "u_region_stats._4813_", "u_result_packer.rebuffer10322", "u_result_packer.remap14566",
    "u_result_packer.remap14567", "u_result_packer._3764_", "u_result_packer._3907_",
    "u_result_packer._3908_", "u_result_packer._4027_", "u_result_packer._4074_",
    "u_result_packer._4075_", "u_result_packer._4109_", "u_result_packer._4110_",
    "u_result_packer._4144_", "u_result_packer._4187_", "u_result_packer._4220_",
    "u_result_packer._4221_", "u_result_packer._4252_", "u_result_packer._4253_",
    "u_result_packer._4288_", "u_result_packer._4325_", "u_result_packer._4393_",
    "u_result_packer._4394_", "u_result_packer._4426_", "u_result_packer._4459_",
    "u_result_packer._4460_", "u_result_packer._4501_", "u_result_packer._4502_",
    "u_result_packer._4533_", "u_result_packer._4534_", "u_result_packer._4570_",
    "u_result_packer._4605_", "u_result_packer._4644_", "u_result_packer._4645_",
    "u_result_packer._4678_", "u_result_packer._4679_", "u_result_packer._4710_",
    "u_result_packer._4780_", "u_result_packer._4781_", "u_result_packer._4844_",
    "u_result_packer._4878_", "u_result_packer._4919_", "u_result_packer._4920_",
    "u_result_packer._4953_", "u_result_packer._4954_", "u_result_packer._4988_"
]
reason = "the patch replaces the cones of the defect flags in the result FIFO and of row_end, and sweeps the old gates that it leaves without loads"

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
