# ==============================================================================
# handoff.tcl : timing view and abstract of the routed block
# ==============================================================================

set name    $::env(HANDOFF_NAME)
set corner  $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)

# One corner per session: with several corners loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
read_db $::env(HANDOFF_ODB)
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }

# The view is written without the driving cells, which it would otherwise
# count into every arc, the clock port's among them.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set undriven [file join $work [file rootname [file tail $::env(HANDOFF_SDC)]].undriven.sdc]
set file [open $undriven w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
read_sdc $undriven

read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${name}_$corner [file join $out_dir ${name}_$corner.lib]

# The abstract is the same at every corner, so only the first session of a
# level is given a file for it.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
