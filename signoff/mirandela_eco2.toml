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
    "u_region_stats._4829_", "u_result_packer.rebuffer10196", "u_result_packer._3679_",
    "u_result_packer._3680_", "u_result_packer._3715_", "u_result_packer._3771_",
    "u_result_packer._3772_", "u_result_packer._3832_", "u_result_packer._3833_",
    "u_result_packer._4024_", "u_result_packer._4025_", "u_result_packer._4064_",
    "u_result_packer._4065_", "u_result_packer._4097_", "u_result_packer._4136_",
    "u_result_packer._4174_", "u_result_packer._4175_", "u_result_packer._4209_",
    "u_result_packer._4210_", "u_result_packer._4242_", "u_result_packer._4243_",
    "u_result_packer._4274_", "u_result_packer._4275_", "u_result_packer._4315_",
    "u_result_packer._4316_", "u_result_packer._4385_", "u_result_packer._4386_",
    "u_result_packer._4420_", "u_result_packer._4421_", "u_result_packer._4459_",
    "u_result_packer._4460_", "u_result_packer._4500_", "u_result_packer._4501_",
    "u_result_packer._4534_", "u_result_packer._4535_", "u_result_packer._4568_",
    "u_result_packer._4600_", "u_result_packer._4601_", "u_result_packer._4634_",
    "u_result_packer._4666_", "u_result_packer._4667_", "u_result_packer._4698_",
    "u_result_packer._4768_", "u_result_packer._4769_", "u_result_packer._4829_",
    "u_result_packer._4830_", "u_result_packer._4868_", "u_result_packer._4869_",
    "u_result_packer._4904_", "u_result_packer._4905_", "u_result_packer._4937_",
    "u_result_packer._4938_", "u_result_packer._4969_", "u_result_packer._4970_",
    "u_result_packer.fanout12829"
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
