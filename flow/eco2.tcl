# ==============================================================================
# eco2.tcl : functional patch of the ECO 1 database
# ==============================================================================

# The second ECO takes the same steps as the first, on the routed database,
# patch and sign-off parasitics that its make rule names.
source [file join [file dirname [info script]] eco1.tcl]
