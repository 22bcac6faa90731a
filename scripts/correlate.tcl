# ==============================================================================
# correlate.tcl : flow parasitics and slack against sign-off extraction
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set step         $::env(CORRELATE_STEP)
set out_dir      $::env(CORRELATE_DIR)
set signoff_dir  $::env(SIGNOFF_PARASITICS)
set ends_shown   100
set nets_shown   50
set sample_layers {Metal2 Metal3 Metal4 Metal5}
set probe_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set via_layers    {Via1 Via2 Via3 Via4}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Slack in ns of every endpoint, by corner and side, over all path groups
proc endpoint_slacks {corners} {
    set slacks {}
    foreach corner $corners {
        foreach side {max min} {
            foreach end [find_timing_paths -scenes $corner -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set key [list $corner $side [get_full_name [$end pin]]]
                set slack [expr {[$end slack] * 1e9}]
                if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 0]} {
                    dict set slacks $key [list $slack [$end path_group_name]]
                }
            }
        }
    }
    return $slacks
}

proc write_table {file rows} {
    set channel [open $file w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

proc read_table {file} {
    set channel [open $file]
    set rows [lmap line [split [string trimright [read $channel] \n] \n] { split $line \t }]
    close $channel
    return $rows
}

# Wire capacitance in pF of each net at each corner, as the timer holds it
proc net_caps {names} {
    set caps {}
    foreach name $names {
        set net [sta::find_net $name]
        dict set caps $name [lmap corner $::corners {
            expr {[$net wire_capacitance [sta::find_scene $corner] max] * 1e12}
        }]
    }
    return $caps
}

# Total capacitance in pF and resistance in ohms of the named nets in a SPEF file
proc spef_nets {file names} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> c_scale c_unit
    regexp {\*R_UNIT\s+(\S+)\s+(\S+)} $text -> r_scale r_unit
    set c_scale [expr {$c_scale * ([string toupper $c_unit] eq "FF" ? 1e-3 : 1.0)}]
    set r_scale [expr {$r_scale * ([string toupper $r_unit] eq "KOHM" ? 1e3 : 1.0)}]

    # Names are matched without their escapes, which SPEF and the database
    # place differently.
    set wanted {}
    foreach name $names { dict set wanted [string map {\\ {}} $name] $name }
    set index {}
    set map_end [string first "\n*D_NET" $text]
    foreach line [split [string range $text 0 $map_end] \n] {
        if {[scan $line {*%d %s} id escaped] != 2} continue
        set bare [string map {\\ {}} $escaped]
        if {[dict exists $wanted $bare]} { dict set index [dict get $wanted $bare] $id }
    }

    set starts {}
    foreach {whole id} [regexp -all -indices -inline {\n\*D_NET \*(\d+) } $text] {
        dict set starts [string range $text {*}$id] [lindex $whole 0]
    }

    set found {}
    dict for {name id} $index {
        if {![dict exists $starts $id]} continue
        set start [dict get $starts $id]
        set stop [string first "\n*END" $text $start]
        set lines [split [string range $text $start+1 $stop] \n]
        set cap [expr {[lindex [lindex $lines 0] 2] * $c_scale}]
        set resistance 0.0
        set section ""
        foreach line [lrange $lines 1 end] {
            if {[string match {\**} $line]} { set section [lindex $line 0]; continue }
            if {$section eq "*RES" && [llength $line] == 4} {
                set resistance [expr {$resistance + [lindex $line 3]}]
            }
        }
        dict set found $name [list $cap [expr {$resistance * $r_scale}]]
    }
    return $found
}

# Routed length in um on each sample layer, and the vias, of the named nets
proc routed_lengths {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set lengths {}
    foreach name $names {
        foreach layer $::sample_layers { set length($layer) 0.0 }
        set vias 0
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} { incr vias; continue }
                set layer [[$shape getTechLayer] getName]
                if {![info exists length($layer)]} continue
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                set length($layer) [expr {$length($layer) + double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
            }
        }
        dict set lengths $name [concat [lmap layer $::sample_layers { set length($layer) }] $vias]
    }
    return $lengths
}

