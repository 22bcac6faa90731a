# ==============================================================================
# eco3.tcl : ECO 3 mapped onto the grade's spare cells
# ==============================================================================

# Reads the grade's routed database, rewires spare cells into the defect
# clear of the result packer and moves one load pin, and writes the netlist
# and a DEF that still holds the old wiring. No cell is added, removed, moved
# or resized. The changed nets are listed for eco3_route.tcl, which routes
# them, and def_splice.py, which puts their wiring into the DEF.

set base_dir $::env(ECO_BASE)
set out_dir  $::env(ECO_OUT)
file mkdir $out_dir

read_db [file join $base_dir final.odb]

set block [ord::get_db_block]

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco3: no instance $name" }
    return $inst
}

proc net_on {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco3: [$inst getName]/$pin is open" }
    return $net
}

proc master_of {inst} { [$inst getMaster] getName }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# The cone of ECO 2's defect clear
# ------------------------------------------------------------------------------

# Synthesis of the ECO 2 revision builds echo[in_region][0] as a NAND of four
# AOI gates, each selecting two regions' bit 0 with decoded region selects,
# and gates the pixel beats' defect flags with it in one NOR. The names below
# are those of the grade's synthesized netlist; the structure is checked
# before anything is changed.
set clear_nand [inst_of u_result_packer/_3509_]
set clear_gate [inst_of u_result_packer/_3634_]
set clear_net  [net_on $clear_nand Y]
if {[master_of $clear_nand] ne "sg13g2_nand4_1" || [master_of $clear_gate] ne "sg13g2_nor2_1"
    || [net_on $clear_gate B] ne $clear_net} {
    error "eco3: the defect clear is not the NAND and NOR of the ECO 2 netlist"
}

# A net seen through the buffers that repair put on it
proc behind_buffers {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [master_of $driver]]} { return $net }
        set net [net_on $driver A]
    }
}

# A net of the same value with room for one more load within the library's
# fanout limit of 8: the net itself, or else the input of the buffer that
# drives it, or the input of a pair of inverters in series that drives it.
# The loads that the twins will add are counted as they are planned.
set fanout_limit 8
set planned {}
proc loads_of {net} {
    global planned
    set loads 0
    foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
    foreach port [$net getBTerms] { incr loads [expr {[$port getIoType] eq "OUTPUT"}] }
    if {[dict exists $planned [$net getName]]} { incr loads [dict get $planned [$net getName]] }
    return $loads
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc with_room {net} {
    global fanout_limit planned
    set start [$net getName]
    while {[loads_of $net] >= $fanout_limit} {
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [master_of $driver]]} {
            set net [net_on $driver A]
        } elseif {$driver ne "" && [regexp {^sg13g2_inv_} [master_of $driver]]
                  && [set first [driver_of [net_on $driver A]]] ne ""
                  && [regexp {^sg13g2_inv_} [master_of $first]]} {
            set net [net_on $first A]
        } else {
            error "eco3: $start has [loads_of [$::block findNet $start]] loads and no equal net with room for one more"
        }
    }
    if {[$net getName] ne $start} { puts "eco3: $start is full, its load taken from [$net getName]" }
    dict incr planned [$net getName]
    return $net
}

# Each AOI gate of bit 0 gets a twin on bit 1: the same selects, the echo
# registers' bit 1 in place of bit 0.
set twins {}
foreach pin {A B C D} {
    set net [net_on $clear_nand $pin]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [master_of $driver] ne "sg13g2_a22oi_1"} {
        error "eco3: input $pin of the defect clear's NAND is not driven by an AOI gate"
    }
    # Each product pairs an echo register's bit 0 with a region select, on
    # either of its two pins
    set inputs {}
    foreach product {{A1 A2} {B1 B2}} {
        set found 0
        foreach data $product select [lreverse $product] {
            set echo [[behind_buffers [net_on $driver $data]] getName]
            if {![regexp {^u_result_packer/echo\\?\[([0-7])\\?\]\\?\[0\\?\]$} $echo]} continue
            set bit1 [$block findNet [regsub {0(\\?\])$} $echo {1\1}]]
            if {$bit1 eq "NULL"} { error "eco3: no bit 1 beside $echo" }
            lappend inputs $data [with_room $bit1] $select [with_room [net_on $driver $select]]
            set found 1
            break
        }
        if {!$found} { error "eco3: product $product of [$driver getName] reads no echo register's bit 0" }
    }
    lappend twins [list $driver $inputs]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The free spares of each type, nearest first to a point
