# ==============================================================================
# settings.tcl : layout settings by stage and checkpoint steps
# ==============================================================================

set design     mirandela
set flow_dir   $::env(FLOW_DIR)
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization 0.48
set core_aspect      1.5
set core_margin_x    10.08
set core_margin_y    11.34
set site_name        CoreSite
set macro_halo       10.0
set channel_width    80.0
set middle_gap       10.0
set band_b_share     0.509
set pin_layer_across Metal3
set pin_layer_along  Metal4
set pin_spacing      6

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains    8
set scan_isp_chain 7
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width        0.44
set top_stripe_width  2.2
set top_stripe_pitch  75.6
set top_stripe_offset 13.6
set sram_m5_width     2.2
set sram_m5_pitch     40.0
set sram_m5_offset    15.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers  Metal2-Metal5
set clock_layers   Metal3-Metal5
set place_density  0.50
set layer_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.20 Metal5 0.15}
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc open_stage {checkpoint} {
    global flow_dir
    read_db [file join $flow_dir $checkpoint.odb]
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
    read_sdc $::env(SDC_FUNC)
    source $::env(RC_TCL)
}

proc save_stage {name} {
    global flow_dir
    write_db [file join $flow_dir $name.odb]
    write_def [file join $flow_dir $name.def]
    write_verilog [file join $flow_dir $name.v]
}

proc report_stage {name} {
    global report_dir
    set rpt [file join $report_dir $name]
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $rpt.setup.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 > $rpt.endpoints.rpt
    report_tns -digits 3 > $rpt.summary.rpt
    report_wns -digits 3 >> $rpt.summary.rpt
    report_worst_slack -max -digits 3 >> $rpt.summary.rpt
    report_design_area >> $rpt.summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv.rpt
}
