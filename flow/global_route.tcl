# ==============================================================================
# global_route.tcl : global routes, antenna repair and timing on routes
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold_branches.tcl]

set ::clock_tree_built 1
open_stage 7_clock_tree $corners

set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, with Metal1 for pin access only, and leave
# TopMetal1 and TopMetal2 to the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts routes over the adjusted capacity where tracks are still
# free, and then lists the gcells in the congestion report. Any such gcell
# stops the stage.
set congestion_report [file join $report_dir 8_global_route.congestion.rpt]
file delete $congestion_report

proc check_overflow {report} {
    if {![file exists $report]} return
    set file [open $report]
    set gcells [regexp -all {violation type} [read $file]]
    close $file
    if {$gcells} { error "global_route: $gcells gcells overflow, listed in $report" }
}

global_route -congestion_report_file $congestion_report -verbose
check_overflow $congestion_report

# ------------------------------------------------------------------------------
# Hold on the routes
# ------------------------------------------------------------------------------

# The placement estimates led the wires into the SRAMs' data pins round the
# macros, so hold there came out up to 0.4 ns better than on the routes.
# Hold is therefore repaired again on the routes, and the new cells are
# routed in the same session.
#
# Wire values that differ by corner make the router's estimate lead every
# wire to gcell centres, which more than doubled the capacitance of short
# nets. All corners therefore take one corner's values at a time: those of
# the corner where hold binds for the repair, and each corner's own for its
# report.
set_estimates $corners $hold_corner
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)

# Even so, the estimate gives the long nets into the SRAMs' data pins up to a
# fifth more capacitance than sign-off extracts, and their hold up to 0.095 ns
# more slack, against 0.045 ns elsewhere. For the repair alone, their clock
# pins get 0.05 ns more hold uncertainty than the clocks' 0.05 ns.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

set block [ord::get_db_block]
set cells_before_hold [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
set hold_branches "not applied"
if {$hold_branch_limit > 0} {
    set hold_branches [hold_to_branches $hold_branch_limit $hold_branch_rounds {} holdr]
}

# Repair behind the tree can take out a port's buffer where the port's paths
# have slack to spare, and each port gets one back.
set port_buffers [buffer_input_ports]
detailed_placement
global_route -end_incremental
unset_clock_uncertainty -hold $sram_clock_pins
check_overflow $congestion_report
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_overflow $congestion_report
set antennas [check_antennas -report_file [file join $report_dir 8_global_route.antenna.rpt]]

# ------------------------------------------------------------------------------
# Timing on the global routes
# ------------------------------------------------------------------------------

foreach corner $corners {
    set_estimates $corners $corner
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_FUNC)
    if {$corner eq [lindex $corners 0]} { report_stage 8_global_route }
    report_corners 8_global_route $corner
}

set report [open [file join $report_dir 8_global_route.summary.rpt] a]
puts $report [format "\n%-28s %6d" "overflowing gcells" 0]
puts $report [format "%-28s %6d" "hold repair cells" $hold_cells]
puts $report [format "%-28s %s" "hold cells to branches" $hold_branches]
puts $report [format "%-28s %6d" "port buffers restored" $port_buffers]
puts $report [format "%-28s %6d" "antenna violations" $antennas]
close $report

save_stage 8_global_route
