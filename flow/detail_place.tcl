# ==============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 4_global_place

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Clock gates, where the settings ask for it, go to the centre of the
# registers they clock, so that the tree below each gate stays short. The
# placer leaves a gate near its enable logic, up to 380 um from its
# registers, and the enable has the slack to travel.
if {[info exists gates_at_sinks] && $gates_at_sinks} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        set x 0.0
        set y 0.0
        set sinks 0
        foreach iterm [[$gclk getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
        if {$sinks == 0} continue
        $inst setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
        incr moved
    }
    puts "gates: $moved clock gates moved to their registers"
}

buffer_ports
repair_design
detailed_placement

# Spare cells, where the settings plan them. The groups are set out over the
# legal placement, because legalization moved single cells of the units up
# to 120 um from their global places, out of their group's reach. The spares
# keep their legal sites before the placement is improved, which would
# otherwise pull the spare flops, whose only wires are the clock, the reset
# and the scan enable, up to 90 um from their groups.
if {[info exists spare_mix]} {
    source [file join [file dirname [info script]] spares.tcl]
    lassign [place_spares] spare_groups spare_cells
    puts "spares: $spare_groups groups, $spare_cells cells"
    detailed_placement
    fix_spares
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_detail_place

save_stage 5_detail_place
