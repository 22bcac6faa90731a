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
# Cell functions
# ------------------------------------------------------------------------------

# Outputs of the kit's logic cells by type, on truth tables held as integers
set functions {
    inv     {~$A}
    nand2   {~($A & $B)}
    nand3   {~($A & $B & $C)}
    nand4   {~($A & $B & $C & $D)}
    nand2b  {~(~$A_N & $B)}
    nor2    {~($A | $B)}
    nor3    {~($A | $B | $C)}
    nor4    {~($A | $B | $C | $D)}
    nor2b   {~($A | ~$B_N)}
    and2    {$A & $B}
    and3    {$A & $B & $C}
    and4    {$A & $B & $C & $D}
    or2     {$A | $B}
    or3     {$A | $B | $C}
    or4     {$A | $B | $C | $D}
    xor2    {$A ^ $B}
    xnor2   {~($A ^ $B)}
    a21o    {($A1 & $A2) | $B1}
    a21oi   {~(($A1 & $A2) | $B1)}
    a22oi   {~(($A1 & $A2) | ($B1 & $B2))}
    a221oi  {~(($A1 & $A2) | ($B1 & $B2) | $C1)}
    o21ai   {~(($A1 | $A2) & $B1)}
    mux2    {(~$S & $A0) | ($S & $A1)}
}

proc cell_type {master} { regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} }

proc evaluate {type values mask} {
    dict with values {}
    expr "([dict get $::functions $type]) & \$mask"
}

# ------------------------------------------------------------------------------
# The cone of ECO 2's defect clear
# ------------------------------------------------------------------------------

# Synthesis builds echo[in_region][0] from the echo registers' bit 0 and the
# decoded region selects, in a shape that changes from run to run, and gates
# the pixel beats' defect flags with it in one more gate. The cone is traced
# from the echo registers, whose names come from the RTL, and is checked
# before anything is changed.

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

# Cells whose output depends on bit 0, as far as the next registers
proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

array set depends {}
set nets [dict values [dict get $echo 0]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_register $inst] || [info exists depends([$inst getName])]} continue
            set depends([$inst getName]) 1
            lappend next {*}[outputs_of $inst]
        }
    }
    set nets $next
}

# How an input is fed, seen through buffers: {echo REGION} for bit 0 of an
# echo register, {cone CELL} for a cell of the cone, {select NET} for a net
# that does not depend on bit 0, and other for the rest
proc input_kind {iterm} {
    global region_of cone depends
    if {[$iterm getNet] eq "NULL"} { return other }
    set source [behind_buffers [$iterm getNet]]
    set name [$source getName]
    if {[dict exists $region_of $name]} { return [list echo [dict get $region_of $name]] }
    set driver [driver_of $source]
    if {$driver eq "" || ![info exists depends([$driver getName])]} { return [list select $name] }
    if {[dict exists $cone [$driver getName]]} { return [list cone $driver] }
    return other
}

# The cone grows by cells whose every input is bit 0, the cone or a select,
# so its cells join in topological order. Each holds its inputs by pin and
# the regions whose bit 0 reaches it.
set cone {}
set candidates {}
foreach name [lsort [array names depends]] {
    set inst [$block findInst $name]
    if {![is_buffer $inst] && [llength [outputs_of $inst]] == 1} { lappend candidates $inst }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst $candidates {
        if {[dict exists $cone [$inst getName]]} continue
        set inputs {}
        set regions {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [input_kind $iterm]
            if {$kind eq "other"} {
                set inputs ""
                break
            }
            lappend inputs [list [[$iterm getMTerm] getName] {*}$kind]
            switch [lindex $kind 0] {
                echo { lappend regions [lindex $kind 1] }
                cone { lappend regions {*}[lindex [dict get $cone [[lindex $kind 1] getName]] 1] }
            }
        }
        if {$inputs eq ""} continue
        dict set cone [$inst getName] [list [lsort -index 0 $inputs] [lsort -unique -integer $regions]]
        set grown 1
    }
}

