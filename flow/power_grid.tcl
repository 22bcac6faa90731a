# ==============================================================================
# power_grid.tcl : supply nets, rails, stripes and SRAM straps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_scan

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal5 stripes stand over the SRAMs only: in the core they would run beside
# the rails without reaching them, and take tracks from the one signal layer
# that crosses the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width \
    -pitch $top_stripe_pitch -offset $top_stripe_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4 over the whole macro, so
# Metal5 straps cross them and carry the supply up to TopMetal1.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}

# The SRAM grid keeps the core grid out of half the macro halo only: with the
# whole halo, the vias of the rails at the halo's edge fall inside it and go.
set sram_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -instances $srams -voltage_domains CORE -grid_over_boundary \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]

add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width \
    -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -error_file [file join $report_dir power_grid.VDD.rpt]
check_power_grid -net VSS -error_file [file join $report_dir power_grid.VSS.rpt]

# Every supply pin of every instance must be on a supply net.
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open_supplies]} {
    error "power_grid: [llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 4]"
}

save_stage 3_power
