# ==============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 5_detail_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

proc um_of {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Flops run in a serpentine of horizontal strips, west to east and back.
set strip_height 40.0
proc serpentine {flops} {
    global strip_height
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {int([um_of $y] / $strip_height)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set isp_flops  [scan_flops isp_clk]
set core_flops [scan_flops clk]
set ordered_core [serpentine $core_flops]
set core_chains [expr {$scan_chains - 1}]
set chain_length [expr {int(ceil(double([llength $ordered_core]) / $core_chains))}]

set chain_index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_isp_chain} {
        set members($chain) [serpentine $isp_flops]
    } else {
        set first [expr {$chain_index * $chain_length}]
        set members($chain) [lrange $ordered_core $first [expr {$first + $chain_length - 1}]]
        incr chain_index
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable and would reach the scan output unsynchronized; such a flop
# changes places with the last flop before it that is no first stage. The
# live FIFO write side's hold of a core reset (core_catch_n) counts as one,
# since rst_n releases it at any time.
proc first_stage {inst} {
    set name [$inst getName]
    expr {[string match */stage1_q* $name] || [string match core_catch_n* $name]}
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__q]
        $iterm connect $net
    }
    return $net
}

set report [open [file join $report_dir scan_stitch.rpt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops $members($chain)
    if {[first_stage [lindex $flops end]]} {
        set index [llength $flops]
        while {[incr index -1] > 0 && [first_stage [lindex $flops $index]]} {}
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [q_net $inst]
    }

    # The scan output was tied low until now; its port buffer, if any, now
    # takes the chain's last Q, and the tie cell goes.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [[$driver getMaster] findMTerm A] ne "NULL"} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $net
    } else {
        set tie_net $port_net
        [$block findBTerm "scan_out\[$chain\]"] connect $net
    }
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
    }

    puts $report [format "chain %d %-8s %5d flops, first %s, last %s" $chain \
        [expr {$chain == $scan_isp_chain ? "isp_clk" : "clk"}] [llength $flops] \
        [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
}
close $report

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_scan_stitch

save_stage 6_scan_stitch