# Bit 0 of every region meets in one cell, the first on its paths to hold
# all eight; its output is echo[in_region][0] or its inverse
set everything {0 1 2 3 4 5 6 7}
set roots {}
set widest {}
dict for {name entry} $cone {
    lassign $entry inputs regions
    if {[llength $regions] > [llength $widest]} { set widest $regions }
    if {$regions ne $everything} continue
    set first 1
    foreach input $inputs {
        lassign $input pin kind source
        if {$kind eq "cone" && [lindex [dict get $cone [$source getName]] 1] eq $everything} { set first 0 }
    }
    if {$first} { lappend roots $name }
}
if {![llength $roots]} {
    error "eco3: no gate fed only by bit 0 of the echo registers and by selects reads every region,\
           at most regions {$widest}"
}
if {[llength $roots] > 1} {
    error "eco3: bit 0 of the echo registers meets in [llength $roots] gates, [join $roots {, }], not one"
}
set clear_root [$block findInst [lindex $roots 0]]

# The cone's cells, each after the cells that feed it, in the order of its
# input pins
set order {}
proc visit {inst} {
    global cone order
    if {$inst in $order} return
    foreach input [lindex [dict get $cone [$inst getName]] 0] {
        lassign $input pin kind source
        if {$kind eq "cone"} { visit $source }
    }
    lappend order $inst
}
visit $clear_root

set cone_limit 12
if {[llength $order] > $cone_limit} {
    error "eco3: the cone of [$clear_root getName] holds [llength $order] cells, more than $cone_limit"
}
set bit1_nets {}
dict for {region net} [dict get $echo 1] { lappend bit1_nets [$net getName] }
set selects {}
foreach inst $order {
    set type [cell_type [master_of $inst]]
    if {![dict exists $functions $type]} {
        error "eco3: the cone cell [$inst getName] is a [master_of $inst], whose function is not known here"
    }
    set pins [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9_]*} [dict get $functions $type]]]
    set inputs [lsort [lmap input [lindex [dict get $cone [$inst getName]] 0] {lindex $input 0}]]
    if {$inputs ne $pins} {
        error "eco3: the cone cell [$inst getName] is a [master_of $inst] with inputs {$inputs}, not {$pins}"
    }
    foreach input [lindex [dict get $cone [$inst getName]] 0] {
        lassign $input pin kind source
        if {$kind ne "select"} continue
        if {$source in $bit1_nets} { error "eco3: [$inst getName]/$pin of the cone reads bit 1 of an echo register, $source" }
        lappend selects $source
    }
}
set selects [lsort -unique $selects]
set select_limit 12
if {[llength $selects] > $select_limit} {
    error "eco3: the cone of [$clear_root getName] reads [llength $selects] selects, more than $select_limit"
}
puts "eco3: cone of [llength $order] cells and [llength $selects] selects, [join [lmap inst $order {master_of $inst}] {, }]"

# The cone must select bit 0. With the selects at any value its output is a
# constant or the OR of one or more regions' bit 0, true or inverted alike
# for every value, and each region is selected alone by some value. A twin
# on bit 1 then gives the same of bit 1, and one gate of that sense joins
# the two.
set rows [expr {1 << [llength $everything]}]
set mask [expr {(1 << $rows) - 1}]
set literals {}
foreach region $everything {
    set table 0
    for {set row 0} {$row < $rows} {incr row} {
        if {($row >> $region) & 1} { set table [expr {$table | (1 << $row)}] }
    }
    lappend literals $table
}

