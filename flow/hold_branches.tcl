# ==============================================================================
# hold_branches.tcl : hold delay off stems that feed setup-critical paths
# ==============================================================================

# Hold repair puts its delay cells where the path that needs them leaves the
# last driver it shares with other paths. Behind a buffer tree that driver can
# be the tree's stem, and every path through the tree then pays the delay.
# Each load of a hold cell (or of the last cell of a chain) whose setup slack
# is under the limit goes back to the chain's input net, chains left without
# loads are removed, and the repair runs again, so that the delay moves down
# the tree to the branches whose endpoints need it.

# Repair names its cells hold<N>, inside the hierarchy of their loads too
proc is_hold_cell {inst} { regexp {(^|/)hold[^/]*$} [$inst getName] }

proc hold_chain_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_cell $inst]} { lappend cells $inst }
    }
    return $cells
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}

proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Moves the setup-critical loads of every chain back to its input net, and
# returns the number of loads moved.
proc hold_loads_to_stems {setup_limit} {
    set moved 0
    foreach inst [hold_chain_cells] {
        set input [lindex [signal_iterms $inst in] 0]
        set driver_net [$input getNet]
        set head 1
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal] && [is_hold_cell [$iterm getInst]]} { set head 0 }
        }
        if {!$head} continue

        # Follow the chain to its last cell
        set tail $inst
        while 1 {
            set output_net [[lindex [signal_iterms $tail out] 0] getNet]
            set next ""
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal] && [is_hold_cell [$iterm getInst]]} { set next [$iterm getInst] }
            }
            if {$next eq ""} break
            set tail $next
        }

        foreach iterm [$output_net getITerms] {
            if {![$iterm isInputSignal] || [is_hold_cell [$iterm getInst]]} continue
            set slack [get_property [iterm_pin $iterm] slack_max]
            if {$slack eq "INF" || $slack >= $setup_limit} continue
            $iterm disconnect
            $iterm connect $driver_net
            incr moved
        }
    }
    return $moved
}

# Removes hold cells whose output drives nothing, and returns their number.
# An output port counts as a load.
proc remove_idle_hold_cells {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [hold_chain_cells] {
            set output_net [[lindex [signal_iterms $inst out] 0] getNet]
            set loads [llength [$output_net getBTerms]]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} continue
            foreach iterm [signal_iterms $inst in] { $iterm disconnect }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            incr removed
            set found 1
        }
    }
    return $removed
}

# Worst setup slack through any hold cell, and the cell
proc worst_hold_cell_setup {} {
    set worst INF
    set cell ""
    foreach inst [hold_chain_cells] {
        set slack [get_property [iterm_pin [lindex [signal_iterms $inst out] 0]] slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
            set cell [$inst getName]
        }
    }
    list $worst $cell
}

# A delay cell for a hold deficit, in ns at the corner where hold binds.
# Each limit lies halfway between the fast-corner delays of two neighbouring
# cells (buf_1 0.048, dlygate4sd1 0.097, dlygate4sd2 0.136 and dlygate4sd3
# 0.258 ns at 0.03 ns input slew and 5.7 fF, the hold cells' median), so a
# deficit gets the cell whose delay is nearest to it.
proc hold_delay_cell {deficit} {
    foreach {limit cell} {0.20 sg13g2_dlygate4sd3_1 0.12 sg13g2_dlygate4sd2_1 0.07 sg13g2_dlygate4sd1_1} {
        if {$deficit > $limit} { return $cell }
    }
    return sg13g2_buf_1
}

# Puts a delay cell on its own net in front of each endpoint under the hold
# margin, and returns the number of cells. Their names start with the prefix,
# which must start with "hold".
proc hold_cells_at_endpoints {prefix} {
    set ends [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 \
                  -endpoint_path_count 1]
    set pins {}
    foreach path_end $ends {
        set pin [$path_end pin]
        set slack [expr {[$path_end slack] * 1e9}]
        if {[dict exists $pins $pin]} continue
        dict set pins $pin [expr {$::hold_margin - $slack}]
    }
    set added 0
    dict for {pin deficit} $pins {
        incr ::hold_branch_cells
        insert_buffer -load_pins [list $pin] -buffer_cell [hold_delay_cell $deficit] \
            -buffer_name $prefix$::hold_branch_cells -net_name ${prefix}_net$::hold_branch_cells
        incr added
    }
    return $added
}

# Rounds of moves and removals, then delay cells on the branches of the
# endpoints that the moves left under the margin. The estimate command
# refreshes the parasitics between steps. Returns a line for the stage's
# summary.
set hold_branch_cells 0

proc connected_ports {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getNet] ne "NULL"} { incr count }
    }
    return $count
}

proc hold_to_branches {setup_limit rounds estimate prefix} {
    set ports [connected_ports]
    set total_moved 0
    set total_removed 0
    set total_added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set moved [hold_loads_to_stems $setup_limit]
        incr total_moved $moved
        incr total_removed [remove_idle_hold_cells]
        {*}$estimate
        set added [hold_cells_at_endpoints $prefix]
        incr total_added $added
        {*}$estimate
        if {!$moved && !$added} break
    }
    set round [expr {min($round + 1, $rounds)}]
    if {[connected_ports] != $ports} {
        error "hold_to_branches: [expr {$ports - [connected_ports]}] ports lost their nets"
    }
    lassign [worst_hold_cell_setup] worst cell
    format "%d loads moved to stems, %d hold cells removed, %d put in front of endpoints, %d rounds;\
            worst setup through a hold cell %s ns (%s)" $total_moved $total_removed $total_added $round $worst $cell
}
