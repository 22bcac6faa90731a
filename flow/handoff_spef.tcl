# ==============================================================================
# handoff_spef.tcl : hand-off parasitics and netlist from the routed DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts port_timing.tcl]

set name    $::env(HANDOFF_NAME)
set out_dir $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
set def     $::env(HANDOFF_DEF)
file mkdir $out_dir $work

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $def

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill and other cells without a signal pin are left out, as in sign-off's
# own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical [file join $out_dir $name.v]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Sign-off's capacitance scales, with the typical corner at nominal
set capacitance_scale [dict merge {typ 1} $extraction_scale]

# The flow's own files are taken where it wrote one for every corner, since
# it extracts as sign-off does. Where one is older than the DEF, the DEF is
# extracted here instead, because a rewritten DEF may have changed.
set sources {}
set copied [expr {$::env(HANDOFF_FLOW_SPEF) ne ""}]
dict for {corner scale} $capacitance_scale {
    set source $::env(HANDOFF_FLOW_SPEF)_$corner.spef
    if {$copied && [file mtime $source] < [file mtime $def]} {
        puts "$source is older than $def, which is extracted instead"
        set copied 0
    }
    dict set sources $corner $source
}
if {!$copied} {
    dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal [file join $work $name.nominal.spef]
    write_spef $nominal
    dict for {corner scale} $capacitance_scale { dict set sources $corner $nominal }
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The names are flat and hold slashes of their own, so the header names
# another divider, as in sign-off's files.
dict for {corner source} $sources {
    set file [open $source]
    set text [read $file]
    close $file
    if {[string first "\n*DIVIDER /\n" $text] < 0} { fail "no '*DIVIDER /' line in $source" }
    if {![regexp -lineanchor {^\*C_UNIT (\S+) PF$} $text -> unit]} { fail "no capacitance unit in pF in $source" }

    set scale [dict get $capacitance_scale $corner]
    if {$copied && $unit != $scale} { fail "$source has a capacitance unit of $unit pF, not $scale" }
    if {!$copied} {
        if {$unit != 1} { fail "$source is not in nominal units" }
        set text [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    }
    set text [regsub -lineanchor {^\*DIVIDER /$} $text {*DIVIDER |}]

    set file [open [file join $out_dir ${name}_$corner.spef] w]
    puts -nonewline $file $text
    close $file
}
