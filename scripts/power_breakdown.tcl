# ==============================================================================
# power_breakdown.tcl : sign-off power of each instance by class
# ==============================================================================

proc fail {message} {
    puts stderr "power_breakdown: FAIL: $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input_file {path} {
    if {![file readable $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    return $path
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set run       [file normalize [input POWER_RUN]]
set table     [input POWER_TSV]
set cell_lib  [input_file [input POWER_CELL_LIB]]
set corner    [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ_1p20V_25C"}]

set layout    [input_file $run/layout/final.odb]
set spef      [input_file $run/parasitics/$corner.spef]
set ports_sdc [input_file $run/power/ports.sdc]
set activity  [input_file $run/activity/activity.tcl]
set clock_log [input_file $run/power/clocks.log]
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {![llength $macro_libs]} { fail "$run/power holds no macro Liberty" }

set clocks {}
set file [open $clock_log]
foreach line [split [read $file] \n] {
    if {[regexp {^CLOCK (\S+) } $line -> source]} { lappend clocks $source }
}
close $file
if {![llength $clocks]} { fail "$clock_log names no clock source" }

if {[catch {

# ------------------------------------------------------------------------------
# Power session, loaded as the sign-off power step loads it
# ------------------------------------------------------------------------------

read_liberty $cell_lib
set standard_cells [lmap cell [get_lib_cells */*] { get_name $cell }]
foreach lib $macro_libs { read_liberty $lib }
set macro_cells {}
foreach cell [get_lib_cells */*] {
    if {[get_name $cell] ni $standard_cells} { dict set macro_cells [get_name $cell] 1 }
}
if {![dict size $macro_cells]} { error "the macro Liberty files hold no cell" }
read_db $layout

# The SPEF's divider is '|', so names that hold '/' stay flat.
set file [open $spef]
set header [read $file 4096]
close $file
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { error "$spef has no *DIVIDER line" }
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# The activity file keeps its values in an array of the sign-off namespace.
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set pins 0
set unset 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unset }
}
puts "PINS $pins without activity $unset"
if {$pins == 0 || $unset > 0.05 * $pins} { error "$unset of $pins pins have no activity from the workload" }

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates pass a clock on. A gate is told by its
# clock pin that clocks no register of its own.
proc output_nets {inst} {
    set nets {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[$pin net] ne "NULL"} { lappend nets [$pin net] }
    }
    return $nets
}

array set tree_clock {}
array set flop_clock {}
set clock_as_data 0
foreach clock $clocks {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock source $clock is no connected port" }
    set queue [get_nets [[$port getNet] getName]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            set name [get_full_name $inst]
            set lib_cell [$inst liberty_cell]
            if {$lib_cell eq "NULL"} continue
            if {[get_property $pin is_register_clock]} {
                set flop_clock($name) $clock
            } elseif {[dict exists $macro_cells [get_name $lib_cell]]} {
                continue
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                      || [get_property [$pin liberty_port] is_clock]} {
                if {[info exists tree_clock($name)]} continue
                set tree_clock($name) $clock
                lappend queue {*}[output_nets $inst]
            } elseif {[llength [output_nets $inst]]} {
                puts "CLOCK AS DATA $clock [get_full_name $pin]"
                incr clock_as_data
            }
        }
    }
}
puts "CLOCK TREE [array size tree_clock] cells, [array size flop_clock] registers, $clock_as_data data loads"

# ------------------------------------------------------------------------------
# Power by instance
# ------------------------------------------------------------------------------

array set power {}
array set kind {}
set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set power($name) [sta::instance_power $inst $scene]
    set lib_cell [$inst liberty_cell]
    if {[info exists tree_clock($name)]} {
        set kind($name) clock_tree
    } elseif {$lib_cell ne "NULL" && [dict exists $macro_cells [get_name $lib_cell]]} {
        set kind($name) macro
    } elseif {[llength [lsearch -all -inline [lmap pin [get_pins -quiet -of_objects $inst] {
                  get_property $pin is_register_clock }] 1]]} {
        set kind($name) register
        lappend registers $inst
    } else {
        set kind($name) logic
    }
}

# The registers' clock share is their internal power again with every other
# pin held still at its own duty, so only the clock toggles. Every duty is
# read before the first change, because a read after a change propagates
# the whole design's activity again.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still { sta::set_power_pin_activity $pin 0 $duty }
array set clock_pin {}
foreach inst $registers {
    set clock_pin([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

file mkdir [file dirname $table]
set file [open $table w]
puts $file [join {instance cell kind clock clock_cells_w clock_wires_w register_clock_w
                  register_rest_w logic_w macro_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    lassign $power($name) internal switching leakage total
    lassign {0 0 0 0 0 0} clock_cells clock_wires register_clock register_rest logic macro
    set clock -
    switch $kind($name) {
        clock_tree {
            set clock_cells $internal
            set clock_wires $switching
            set clock $tree_clock($name)
        }
        register {
            set register_clock $clock_pin($name)
            set register_rest [expr {$internal - $clock_pin($name) + $switching}]
            if {[info exists flop_clock($name)]} { set clock $flop_clock($name) }
        }
        macro { set macro [expr {$internal + $switching}] }
        logic { set logic [expr {$internal + $switching}] }
    }
    set values [lmap value [list $clock_cells $clock_wires $register_clock $register_rest $logic $macro $leakage $total] {
        format %.9e $value
    }]
    puts $file [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $kind($name) $clock {*}$values] \t]
}
close $file

} message]} { fail $message }
puts "power_breakdown: wrote $table"
