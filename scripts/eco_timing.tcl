# ==============================================================================
# eco_timing.tcl : slack of a layout on given parasitics
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner_spef {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}

set ::clock_tree_built 1
define_corners {*}$corners
read_db $::env(TIMING_ODB)
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_sdc $::env(TIMING_SDC)
foreach {corner file} $corner_spef {
    read_spef -corner $corner [file join $::env(TIMING_PARASITICS) $file]
}

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-8s %-6s %10s %10s" [file rootname [file tail $::env(TIMING_SDC)]] corner "setup (ns)" "hold (ns)"]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-8s %-6s %10.3f %10.3f" "" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $report