# Least-squares solution of rows * x = targets, by the normal equations.
# Columns under 0.01 in every row (a layer that the sample does not use) get 0.
proc least_squares {rows targets} {
    set columns [llength [lindex $rows 0]]
    set used {}
    for {set j 0} {$j < $columns} {incr j} {
        foreach row $rows { if {abs([lindex $row $j]) >= 0.01} { lappend used $j; break } }
    }
    set size [llength $used]
    set matrix {}
    for {set a 0} {$a < $size} {incr a} {
        set line {}
        for {set b 0} {$b <= $size} {incr b} {
            set sum 0.0
            foreach row $rows target $targets {
                set right [expr {$b == $size ? $target : [lindex $row [lindex $used $b]]}]
                set sum [expr {$sum + [lindex $row [lindex $used $a]] * $right}]
            }
            lappend line $sum
        }
        lappend matrix $line
    }
    for {set a 0} {$a < $size} {incr a} {
        set pivot $a
        for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
            if {abs([lindex $matrix $b $a]) > abs([lindex $matrix $pivot $a])} { set pivot $b }
        }
        set swap [lindex $matrix $a]
        lset matrix $a [lindex $matrix $pivot]
        lset matrix $pivot $swap
        for {set b 0} {$b < $size} {incr b} {
            if {$b == $a} continue
            set factor [expr {[lindex $matrix $b $a] / [lindex $matrix $a $a]}]
            for {set c $a} {$c <= $size} {incr c} {
                lset matrix $b $c [expr {[lindex $matrix $b $c] - $factor * [lindex $matrix $a $c]}]
            }
        }
    }
    set solution [lrepeat $columns 0.0]
    for {set a 0} {$a < $size} {incr a} {
        lset solution [lindex $used $a] [expr {[lindex $matrix $a $size] / [lindex $matrix $a $a]}]
    }
    return $solution
}

proc on_macro {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} { return 0 }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc sum {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0} }

proc report_line {text} {
    puts $text
    puts $::report $text
}

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

if {$step eq "route"} {
    set ::clock_tree_built 1
    open_stage 8_global_route $corners

    # Each corner is timed with its own values for all corners, as the flow
    # reports it. A flow without such values times all corners at once.
    set rows {}
    foreach corner $corners {
        if {[info procs set_estimates] ne ""} { set_estimates $corners $corner }
        estimate_parasitics -global_routing -spef_file [file join $out_dir route_$corner.spef]
        read_sdc $::env(SDC_FUNC)
        dict for {key value} [endpoint_slacks $corner] { lappend rows [concat $key $value] }
    }
    write_table [file join $out_dir route_slacks.tsv] $rows

    # Signal nets with two pins or more
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }

    # The estimate is linear in the layer values, so one layer priced at a
    # time gives the length that it counts on that layer. A value of 0 for a
    # corner leaves the layer at its value for all corners, so the other
    # layers get a trace instead.
    set probe_cap 1e-4
    set trace 1e-12
    foreach probe $probe_layers {
        foreach corner $corners {
            foreach layer $probe_layers {
                set_layer_rc -corner $corner -layer $layer -resistance $trace \
                    -capacitance [expr {$layer eq $probe ? $probe_cap : $trace}]
            }
        }
        estimate_parasitics -global_routing
        dict for {name caps} [net_caps $names] { dict lappend route_lengths $name [expr {[lindex $caps 0] / $probe_cap}] }
    }

    # Long nets with most of their length on one layer, clock nets aside
    set sample {}
    foreach layer $sample_layers {
        set column [lsearch $probe_layers $layer]
        set candidates {}
        dict for {name lengths} $route_lengths {
            set net [$block findNet $name]
            if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
            set total [sum $lengths]
            if {$total > 0 && [lindex $lengths $column] > 0.5 * $total} { lappend candidates [list $name $total] }
        }
        foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 $nets_shown-1] {
            lappend sample [list $layer [lindex $candidate 0]]
        }
    }
    set sample_names [lmap item $sample { lindex $item 1 }]

    # Vias as the estimate counts them, each priced at 1 kohm
    foreach corner $corners {
        foreach layer $probe_layers { set_layer_rc -corner $corner -layer $layer -resistance $trace -capacitance $trace }
        foreach layer $via_layers { set_layer_rc -corner $corner -via $layer -resistance 1.0 }
    }
    estimate_parasitics -global_routing -spef_file [file join $out_dir vias.spef]
    set via_counts [spef_nets [file join $out_dir vias_[lindex $corners 0].spef] $sample_names]

    foreach corner $corners {
        set flow_spef($corner) [spef_nets [file join $out_dir route_${corner}_$corner.spef] $sample_names]
    }
    set rows {}
    foreach item $sample {
        lassign $item layer name
        set row [list $layer $name {*}[dict get $route_lengths $name] \
                     [expr {round([lindex [dict get $via_counts $name] 1] / 1000.0)}]]
        foreach corner $corners { lappend row {*}[dict get $flow_spef($corner) $name] }
        lappend rows $row
    }
    write_table [file join $out_dir route_nets.tsv] $rows
    exit
}