set sense ""
set alone {}
for {set value 0} {$value < (1 << [llength $selects])} {incr value} {
    set tables {}
    foreach inst $order {
        set values {}
        foreach input [lindex [dict get $cone [$inst getName]] 0] {
            lassign $input pin kind source
            switch $kind {
                echo   { dict set values $pin [lindex $literals $source] }
                cone   { dict set values $pin [dict get $tables [$source getName]] }
                select { dict set values $pin [expr {($value >> [lsearch $selects $source]) & 1 ? $mask : 0}] }
            }
        }
        dict set tables [$inst getName] [evaluate [cell_type [master_of $inst]] $values $mask]
    }
    set table [dict get $tables [$clear_root getName]]
    if {$table == 0 || $table == $mask} continue
    set found ""
    foreach candidate_sense {true inverted} candidate [list $table [expr {~$table & $mask}]] {
        set regions {}
        set union 0
        foreach region $everything literal $literals {
            if {($literal & ~$candidate & $mask) == 0} {
                lappend regions $region
                set union [expr {$union | $literal}]
            }
        }
        if {[llength $regions] && $union == $candidate} {
            set found $candidate_sense
            break
        }
    }
    set setting [join [lmap net $selects {expr {($value >> [lsearch $selects $net]) & 1}}] ""]
    if {$found eq ""} {
        error "eco3: the cone of [$clear_root getName] selects no regions' bit 0 with its selects {$selects} at $setting"
    }
    if {$sense ne "" && $found ne $sense} {
        error "eco3: the cone of [$clear_root getName] gives bit 0 $sense for some selects and $found for others"
    }
    set sense $found
    if {[llength $regions] == 1} { lappend alone [lindex $regions 0] }
}
set alone [lsort -unique -integer $alone]
if {$alone ne $everything} {
    error "eco3: the selects of the cone of [$clear_root getName] pick regions {$alone} alone, not each of 0 to 7"
}
puts "eco3: [$clear_root getName] gives echo\[in_region\]\[0\][expr {$sense eq "inverted" ? " inverted" : ""}]"

# The gate of the defect flags (bit 9 of each 16-bit lane of a pixel beat) is
# the one load of the clear whose fanout ends on those flags of the queue and
# nowhere else. The other loads, such as the record's echo, must not reach
# them, because the clear they see keeps its meaning.
set defect_flag {^u_result_packer/(?:fifo_data|g_fifo_entry)\\?\[[0-9]+\\?\](?:\.data_q)?\\?\[([0-9]+)\\?\][^/]*/D$}
set gates {}
foreach iterm [loads_through_buffers [output_of $clear_root]] {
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
    error "eco3: the defect clear of [$clear_root getName] reaches [llength $gates] gates of the defect flags, not one"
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
puts "eco3: defect clear [$clear_root getName], gated at $changed_pin ([master_of $clear_gate])"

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

# ------------------------------------------------------------------------------
# Pin access of spares
# ------------------------------------------------------------------------------

# The ECO route holds the wires of every net that keeps its pins, so a spare
# pin under such Metal2 wires cannot be reached and the router stops. A pin
# is taken as reachable where a Via1 fits on its Metal1 shape with its
# Metal2 landing at spacing from those wires. The Metal2 shapes over the
# spares are gathered once, in 5 um bins.
set tech    [ord::get_db_tech]
set metal1  [$tech findLayer Metal1]
set metal2  [$tech findLayer Metal2]
set access_bin    5000
set via_half_cut  95
set landing_half  {100 145}
set metal2_space  [$metal2 getSpacing]
set access_step   50

proc bins_of {x1 y1 x2 y2} {
    global access_bin
    set bins {}
    for {set bx [expr {$x1 / $access_bin}]} {$bx <= $x2 / $access_bin} {incr bx} {
        for {set by [expr {$y1 / $access_bin}]} {$by <= $y2 / $access_bin} {incr by} { lappend bins $bx,$by }
    }
    return $bins
}

array set spare_bin {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach key [bins_of [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
                         [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]] { set spare_bin($key) 1 }
}

array set metal2_shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {[$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2} continue
        } elseif {[$shape getTechLayer] ne $metal2} continue
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach key [bins_of {*}$rect] {
            if {[info exists spare_bin($key)]} { lappend metal2_shapes($key) [list [$net getName] {*}$rect] }
        }
    }
}

# A pin's Metal1 shapes in the block, for the orientations of rows
proc metal1_boxes {iterm} {
    global metal1
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $metal1} continue
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
            switch [$inst getOrient] {
                R0   { set rect [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]] }
                MX   { set rect [list [expr {$left + $x1}] [expr {$bottom + $height - $y2}] [expr {$left + $x2}] [expr {$bottom + $height - $y1}]] }
                MY   { set rect [list [expr {$left + $width - $x2}] [expr {$bottom + $y1}] [expr {$left + $width - $x1}] [expr {$bottom + $y2}]] }
                R180 { set rect [list [expr {$left + $width - $x2}] [expr {$bottom + $height - $y2}] [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}]] }
                default { error "eco3: [$inst getName] is placed [$inst getOrient], not in a row's orientation" }
            }
            lappend boxes $rect
        }
    }
    return $boxes
}

