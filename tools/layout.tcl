# ==============================================================================
# layout.tcl : laypnr options beyond OpenROAD's commands
# ==============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
proc tree_options {} {
    list -max_skew $::clock_skew_limit
}
