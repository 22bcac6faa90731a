# ==============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 4_global_place

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Spare cells, where the settings plan them
if {[info exists spare_mix]} {
    source [file join [file dirname [info script]] spares.tcl]
    lassign [place_spares] spare_groups spare_cells
    puts "spares: $spare_groups groups, $spare_cells cells"
}

buffer_ports
repair_design

detailed_placement
improve_placement
check_placement -verbose
if {[info exists spare_mix]} { fix_spares }

estimate_parasitics -placement
report_stage 5_detail_place

save_stage 5_detail_place
