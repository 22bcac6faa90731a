# ==============================================================================
# path_classes.tcl : worst setup paths of a stage by class
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# PATHS_STAGE names a checkpoint of FLOW_DIR. Placed stages are timed on the
# placement estimate at the slow corner; "final" on the flow's extraction.
set stage     $::env(PATHS_STAGE)
set threshold [expr {[info exists ::env(PATHS_THRESHOLD)] ? $::env(PATHS_THRESHOLD) : 1.0}]

if {$stage eq "final"} {
    set ::clock_tree_built 1
    open_stage final slow
    read_spef [file join $flow_dir final_slow.spef]
    read_sdc $::env(SDC_FUNC)
} else {
    if {$stage in {7_clock_tree 8_global_route}} { set ::clock_tree_built 1 }
    open_stage $stage slow
    if {$stage in {7_clock_tree 8_global_route}} { read_sdc $::env(SDC_FUNC) }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Each path falls in the first class whose start and end patterns it matches.
set classes {
    "ring read"             {u_ring*/u_macro*}          *
    "ping-pong read"        {u_pingpong/u_pp*/u_macro*} *
    "arbitration loop"      {u_coord_gen/* u_fetch_arbiter/*} {u_ring*/u_macro* u_fetch_arbiter/* u_bank_crossbar/*}
    "coordinates"           {u_coord_gen/*}             {u_coord_gen/*}
    "ring address/data"     *                           {u_ring*/u_macro*}
    "ping-pong address/data" *                          {u_pingpong/u_pp*/u_macro*}
    "tolerance inputs"      {tol_*}                     *
    "result outputs"        *                           {res_*}
    "live inputs"           {live_*}                    *
    "interpolator to statistics" {g_lane*}              {u_region_stats/*}
    "interpolators"         {g_lane*}                   {g_lane*}
    "statistics and solver" {u_region_stats/* u_gain_solver/*} *
    "normalize and compare" {u_norm_compare/* u_pingpong/*} *
    "tolerance parser"      {u_tol_parser/*}            *
    "result packer"         {u_result_packer/*}         *
}

proc matches {name patterns} {
    if {$patterns eq "*"} { return 1 }
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc class_of {start end} {
    foreach {class starts ends} $::classes {
        if {[matches $start $starts] && [matches $end $ends]} { return $class }
    }
    return "other"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# The summary lists one path a line: start point, end point and slack.
with_output_to_variable summary {
    report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max $threshold -sort_by_slack -format summary -digits 3
}

set names {}
set total 0
foreach line [split $summary \n] {
    if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s*$} $line -> start end slack]} continue
    set class [class_of $start $end]
    if {![info exists count($class)]} {
        lappend names $class
        set count($class) 0
        set worst($class) $slack
        set example($class) "$start -> $end"
    }
    incr count($class)
    incr total
}
if {$total == 0 && [string match *VIOLATED* $summary]} {
    error "path_classes: no path could be read in the summary"
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%s, setup at the slow corner, endpoints under %.2f ns of slack" $stage $threshold]
puts $report [format "%-28s %9s %10s  %s" class endpoints "worst (ns)" "worst path"]
foreach class $names {
    puts $report [format "%-28s %9d %10.3f  %s" $class $count($class) $worst($class) $example($class)]
}
puts $report [format "%-28s %9d" total $total]
close $report
