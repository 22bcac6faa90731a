# ==============================================================================
# port_timing.tcl : design loading and port slacks for the hand-off views
# ==============================================================================

# An error of the script's own is printed first, because the view tool keeps
# Tcl errors out of its log.
proc fail {message} {
    puts "Error: $message"
    exit 1
}

# The routed DEF with one corner's Liberty files and parasitics. The SPEF names
# are flat and hold slashes of their own, so it is read with the divider that
# its header names.
proc load_corner {def corner spef} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) { read_lef $lef }
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
    read_def $def
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $file
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Early and late arrival of a clock's rising edge at a pin.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "$clock does not reach [get_full_name $pin] on its rising edge"
    }
    list $early $late
}

proc ns {time} { format %.4f [sta::time_sta_ui $time] }

proc worst_end {args} {
    set ends [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return {} }
    lindex $ends 0
}

proc data_ports {} {
    set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_name $port] ni $clocks} { lappend ports $port }
    }
    lsort -command {apply {{a b} { string compare [get_name $a] [get_name $b] }}} $ports
}

# Worst setup and hold slack of each port's paths, and the worst path of each
# group, as rows of a table: kind, name, check, slack in ns.
proc write_port_slacks {path} {
    set file [open $path w]
    foreach port [data_ports] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set end [worst_end $side $port -path_delay $delay]
            set slack none
            if {$end ne ""} { set slack [ns [$end slack]] }
            puts $file [join [list port [get_name $port] $check $slack] \t]
        }
    }
    foreach {check delay} {setup max hold min} {
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
            puts $file [join [list group [get_full_name [$end pin]] $check [ns [$end slack]]] \t]
        }
    }
    close $file
}
