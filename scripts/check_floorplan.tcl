# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] signal_low signal_high
lassign [split $clock_layers -] clock_low clock_high

verdict settings.utilization [expr {$core_utilization == 0.48}] "starting utilization $core_utilization"
verdict settings.aspect      [expr {$core_aspect == 1.5}] "aspect ratio $core_aspect"
verdict settings.chains      [expr {$scan_chains == 8 && $scan_isp_chain == 7}] \
    "$scan_chains chains, isp_clk flops on chain $scan_isp_chain"
verdict settings.layers \
    [expr {$signal_low in $allowed_layers && $signal_high in $allowed_layers &&
           $clock_low in $allowed_layers && $clock_high in $allowed_layers &&
           $pin_layer_across in $allowed_layers && $pin_layer_along in $allowed_layers}] \
    "signals $signal_layers, clocks $clock_layers, pins $pin_layer_across and $pin_layer_along"
verdict settings.halo [expr {$macro_halo >= 10.0}] "macro halo $macro_halo um"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_lx core_ly core_ux core_uy
lassign $die die_lx die_ly die_ux die_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect      [expr {$core_width / $core_height}]
verdict outline.aspect [expr {abs($aspect - 1.5) < 0.01}] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# A level whose settings hold its outline fixed must have exactly that core
# and die, whatever its synthesis gives.
if {[info exists fixed_core]} {
    lassign $fixed_core fixed_width fixed_height
    lassign $fixed_die fixed_die_width fixed_die_height
    set die_width  [expr {$die_ux - $die_lx}]
    set die_height [expr {$die_uy - $die_ly}]
    verdict outline.fixed \
        [expr {abs($core_width - $fixed_width) < 1e-3 && abs($core_height - $fixed_height) < 1e-3 &&
               abs($die_width - $fixed_die_width) < 1e-3 && abs($die_height - $fixed_die_height) < 1e-3}] \
        [format "core %.2f x %.2f and die %.2f x %.2f um against the settings' %.2f x %.2f and %.2f x %.2f um" \
             $core_width $core_height $die_width $die_height $fixed_width $fixed_height $fixed_die_width $fixed_die_height]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict outline.utilization [expr {$utilization >= 0.475 && $utilization <= 0.55}] \
    [format "%.1f%% of the core, cells %.0f um2 and macros %.0f um2" [expr {100 * $utilization}] $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Macros: rows, orientation and keep-outs
# ------------------------------------------------------------------------------

# A derivative may hold each ping-pong half in one SRAM (pingpong_srams 2),
# in one row with no row below band B.
if {![info exists pingpong_srams]} { set pingpong_srams 4 }
set pp_keys [lrange {pp0 pp1 pp2 pp3} 0 [expr {$pingpong_srams - 1}]]
set macro_keys [list ring0 ring1 ring2 ring3 {*}$pp_keys]
verdict macros.count [expr {[llength $macros] == 4 + $pingpong_srams}] "[llength $macros] SRAM macros"

# Placed, inside the core and clear of each other
set illegal {}
foreach inst $macros {
    set inst_box [box_um [$inst getBBox]]
    lassign $inst_box lx ly ux uy
    if {![$inst isPlaced] || $lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $inst_box [box_um [$other getBBox]]]} { lappend illegal [$inst getName] }
    }
}
set illegal [lsort -unique $illegal]
verdict macros.legal [expr {![llength $illegal]}] "[llength $illegal] macros unplaced, outside the core or overlapping [lrange $illegal 0 3]"

foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_ring([0-3])/} $name -> index]} {
        set place(ring$index) $inst
    } elseif {[regexp {u_pp([0-3])/} $name -> index]} {
        set place(pp$index) $inst
    }
}
foreach key $macro_keys {
    if {![info exists place($key)]} {
        verdict macros.$key 0 "no instance found"
        continue
    }
    set box($key) [box_um [$place($key) getBBox]]
}

