# ==============================================================================
# check_views.tcl : routed block's port timing for the view check
# ==============================================================================

source [file join [file dirname [info script]] port_timing.tcl]

set corner $::env(VIEW_CORNER)
set what   $::env(CHECK_WHAT)
set output $::env(CHECK_OUT)

load_corner $::env(CHECK_DEF) $corner $::env(CHECK_SPEF)

# The port slacks are taken under the hand-off constraints as written, and
# the port arcs without their driving cells, as the timing views were.
set file [open $::env(CHECK_SDC)]
set lines [split [read $file] \n]
close $file
if {$what eq "arcs"} {
    set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
}
set sdc [file join [file dirname $output] [file rootname [file tail $output]].sdc]
set file [open $sdc w]
puts $file [join $lines \n]
close $file
read_sdc $sdc

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# Each clock in turn launches every input and captures every output with no
# outside delay. A setup constraint is then the period less the slack, a
# hold constraint the negative slack, and a clock-to-output delay the data
# arrival at the port. Rows: check, port, clock, data edge, ns, and a note.
proc row {file check port clock edge end value} {
    set note [expr {[$end is_path_delay] ? "exception" : ""}]
    puts $file [join [list $check [get_name $port] $clock $edge [format %.4f $value] $note] \t]
}

proc write_port_arcs {path} {
    set inputs  {}
    set outputs {}
    foreach port [data_ports] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }

    set file [open $path w]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs

        foreach port $inputs {
            foreach edge {rise fall} {
                set end [worst_end -${edge}_from $port -to [get_clocks $clock] -path_delay max]
                if {$end ne ""} { row $file setup $port $clock $edge $end [expr {$period - [ns [$end slack]]}] }
                set end [worst_end -${edge}_from $port -to [get_clocks $clock] -path_delay min]
                if {$end ne ""} { row $file hold $port $clock $edge $end [expr {-[ns [$end slack]]}] }
            }
        }

        foreach port $outputs {
            foreach edge {rise fall} {
                foreach {check delay} {late max early min} {
                    set end [worst_end -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
                    if {$end ne ""} { row $file $check $port $clock $edge $end [ns [$end data_arrival_time]] }
                }
            }
        }

        # A path from an input straight to an output would need a
        # combinational arc in the view.
        foreach end [find_timing_paths -from $inputs -to $outputs -path_delay max -group_path_count 1000] {
            set from [get_full_name [get_property $end startpoint]]
            puts $file [join [list through $from $clock - 0 [get_full_name [$end pin]]] \t]
        }
    }
    close $file
}

if {$what eq "slacks"} {
    write_port_slacks $output
} else {
    write_port_arcs $output
}
