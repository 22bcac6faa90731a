# ==============================================================================
# eco1.tcl : functional patch of a routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_dir    $::env(ECO_BASE)
set patch_file  $::env(ECO_PATCH)
set spef_dir    $::env(ECO_PARASITICS)
set eco_threads $::env(THREADS)

set corner_spef        {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
set neighbour_fanout   30
set placement_passes   4
set antenna_rounds     3
set timing_rounds      3
set cell_budget        250

# The router's extraction gives 3.2% more capacitance than sign-off's on the
# same routes. The repair aims past zero by the spread that remains between
# its scaled extraction of the touched nets and sign-off's, which reached
# 0.17 ns on ECO 2's path into group_valid, where drive-1 gates of the patch
# drive new nets of 150 fF at 1.8 ns slews.
set router_excess      1.032
set eco_setup_margin   0.20

# ------------------------------------------------------------------------------
# Routed database and sign-off parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
define_corners {*}$corners
read_db [file join $base_dir final.odb]
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

proc read_signoff_parasitics {} {
    global corner_spef spef_dir
    foreach {corner file} $corner_spef {
        read_spef -corner $corner [file join $spef_dir $file]
    }
}
read_signoff_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

report_tns -digits 3 > [file join $report_dir eco_before.summary.rpt]
report_wns -digits 3 >> [file join $report_dir eco_before.summary.rpt]
report_corners eco_before $corners

# A path that starts short of the margins is held to its own slack.
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup_floor($corner) [expr {min($eco_setup_margin * 1e-9, [sta::worst_slack_scene $scene max])}]
    set hold_floor($corner)  [expr {min(0.0, [sta::worst_slack_scene $scene min])}]
}

# ------------------------------------------------------------------------------
# Starting state
# ------------------------------------------------------------------------------

proc plain {name} { string map {\\ ""} $name }
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc is_filler {inst} {
    global fill_cells
    expr {[[$inst getMaster] getName] in $fill_cells}
}

foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc wire_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}
foreach net [$block getNets] {
    set start_wire([$net getName]) [wire_length $net]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

remove_fillers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

source $patch_file

foreach inst [$block getInsts] { set inst_of([plain [$inst getName]]) $inst }
foreach net [$block getNets] { set net_of([plain [$net getName]]) $net }

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { lappend touched $net }
}

set gained {}
foreach name $eco_nets {
    set net_of($name) [odb::dbNet_create $block [db_name $name]]
    set is_eco_net([$net_of($name) getName]) 1
    touch $net_of($name)
}

# New registers take their scan twins, as every register of the base does.
array set twin $scan_twins
set new_flops {}
foreach item $eco_flops { lappend new_flops [lindex $item 0] }

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master
    if {$name in $new_flops} { set master $twin($master) }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    set inst_of($name) $inst
    set is_new($inst) 1
    lappend new_insts $inst
}

foreach pin $eco_pins {
    lassign $pin name term net
    [$inst_of($name) findITerm $term] connect $net_of($net)
    lappend gained $net_of($net)
}

foreach move $eco_moves {
    lassign $move name term net
    set moved_cells($inst_of($name)) 1
    set iterm [$inst_of($name) findITerm $term]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net_of($net)
}

foreach name $eco_removals {
    foreach iterm [$inst_of($name) getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst_of($name)
}

# An old net that the patch takes past the fanout limit hands its new loads
# to a buffer of their own, since the old driver and its net stay frozen.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set split_buffer sg13g2_buf_2
set splits 0
foreach net [lsort -unique $gained] {
    if {[info exists is_eco_net([$net getName])]} continue
    set loads [net_loads $net]
    if {[llength $loads] + [llength [$net getBTerms]] <= $fanout_limit} continue
    set moved {}
    foreach iterm $loads {
        if {[info exists is_new([$iterm getInst])]} { lappend moved $iterm }
    }
    if {![llength $moved]} continue
    incr splits
    set name ${eco_tag}_split$splits
    set buffer [odb::dbInst_create $block [$db findMaster $split_buffer] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $branch
    }
    set is_new($buffer) 1
    lappend new_insts $buffer
    touch $net
    touch $branch
    puts "eco: [plain [$net getName]] had [llength $loads] loads; $name takes its [llength $moved] new ones"
}

global_connect

# ------------------------------------------------------------------------------
# Placement beside the logic served
# ------------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it shares nets with,
# and a new register at that of its loads, because its output starts the
# late paths. Nets of many pins (clock, reset, scan enable) say nothing of
# where a cell belongs and are left out.
proc neighbour_places {inst placed_name} {
    global neighbour_fanout
    upvar $placed_name placed
    set places {}
    set iterms [$inst getITerms]
    if {[[$inst getMaster] isSequential]} { set iterms [list [$inst findITerm Q]] }
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $neighbour_fanout} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[info exists placed($peer)] || [$peer getPlacementStatus] ni {NONE UNPLACED}} {
                lappend places [$peer getLocation]
            }
        }
    }
    return $places
}