if {[array size box] == [llength $macro_keys] && [array size place] == [llength $macro_keys]} {
    # Pins south (R0) above a band, pins north (MX) below one
    foreach {key want} [lrange {ring0 R0 ring1 R0 ring2 MX ring3 MX pp0 R0 pp1 R0 pp2 MX pp3 MX} 0 [expr {2 * [llength $macro_keys] - 1}]] {
        set orient [$place($key) getOrient]
        verdict macros.$key.orientation [expr {$orient eq $want}] "[$place($key) getName] is $orient"
    }

    set middle [expr {($core_ly + $core_uy) / 2}]
    foreach key {ring0 ring1 ring2 ring3} {
        set centre [expr {([lindex $box($key) 1] + [lindex $box($key) 3]) / 2}]
        verdict macros.$key.half [expr {$centre >= $middle}] "ring bank in the north half"
    }
    foreach key $pp_keys {
        set centre [expr {([lindex $box($key) 1] + [lindex $box($key) 3]) / 2}]
        verdict macros.$key.half [expr {$centre <= $middle}] "ping-pong SRAM in the south half"
    }

    set west_keys [lsearch -all -inline -regexp $macro_keys {[02]$}]
    set east_keys [lsearch -all -inline -regexp $macro_keys {[13]$}]
    set channel_lx [tcl::mathfunc::max {*}[lmap key $west_keys { lindex $box($key) 2 }]]
    set channel_ux [tcl::mathfunc::min {*}[lmap key $east_keys { lindex $box($key) 0 }]]
    verdict macros.channel [expr {$channel_ux - $channel_lx >= $channel_width - 1.0}] \
        [format "channel %.1f to %.1f um" $channel_lx $channel_ux]
    verdict macros.ring_alignment \
        [expr {abs([lindex $box(ring0) 2] - $channel_lx) < 1.0 && abs([lindex $box(ring2) 2] - $channel_lx) < 1.0}] \
        "left ring banks end at the channel"

    set band_a [list [expr {[lindex $box(ring2) 3] + $macro_halo}] [expr {[lindex $box(ring0) 1] - $macro_halo}]]
    set band_b_ly [expr {$pingpong_srams == 4 ? [lindex $box(pp2) 3] + $macro_halo : $core_ly}]
    set band_b [list $band_b_ly [expr {[lindex $box(pp0) 1] - $macro_halo}]]
    set east_lx [tcl::mathfunc::max {*}[lmap key $east_keys { lindex $box($key) 2 }]]
}

set halo_violations 0
set row_violations  0
foreach inst $macros {
    set halo [$inst getHalo]
    set keepout [box_um [$inst getBBox]]
    if {$halo eq "NULL"} {
        verdict macros.[$inst getName].halo 0 "no halo"
        continue
    }
    set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    verdict macros.[$inst getName].halo [expr {[tcl::mathfunc::min {*}$sides] >= $macro_halo}] "halo $sides um"
    set keepout [list [expr {[lindex $keepout 0] - $macro_halo + 0.01}] [expr {[lindex $keepout 1] - $macro_halo + 0.01}] \
                      [expr {[lindex $keepout 2] + $macro_halo - 0.01}] [expr {[lindex $keepout 3] + $macro_halo - 0.01}]]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        if {[overlaps [box_um [$other getBBox]] $keepout]} { incr halo_violations }
    }
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $keepout]} { incr row_violations }
    }
}
verdict keepout.cells [expr {$halo_violations == 0}] "$halo_violations cells inside a macro halo"
verdict keepout.rows  [expr {$row_violations == 0}] "$row_violations rows inside a macro halo"

# ------------------------------------------------------------------------------
# Pins: sides and layers
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    global die_lx die_ly die_ux die_uy
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lassign [box_um $pin_box] lx ly ux uy
            set layer [[$pin_box getTechLayer] getName]
            if {abs($lx - $die_lx) < 0.01} {
                lappend sides [list west [expr {($ly + $uy) / 2}] $layer]
            } elseif {abs($ux - $die_ux) < 0.01} {
                lappend sides [list east [expr {($ly + $uy) / 2}] $layer]
            } elseif {abs($uy - $die_uy) < 0.01} {
                lappend sides [list north [expr {($lx + $ux) / 2}] $layer]
            } elseif {abs($ly - $die_ly) < 0.01} {
                lappend sides [list south [expr {($lx + $ux) / 2}] $layer]
            } else {
                lappend sides [list inside 0 $layer]
            }
        }
    }
    return $sides
}

set misplaced {}
set pin_layers_bad {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set sides [pin_side $bterm]
    if {![llength $sides]} {
        lappend unplaced $name
        continue
    }
    lassign [lindex $sides 0] side position layer
    if {$layer ni $allowed_layers} { lappend pin_layers_bad "$name ($layer)" }
    if {![array exists box]} continue
    if {[string match live_* $name] || $name eq "isp_clk"} {
        set ok [expr {$side eq "west" && $position >= [lindex $band_a 0] && $position <= [lindex $band_a 1]}]
    } elseif {[string match tol_* $name] || [string match res_* $name]} {
        set ok [expr {$side eq "east" && $position >= [lindex $band_b 0] && $position <= [lindex $band_b 1]}]
    } else {
        set ok [expr {$side eq "north" &&
                      (($position >= $channel_lx && $position <= $channel_ux) || $position >= $east_lx)}]
    }
    if {!$ok} { lappend misplaced "$name ($side [format %.1f $position])" }
}
verdict pins.placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict pins.sides  [expr {![llength $misplaced]}] \
    "[llength $misplaced] off their side or band [lrange $misplaced 0 4]"
verdict pins.layers [expr {![llength $pin_layers_bad]}] "[llength $pin_layers_bad] above Metal5 [lrange $pin_layers_bad 0 4]"

