# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 3_power

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 4_global_place

# Every endpoint must be timed. Scan data inputs are left out until the
# chains are stitched, because they are open until then.
with_output_to_variable setup_check { check_setup -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_check \n] {
    set pin [string trim $line]
    if {[string match Warning* $pin] || $pin eq "" || [string match */SCD $pin]} continue
    lappend unconstrained $pin
}
if {[llength $unconstrained]} {
    error "global_place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

save_stage 4_global_place
