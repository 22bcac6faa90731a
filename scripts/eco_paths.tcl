# ==============================================================================
# eco_paths.tcl : worst paths through a change on sign-off parasitics
# ==============================================================================

# Setup at the slow corner and hold at the fast corner on the worst path
# through each pin of PATHS_THROUGH, and through the output of each cell that
# the first column of PATHS_CELLS names, in a layout read with its sign-off
# extraction. A pin that no path passes fails the report.

source [file join [file dirname [info script]] .. flow settings.tcl]

set ::clock_tree_built 1
define_corners slow fast
read_db $::env(PATHS_ODB)
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_sdc $::env(PATHS_SDC)
read_spef -corner slow [file join $::env(PATHS_PARASITICS) slow_1p08V_125C.spef]
read_spef -corner fast [file join $::env(PATHS_PARASITICS) fast_1p32V_m40C.spef]

set through $::env(PATHS_THROUGH)
if {[info exists ::env(PATHS_CELLS)] && $::env(PATHS_CELLS) ne ""} {
    set file [open $::env(PATHS_CELLS)]
    foreach line [split [string trim [read $file]] \n] {
        set inst [[ord::get_db_block] findInst [lindex $line 0]]
        if {$inst eq "NULL"} { error "eco_paths: no cell [lindex $line 0]" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend through [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    close $file
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-40s %12s %12s  %s" "through" "setup slow" "hold fast" "endpoint of the setup path"]
foreach name $through {
    set pin [get_pins $name]
    if {$pin eq ""} { error "eco_paths: no pin $name" }
    set setup [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    set hold  [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1]
    if {![llength $setup] || ![llength $hold]} { error "eco_paths: no timed path through $name" }
    set path [lindex $setup 0]
    puts $report [format "%-40s %12.3f %12.3f  %s" $name \
        [expr {[$path slack] * 1e9}] [expr {[[lindex $hold 0] slack] * 1e9}] [get_full_name [$path pin]]]
}
puts $report ""
close $report

set file [open $::env(PATHS_REPORT) a]
foreach name $through {
    with_output_to_variable text {
        report_checks -through [get_pins $name] -path_delay max -corner slow -format full_clock_expanded -digits 3
    }
    puts $file $text
}
close $file