# ------------------------------------------------------------------------------
# Detailed routes: the flow's extraction, then sign-off's
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
open_stage final $corners

set flow_files {}
foreach corner $corners {
    set file [file join $flow_dir final_$corner.spef]
    if {![file exists $file]} { set file [file join $flow_dir final.spef] }
    read_spef -corner $corner $file
    lappend flow_files $file
}
read_sdc $::env(SDC_FUNC)
set final_slacks [endpoint_slacks $corners]

set sample [read_table [file join $out_dir route_nets.tsv]]
set sample_names [lmap row $sample { lindex $row 1 }]
set final_caps [net_caps $sample_names]
foreach corner $corners file $flow_files { set final_spef($corner) [spef_nets $file $sample_names] }

set signoff_files {}
foreach corner $corners {
    set file [lindex [glob [file join $signoff_dir ${corner}_*.spef]] 0]
    read_spef -corner $corner $file
    lappend signoff_files $file
}
read_sdc $::env(SDC_FUNC)
set signoff_slacks [endpoint_slacks $corners]
set signoff_caps [net_caps $sample_names]
foreach corner $corners file $signoff_files { set signoff_spef($corner) [spef_nets $file $sample_names] }
set routed [routed_lengths $sample_names]

set heading [concat layer net [lmap layer $probe_layers { string cat route_ $layer }] route_vias \
                 [lmap layer $sample_layers { string cat routed_ $layer }] routed_vias]
foreach corner $corners {
    lappend heading route_C_$corner route_R_$corner final_C_$corner final_R_$corner signoff_C_$corner signoff_R_$corner
}
set rows [list $heading]
foreach row $sample {
    set name [lindex $row 1]
    set values [concat [lrange $row 0 7] [dict get $routed $name]]
    foreach corner $corners {
        set column [lsearch $corners $corner]
        lappend values {*}[lrange $row [expr {8 + 2 * $column}] [expr {9 + 2 * $column}]] \
            {*}[dict get $final_spef($corner) $name] {*}[dict get $signoff_spef($corner) $name]
    }
    lappend rows $values
}
write_table [file join $out_dir nets.tsv] $rows

set route_slacks {}
foreach row [read_table [file join $out_dir route_slacks.tsv]] {
    dict set route_slacks [lrange $row 0 2] [lrange $row 3 4]
}

set report [open [file join $out_dir correlation.rpt] w]
report_line "Flow      [file normalize $flow_dir]"
report_line "Sign-off  [join [lmap file $signoff_files { file normalize $file }] {, }]"
report_line "Flow SPEF [join [lmap file $flow_files { file tail $file }] {, }]"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Differences are flow minus sign-off, in ps: a positive one is optimism.
report_line ""
report_line "Endpoints, func mode: the $ends_shown worst by sign-off slack (ns); flow minus sign-off in ps"
report_line [format "%-6s %-6s %8s %8s | %-22s | %-22s | %s" corner check worst last \
                 "route: mean min max" "final: mean min max" "path groups"]
