# ==============================================================================
# write_guides.tcl : routing guides of a globally routed checkpoint
# ==============================================================================

# GUIDE_ODB names the checkpoint, GUIDE_OUT the guide file that
# scripts/congestion_map.py reads.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(GUIDE_ODB)
write_guides $::env(GUIDE_OUT)
if {![file exists $::env(GUIDE_OUT)] || [file size $::env(GUIDE_OUT)] == 0} {
    error "write_guides: no guides written from $::env(GUIDE_ODB)"
}
