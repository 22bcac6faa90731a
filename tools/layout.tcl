# ==============================================================================
# layout.tcl : laypnr options beyond OpenROAD's commands
# ==============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
proc tree_options {} {
    list -max_skew $::clock_skew_limit
}

# laypnr keeps a netlist's logic and weighs area against slack unless told
# otherwise. An ECO's own cells are few, so its repair may rebuild them and
# spend area on them.
proc eco_repair_settings {} {
    set_opt_config -area_per_period 20 -keep_cones 0
}

proc eco_setup_options {} {
    list -remap -skip_cell_moves
}

proc eco_sizing_options {} {
    list -sequence size
}

# laypnr's hold repair also pads ends that meet the hold margin narrowly. An
# ECO repairs only the ends that miss it, since the rest of the layout below
# it was signed off as it stands.
proc eco_hold_options {} {
    list -hold_missed_only
}

# laypnr's detailed router cures the antennas that it sees with diodes, new
# cells, unless told to leave them. A metal-only change adds no cell.
proc route_no_new_cells_options {} {
    list -skip_antennas
}