set rows {}
foreach corner $corners {
    foreach side {max min} {
        set keys {}
        dict for {key value} $signoff_slacks {
            if {[lindex $key 0] eq $corner && [lindex $key 1] eq $side} { lappend keys [list $key [lindex $value 0]] }
        }
        set keys [lrange [lsort -real -index 1 $keys] 0 $ends_shown-1]
        set route_diffs {}
        set final_diffs {}
        array unset groups
        foreach item $keys {
            lassign $item key signoff
            set group [lindex [dict get $signoff_slacks $key] 1]
            incr groups($group)
            set route [expr {[dict exists $route_slacks $key] ? [lindex [dict get $route_slacks $key] 0] : "nan"}]
            set final [lindex [dict get $final_slacks $key] 0]
            if {$route ne "nan"} { lappend route_diffs [expr {1000 * ($route - $signoff)}] }
            lappend final_diffs [expr {1000 * ($final - $signoff)}]
            lappend rows [list $corner $side [lindex $key 2] $group $signoff $route $final]
        }
        set split [join [lmap group [lsort [array names groups]] { format "%s %d" $group $groups($group) }] {, }]
        report_line [format "%-6s %-6s %8.3f %8.3f | %6.1f %6.1f %6.1f %s | %6.1f %6.1f %6.1f | %s" \
            $corner [expr {$side eq "max" ? "setup" : "hold"}] [lindex $keys 0 1] [lindex $keys end 1] \
            [expr {[sum $route_diffs] / [llength $route_diffs]}] \
            [tcl::mathfunc::min {*}$route_diffs] [tcl::mathfunc::max {*}$route_diffs] \
            [expr {[llength $route_diffs] < [llength $keys] ? "*" : " "}] \
            [expr {[sum $final_diffs] / [llength $final_diffs]}] \
            [tcl::mathfunc::min {*}$final_diffs] [tcl::mathfunc::max {*}$final_diffs] $split]
    }
}
write_table [file join $out_dir endpoints.tsv] \
    [concat [list {corner side endpoint group signoff route final}] $rows]

# Every hold endpoint within the bound at sign-off counts for the repair
# margin, SRAM pins apart.
set margin_bound 0.2
report_line ""
report_line "Hold endpoints under $margin_bound ns at sign-off: most optimistic route slack (route minus sign-off, ps)"
foreach corner $corners {
    set worst {macro {-1e9 -} other {-1e9 -}}
    dict for {key value} $signoff_slacks {
        lassign $key row_corner side pin
        if {$row_corner ne $corner || $side ne "min" || [lindex $value 0] > $margin_bound} continue
        if {![dict exists $route_slacks $key]} continue
        set difference [expr {1000 * ([lindex [dict get $route_slacks $key] 0] - [lindex $value 0])}]
        set kind [expr {[on_macro $pin] ? "macro" : "other"}]
        if {$difference > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $difference $pin] }
    }
    dict for {kind item} $worst {
        lassign $item difference pin
        if {$pin eq "-"} {
            report_line [format "%-6s %-6s %8s" $corner $kind none]
        } else {
            report_line [format "%-6s %-6s %8.1f  %s" $corner $kind $difference $pin]
        }
    }
}

# Worst five of each kind by name
report_line ""
report_line "Worst endpoints (slack in ns)"
report_line [format "%-6s %-4s %-50s %-8s %8s %8s %8s" corner side endpoint group signoff route final]
array unset shown
foreach row $rows {
    lassign $row corner side
    if {[incr shown($corner$side)] > 5} continue
    lassign $row corner side pin group signoff route final
    report_line [format "%-6s %-4s %-50s %-8s %8.3f %8s %8.3f" $corner $side $pin $group $signoff \
                     [expr {$route eq "nan" ? "-" : [format %.3f $route]}] $final]
}

# ------------------------------------------------------------------------------
# Long nets by layer
# ------------------------------------------------------------------------------

report_line ""
report_line "Long nets, $nets_shown a layer: sums of capacitance (pF) and resistance (kohm);"
report_line "route and final columns are the flow's sums over sign-off's"
report_line [format "%-7s %-6s %9s %9s %8s %8s %7s %7s | %8s %7s %7s | %8s %7s %7s" \
                 layer corner route_um routed_um C_so R_so vias_gr vias_dr \
                 C_route route final R_route route final]
