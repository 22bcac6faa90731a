# ==============================================================================
# utilization.tcl : starting utilization of the synthesized netlist
# ==============================================================================

source flow/settings.tcl

set low_limit  47.5
set high_limit 48.5

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flops count at their scan twins' area, as in the floorplan's outline.
array set twin $scan_twins
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[info exists twin([$master getName])]} {
        set master [$db findMaster $twin([$master getName])]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}

# ------------------------------------------------------------------------------
# Core area of the floorplan
# ------------------------------------------------------------------------------

# The netlist is already linked, so the DEF is read as text. The core is the
# bounding box of the rows, as the database takes it, and every row lies
# ahead of the components.
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set site_height [um [$site getHeight]]

set def_units 0
set core {}
set def [open $::env(UTIL_DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} continue
    if {[regexp {^\s*COMPONENTS\s} $line]} break
    if {![regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
              $line -> row_site x y columns rows step_x step_y]} continue
    if {$row_site ne $site_name} continue
    set lx [expr {double($x) / $def_units}]
    set ly [expr {double($y) / $def_units}]
    set ux [expr {$lx + ($columns - 1) * double($step_x) / $def_units + $site_width}]
    set uy [expr {$ly + ($rows - 1) * double($step_y) / $def_units + $site_height}]
    if {$core eq ""} {
        set core [list $lx $ly $ux $uy]
    } else {
        lassign $core core_lx core_ly core_ux core_uy
        set core [list [expr {min($core_lx, $lx)}] [expr {min($core_ly, $ly)}] \
                       [expr {max($core_ux, $ux)}] [expr {max($core_uy, $uy)}]]
    }
}
close $def
if {$core eq ""} {
    puts "FAIL utilization: no rows of $site_name in $::env(UTIL_DEF)"
    exit 1
}
lassign $core core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area   [expr {$core_width * $core_height}]

# ------------------------------------------------------------------------------
# Figure
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-22s %12.1f um2 (%d cells, flops at scan area)" "standard cell area" $cell_area $cell_count]
puts [format "%-22s %12.1f um2" "macro area" $macro_area]
puts [format "%-22s %12.1f um2 (%.2f x %.2f um)" "core area" $core_area $core_width $core_height]
puts [format "%-22s %12.2f %%" "starting utilization" $utilization]

if {$utilization < $low_limit || $utilization > $high_limit} {
    puts [format "FAIL utilization: %.2f%% lies outside %.1f to %.1f%%" $utilization $low_limit $high_limit]
    exit 1
}
puts [format "PASS utilization: %.2f%% lies within %.1f to %.1f%%" $utilization $low_limit $high_limit]
