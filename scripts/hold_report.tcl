# ==============================================================================
# hold_report.tcl : hold cells and the setup slack through each
# ==============================================================================

# Every failure, a missing input or a crash included, ends in a report line
# FAIL and exit status 1.
proc fail {message} {
    if {[info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) ne ""} {
        catch {
            set file [open $::env(HOLD_REPORT) a]
            puts $file "FAIL: $message"
            close $file
        }
    }
    puts stderr "hold_report: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path] || [file size $path] == 0} { fail "$name: $path is missing or empty" }
    return $path
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set report_path [input HOLD_REPORT]
file mkdir [file dirname $report_path]
close [open $report_path w]

set layout    [input_file HOLD_LAYOUT]
set slow_spef [input_file HOLD_SLOW_SPEF]
set fast_spef [input_file HOLD_FAST_SPEF]
set sdc       [input_file HOLD_SDC]
set threshold [expr {[info exists ::env(HOLD_SETUP_THRESHOLD)] ? $::env(HOLD_SETUP_THRESHOLD) : 1.0}]
if {![string is double -strict $threshold] || $threshold < 0} { fail "HOLD_SETUP_THRESHOLD '$threshold' is no time in ns" }

set corners {slow fast}
foreach corner $corners {
    set libs($corner) [input [string toupper $corner]_LIBS]
    foreach lib $libs($corner) { if {![file readable $lib]} { fail "[string toupper $corner]_LIBS: $lib is missing" } }
}

proc hold_cell {name} { regexp {(^|/)hold[0-9]+$} $name }
proc ns {value} { format %.3f $value }
proc name {object} { sta::get_full_name $object }

if {[catch {

# ------------------------------------------------------------------------------
# Timing session
# ------------------------------------------------------------------------------

# OpenROAD reads no database of a newer schema, such as the router's, so the
# DEF saved beside it is read with the LEFs instead.
define_corners {*}$corners
if {[file extension $layout] eq ".def"} {
    foreach lef [concat [input TECH_LEF] [input CELL_LEF] [input SRAM_LEFS]] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
foreach corner $corners {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}

set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} { error "$sdc defines no clock" }

# Sign-off writes its SPEF with the divider '|', so names that hold '/' stay
# flat.
foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { error "$spef has no *DIVIDER line" }
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The annotation report covers the command scene alone, so it is taken once
# per corner.
set unannotated {}
set command_scene [sta::cmd_scene]
foreach corner $corners {
    sta::set_cmd_scene [sta::find_scene $corner]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
            $annotation -> count listed partial partly]} {
        error "report_parasitic_annotation at the $corner corner has no counts"
    }
    set listed [regexp -all -inline {\S+} $listed]
    if {[llength $listed] != $count} { error "$count unannotated drivers at the $corner corner, [llength $listed] listed" }
    if {$partial} { error "$partial partly annotated drivers at the $corner corner: [string trim $partly]" }
    foreach pin $listed { dict lappend unannotated [string map {\\ {}} $pin] $corner }
}
sta::set_cmd_scene $command_scene

# A driver without loads has no wire, so extraction writes no net for it (the
# ring banks' unused port A outputs). Every other net must be annotated.
set unloaded {}
set bare {}
set found {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    set loads 0
    foreach term [$net getITerms] {
        lappend pins [$term getName]
        incr loads [expr {[$term getIoType] in {INPUT INOUT}}]
    }
    foreach port [$net getBTerms] {
        lappend pins [$port getName]
        incr loads [expr {[$port getIoType] in {OUTPUT INOUT}}]
    }
    foreach pin $pins {
        set pin [string map {\\ {}} $pin]
        if {![dict exists $unannotated $pin]} continue
        dict set found $pin 1
        if {$loads} {
            lappend bare [list [string map {\\ {}} [$net getName]] $pin [join [dict get $unannotated $pin] ", "]]
        } else {
            lappend unloaded $pin
        }
    }
}
# An output pin on no net (an unused spare gate's) has no wire and no load
# either. A listed driver that is neither is a pin this session cannot find.
set open_outputs {}
set lost {}
foreach pin [dict keys $unannotated] {
    if {[dict exists $found $pin]} continue
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$term ne "NULL" && [$term getNet] eq "NULL" && [$term isOutputSignal]} {
        lappend open_outputs $pin
    } else {
        lappend lost $pin
    }
}
if {[llength $lost]} { error "[llength $lost] unannotated drivers are neither on a net nor open outputs of $layout: [lrange $lost 0 9]" }
if {[llength $bare]} {
    set file [open $report_path a]
    puts $file [format "%-32s %-40s %s" "net without parasitics" driver corners]
    foreach item $bare { puts $file [format "%-32s %-40s %s" {*}$item] }
    close $file
    error "loaded nets without parasitics: [llength $bare]"
}

set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
set level_setup [expr {[sta::worst_slack_scene $slow_scene max] * 1e9}]
set level_hold  [expr {[sta::worst_slack_scene $fast_scene min] * 1e9}]
if {abs($level_setup) > 1e6} { error "no constrained setup path at the slow corner" }

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

set hold_cells  {}
set other_delay {}
set spare_delay 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL"} { error "[$inst getName] is in the layout and not in the timing graph" }
    # A spare delay cell that no change has taken drives nothing
    if {[string match spare_* [$inst getName]] && [string match sg13g2_dlygate* $master]
            && [[$inst findITerm X] getNet] eq "NULL"} {
        incr spare_delay
        continue
    }
    if {[hold_cell [name $cell]]} {
        lappend hold_cells [list $cell $master]
    } elseif {[string match sg13g2_dlygate* $master]} {
        lappend other_delay [list $cell $master]
    }
}
if {![llength $hold_cells]} { error "no hold repair cell in $layout" }

