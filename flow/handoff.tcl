# ==============================================================================
# handoff.tcl : timing view and abstract of the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner  $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)

# One corner per session: with several corners loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
read_db [file join $flow_dir final.odb]
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }

# The constraints come without their driving cells, which the view would
# otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef [file join $flow_dir final.spef]

write_timing_model -library_name mirandela_$corner [file join $out_dir mirandela_$corner.lib]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir mirandela.lef]
}
