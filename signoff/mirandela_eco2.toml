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
    "u_region_stats._4957_", "u_result_packer._3696_", "u_result_packer._3697_",
    "u_result_packer._3791_", "u_result_packer._3792_", "u_result_packer._3841_",
    "u_result_packer._3842_", "u_result_packer._4041_", "u_result_packer._4077_",
    "u_result_packer._4078_", "u_result_packer._3982_", "u_result_packer._3983_",
    "u_result_packer._4110_", "u_result_packer._4111_", "u_result_packer._4142_",
    "u_result_packer._4143_", "u_result_packer._4182_", "u_result_packer._4183_",
    "u_result_packer._4224_", "u_result_packer._4225_", "u_result_packer._4256_",
    "u_result_packer._4257_", "u_result_packer._4289_", "u_result_packer._4290_",
    "u_result_packer._4329_", "u_result_packer._4330_", "u_result_packer._4400_",
    "u_result_packer._4399_", "u_result_packer._4431_", "u_result_packer._4432_",
    "u_result_packer._4470_", "u_result_packer._4471_", "u_result_packer._4508_",
    "u_result_packer._4509_", "u_result_packer._4540_", "u_result_packer._4541_",
    "u_result_packer._4571_", "u_result_packer._4572_", "u_result_packer._4606_",
    "u_result_packer._4607_", "u_result_packer._4643_", "u_result_packer._4644_",
    "u_result_packer._4676_", "u_result_packer._4677_", "u_result_packer._4787_",
    "u_result_packer._4788_", "u_result_packer._4851_", "u_result_packer._4852_",
    "u_result_packer._4886_", "u_result_packer._4887_", "u_result_packer._4928_",
    "u_result_packer._4929_", "u_result_packer._4960_", "u_result_packer._4961_",
    "u_result_packer._4992_", "u_result_packer._4993_"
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