# Pins are named cell/pin, ports by their own name.
proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { lappend drivers [name $pin] } else { lappend loads [name $pin] }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { lappend drivers [name $port] } else { lappend loads [name $port] }
    }
    list $drivers $loads
}

# The worst of the paths that a search finds, copied out at once because the
# next search frees them. The cell's delay is the step from input to output.
proc worst_path {input output args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args] {
        set slack [get_property $path_end slack]
        if {[llength $worst] && $slack >= [dict get $worst slack]} continue
        set worst [dict create slack $slack \
            start [name [get_property $path_end startpoint]] end [name [get_property $path_end endpoint]] \
            in "" out "" next "" pins {}]
        set previous ""
        foreach point [get_property $path_end points] {
            set point_pin [name [get_property $point pin]]
            dict lappend worst pins $point_pin
            set arrival [get_property $point arrival]
            if {$point_pin eq $input} { dict set worst in $arrival }
            if {$point_pin eq $output} { dict set worst out $arrival }
            if {$previous eq $output} { dict set worst next $point_pin }
            set previous $point_pin
        }
        if {[dict get $worst in] eq "" || [dict get $worst out] eq ""} {
            error "the worst path through $output does not pass $input"
        }
    }
    if {[llength $worst]} { dict set worst delay [expr {[dict get $worst out] - [dict get $worst in]}] }
    return $worst
}

# An endpoint needs the cell when its worst hold path runs through it, or
# when its hold slack through the cell would go negative without the cell.
proc needs_hold {input output end} {
    set through [worst_path [name $input] [name $output] -through $output -to $end -path_delay min -scenes fast]
    if {![llength $through]} { return 0 }
    set slacks [lmap path_end [find_timing_paths -to $end -path_delay min -scenes fast] { get_property $path_end slack }]
    set slack [dict get $through slack]
    expr {$slack - [tcl::mathfunc::min {*}$slacks] < 0.0005 || $slack - [dict get $through delay] < 0}
}

# The last pin that two paths through the cell share after its output.
proc split_pin {output first second} {
    set first  [lrange [dict get $first pins] [lsearch -exact [dict get $first pins] $output] end]
    set second [lrange [dict get $second pins] [lsearch -exact [dict get $second pins] $output] end]
    set split $output
    foreach one $first other $second {
        if {$one ne $other} break
        set split $one
    }
    return $split
}