for {set pass 0} {$pass < $placement_passes} {incr pass} {
    foreach inst $new_insts {
        set places [neighbour_places $inst placed]
        if {![llength $places]} continue
        set x 0
        set y 0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
        set placed($inst) 1
    }
}
foreach inst $new_insts {
    if {![info exists placed($inst)]} { error "eco: [plain [$inst getName]] shares no net with a placed cell" }
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Every cell of the base is locked, so that legalization moves new cells only,
# and old cells that a repair made larger where they no longer fit.
proc legalize {} {
    global block is_new start
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists start($name)] || [[$inst getMaster] getName] ne [lindex $start($name) 0]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize

# ------------------------------------------------------------------------------
# Clock and scan chain of new registers
# ------------------------------------------------------------------------------

# A new register takes the clock leaf of the nearest register on the same
# clock, and enters that register's chain just ahead of it, so that the chain
# keeps its clock, its ends and its order by place.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set stitched {}
foreach item $eco_flops {
    lassign $item name neighbours
    set flop $inst_of($name)
    set nearest ""
    foreach candidate $neighbours {
        if {![info exists inst_of($candidate)]} continue
        set other $inst_of($candidate)
        if {$nearest eq "" || [distance $flop $other] < [distance $flop $nearest]} { set nearest $other }
    }
    if {$nearest eq ""} { error "eco: no register of the same clock is left for $name" }

    foreach term {CLK SCE} {
        set net [[$nearest findITerm $term] getNet]
        [$flop findITerm $term] connect $net
        touch $net
    }
    set chain_in [[$nearest findITerm SCD] getNet]
    [$flop findITerm SCD] connect $chain_in
    [$nearest findITerm SCD] disconnect
    [$nearest findITerm SCD] connect [[$flop findITerm Q] getNet]
    touch $chain_in
    lappend stitched [list $name [plain [$nearest getName]]]
}

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------

# Repairs may change new cells and nets, and the old buffers and inverters
# that now carry a new signal. Every other cell and net of the base, the
# clock nets among them, is marked dont_touch while they run.
proc freeze_base {} {
    global block is_new moved_cells touched
    foreach net $touched { catch { set is_touched([$net getName]) 1 } }
    foreach inst [$block getInsts] {
        if {![info exists is_new($inst)] && ![info exists moved_cells($inst)]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || ![info exists is_touched([$net getName])]} { $net setDoNotTouch 1 }
    }
}

proc thaw_base {} {
    global block is_new new_insts
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
        } elseif {![info exists is_new($inst)]} {
            set is_new($inst) 1
            lappend new_insts $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
}

# Old gates between the new logic and the next registers, and the old
# registers that feed it, may be sized where setup is still missed.
proc path_cells {} {
    global new_insts
    set cells {}
    set queue {}
    foreach inst $new_insts {
        if {[catch {$inst getITerms} iterms]} continue
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                lappend queue $net
            } else {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend cells [$other getInst] }
                }
            }
        }
    }
    while {[llength $queue] && [llength $cells] < 5000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    lsort -unique $cells
}

proc repair_new_logic {} {
    global block hold_margin is_new moved_cells eco_setup_margin
    set before [llength [$block getInsts]]
    freeze_base
    repair_design
    set path [path_cells]
    foreach inst $path { $inst setDoNotTouch 0 }
    repair_timing -setup -setup_margin $eco_setup_margin {*}[eco_sizing_options]
    foreach inst $path {
        if {![info exists is_new($inst)] && ![info exists moved_cells($inst)]} { $inst setDoNotTouch 1 }
    }
    if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-9} {
        repair_timing -setup -setup_margin $eco_setup_margin {*}[eco_setup_options]
    }
    repair_timing -hold -hold_margin $hold_margin {*}[eco_hold_options]
    thaw_base
    legalize
    expr {[llength [$block getInsts]] - $before}
}

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

proc touch_new_cells {} {
    global new_insts
    foreach inst $new_insts {
        if {[catch {$inst getITerms} iterms]} continue
        foreach iterm $iterms {
            if {[$iterm getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
        }
    }
}

proc reroute_touched {} {
    global touched report_dir antenna_cell antenna_margin antenna_rounds signal_layers eco_threads
    touch_new_cells
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[catch {$net getWire} wire] || $wire eq "NULL"} continue
        odb::dbWire_destroy $wire
    }
    global_route -end_incremental -congestion_report_file [file join $report_dir eco.congestion.rpt]
    repair_antennas $antenna_cell -ratio_margin $antenna_margin

    set_thread_count $eco_threads
    set drc_report [file join $report_dir eco.drc.rpt]
    for {set round 0} {$round < $antenna_rounds} {incr round} {
        file delete $drc_report
        detailed_route -output_drc $drc_report -verbose 1 \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1]
        if {[check_antennas] == 0} break
        global_route -start_incremental
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        global_route -end_incremental
    }
}