proc free_spares {master} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [master_of $inst] ne $master} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {![string match spare_*_low* [[$iterm getNet] getName]]} { set free 0 }
        }
        if {$free} { lappend spares $inst }
    }
    return $spares
}

set taken {}
proc take_spare {master x y} {
    global taken
    set best ""
    set distance 1e18
    foreach inst [free_spares $master] {
        if {$inst in $taken} continue
        lassign [centre $inst] sx sy
        set d [expr {hypot($sx - $x, $sy - $y)}]
        if {$d < $distance} { set best $inst; set distance $d }
    }
    if {$best eq ""} { error "eco3: no free spare $master" }
    lappend taken $best
    return $best
}

proc midpoint {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
}

# Nets whose pins change, by kind: new, gaining pins only, or losing pins;
# with the pins that a gaining net gained
array set changed {}
array set gained {}
proc mark {net kind {pin ""}} {
    global changed gained
    set name [$net getName]
    if {[info exists changed($name)]} {
        if {$changed($name) eq "new"} return
        if {$changed($name) ne $kind} { set kind lose }
    }
    set changed($name) $kind
    if {$pin ne ""} { lappend gained($name) $pin }
}

# Rewires a spare: inputs from its tie nets to the logic, output to a new net
proc wire_spare {inst connections output} {
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        mark $tie lose
        $tie setDoNotTouch 1
        $iterm connect $net
        mark $net gain [$inst getName]/$pin
    }
    set net [odb::dbNet_create [ord::get_db_block] eco3_[regsub {^spare_} [$inst getName] {}]]
    [$inst findITerm $output] connect $net
    mark $net new
    $inst setDoNotTouch 1
    return $net
}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# Four AOI twins beside their bit-0 gates, an AND of each pair, a NAND of the
# two (echo[in_region][1]), and an OR with bit 0 in front of the NOR.
set products {}
foreach twin $twins {
    lassign $twin original inputs
    lassign [centre $original] x y
    set spare [take_spare sg13g2_a22oi_1 $x $y]
    lappend products [wire_spare $spare $inputs Y] $spare
}
lassign $products low_a low_a_cell low_b low_b_cell high_a high_a_cell high_b high_b_cell
set low_cell  [take_spare sg13g2_and2_1 {*}[midpoint $low_a_cell $low_b_cell]]
set low       [wire_spare $low_cell [list A $low_a B $low_b] X]
set high_cell [take_spare sg13g2_and2_1 {*}[midpoint $high_a_cell $high_b_cell]]
set high      [wire_spare $high_cell [list A $high_a B $high_b] X]
set bit1_cell [take_spare sg13g2_nand2_1 {*}[midpoint $low_cell $high_cell]]
set bit1      [wire_spare $bit1_cell [list A $low B $high] Y]
set clear_cell [take_spare sg13g2_or2_1 {*}[midpoint $clear_nand $clear_gate]]
set clear     [wire_spare $clear_cell [list A $clear_net B $bit1] X]

# The NOR's clear input moves from bit 0 alone to the OR
[$clear_gate findITerm B] disconnect
[$clear_gate findITerm B] connect $clear
mark $clear_net lose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set file [open [file join $out_dir changed_nets.txt] w]
foreach name [lsort [array names changed]] {
    set pins [expr {$changed($name) eq "gain" ? $gained($name) : {}}]
    puts $file [join [list $changed($name) $name {*}$pins]]
}
close $file

set file [open [file join $out_dir spares_used.txt] w]
foreach inst $taken {
    lassign [centre $inst] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $file [format "%s %s %.2f %.2f" [$inst getName] [master_of $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

write_verilog [file join $out_dir edit.v]
source [file join [file dirname [info script]] eco3_connections.tcl]
write_connections [file join $out_dir edit.connections]
write_def [file join $out_dir edited.def]
puts "eco3: [llength $taken] spares taken, [array size changed] nets changed"
