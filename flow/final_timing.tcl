# ==============================================================================
# final_timing.tcl : timing of the routed design on extracted wires
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

set ::clock_tree_built 1
open_stage final $corners

foreach corner $corners {
    read_spef -corner $corner [file join $flow_dir final_$corner.spef]
}
read_sdc $::env(SDC_FUNC)

report_stage final
report_corners final $corners
report_clock_trees final $corners
