# ==============================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ==============================================================================

set design     mirandela
set synth_dir  $::env(SYNTH_DIR)
set report_dir [file join $synth_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell library comes first, because the first Liberty file sets the units.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)

set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $design {*}$::env(RTL)

# Registers keep their names and polarity for the sign-off register check and
# the equivalence proof; every module is kept so that cells count by unit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# The vertical interpolator's rounding bit is read by nothing in the base, and
# would be dropped. It stays a register so that rounding half up can later be
# added behind it without rebuilding the vertical multiply.
set_dont_touch [get_nets -hierarchical {w_q[15]}]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages [file join $synth_dir stages]

report_results > [file join $report_dir results.rpt]
report_cell_usage > [file join $report_dir cells_by_module.rpt]
report_checks -path_delay max -group_path_count 20 > [file join $report_dir setup.rpt]
report_estimate > [file join $report_dir estimate.rpt]

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# A unit is an instance of the top module, such as u_tol_parser or
# g_lane[0].u_interp. Macros count apart.
set units {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
    if {![info exists cells($unit)]} {
        lappend units $unit
        set cells($unit)  0
        set flops($unit)  0
        set macros($unit) 0
        set area($unit)   0.0
    }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} { incr flops($unit) }
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open [file join $report_dir cells_by_unit.rpt] w]
puts $report [format "%-28s %8s %8s %12s %7s" unit cells flops "area (um2)" macros]
foreach total {cells flops area macros} { set sum($total) 0 }
foreach unit [lsort -dictionary $units] {
    puts $report [format "%-28s %8d %8d %12.1f %7d" $unit $cells($unit) $flops($unit) $area($unit) $macros($unit)]
    foreach total {cells flops area macros} { set sum($total) [expr {$sum($total) + [set ${total}($unit)]}] }
}
puts $report [format "%-28s %8d %8d %12.1f %7d" total $sum(cells) $sum(flops) $sum(area) $sum(macros)]
close $report

write_netlist [file join $synth_dir $design.v]
