# ==============================================================================
# spares.tcl : spare cell groups placed over the logic
# ==============================================================================

# Sourced by detail_place.tcl where the settings plan spares (spare_mix and
# the rest). place_spares runs on the legal placement, after repair, and
# fix_spares once the spares are legal.

proc spare_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Top-level unit of a cell, with the lane index dropped
proc spare_unit {name} {
    if {![regexp {^([^/]+)/} $name -> unit]} { return top }
    regsub {\\?\[.*$} $unit {} unit
    return $unit
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# Cells are counted in square bins. Group centres are chosen greedily among
# the bins that hold logic, each time the one that reaches the most cells of
# the late-change units not reached yet, until every such cell lies within
# the reach of a centre. A cell may lie up to 0.71 bins from its bin's
# centre, so bins count as reached within the reach less that.
proc spare_score {key offsets open_var} {
    upvar $open_var open
    lassign [split $key ,] x y
    set score 0
    foreach {i j} $offsets {
        set near [expr {$x + $i}],[expr {$y + $j}]
        if {[info exists open($near)]} { incr score $open($near) }
    }
    return $score
}

proc spare_centres {cells reach bin occupied_var} {
    upvar $occupied_var occupied
    foreach cell $cells {
        lassign $cell x y
        set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
        if {[info exists open($key)]} { incr open($key) } else { set open($key) 1 }
    }
    set steps [expr {int(ceil($reach / $bin))}]
    set limit [expr {$reach - 0.71 * $bin}]
    set offsets {}
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            if {hypot($i * $bin, $j * $bin) <= $limit} { lappend offsets $i $j }
        }
    }
    set candidates {}
    foreach key [array names occupied] {
        if {$occupied($key) >= $::spare_bin_cells} { lappend candidates $key }
    }

    foreach key $candidates { set score($key) [spare_score $key $offsets open] }

    set centres {}
    while {[array size open]} {
        set best ""
        set best_score 0
        foreach key $candidates {
            if {$score($key) > $best_score} { set best $key; set best_score $score($key) }
        }
        # A stray cell far from any logic bin takes a group of its own
        if {$best eq ""} { set best [lindex [array names open] 0] }
        lassign [split $best ,] bx by
        foreach {i j} $offsets { unset -nocomplain open([expr {$bx + $i}],[expr {$by + $j}]) }
        unset -nocomplain open($best)
        lappend centres [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]]

        # Only candidates within twice the reach change their score
        foreach key $candidates {
            lassign [split $key ,] x y
            if {abs($x - $bx) <= 2 * $steps && abs($y - $by) <= 2 * $steps} {
                set score($key) [spare_score $key $offsets open]
            }
        }
    }
    return $centres
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc spare_tie_net {group index} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie_cell] ${group}_tie$index]
    set net [odb::dbNet_create $block ${group}_low$index]
    [$tie findITerm $::spare_tie_pin] connect $net
    return [list $tie $net]
}

