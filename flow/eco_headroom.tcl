# ==============================================================================
# eco_headroom.tcl : setup slack that the base keeps in hand for ECO 1
# ==============================================================================

# ECO 1 puts a rounding adder between the interpolated pixels and the region
# statistics' group sums, which lengthens those paths by about 1.9 ns on the
# base's placement. Its repair sizes old cells on them where its new cells
# fall short, and each such cell counts into the change. The base's setup
# repair after the clock tree therefore times the paths into the group sums
# against the core period less eco1_headroom, so that they keep that much
# slack in hand; every other stage and report times them against the full
# period. Sourced by the base's clock tree stage alone: the grades carry the
# ECOs in their RTL.

set eco1_headroom    1.6
set eco1_headroom_to {u_region_stats/group_sum*}

proc eco1_headroom_on {} {
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $::eco1_headroom}] -to [get_cells $::eco1_headroom_to]
}

proc eco1_headroom_off {} {
    unset_path_exceptions -to [get_cells $::eco1_headroom_to]
}