set fit_rows {}
set fit_routed {}
set fit_res {}
foreach layer $sample_layers {
    set members [lsearch -all -inline -index 0 $sample $layer]
    foreach corner $corners {
        set column [lsearch $corners $corner]
        set sums {route_um 0 routed_um 0 vias_gr 0 vias_dr 0 C_so 0 R_so 0 C_route 0 R_route 0 C_final 0 R_final 0}
        foreach row $members {
            set name [lindex $row 1]
            set lengths [lrange $row 2 6]
            set route_vias [lindex $row 7]
            lassign [lrange $row [expr {8 + 2 * $column}] [expr {9 + 2 * $column}]] route_cap route_res
            lassign [dict get $signoff_spef($corner) $name] so_cap so_res
            lassign [dict get $final_spef($corner) $name] final_cap final_res
            set routed_row [dict get $routed $name]
            set final_cap [lindex [dict get $final_caps $name] $column]
            set so_cap [lindex [dict get $signoff_caps $name] $column]
            dict incr sums route_um [expr {int([lindex $lengths [lsearch $probe_layers $layer]])}]
            dict set sums routed_um [expr {[dict get $sums routed_um] + [lindex $routed_row [lsearch $sample_layers $layer]]}]
            dict incr sums vias_gr $route_vias
            dict incr sums vias_dr [lindex $routed_row end]
            foreach {key value} [list C_so $so_cap R_so $so_res C_route $route_cap R_route $route_res \
                                     C_final $final_cap R_final $final_res] {
                dict set sums $key [expr {[dict get $sums $key] + $value}]
            }
            if {$column == 0} {
                lappend fit_rows [list {*}$lengths $route_vias]
                lappend fit_routed [lrange $routed_row 0 end]
                lappend fit_res $so_res
            }
            lappend fit_cap($corner) $so_cap
        }
        dict with sums {
            report_line [format "%-7s %-6s %9.0f %9.0f %8.3f %8.2f %7d %7d | %8.3f %7.3f %7.3f | %8.2f %7.3f %7.3f" \
                $layer $corner $route_um $routed_um $C_so [expr {$R_so / 1000}] $vias_gr $vias_dr \
                $C_route [expr {$C_route / $C_so}] [expr {$C_final / $C_so}] \
                [expr {$R_route / 1000}] [expr {$R_route / $R_so}] [expr {$R_final / $R_so}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Fitted layer values
# ------------------------------------------------------------------------------

# Sign-off's capacitance and resistance of the sample, fitted on the lengths
# that the global-route estimate counts (values for set_layer_rc) and on the
# routed lengths (the extraction's own values per um, for reference). The
# resistance is fitted once more with each via at the technology LEF's
# resistance of Via1 to Via4.
set cut_ohms 20.0
report_line ""
report_line "Fit over [llength $fit_rows] nets: capacitance in pF/um, resistance in kohm/um, vias in kohm"
report_line "(route*: resistance with each via at $cut_ohms ohm)"
report_line [format "%-12s %-8s %12s %12s %12s" layer basis {*}[lmap corner $corners { string cat C_ $corner }] R]
set fit_route_res [least_squares $fit_rows $fit_res]
set fixed_route_res [least_squares [lmap row $fit_rows { lrange $row 0 end-1 }] \
                         [lmap row $fit_rows resistance $fit_res { expr {$resistance - $cut_ohms * [lindex $row end]} }]]
set fit_routed_res [least_squares $fit_routed $fit_res]
foreach corner $corners {
    set fit_route_cap($corner) [least_squares [lmap row $fit_rows { lrange $row 0 end-1 }] $fit_cap($corner)]
    set fit_routed_cap($corner) [least_squares [lmap row $fit_routed { lrange $row 0 end-1 }] $fit_cap($corner)]
}
foreach layer [concat $probe_layers vias] index [concat [lsearch -all $probe_layers *] 5] {
    set caps [lmap corner $corners {
        if {$layer eq "vias"} { string cat - } else { format %.4e [lindex $fit_route_cap($corner) $index] }
    }]
    report_line [format "%-12s %-8s %12s %12s %12.4e" $layer route {*}$caps [expr {[lindex $fit_route_res $index] / 1000}]]
}
foreach layer $probe_layers index [lsearch -all $probe_layers *] {
    report_line [format "%-12s %-8s %12s %12s %12.4e" $layer route* - - [expr {[lindex $fixed_route_res $index] / 1000}]]
}
foreach layer [concat $sample_layers vias] index {0 1 2 3 4} {
    set caps [lmap corner $corners {
        if {$layer eq "vias"} { string cat - } else { format %.4e [lindex $fit_routed_cap($corner) $index] }
    }]
    report_line [format "%-12s %-8s %12s %12s %12.4e" $layer routed {*}$caps [expr {[lindex $fit_routed_res $index] / 1000}]]
}
close $report