# Setup paths below the threshold that end at a pin needing the cell are
# the price of that pin's own hold repair. Any other one makes the cell's
# net a shared stem, and the worst of those paths is its setup cost.
proc describe {cell master} {
    global unannotated threshold
    set input  [$cell find_pin A]
    set output [$cell find_pin X]
    if {$input eq "NULL" || $output eq "NULL"} { error "[name $cell] ($master) has no pins A and X" }
    set input_net  [$input net]
    set output_net [$output net]
    if {$input_net eq "NULL" || $output_net eq "NULL"} { error "[name $cell] is not connected on both sides" }

    lassign [net_pins $input_net] stem_drivers stem_loads
    lassign [net_pins $output_net] -> out_loads
    if {[llength $stem_drivers] != 1} { error "net [name $input_net] at [name $input] has [llength $stem_drivers] drivers" }
    foreach pin [list [name $output] [lindex $stem_drivers 0]] {
        if {[dict exists $unannotated $pin]} { error "net of $pin has no parasitics" }
    }

    set in  [name $input]
    set out [name $output]
    set setup [worst_path $in $out -through $output -path_delay max -scenes slow]
    set row [dict create cell [name $cell] master $master \
        input_net [name $input_net] driver [lindex $stem_drivers 0] \
        siblings [lsearch -all -inline -not -exact $stem_loads $in] \
        output_net [name $output_net] loads $out_loads \
        setup $setup hold [worst_path $in $out -through $output -path_delay min -scenes fast] \
        pins [list $input $output] stem {} split - delay ""]

    if {![llength $setup]} {
        dict set row class unconstrained
        return $row
    }
    dict set row delay [dict get $setup delay]
    if {[dict get $setup slack] >= $threshold} {
        dict set row class branch
        return $row
    }

    set limit 1000
    set ends [lmap path_end [find_timing_paths -through $output -path_delay max -scenes slow \
        -slack_max $threshold -group_path_count $limit -sort_by_slack] { get_property $path_end endpoint }]
    if {![llength $ends]} { error "no setup path below the threshold found again through [name $cell]" }
    if {[llength $ends] >= $limit} { error "[name $cell] has $limit or more setup endpoints below the threshold" }
    dict set row class "tight branch"
    foreach end $ends {
        if {[needs_hold $input $output $end]} continue
        dict set row class "shared stem"
        dict set row stem [worst_path $in $out -through $output -to $end -path_delay max -scenes slow]
        if {[llength [dict get $row hold]]} { dict set row split [split_pin $out [dict get $row stem] [dict get $row hold]] }
        break
    }
    return $row
}

set hold_rows  [lmap item $hold_cells {describe {*}$item}]
set other_rows [lmap item $other_delay {describe {*}$item}]

# ------------------------------------------------------------------------------
# Level slack without the shared stems
# ------------------------------------------------------------------------------

