# ==============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Only the database is read: the swap needs no timing, and constraints that
# name a flop would be dropped as it is rebuilt.
read_db [file join $flow_dir 1_floorplan.odb]

set block [ord::get_db_block]
set db    [ord::get_db]

# The twins have two more pins, which odb's master swap refuses, so each flop
# is rebuilt in place under its own name and nets.
array set twin $scan_twins
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists twin([$old_master getName])]} continue
    set name   [$inst getName]
    set master [$db findMaster $twin([$old_master getName])]
    set scan   [odb::dbInst_create $block $master ${name}__scan]
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Flops that the twin table does not know would break the chain count.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[$master findMTerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0] ([[[$block findInst [lindex $plain 0]] getMaster] getName])"
}

set report [open [file join $report_dir scan_swap.rpt] w]
puts $report [format "%-26s %8d" "flops swapped" $swapped]
close $report

save_stage 2_scan
