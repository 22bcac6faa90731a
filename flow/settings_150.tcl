# ==============================================================================
# settings_150.tcl : layout settings of the 150 MHz grade
# ==============================================================================

# Sourced after the base's settings (flow/settings.tcl): only what the grade
# changes stands here.

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The grade's own outline, derived once by the rule of the specification's
# section 5.3 from release 1.3's synthesized grade netlist (38,238 cells),
# and held fixed so that the abstract given to the chip does not move with
# a later synthesis:
#   cells at their scan twins' area   775,280.4 um2
#   eight SRAM macros                 757,788.6 um2
#   core area at 48%    1,533,069.0 / 0.48 = 3,193,893.8 um2
#   core width  sqrt(3,193,893.8 x 1.5) = 2,188.80 um = 4,560 sites of 0.48
#   core height 2,188.80 / 1.5 = 1,459.20 -> 386 rows of 3.78 = 1,459.08 um
#   die         core + 2 x 10.08 by core + 2 x 11.34 = 2,208.96 x 1,481.76 um
#               (3,273,148.6 um2)
# The starting utilization of that netlist on this core is 48.00%.
set fixed_core {2188.80 1459.08}
set fixed_die  {2208.96 1481.76}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The first routed run had hold cells on buffer-tree stems that also fed the
# interpolator-to-statistics paths, with 0.42 ns of setup slack through them.
# At a limit of 1.0 ns on the estimates three stems kept 0.92 to 0.95 ns on
# the extraction, under the hold report's 1.0 ns, so the flow takes 1.5 ns.
set hold_branch_limit 1.5

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate is placed at the centre of its registers ahead of legal
# placement (detail_place.tcl).
set gates_at_sinks 1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups of the same mix are set out over the placed logic until every cell
# of the units where late changes are expected lies within spare_reach of a
# group's centre (doc/spec.rst, section 10).
set spare_units      {g_lane u_region_stats u_norm_compare u_result_packer}
set spare_tags       {g_lane lane u_region_stats stats u_norm_compare cmp u_result_packer pack}
set spare_reach      215.0
set spare_bin        30.0
set spare_bin_cells  8
set spare_row_width  30.0
set spare_flop       sg13g2_sdfrbpq_1
set spare_tie_cell   sg13g2_tielo
set spare_tie_pin    L_LO
set spare_tie_fanout 8

# Groups of the packer and the compare carry more of the gates that ECO 3
# takes, so that the group nearest to a change of its size still holds one
# of each type afterwards and the spares left reach those units' cells
# within the plan's 250 um. ECO 3 took four AOI22, a NAND4's two AND2 and a
# NAND2, and an OR2 on release 1.2's synthesis, and four AOI22, a NAND2, two
# A21OI and an AND2 on the gated grade's, each from the nearest group.
set spare_mix_extra {
    pack sg13g2_a22oi_1 4
    pack sg13g2_a21oi_1 2
    pack sg13g2_and2_1  2
    pack sg13g2_or2_1   1
    cmp  sg13g2_a22oi_1 4
    cmp  sg13g2_a21oi_1 2
    cmp  sg13g2_and2_1  2
    cmp  sg13g2_or2_1   1
}
set spare_mix {
    sg13g2_inv_1         2
    sg13g2_buf_2         1
    sg13g2_nand2_1       2
    sg13g2_nor2_1        1
    sg13g2_and2_1        1
    sg13g2_or2_1         1
    sg13g2_xor2_1        1
    sg13g2_a21oi_1       1
    sg13g2_a22oi_1       1
    sg13g2_o21ai_1       1
    sg13g2_mux2_1        2
    sg13g2_dlygate4sd3_1 1
    sg13g2_tiehi         1
    sg13g2_tielo         1
}
