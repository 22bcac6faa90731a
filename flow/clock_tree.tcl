# ==============================================================================
# clock_tree.tcl : clock trees, timing and hold repair at two corners
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] hold_branches.tcl]

open_stage 6_scan_stitch $corners

set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Scan inputs were open when the ports got their buffers, and the stitching
# wired them straight to the first flop of each chain.
buffer_input_ports

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The clk pin stands on the north edge over the channel. The macros close
# Metal1 to Metal4 from north to south, so a clock wire passes between band A
# and band B only down the channel or through the east strip. The east strip
# holds two fifths of the registers, so one tree is built over all sinks, the
# SRAMs' clock pins among them, from a root in the channel's mouth. Its first
# branch falls in the east half of band A, near the sinks' centre, and band B
# is reached down the channel and through the east strip. A trunk laid by hand
# down the channel, split between the middle rows into equal branches to the
# two bands, was tried: it came out 0.4 ns deeper at the slow corner, and its
# registers lay 345 ps apart by the timer against 262.
#
# isp_clk enters on the west edge inside band A, where all its registers lie,
# and gets a tree of its own.
#
# The tree is built on the platform's wire values, with which its options were
# chosen, and the repairs behind it on the fitted ones. Built on the fitted
# values, the tree had 1,300 buffers in place of 2,223 and its registers
# 0.4 ns more latency at the slow corner.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance {*}[tree_options]
set_estimates $corners

# ------------------------------------------------------------------------------
# Port budgets on the tree
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival once the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
set eco1_headroom_used [expr {![info exists ::env(GRADE_SETTINGS)] || $::env(GRADE_SETTINGS) eq ""}]
if {$eco1_headroom_used} {
    source [file join [file dirname [info script]] eco_headroom.tcl]
    eco1_headroom_on
}
repair_timing -setup
if {$eco1_headroom_used} { eco1_headroom_off }

# Hold is repaired at both corners at once. The SRAMs' data and address pins
# need about 1 ns of hold at the slow corner, and a margin of 0.1 ns.
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_branches "not applied"
if {$hold_branch_limit > 0} {
    set hold_branches [hold_to_branches $hold_branch_limit $hold_branch_rounds {estimate_parasitics -placement} holdc]
}
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so timing checks skip its
# net. Every net of its buffer tree must still keep the fanout limit.
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_nets 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
if {$widest > $fanout_limit} {
    error "clock_tree: a net of the scan_en tree drives $widest loads, over the limit of $fanout_limit"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_clock_tree
report_corners 7_clock_tree $corners
report_cts -out_file [file join $report_dir 7_clock_tree.cts.rpt]
report_clock_trees 7_clock_tree $corners

set report [open [file join $report_dir 7_clock_tree.summary.rpt] a]
puts $report [format "\n%-28s %6d" "hold repair cells" $hold_cells]
puts $report [format "%-28s %s" "hold cells to branches" $hold_branches]
puts $report [format "%-28s %6d nets, largest fanout %d" "scan_en tree" $tree_nets $widest]
close $report

save_stage 7_clock_tree