proc place_spares {} {
    global spare_units spare_tags spare_reach spare_bin spare_mix spare_flop spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]

    set late {}
    set flops {}
    foreach cell [all_registers -clock isp_clk -cells] { set isp([get_full_name $cell]) 1 }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set centre [spare_centre $inst]
        set key [expr {int([lindex $centre 0] / $spare_bin)}],[expr {int([lindex $centre 1] / $spare_bin)}]
        if {[info exists occupied($key)]} { incr occupied($key) } else { set occupied($key) 1 }
        set unit [spare_unit [$inst getName]]
        if {$unit in $spare_units} { lappend late [list {*}$centre $unit] }
        if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm RESET_B] ne "NULL"
            && ![info exists isp([$inst getName])]
            && [llength [spare_driver [[$inst findITerm CLK] getNet]]] == 0
            && [spare_reset_works $inst]} {
            lappend flops [list {*}$centre $inst]
        }
    }
    set centres [spare_centres $late $spare_reach $spare_bin occupied]

    set report [open [file join $::report_dir spares.rpt] w]
    puts $report [format "%-14s %9s %9s %-16s %s" group x y unit "flop clock"]
    set group_index 0
    set created 0
    set untouched {}
    foreach centre $centres {
        lassign $centre cx cy

        # The unit with the most of its cells within reach names the group
        array unset count
        foreach cell $late {
            lassign $cell x y unit
            if {hypot($x - $cx, $y - $cy) <= $spare_reach} { incr count($unit) }
        }
        set unit [lindex $spare_units 0]
        set most -1
        foreach name [array names count] {
            if {$count($name) > $most} { set unit $name; set most $count($name) }
        }
        set group [format "spare_%s_%02d" [dict get $spare_tags $unit] $group_index]
        incr group_index

        # The flop takes the clock, reset and scan enable of the nearest core
        # register on the free clock whose reset works. No clock gate opens
        # on every valid beat of its unit, and a flop behind the gate of one
        # FIFO entry or of a load once a row would hardly ever be clocked.
        set nearest ""
        set distance 1e9
        foreach entry $flops {
            lassign $entry x y inst
            set d [expr {hypot($x - $cx, $y - $cy)}]
            if {$d < $distance} { set nearest $inst; set distance $d }
        }
        if {$nearest eq ""} { error "spares: no register on the free clock with a working reset" }

        # Cells in rows of about spare_row_width around the centre; the
        # legal placement that follows finds their sites.
        set cells {}
        set mix $spare_mix
        foreach {tag master number} $::spare_mix_extra {
            if {$tag eq [dict get $spare_tags $unit]} { lappend mix $master $number }
        }
        array unset made
        foreach {master number} $mix {
            for {set k 0} {$k < $number} {incr k} {
                set type [regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {}]
                set index [incr made($type)]
                lappend cells $master ${group}_${type}[format %c [expr {96 + $index}]]
            }
        }
        lappend cells $spare_flop ${group}_flop

        set x0 [expr {$cx - $::spare_row_width / 2}]
        set x $x0
        set y $cy
        set ties {}
        set tie_loads $spare_tie_fanout
        foreach {master_name name} $cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [spare_dbu $x] [spare_dbu $y]
            $inst setPlacementStatus PLACED
            if {$master_name ne $spare_flop} { lappend untouched $inst }
            set x [expr {$x + [spare_um [$master getWidth]]}]
            if {$x > $cx + $::spare_row_width / 2} {
                set x $x0
                set y [expr {$y + [spare_um [$master getHeight]]}]
            }
            incr created
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                if {$master_name eq $spare_flop && $pin eq "SCD"} continue
                if {$master_name eq $spare_flop && $pin ne "D"} {
                    [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
                    continue
                }
                if {$tie_loads == $spare_tie_fanout} {
                    lassign [spare_tie_net $group [llength $ties]] tie net
                    $tie setLocation [spare_dbu $x] [spare_dbu $y]
                    $tie setPlacementStatus PLACED
                    lappend ties $tie
                    lappend untouched $tie $net
                    set tie_loads 0
                }
                [$inst findITerm $pin] connect $net
                incr tie_loads
            }
        }

        set clock "clk, from [string map {\\ {}} [$nearest getName]]"
        puts $report [format "%-14s %9.1f %9.1f %-16s %s" $group $cx $cy $unit $clock]
        incr created [llength $ties]
    }
    close $report
    global_connect

    # Gates, ties and tie nets are dont_touch once wired, so that no repair
    # resizes, buffers or removes them.
    foreach object $untouched { $object setDoNotTouch 1 }
    return [list [llength $centres] $created]
}

# Name of the clock gate that drives a net, or nothing
proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return [list [string map {\\ ""} [[$iterm getInst] getName]]]
        }
    }
    return {}
}

# A reset pin that a tie cell holds inactive, through any buffers and
# inverters that repair put on the tie net, does not work
proc spare_reset_works {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [llength [$net getBTerms]] }
        set master [[$driver getMaster] getName]
        if {[string match *tie* $master]} { return 0 }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Spares keep their sites from here on. Gates and ties are dont_touch from
# the start; flops stay free for the clock tree, which refuses dont_touch
# sinks.
proc fix_spares {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        incr fixed
    }
    return $fixed
}
