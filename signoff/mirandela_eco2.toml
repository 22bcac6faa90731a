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
# Start cells that the change removed, as the frozen check names them on the
# result of make eco2 (the removed lines of build/eco2/flow/reports/eco.cells.rpt):
# the old gates of the 29 end points patched through their own inputs, left
# without loads and swept.
except = [
    "u_result_packer.rebuffer4923", "u_region_stats._4767_", "u_result_packer.rebuffer10253",
    "u_result_packer._3603_", "u_result_packer._3604_", "u_result_packer._3706_",
    "u_result_packer._3762_", "u_result_packer._3886_", "u_result_packer._3887_",
    "u_result_packer._4012_", "u_result_packer._3943_", "u_result_packer._4043_",
    "u_result_packer._4077_", "u_result_packer._3979_", "u_result_packer._4109_",
    "u_result_packer._4142_", "u_result_packer._4176_", "u_result_packer._4177_",
    "u_result_packer._4210_", "u_result_packer._4211_", "u_result_packer._4251_",
    "u_result_packer._4252_", "u_result_packer._4291_", "u_result_packer._4326_",
    "u_result_packer._4360_", "u_result_packer._4361_", "u_result_packer._4401_",
    "u_result_packer._4434_", "u_result_packer._4468_", "u_result_packer._4469_",
    "u_result_packer._4502_", "u_result_packer._4541_", "u_result_packer._4574_",
    "u_result_packer._4605_", "u_result_packer._4678_", "u_result_packer._4740_",
    "u_result_packer._4770_", "u_result_packer._4771_", "u_result_packer._4845_",
    "u_result_packer.fanout12797"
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
