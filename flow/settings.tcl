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

# The base's outline, derived by the rule of the specification's section 5.3
# from the synthesized netlist of releases 1.0 to 1.5 (45,396 cells) and
# held fixed, so that the die stays within its 3,400,000 um2 goal and the
# chip keeps the pins and supply straps of those releases. Derived again
# from a later netlist with the parser's wrap check (45,841 cells), the rule
# gave 3,409,600 um2.
set fixed_core {2226.72 1485.54}
set fixed_die  {2246.88 1508.22}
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
# Clock tree
# ------------------------------------------------------------------------------

set corners               {slow fast}
set port_buffer           sg13g2_buf_4
set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_cluster_size    8
set clock_buffer_distance 600
set clock_skew_limit      0.15
set fanout_limit          8
# Route estimate's worst hold optimism (0.045 ns) and 0.025 ns between runs
set hold_margin           0.07
# Loads of hold cells with less setup slack than this go back to the stem
# (flow/hold_branches.tcl); 0 leaves the repair as it stands.
set hold_branch_limit     0.0
set hold_branch_rounds    3

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off extracts with the kit's rules and the technology LEF's cuts, and
# scales capacitance by these factors at its corners, resistance not at all.
set extraction_scale {slow 1.12 fast 0.88}
set cut_resistance {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}

# Global-route estimates at nominal, in kohm/um and pF/um, fitted to sign-off's
# extraction of the routed design with each via at its cut resistance.
set layer_rc {
    Metal2 5.435e-4 1.502e-4
    Metal3 5.666e-4 1.378e-4
    Metal4 4.423e-4 1.339e-4
    Metal5 5.322e-4 1.365e-4
}

# Placement estimates behind the clock tree take the flow platform's values
# at nominal.
set wire_rc {
    signal 2.07259e-3 1.73072e-4
    clock  2.48603e-3 1.44812e-4
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set hold_corner           fast
set sram_hold_uncertainty 0.10
set antenna_cell          sg13g2_antennanp
set antenna_margin        30
set route_threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Options that only the router takes come from the tool layer.
source $::env(LAYOUT_HOOKS)

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

# With several corners, each reads the Liberty files of its own list (SLOW_LIBS,
# FAST_LIBS) from the environment.
proc open_stage {checkpoint {corners slow}} {
    global flow_dir
    if {[llength $corners] > 1} { define_corners {*}$corners }
    read_db [file join $flow_dir $checkpoint.odb]
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    read_sdc $::env(SDC_FUNC)
    source $::env(RC_TCL)
}

# Each corner's wire values, scaled as sign-off scales its extraction, or one
# corner's values for all corners, in place of the platform's. The placement
# stages time the slow corner alone and keep the platform's values, with
# which they were set up.
proc set_estimates {corners {values_of ""}} {
    foreach corner $corners {
        set scale [dict get $::extraction_scale [expr {$values_of eq "" ? $corner : $values_of}]]
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach {layer ohms} $::cut_resistance {
            if {$layer eq "Cont"} continue
            set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
        }
        foreach {kind resistance capacitance} $::wire_rc {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# A buffer at each input port whose net reaches more than one cell, or one
# that is neither a buffer nor a delay cell. Returns their number.
proc buffer_input_ports {} {
    set block [ord::get_db_block]
    set count 0
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
        }
        set name [string map {[ _ ] ""} [$bterm getName]]
        insert_buffer -net [$net getName] -buffer_cell $::port_buffer \
            -buffer_name port_$name -net_name port_$name
        incr count
    }
    return $count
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
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} { incr cells }
    }
    set file [open $rpt.summary.rpt a]
    puts $file "Standard cells $cells"
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv.rpt
}

# Worst setup and hold slack by path group at each corner, after the summary
proc report_corners {name corners} {
    global report_dir
    set rpt [file join $report_dir $name.summary.rpt]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set file [open $rpt a]
            puts $file "\n$check at $corner"
            close $file
            report_checks -scenes $corner -path_delay $delay -format slack_only -digits 3 >> $rpt
        }
    }
}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade's own settings, where they differ from the base's, come last
# (make GRADE=..., grade/grade.mk).
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