# The cells' slow-corner delay is taken out of every setup path at once, so
# the figure covers chained cells and paths of equal slack.
set shared [lmap row $hold_rows { if {[dict get $row class] ne "shared stem"} continue; set row }]
set level_without $level_setup
set limit_path ""
if {[llength $shared]} {
    foreach row $shared {
        lassign [dict get $row pins] input output
        set_assigned_delay -cell -scene slow -max -from $input -to $output 0.0
    }
    set level_without [expr {[sta::worst_slack_scene $slow_scene max] * 1e9}]
    foreach path_end [find_timing_paths -path_delay max -scenes slow] {
        if {[get_property $path_end slack] > $level_without + 0.0005} continue
        set limit_path "[name [get_property $path_end startpoint]] -> [name [get_property $path_end endpoint]]"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc slack_text {path} {
    if {![llength $path]} { return none }
    ns [dict get $path slack]
}
proc end_text {path} {
    if {![llength $path]} { return - }
    dict get $path end
}

proc table {file rows} {
    set columns "%-36s %-22s %7s %7s %7s  %-13s %s"
    puts $file [format $columns cell master delay setup hold class "hold endpoint"]
    foreach row $rows {
        set delay [dict get $row delay]
        if {$delay ne ""} { set delay [ns $delay] } else { set delay - }
        puts $file [format $columns [dict get $row cell] [dict get $row master] $delay \
            [slack_text [dict get $row setup]] [slack_text [dict get $row hold]] \
            [dict get $row class] [end_text [dict get $row hold]]]
    }
}

proc nets {file rows} {
    foreach row $rows {
        set siblings [dict get $row siblings]
        puts $file [dict get $row cell]
        puts $file [format "    %-14s %s (driver %s)" "input net" [dict get $row input_net] [dict get $row driver]]
        puts $file [format "    %-14s %s" "other loads" [expr {[llength $siblings] ? [join $siblings] : "none"}]]
        puts $file [format "    %-14s %s" "output net" [dict get $row output_net]]
        puts $file [format "    %-14s %s" "output loads" [join [dict get $row loads]]]
        foreach {label key} {"setup path" setup "hold path" hold} {
            set path [dict get $row $key]
            if {![llength $path]} { puts $file [format "    %-14s none" $label]; continue }
            puts $file [format "    %-14s %s -> %s via %s" $label [dict get $path start] [dict get $path end] [dict get $path next]]
        }
    }
}

set file [open $report_path w]
puts $file "Hold delay cells and the setup paths through them, by scripts/hold_report.tcl"
puts $file ""
puts $file [format "%-22s %s" layout $layout]
puts $file [format "%-22s %s" "slow parasitics" $slow_spef]
puts $file [format "%-22s %s" "fast parasitics" $fast_spef]
puts $file [format "%-22s %s" constraints $sdc]
puts $file [format "%-22s %s ns" "setup threshold" [ns $threshold]]
puts $file [format "%-22s %s" "drivers without loads" [llength $unloaded]]
puts $file [format "%-22s %s" "outputs on no net" [llength $open_outputs]]
puts $file [format "%-22s %s" "unused spare delays" $spare_delay]
puts $file ""
puts $file "Delay and setup slack are at the slow corner, hold slack at the fast"
puts $file "corner, all in ns on the worst path through the cell's output. A cell"
puts $file "with setup slack below the threshold is a tight branch when every such"
puts $file "path ends at a pin that needs its delay for hold, and sits on a shared"
puts $file "stem otherwise."

puts $file "\nHold cells\n"
table $file $hold_rows

puts $file "\nShared stems\n"
if {![llength $shared]} { puts $file "none" }
foreach row $shared {
    set stem [dict get $row stem]
    set hold [dict get $row hold]
    puts $file [dict get $row cell]
    puts $file [format "    %-18s %s" "master" [dict get $row master]]
    puts $file [format "    %-18s %s ns" "delay" [ns [dict get $stem delay]]]
    puts $file [format "    %-18s %s (hold slack %s ns)" "hold needed at" [end_text $hold] [slack_text $hold]]
    puts $file [format "    %-18s %s" "setup load" [dict get $stem next]]
    puts $file [format "    %-18s %s" "paths part at" [dict get $row split]]
    puts $file [format "    %-18s %s -> %s" "setup path" [dict get $stem start] [dict get $stem end]]
    puts $file [format "    %-18s %s ns" "setup slack" [ns [dict get $stem slack]]]
    puts $file [format "    %-18s %s ns, the cell's delay alone" "setup cost" [ns [dict get $stem delay]]]
    puts $file [format "    %-18s %s ns" "slack without it" [ns [expr {[dict get $stem slack] + [dict get $stem delay]}]]]
}

puts $file "\nDelay cells of other names\n"
puts $file "These come from other repairs and do not count in the verdict."
puts $file ""
if {[llength $other_rows]} { table $file $other_rows } else { puts $file "none" }

puts $file "\nNets\n"
nets $file $hold_rows
nets $file $other_rows

puts $file "\nSummary\n"
puts $file [format "%-16s %6s %16s" class cells "worst setup (ns)"]
foreach class {branch "tight branch" "shared stem" unconstrained} {
    set cells 0
    set slacks {}
    foreach row $hold_rows {
        if {[dict get $row class] ne $class} continue
        incr cells
        if {[llength [dict get $row setup]]} { lappend slacks [dict get $row setup slack] }
    }
    if {!$cells && $class eq "unconstrained"} continue
    set worst none
    if {[llength $slacks]} { set worst [ns [tcl::mathfunc::min {*}$slacks]] }
    puts $file [format "%-16s %6d %16s" $class $cells $worst]
}
puts $file ""
puts $file [format "%-44s %8s" "worst setup slack at the slow corner" [ns $level_setup]]
puts $file [format "%-44s %8s" "the same without the shared stems' delay" [ns $level_without]]
if {$limit_path ne ""} { puts $file "    on $limit_path" }
puts $file [format "%-44s %8s" "worst hold slack at the fast corner" [ns $level_hold]]
puts $file ""
if {[llength $shared]} {
    puts $file "FAIL: [llength $shared] hold cells on stems shared with setup paths"
} else {
    puts $file PASS
}
close $file

} message]} {
    fail $message
}

if {[llength $shared]} { exit 1 }