# ------------------------------------------------------------------------------
# Supply: pins, straps over the SRAMs and no TopMetal2
# ------------------------------------------------------------------------------

set top2_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "TopMetal2"} { incr top2_shapes }
            if {$layer eq "Metal5"} { lappend straps([$net getName]) [box_um $wire] }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] { lappend supply_pin_layers [[$pin_box getTechLayer] getName] }
        }
    }
}
verdict supply.topmetal2 [expr {$top2_shapes == 0}] "$top2_shapes supply shapes on TopMetal2"
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict supply.pins [expr {$supply_pin_layers eq "TopMetal1"}] "block supply pins on $supply_pin_layers"

# Every Metal4 supply pin of every SRAM must be crossed by a Metal5 strap.
foreach inst $macros {
    lassign [box_um [$inst getBBox]] macro_lx macro_ly macro_ux macro_uy
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    set pins 0
    set uncrossed 0
    foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} continue
                lassign [box_um $shape] pin_lx pin_ly pin_ux pin_uy
                set pin_lx [expr {$macro_lx + $pin_lx}]
                set pin_ux [expr {$macro_lx + $pin_ux}]
                if {$mirrored} {
                    lassign [list [expr {$macro_uy - $pin_uy}] [expr {$macro_uy - $pin_ly}]] pin_ly pin_uy
                } else {
                    lassign [list [expr {$macro_ly + $pin_ly}] [expr {$macro_ly + $pin_uy}]] pin_ly pin_uy
                }
                incr pins
                set crossed 0
                foreach strap [expr {[info exists straps($net)] ? $straps($net) : {}}] {
                    if {[overlaps $strap [list $pin_lx $pin_ly $pin_ux $pin_uy]]} {
                        set crossed 1
                        break
                    }
                }
                if {!$crossed} { incr uncrossed }
            }
        }
    }
    verdict supply.[$inst getName] [expr {$pins > 0 && $uncrossed == 0}] \
        "$uncrossed of $pins Metal4 supply pins without a Metal5 strap"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[$master findMTerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    } else {
        lappend flops $inst
    }
}
verdict scan.twins [expr {![llength $plain] && [llength $flops]}] \
    "[llength $flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

set open_enable 0
set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { incr open_enable }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
verdict scan.enable [expr {$open_enable == 0}] "$open_enable scan enables unconnected"

set isp_flops 0
foreach cell [all_registers -clock isp_clk -edge_triggered -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm SCE] ne "NULL"} { incr isp_flops }
}
set core_flops [expr {[llength $flops] - $isp_flops}]
set chain_length [expr {int(ceil(double($core_flops) / ($scan_chains - 1)))}]
set balance [expr {$chain_length > 0 ? 100.0 * abs($chain_length - $isp_flops) / $chain_length : 0}]
puts [format "INFO scan.plan: chains 0 to %d of %d clk flops (%d each), chain %d of %d isp_clk flops, %.0f%% apart" \
    [expr {$scan_chains - 2}] $core_flops $chain_length $scan_isp_chain $isp_flops $balance]

set scan_ins  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set scan_outs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out*}]]
verdict scan.ports [expr {$scan_ins == $scan_chains && $scan_outs == $scan_chains}] \
    "$scan_ins scan inputs and $scan_outs scan outputs for $scan_chains chains"

if {$stitched == 0} {
    puts "INFO scan.chains: not stitched yet, the chain plan above stands"
} else {
    # Each chain runs from its scan input through Q to SCD, flop to flop,
    # across the buffers, inverters and hold delay cells that repair put on
    # the way.
    proc next_in_chain {net} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} { return $inst }
                if {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
                    lappend nets [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                }
            }
        }
        return "NULL"
    }

    proc reaches_port {net port} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
                    lappend nets [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                }
            }
        }
        return 0
    }
    set open_ends 0

    set walked 0
    set crossed 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set clock [expr {$chain == $scan_isp_chain ? "isp_clk" : "clk"}]
        set domain [dict create]
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict set domain [[sta::sta_to_db_inst $cell] getName] 1
        }
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {[set inst [next_in_chain $net]] ne "NULL"} {
            incr length
            if {![dict exists $domain [$inst getName]]} { incr crossed }
            set net [[$inst findITerm Q] getNet]
            if {$length > [llength $flops]} break
        }
        incr walked $length
        if {![reaches_port $net "scan_out\[$chain\]"]} { incr open_ends }
        puts "INFO scan.chain$chain: $length flops on $clock"
    }
    verdict scan.chains [expr {$walked == [llength $flops]}] "$walked of [llength $flops] flops on $scan_chains chains"
    verdict scan.domains [expr {$crossed == 0}] "$crossed flops on a chain of the other clock"
    verdict scan.outputs [expr {$open_ends == 0}] "$open_ends chains that miss their scan output"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "FAIL check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "PASS check_floorplan: every check passed on $::env(CHECK_DEF)"
