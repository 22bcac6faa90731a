# ==============================================================================
# detail_route.tcl : detailed routes, fill and the final database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 8_global_route $corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

set drc_report [file join $report_dir 9_detail_route.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill cells only: the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

# An empty or missing report means a clean route; a report in which no
# violation can be read stops the stage.
set violations 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set file [open $drc_report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {!$violations} { error "detail_route: no violation could be read in $drc_report" }
}

set antennas [check_antennas -report_file [file join $report_dir 9_detail_route.antenna.rpt]]

save_stage final

set report [open [file join $report_dir 9_detail_route.summary.rpt] w]
puts $report [format "%-28s %6d" "router violations" $violations]
puts $report [format "%-28s %6d" "antenna violations" $antennas]
close $report

if {$violations > 0} {
    error "detail_route: $violations violations left by the router, listed in $drc_report"
}
