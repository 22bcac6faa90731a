# ==============================================================================
# settings_150.tcl : layout settings of the 150 MHz grade
# ==============================================================================

# Sourced after the base's settings (flow/settings.tcl): only what the grade
# changes stands here.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The first routed run had hold cells on buffer-tree stems that also fed the
# interpolator-to-statistics paths, with 0.42 ns of setup slack through them.
set hold_branch_limit 1.0
