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
# At a limit of 1.0 ns on the estimates three stems kept 0.92 to 0.95 ns on
# the extraction, under the hold report's 1.0 ns, so the flow takes 1.5 ns.
set hold_branch_limit 1.5