# The first signal pin of a spare that no Via1 can reach, or nothing. Its
# own tie nets do not count, because they are routed anew.
proc wired_above_metal3 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2 Metal3}} { return 1 }
    }
    return 0
}

proc shut_pin {inst} {
    global metal2_shapes via_half_cut landing_half metal2_space access_step
    set own {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend own [[$iterm getNet] getName] }
    }
    lassign $landing_half half_x half_y
    set reach_x [expr {$half_x + $metal2_space}]
    set reach_y [expr {$half_y + $metal2_space}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set open 0
        foreach rect [metal1_boxes $iterm] {
            lassign $rect x1 y1 x2 y2
            set near {}
            foreach key [bins_of [expr {$x1 - $reach_x}] [expr {$y1 - $reach_y}] [expr {$x2 + $reach_x}] [expr {$y2 + $reach_y}]] {
                if {![info exists metal2_shapes($key)]} continue
                foreach item $metal2_shapes($key) {
                    if {[lindex $item 0] ni $own} { lappend near [lrange $item 1 end] }
                }
            }
            for {set x [expr {$x1 + $via_half_cut}]} {$x <= $x2 - $via_half_cut && !$open} {incr x $access_step} {
                for {set y [expr {$y1 + $via_half_cut}]} {$y <= $y2 - $via_half_cut && !$open} {incr y $access_step} {
                    set free 1
                    foreach item $near {
                        lassign $item sx1 sy1 sx2 sy2
                        if {$sx1 < $x + $reach_x && $sx2 > $x - $reach_x && $sy1 < $y + $reach_y && $sy2 > $y - $reach_y} {
                            set free 0
                            break
                        }
                    }
                    set open $free
                }
            }
            if {$open} break
        }
        if {!$open} { return [[$iterm getMTerm] getName] }
    }
    return ""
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
    set spares {}
    foreach inst [free_spares $master] {
        if {$inst in $taken} continue
        lassign [centre $inst] sx sy
        lappend spares [list [expr {hypot($sx - $x, $sy - $y)}] $inst]
    }
    foreach entry [lsort -real -index 0 $spares] {
        set inst [lindex $entry 1]
        # A tie net with wiring above Metal3 keeps its wiring, which can
        # shut the spare's pins in, so its spares are passed over
        set high ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[wired_above_metal3 [$iterm getNet]]} { set high [[$iterm getNet] getName] }
        }
        if {$high ne ""} {
            puts "eco3: [$inst getName] passed over, its tie net $high has wiring above Metal3"
            continue
        }
        set pin [shut_pin $inst]
        if {$pin eq ""} {
            lappend taken $inst
            return $inst
        }
        puts "eco3: [$inst getName] passed over, Metal2 wires shut in its pin $pin"
    }
    error "eco3: no free spare $master with pins in reach"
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
array set lost {}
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
        lappend ::lost([$tie getName]) [$inst getName]/$pin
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

# Each cone cell gets a twin on bit 1: the same selects, bit 1 of the echo
# registers in place of bit 0 and the twins in place of cone cells. A twin
# takes a spare of the cell's own master, or else of its type at drive 1.
# Types that the spare mix lacks are built from spares by the steps below,
# each a spare type, its pins fed by the cell's pins or by an earlier step
# (by number), and its output.
set decompositions {
    nand3   {{and2 {A A B B} X} {nand2 {A 0 B C} Y}}
    nand4   {{and2 {A A B B} X} {and2 {A C B D} X} {nand2 {A 0 B 1} Y}}
    nor3    {{or2 {A A B B} X} {nor2 {A 0 B C} Y}}
    nor4    {{or2 {A A B B} X} {or2 {A C B D} X} {nor2 {A 0 B 1} Y}}
    and3    {{and2 {A A B B} X} {and2 {A 0 B C} X}}
    or3     {{or2 {A A B B} X} {or2 {A 0 B C} X}}
    nand2b  {{inv {A A_N} Y} {nand2 {A 0 B B} Y}}
    nor2b   {{inv {A B_N} Y} {nor2 {A A B 0} Y}}
    xnor2   {{xor2 {A A B B} X} {inv {A 0} Y}}
}

