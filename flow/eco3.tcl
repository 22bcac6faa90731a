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

# Synthesis of the ECO 2 revision builds echo[in_region][0] as a NAND4 of four
# AOI22 gates, each selecting two regions' bit 0 with decoded region selects,
# and gates the pixel beats' defect flags with it in one more gate. Instance
# names change with every synthesis, so the cone is traced from the echo
# registers, whose names come from the RTL, and each step is checked before
# anything is changed.

proc is_buffer {inst} { regexp {^sg13g2_(buf|dlygate)} [master_of $inst] }

proc is_register {inst} {
    foreach pin {CLK GATE GATE_N} {
        if {[[$inst getMaster] findMTerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

# The net on a cell's output, or nothing for an antenna diode or an open output
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Stops unless the cell's type matches and its signal pins are exactly these
proc expect_cell {inst pattern pins role} {
    set names {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    if {![regexp $pattern [master_of $inst]] || [lsort $names] ne [lsort $pins]} {
        error "eco3: the $role [$inst getName] is a [master_of $inst] with pins [lsort $names]"
    }
}

# A net seen through the buffers that repair put on it
proc behind_buffers {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} { return $net }
        set net [net_on $driver A]
    }
}

# The input pins that a net reaches through those buffers
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {[set output [output_of $inst]] ne ""} { lappend loads {*}[loads_through_buffers $output] }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Register pins and output ports that a net reaches through at most depth
# gates, and "beyond" where a path goes on further
proc endpoints {net depth} {
    set found {}
    set nets [list $net]
    for {set level 0} {[llength $nets]} {incr level} {
        if {$level > $depth} {
            lappend found beyond
            break
        }
        set next {}
        foreach net $nets {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} { lappend found port:[$port getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    lappend found [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[set output [output_of $inst]] ne ""} {
                    lappend next $output
                }
            }
        }
        set nets [lsort -unique $next]
    }
    lsort -unique $found
}

# Echo registers of bits 0 and 1 by region, as the nets on their Q pins
set echo {}
foreach inst [$block getInsts] {
    if {![regexp {^u_result_packer/echo\\?\[([0-9]+)\\?\]\\?\[([01])\\?\](\$|$)} [$inst getName] -> region bit]} continue
    if {![is_register $inst] || [$inst findITerm Q] eq "NULL"} {
        error "eco3: [$inst getName] is a [master_of $inst], not a register with a Q pin"
    }
    if {[dict exists $echo $bit $region]} { error "eco3: two echo registers of region $region, bit $bit" }
    dict set echo $bit $region [net_on $inst Q]
}
foreach bit {0 1} {
    set regions [expr {[dict exists $echo $bit] ? [lsort -integer [dict keys [dict get $echo $bit]]] : {}}]
    if {$regions ne {0 1 2 3 4 5 6 7}} {
        error "eco3: the echo registers of bit $bit are of regions {$regions}, not of 0 to 7"
    }
}
set region_of {}
dict for {region net} [dict get $echo 0] { dict set region_of [$net getName] $region }

# The AOI22 gates that read bit 0 and drive a NAND4
set readers {}
set aois {}
set nands {}
dict for {region net} [dict get $echo 0] {
    foreach iterm [loads_through_buffers $net] {
        set aoi [$iterm getInst]
        if {![regexp {^sg13g2_a22oi_} [master_of $aoi]]} continue
        if {$aoi ni $readers} { lappend readers $aoi }
        set output [output_of $aoi]
        if {$output eq ""} continue
        set drives {}
        foreach load [loads_through_buffers $output] {
            if {[regexp {^sg13g2_nand4_} [master_of [$load getInst]]]} { lappend drives [$load getInst] }
        }
        if {![llength $drives]} continue
        if {$aoi ni $aois} { lappend aois $aoi }
        lappend nands {*}$drives
    }
}
set nands [lsort -unique $nands]
if {[llength $aois] != 4 || [llength $nands] != 1} {
    error "eco3: bit 0 of the echo registers reaches [llength $readers] AOI22 gates, [llength $aois] of them driving\
           [llength $nands] NAND4 gates, where 4 AOI22 gates drive one NAND4"
}
set clear_nand [lindex $nands 0]
expect_cell $clear_nand {^sg13g2_nand4_} {A B C D Y} "defect clear's NAND4"

# The gate of the defect flags (bit 9 of each 16-bit lane of a pixel beat) is
# the one load of the clear whose fanout ends on those flags of the queue and
# nowhere else. The other loads, such as the record's echo, must not reach
# them, because the clear they see keeps its meaning.
set defect_flag {^u_result_packer/fifo_data\\?\[[0-9]+\\?\]\\?\[([0-9]+)\\?\][^/]*/D$}
set gates {}
foreach iterm [loads_through_buffers [net_on $clear_nand Y]] {
    set inst [$iterm getInst]
    if {[is_register $inst] || [set output [output_of $inst]] eq ""} continue
    set lanes {}
    set others {}
    foreach end [endpoints $output 4] {
        if {[regexp $defect_flag $end -> bit] && $bit in {9 25 41 57}} {
            lappend lanes $bit
        } else {
            lappend others $end
        }
    }
    if {[llength $lanes]} { lappend gates [list $iterm [lsort -unique -integer $lanes] $others] }
}
if {[llength $gates] != 1} {
    error "eco3: the defect clear of [$clear_nand getName] reaches [llength $gates] gates of the defect flags, not one"
}
lassign [lindex $gates 0] clear_pin lanes others
set clear_gate [$clear_pin getInst]
set clear_net  [$clear_pin getNet]
set changed_pin [$clear_gate getName]/[[$clear_pin getMTerm] getName]
if {[llength $others]} {
    error "eco3: $changed_pin reaches [join [lrange $others 0 3] {, }] besides the defect flags"
}
if {$lanes ne {9 25 41 57}} {
    error "eco3: $changed_pin reaches the defect flags of bits [join $lanes {, }], not of 9, 25, 41 and 57"
}
puts "eco3: defect clear [$clear_nand getName], gated at $changed_pin ([master_of $clear_gate])"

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
proc with_room {net} {
    global fanout_limit planned
    set start [$net getName]
    while {[loads_of $net] >= $fanout_limit} {
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer $driver]} {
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

# Each AOI22 gate of bit 0 gets a twin on bit 1: the same selects, the echo
# registers' bit 1 in place of bit 0. Each product pairs a region's bit 0
# with a region select, on either of its two pins, and every region is read
# exactly once.
set twins {}
set regions {}
foreach pin {A B C D} {
    set driver [driver_of [behind_buffers [net_on $clear_nand $pin]]]
    if {$driver eq "" || $driver ni $aois} {
        error "eco3: input $pin of [$clear_nand getName] is not driven by an AOI22 gate of bit 0"
    }
    expect_cell $driver {^sg13g2_a22oi_} {A1 A2 B1 B2 Y} "AOI22 gate"
    set inputs {}
    foreach product {{A1 A2} {B1 B2}} {
        set found {}
        foreach data $product select [lreverse $product] {
            set name [[behind_buffers [net_on $driver $data]] getName]
            if {[dict exists $region_of $name]} { lappend found [list $data $select [dict get $region_of $name]] }
        }
        if {[llength $found] != 1} {
            error "eco3: product [join $product /] of [$driver getName] reads [llength $found] echo registers of bit 0, not one"
        }
        lassign [lindex $found 0] data select region
        lappend regions $region
        lappend inputs $data [with_room [dict get $echo 1 $region]] $select [with_room [net_on $driver $select]]
    }
    lappend twins [list $driver $inputs]
}
if {[lsort -integer $regions] ne {0 1 2 3 4 5 6 7}} {
    error "eco3: the AOI22 gates of [$clear_nand getName] read bit 0 of regions {$regions}, not each region once"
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
# two (echo[in_region][1]), and an OR with bit 0 in front of the gate of the
# defect flags.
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

# The gate's clear input moves from bit 0 alone to the OR
$clear_pin disconnect
$clear_pin connect $clear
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

set file [open [file join $out_dir changed_pin.txt] w]
puts $file $changed_pin
close $file

write_verilog [file join $out_dir edit.v]
source [file join [file dirname [info script]] eco3_connections.tcl]
write_connections [file join $out_dir edit.connections]
write_def [file join $out_dir edited.def]
puts "eco3: [llength $taken] spares taken, [array size changed] nets changed"
