# ==============================================================================
# eco3_finish.tcl : ECO 3's spliced DEF as the final database
# ==============================================================================

# Reads the spliced DEF, checks antennas and the netlist against the edit's,
# and writes the final database and netlist.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco3_connections.tcl]

set out_dir $::env(ECO_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def [file join $out_dir spliced.def]

set antennas [check_antennas -report_file [file join $report_dir eco3.antenna.rpt]]

# The connections of the spliced DEF must be those that the edit made
write_verilog [file join $out_dir final.v]
write_connections [file join $out_dir final.connections]
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
if {[read_text [file join $out_dir final.connections]] ne [read_text [file join $out_dir edit.connections]]} {
    error "eco3_finish: the spliced DEF's connections differ from the edit's"
}

# The final DEF is the spliced text itself, so that every untouched net
# keeps its lines
write_db [file join $out_dir final.odb]
file copy -force [file join $out_dir spliced.def] [file join $out_dir final.def]

set report [open [file join $report_dir eco3.summary.rpt] w]
puts $report [format "%-28s %6d" "antenna violations" $antennas]
close $report
if {$antennas} { error "eco3_finish: $antennas antenna violations, listed in $report_dir/eco3.antenna.rpt" }
