# ==============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] .. scripts port_timing.tcl]

set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(VIEW_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)

load_corner $::env(HANDOFF_DEF) $corner $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------------------

# Every constraint command that the project's SDC runs is recorded with its
# arguments as they were evaluated, and every object query with its own
# words, so that an object list can be written back as the query that made it.
# The wrappers pass their arguments on by uplevel, because the timer reads
# the commands on the call stack as lists to find an SDC line.
namespace eval ::record {
    variable queries {}
    variable commands {}
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    rename ::$query ::record::real_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [linsert $args 0 ::record::real_QUERY]]
        if {[llength $found]} { dict set ::record::queries $found [linsert $args 0 QUERY] }
        return $found
    }]
}

set constraint_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_gating_check set_clock_sense set_sense
    set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
    set_fanout_load set_max_capacitance set_max_transition set_max_fanout set_timing_derate
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_false_path set_multicycle_path set_max_delay set_min_delay set_max_time_borrow
    set_min_pulse_width set_ideal_network set_ideal_latency set_ideal_transition
}
foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::record::real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::record::commands [linsert $args 0 COMMAND]
        uplevel 1 [linsert $args 0 ::record::real_COMMAND]
    }]
}

set ::clock_tree_built 1
read_sdc $mode_sdc

# ------------------------------------------------------------------------------
# Reference arrivals
# ------------------------------------------------------------------------------

# A port delay with a reference pin counts from that pin's clock arrival, the
# late one for -max and the early one for -min. The written delay adds it in,
# and an output delay subtracts it, so that it counts from the clock's edge
# at its port.
proc resolve_reference {command} {
    set index [lsearch -exact $command -reference_pin]
    if {$index < 0} { return [list $command] }
    set pin [lindex $command $index+1]
    set command [lreplace $command $index $index+1]
    if {"-clock_fall" in $command} { fail "a reference pin on a falling clock edge is not resolved" }
    set clock [lindex $command [lsearch -exact $command -clock]+1]
    lassign [clock_arrival $pin $clock] early late
    set name [get_full_name $pin]
    dict set ::references "$clock $name" [list $early $late]

    set sides [lmap side {-min -max} { if {$side in $command} { set side } else continue }]
    if {![llength $sides]} { set sides {-min -max} }
    set sign [expr {[lindex $command 0] eq "set_input_delay" ? 1 : -1}]
    set resolved {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set words [lsearch -all -inline -not -exact $command -min]
        set words [lsearch -all -inline -not -exact $words -max]
        set value_index [lsearch -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
        set value [lindex $words $value_index]
        set words [lreplace $words $value_index $value_index [format %.4f [expr {$value + $sign * $arrival}]]]
        lappend resolved [linsert $words 1 $side]
    }
    return $resolved
}

set references {}
set resolved {}
foreach command $::record::commands {
    lappend resolved {*}[resolve_reference $command]
}

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

proc handle_type {word} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} { return $type }
    return ""
}

proc object_words {objects} {
    if {[dict exists $::record::queries $objects]} {
        set query [dict get $::record::queries $objects]
        if {![regexp {_p_\w+} $query]} { return "\[$query\]" }
    }
    set type [handle_type [lindex $objects 0]]
    set names [lsort [lmap object $objects { get_full_name $object }]]
    switch $type {
        Pin          { set query get_pins }
        Port         { set query get_ports }
        Instance     { set query get_cells }
        Net          { set query get_nets }
        Clock        { set query get_clocks }
        LibertyCell  { set query get_lib_cells }
        default      { fail "no query writes back an object of type $type" }
    }
    return "\[[list $query $names]\]"
}

proc command_line {command} {
    set words {}
    foreach word $command {
        if {[llength $word] && [handle_type [lindex $word 0]] ne ""} {
            lappend words [object_words $word]
        } else {
            lappend words [list $word]
        }
    }
    join $words " "
}

set clock_lines [lsearch -all [lmap command $resolved { lindex $command 0 }] {create_*clock}]
set last_clock [expr {[llength $clock_lines] ? [lindex $clock_lines end] : -1}]

set file [open $::env(HANDOFF_SDC) w]
puts $file "# [string repeat = 78]"
puts $file "# [file tail $::env(HANDOFF_SDC)] : $level, $mode mode, $corner corner"
puts $file "# [string repeat = 78]"
puts $file ""
puts $file "# Written from $mode_sdc on the routed layout with this corner's"
puts $file "# parasitics. Port delays count from the clock's edge at its port: each adds"
puts $file "# the clock arrival at the reference register below, which the project's"
puts $file "# constraints name instead."
dict for {key times} $references {
    lassign $key clock pin
    lassign $times early late
    puts $file [format "#   %-8s early %.4f ns, late %.4f ns at %s" $clock $early $late $pin]
}
puts $file ""
set index 0
set previous ""
foreach command $resolved {
    if {$previous ne "" && [lindex $command 0] ne $previous} { puts $file "" }
    set previous [lindex $command 0]
    puts $file [command_line $command]
    if {$index == $last_clock} {
        puts $file ""
        puts $file "# The clock trees are built."
        puts $file "set_propagated_clock \[all_clocks\]"
        set previous set_propagated_clock
    }
    incr index
}
close $file

# ------------------------------------------------------------------------------
# Slacks under the project's constraints
# ------------------------------------------------------------------------------

write_port_slacks $::env(HANDOFF_SLACKS)