# Loads and fanout of the new cells are mended before the first route; their
# timing is repaired once the routes are extracted.
freeze_base
repair_design
thaw_base
legalize
set repair_cells 0

reroute_touched

# ------------------------------------------------------------------------------
# Timing on the sign-off parasitics and the new routes
# ------------------------------------------------------------------------------

# The touched nets take the router's extraction of their new routes, scaled
# to each corner as sign-off scales its own and less the router's excess over
# it; the rest keep the sign-off parasitics that the base was signed off with.
proc time_patch {} {
    global touched flow_dir corners extraction_scale router_excess
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nets {}
    foreach net [lsort -unique $touched] {
        if {![catch {$net getName}]} { lappend nets $net }
    }
    set nominal [file join $flow_dir eco_touched.spef]
    write_spef -nets $nets $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regexp {\*C_UNIT\s+(\S+)} $text -> unit]} { error "eco: no capacitance unit in $nominal" }

    read_signoff_parasitics
    foreach corner $corners {
        set scaled [file join $flow_dir eco_touched_$corner.spef]
        set scale [expr {[dict get $extraction_scale $corner] / $router_excess}]
        set file [open $scaled w]
        puts -nonewline $file [regsub {\*C_UNIT\s+\S+} $text [format "*C_UNIT %g" [expr {$unit * $scale}]]]
        close $file
        read_spef -corner $corner $scaled
    }
}

proc timing_misses {} {
    global corners setup_floor hold_floor
    set misses 0
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < $setup_floor($corner)} { incr misses }
        if {[sta::worst_slack_scene $scene min] < $hold_floor($corner)} { incr misses }
    }
    return $misses
}

eco_repair_settings
time_patch
for {set round 0} {$round < $timing_rounds && [timing_misses]} {incr round} {
    global_route -start_incremental
    incr repair_cells [repair_new_logic]
    reroute_touched
    time_patch
}

# ------------------------------------------------------------------------------
# Fill and final database
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_report [file join $report_dir eco.drc.rpt]
set violations 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set file [open $drc_report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {!$violations} { error "eco: no violation could be read in $drc_report" }
}
set antennas [check_antennas -report_file [file join $report_dir eco.antenna.rpt]]

save_stage final

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Each cell that differs from the start is listed by kind, so that the
# sign-off configuration can name them.
set cell_list [open [file join $report_dir eco.cells.rpt] w]
foreach kind {added removed resized moved} { set count($kind) 0 }
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set present($name) 1
    if {![info exists start($name)]} {
        incr count(added)
        puts $cell_list [format "%-8s %-60s %s" added [plain $name] $master]
        continue
    }
    lassign $start($name) old_master x y orient
    if {$master ne $old_master} {
        incr count(resized)
        puts $cell_list [format "%-8s %-60s %s to %s" resized [plain $name] $old_master $master]
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr count(moved)
        puts $cell_list [format "%-8s %-60s %s" moved [plain $name] $master]
    }
}
foreach name [array names start] {
    if {![info exists present($name)]} {
        incr count(removed)
        puts $cell_list [format "%-8s %-60s %s" removed [plain $name] [lindex $start($name) 0]]
    }
}
close $cell_list

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists start_wire($name)] || $start_wire($name) != [wire_length $net]} { incr rerouted }
}

time_patch
set rpt [file join $report_dir eco.summary.rpt]
report_tns -digits 3 > $rpt
report_wns -digits 3 >> $rpt
report_corners eco $corners

set report [open $rpt a]
puts $report ""
foreach kind {added removed resized moved} {
    puts $report [format "%-28s %6d" cells_$kind $count($kind)]
}
puts $report [format "%-28s %6d" "nets_rerouted" $rerouted]
puts $report [format "%-28s %6d" "repair cells" $repair_cells]
puts $report [format "%-28s %6d" "router violations" $violations]
puts $report [format "%-28s %6d" "antenna violations" $antennas]
foreach item $stitched {
    puts $report [format "%-28s %s ahead of %s" "scan" {*}$item]
}
set spent [expr {$count(added) + $count(resized) + $count(moved)}]
puts $report [format "%-28s %6d of %d" "cells added, resized, moved" $spent $cell_budget]
close $report

if {$violations > 0} {
    error "eco: $violations violations left by the router, listed in $drc_report"
}
