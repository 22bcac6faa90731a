# ==============================================================================
# eco3_route.tcl : routes of ECO 3's changed nets, every other wire held
# ==============================================================================

# A scratch session from the DEF that eco3.tcl wrote. Every net that ECO 3
# does not touch becomes a special net whose shapes are special wires, which
# the router neither moves nor crosses. New nets and nets that lost pins are
# routed anew. A net that only gained pins keeps its wires as held shapes,
# and only a branch from its new pins to its nearest old pin is routed; so
# does a net that lost a pin, once def_trim.py has cut its wiring back from
# that pin (trimmed.def). The routes go to eco3_routed.def, from which
# def_splice.py takes them.

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_OUT)
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal3"}]
set bottom_layer [lindex [split $signal_layers -] 0]
set tap_length 2000

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def [file join $out_dir trimmed.def]

set grid [[ord::get_db_tech] getManufacturingGrid]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Lines: KIND NET [INSTANCE/PIN ...], the pins being those that a gaining
# net gained
set file [open [file join $out_dir changed_nets.txt]]
array set kind {}
array set gained {}
while {[gets $file line] >= 0} {
    set fields [split $line]
    set kind([lindex $fields 1]) [lindex $fields 0]
    set gained([lindex $fields 1]) [lrange $fields 2 end]
}
close $file

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# A net's routed shapes, with their extensions: {via VIA X Y} or
# {rect LAYER X1 Y1 X2 Y2}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set list {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend list [list via $via {*}[$shape getViaXY]]
        } else {
            lappend list [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $list
}

# Copies shapes into special wires of a net
proc hold_shapes {holder shapes} {
    if {![llength $shapes]} return
    set swire [odb::dbSWire_create $holder ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
        } else {
            # Special boxes must not be odd in both directions; a scratch
            # obstacle may grow by a unit
            lassign $shape type layer x1 y1 x2 y2
            if {($x2 - $x1) % 2} { incr x2 }
            if {($y2 - $y1) % 2} { incr y2 }
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
}

# The points of a net's paths, as {LAYER X Y}
proc wire_vertices {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set list {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lappend list [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
        }
    }
    return $list
}

proc vertices_inside {vertices layer x1 y1 x2 y2} {
    set count 0
    foreach vertex $vertices {
        lassign $vertex name x y
        if {$name eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { incr count }
    }
    return $count
}

proc hold_wire {net holder} {
    set shapes [wire_shapes $net]
    hold_shapes $holder $shapes
    if {[llength $shapes]} { odb::dbWire_destroy [$net getWire] }
    return [llength $shapes]
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists kind([$net getName])]} continue
    incr held_shapes [hold_wire $net $net]
    $net setSpecial
    incr held_nets
}
puts "eco3_route: $held_nets nets held with $held_shapes shapes"

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

proc iterm_of {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst pin]} { error "eco3_route: no pin in $name" }
    set inst [[ord::get_db_block] findInst $inst]
    if {$inst eq "NULL"} { error "eco3_route: no instance for $name" }
    $inst findITerm $pin
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set report [open [file join $out_dir route_plan.txt] w]
foreach name [lsort [array names kind]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco3_route: no net $name" }
    switch $kind($name) {
        new - lose {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts $report "route $name [llength [$net getITerms]] pins"
        }
        gain - trim {
            # Old wires are held under a net of their own, but for a window
            # of tap_length in the Metal2 or Metal3 segment nearest the new
            # pins. The window becomes a pin of the net, which then holds
            # only the window and its new pins, so the router draws just a
            # branch. The splice keeps the whole old wiring, and the branch
            # ends on it.
            set holder [odb::dbNet_create $block ${name}__held]
            $holder setSpecial
            set new_pins [lmap pin $gained($name) { iterm_of $pin }]
            set shapes [wire_shapes $net]
            set best -1
            set distance 1e18
            set index 0
            foreach shape $shapes {
                lassign $shape type layer x1 y1 x2 y2
                if {$type eq "rect" && [$layer getName] in {Metal2 Metal3}
                    && max($x2 - $x1, $y2 - $y1) >= 3 * $tap_length} {
                    foreach new $new_pins {
                        lassign [iterm_centre $new] nx ny
                        set d [expr {hypot(($x1 + $x2) / 2 - $nx, ($y1 + $y2) / 2 - $ny)}]
                        if {$d < $distance} { set best $index; set distance $d }
                    }
                }
                incr index
            }
            # A net cut back from a lost pin, or one whose wiring reaches
            # above Metal3 (eco3.tcl), may keep only short Metal2 and Metal3
            # pieces under wiring above; the nearest piece of at least a
            # tap length then becomes the tap whole, and failing that the
            # nearest path piece of any length. A patch (a DEF RECT beside a
            # via) is never a tap, because the extraction does not join a
            # wire that starts inside one.
            set whole 0
            set vertices [wire_vertices $net]
            foreach shortest [list $tap_length 0] {
                if {$best >= 0} break
                set index 0
                foreach shape $shapes {
                    lassign $shape type layer x1 y1 x2 y2
                    if {$type eq "rect" && [$layer getName] in {Metal2 Metal3}
                        && max($x2 - $x1, $y2 - $y1) >= $shortest
                        && [vertices_inside $vertices [$layer getName] $x1 $y1 $x2 $y2] >= 2} {
                        foreach new $new_pins {
                            lassign [iterm_centre $new] nx ny
                            set d [expr {hypot(($x1 + $x2) / 2 - $nx, ($y1 + $y2) / 2 - $ny)}]
                            if {$d < $distance} { set best $index; set distance $d; set whole 1 }
                        }
                    }
                    incr index
                }
            }
            if {$best < 0} { error "eco3_route: $name has no Metal2 or Metal3 segment for a tap" }
            lassign [lindex $shapes $best] type layer x1 y1 x2 y2
            set half [expr {$tap_length / 2}]
            if {$whole} {
                set window [list $layer $x1 $y1 $x2 $y2]
                set pieces {}
            } elseif {$x2 - $x1 > $y2 - $y1} {
                set centre [expr {($x1 + $x2) / 2 / $grid * $grid}]
                set window [list $layer [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2]
                set pieces [list [list rect $layer $x1 $y1 [expr {$centre - $half}] $y2] \
                                 [list rect $layer [expr {$centre + $half}] $y1 $x2 $y2]]
            } else {
                set centre [expr {($y1 + $y2) / 2 / $grid * $grid}]
                set window [list $layer $x1 [expr {$centre - $half}] $x2 [expr {$centre + $half}]]
                set pieces [list [list rect $layer $x1 $y1 $x2 [expr {$centre - $half}]] \
                                 [list rect $layer $x1 [expr {$centre + $half}] $x2 $y2]]
            }
            hold_shapes $holder [concat [lreplace $shapes $best $best] $pieces]
            odb::dbWire_destroy [$net getWire]
            foreach iterm [$net getITerms] {
                if {$iterm ni $new_pins} {
                    set old_pin([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $name
                    $iterm disconnect
                }
            }
            set bterm [odb::dbBTerm_create $net ${name}__tap]
            $bterm setIoType INOUT
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$window
            $bpin setPlacementStatus FIRM
            puts $report [format "branch %s to a tap on %s at %.2f %.2f, %.1f um from its new pin" $name \
                [$layer getName] [expr {([lindex $window 1] + [lindex $window 3]) / 2000.0}] \
                [expr {([lindex $window 2] + [lindex $window 4]) / 2000.0}] [expr {$distance / 1000.0}]]
        }
        default { error "eco3_route: unknown kind $kind($name) of $name" }
    }
}
close $report

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer
set_thread_count $route_threads
set cells_before [llength [$block getInsts]]
global_route -allow_congestion -verbose

# The router would cure an antenna it sees on a branch with a diode, a new
# cell, and the splice takes wires alone. Here a branch's old wiring is a
# held pin, so the router cannot see the driver that protects the branch;
# the antennas are judged on the spliced layout (eco3_finish.tcl, sign-off).
set drc_report [file join $out_dir eco3_route.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}[route_no_new_cells_options] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
if {[llength [$block getInsts]] != $cells_before} {
    error "eco3_route: the router added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}

# The held wires' conversion leaves the router's final check with off-grid
# and spacing reports among held shapes, which keep their original wiring in
# the spliced DEF. Only a report that names a routed net counts, unless it
# pairs the net with its own held wires or its own old pins.
set violations 0
set reported 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set file [open $drc_report]
    set text [read $file]
    close $file
    foreach {entry type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
        incr reported
        set routed {}
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> net] && [info exists kind($net)]} { lappend routed $net }
        }
        if {![llength $routed]} continue
        set foreign 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> net]} {
                set net [regsub {__held$} $net {}]
            } elseif {[regexp {^iterm:(.*)$} $source -> pin] && [info exists old_pin($pin)]} {
                set net $old_pin($pin)
            } else {
                set net $source
            }
            if {$net ni $routed} { incr foreign }
        }
        if {!$foreign && [llength $sources] > 1} continue
        incr violations
        puts "eco3_route: $type on $sources"
    }
    if {!$reported} { error "eco3_route: no violation could be read in $drc_report" }
}
puts "eco3_route: $reported reports in the router's final check, $violations on routed nets"

# Every routed net must have wires, but a tie net whose spares were all
# taken keeps its tie cell alone and needs none
set unrouted {}
foreach name [array names kind] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}

write_def [file join $out_dir eco3_routed.def]
if {$violations || [llength $unrouted]} {
    error "eco3_route: $violations router violations, unrouted: $unrouted"
}
puts "eco3_route: [array size kind] nets routed up to $top_layer, no violations"