set spare_masters {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set spare_masters [master_of $inst] 1 }
}

# A decomposition is proved against the cell's function before it is used
proc check_decomposition {type pins} {
    set rows [expr {1 << [llength $pins]}]
    set mask [expr {(1 << $rows) - 1}]
    set values {}
    foreach pin $pins {
        set table 0
        for {set row 0} {$row < $rows} {incr row} {
            if {($row >> [lsearch $pins $pin]) & 1} { set table [expr {$table | (1 << $row)}] }
        }
        dict set values $pin $table
    }
    set outputs {}
    foreach step [dict get $::decompositions $type] {
        lassign $step step_type connections
        set inputs {}
        foreach {pin from} $connections {
            dict set inputs $pin [expr {[string is integer $from] ? [lindex $outputs $from] : [dict get $values $from]}]
        }
        lappend outputs [evaluate $step_type $inputs $mask]
    }
    if {[lindex $outputs end] != [evaluate $type $values $mask]} {
        error "eco3: the steps that build a $type from spares differ from its function"
    }
}

# The mean place of the cells that feed a new gate, or the original's place
proc place_near {cells original} {
    if {![llength $cells]} { return [centre $original] }
    set x 0
    set y 0
    foreach cell $cells {
        lassign [centre $cell] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

# Loads are planned on the nets for every twin before the first spare is
# wired, because a wired pin counts as a load of its own.
set twin_inputs {}
foreach inst $order {
    set inputs {}
    foreach input [lindex [dict get $cone [$inst getName]] 0] {
        lassign $input pin kind source
        switch $kind {
            echo   { dict set inputs $pin [with_room [dict get $echo 1 $source]] }
            select { dict set inputs $pin [with_room [net_on $inst $pin]] }
            cone   { dict set inputs $pin "" }
        }
    }
    dict set twin_inputs [$inst getName] $inputs
}

set twin_of {}
foreach inst $order {
    set inputs [dict get $twin_inputs [$inst getName]]
    set feeders {}
    foreach input [lindex [dict get $cone [$inst getName]] 0] {
        lassign $input pin kind source
        if {$kind ne "cone"} continue
        lassign [dict get $twin_of [$source getName]] net cell
        dict set inputs $pin $net
        dict set feeders $pin $cell
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
    }
    set type [cell_type [master_of $inst]]
    set master [master_of $inst]
    if {![dict exists $spare_masters $master]} { set master sg13g2_${type}_1 }

    # A twin that reads echo registers sits between them and the cell it
    # copies, one point for each input, so that neither its bit 1 inputs
    # nor its selects run the whole way; the echo registers can lie 400 um
    # from the cone, and a 900 um branch broke the antenna rule.
    set near [place_near [dict values $feeders] $inst]
    if {![dict size $feeders]} {
        set points {}
        foreach input [lindex [dict get $cone [$inst getName]] 0] {
            lassign $input pin kind source
            set register [expr {$kind eq "echo" ? [driver_of [dict get $echo 1 $source]] : ""}]
            lappend points [centre [expr {$register ne "" ? $register : $inst}]]
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set near [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    if {[dict exists $spare_masters $master]} {
        set spare [take_spare $master {*}$near]
        dict set twin_of [$inst getName] [list [wire_spare $spare $inputs $output] $spare]
        continue
    }
    if {![dict exists $decompositions $type]} {
        error "eco3: the cone cell [$inst getName] is a [master_of $inst], of which there is no spare nor a way to build it"
    }
    check_decomposition $type [dict keys $inputs]
    set steps {}
    foreach step [dict get $decompositions $type] {
        lassign $step step_type pins step_output
        set connections {}
        set cells {}
        foreach {pin from} $pins {
            if {[string is integer $from]} {
                lassign [lindex $steps $from] net cell
                lappend cells $cell
            } else {
                set net [dict get $inputs $from]
                if {[dict exists $feeders $from]} { lappend cells [dict get $feeders $from] }
            }
            lappend connections $pin $net
        }
        set spare [take_spare sg13g2_${step_type}_1 {*}[place_near $cells $inst]]
        lappend steps [list [wire_spare $spare $connections $step_output] $spare]
    }
    dict set twin_of [$inst getName] [lindex $steps end]
}
set bit1 [lindex [dict get $twin_of [$clear_root getName]] 0]

# Bit 0 or bit 1 clears the flags: an OR of the two where the cone gives
# them true, an AND where it gives them inverted
set join_master [expr {$sense eq "true" ? "sg13g2_or2_1" : "sg13g2_and2_1"}]
set clear_cell [take_spare $join_master {*}[midpoint $clear_root $clear_gate]]
set clear      [wire_spare $clear_cell [list A $clear_net B $bit1] X]

# The gate's clear input moves from bit 0 alone to the joining gate. Bit 0's
# net keeps its wiring, which may run above Metal3, cut back from that pin
# alone (def_trim.py), and gets a branch to the joining gate like a net that
# only gained pins.
lappend lost([$clear_net getName]) [[$clear_pin getInst] getName]/[[$clear_pin getMTerm] getName]
$clear_pin disconnect
$clear_pin connect $clear
set changed([$clear_net getName]) trim

# The route taps a net that only gained pins on a Metal2 or Metal3 segment
# at least three tap lengths long (eco3_route.tcl). A net without one is
# routed anew, as a net that lost pins, unless its wiring reaches above
# Metal3, which a metal-only change of Metal1 to Metal3 must keep: such a
# net keeps its wiring and takes the nearest shorter Metal2 or Metal3 piece
# as its tap.
set tap_segment 6000
foreach name [lsort [array names changed]] {
    if {$changed($name) ni {gain trim}} continue
    set longest 0
    set high 0
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[[$via getTopLayer] getName] ni {Metal1 Metal2 Metal3}} { set high 1 }
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal1 Metal2 Metal3}} { set high 1 }
            if {$layer ni {Metal2 Metal3}} continue
            set longest [expr {max($longest, [$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
    }
    if {$longest < $tap_segment && $changed($name) eq "gain"} {
        if {$high} {
            puts "eco3: $name has no Metal2 or Metal3 segment for a tap and wiring above Metal3, tapped on a shorter piece"
        } else {
            set changed($name) lose
            puts "eco3: $name has no Metal2 or Metal3 segment for a tap, routed anew"
        }
    }
}

# A tie net that lost spare inputs and has wiring above Metal3 keeps it too,
# cut back from those pins, and is not routed, since it gained none; one
# left with its tie alone loses its wiring.
foreach name [lsort [array names changed]] {
    if {$changed($name) ne "lose" || ![info exists lost($name)]} continue
    set net [$block findNet $name]
    if {[llength [$net getITerms]] < 2 || [set wire [$net getWire]] eq "NULL"} continue
    set high 0
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2 Metal3}} { set high 1 }
    }
    if {$high} {
        set changed($name) kept
        puts "eco3: $name has wiring above Metal3 and is cut back from [join $lost($name) {, }]"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set file [open [file join $out_dir changed_nets.txt] w]
foreach name [lsort [array names changed]] {
    if {$changed($name) eq "kept"} continue
    set pins [expr {$changed($name) in {gain trim} ? $gained($name) : {}}]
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

set file [open [file join $out_dir lost_pins.txt] w]
foreach name [lsort [array names changed]] {
    if {$changed($name) ni {trim kept}} continue
    foreach pin $lost($name) { puts $file "$name $pin" }
}
close $file

write_verilog [file join $out_dir edit.v]
source [file join [file dirname [info script]] eco3_connections.tcl]
write_connections [file join $out_dir edit.connections]
write_def [file join $out_dir edited.def]
puts "eco3: [llength $taken] spares taken, [array size changed] nets changed"
