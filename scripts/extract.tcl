# ==============================================================================
# extract.tcl : parasitics of the routed DEF at each corner
# ==============================================================================

source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set out_dir [file dirname $::env(EXTRACT_DEF)]
set stem    [file rootname [file tail $::env(EXTRACT_DEF)]]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Each cut takes its technology LEF resistance, as sign-off sets it.
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance { [$tech findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file join $out_dir $stem.spef]
write_spef $nominal

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Minimum and maximum RC are the nominal extraction with every capacitance
# scaled, which the header's capacitance unit carries.
set file [open $nominal]
set text [read $file]
close $file
if {![regexp {\*C_UNIT\s+(\S+)} $text -> unit]} { error "extract: no capacitance unit in $nominal" }

foreach {corner scale} [concat typ 1.0 $extraction_scale] {
    set file [open [file join $out_dir ${stem}_$corner.spef] w]
    puts -nonewline $file [regsub {\*C_UNIT\s+\S+} $text [format "*C_UNIT %g" [expr {$unit * $scale}]]]
    close $file
}
puts "extract: $nominal and its slow, typical and fast copies written"
