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

# Spares keep their legal sites before the placement is improved, which
# would otherwise pull the spare flops, whose only wires are the clock, the
# reset and the scan enable, up to 90 um from their groups.
detailed_placement
if {[info exists spare_mix]} { fix_spares }
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_detail_place

save_stage 5_detail_place
