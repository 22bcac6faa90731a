# ==============================================================================
# floorplan.tcl : outline, SRAM placement, pins and rows
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, because the swap comes
# before placement and the starting utilization must hold for the scan netlist.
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

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The outline follows from the netlist by the rule of the specification's
# section 5.3, unless the settings hold it fixed (fixed_core and fixed_die,
# width and height in um): a grade derives its outline once and keeps it, so
# that its abstract does not move with a later synthesis. A fixed outline
# must lie on the site grid and keep the base's margins.
if {[info exists fixed_core]} {
    lassign $fixed_core core_width core_height
    lassign $fixed_die  die_width die_height
    set sites [expr {$core_width / $site_width}]
    set rows  [expr {$core_height / $row_height}]
    if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
        error "floorplan: fixed core $core_width x $core_height um is off the site grid ($sites sites, $rows rows)"
    }
    if {abs($die_width - $core_width - 2 * $core_margin_x) > 1e-6 ||
        abs($die_height - $core_height - 2 * $core_margin_y) > 1e-6} {
        error "floorplan: fixed die $die_width x $die_height um is not the fixed core with margins $core_margin_x and $core_margin_y"
    }
} else {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width  [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
    set die_width  [expr {$core_width + 2 * $core_margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
}

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Signal tracks on the site grid in x and at a ninth of a row in y, so that
# the cells' pins lie on tracks on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# Ring banks are found by the 2P master and the wrapper name, ping-pong
# SRAMs by the 1P master, whatever hierarchy lies above the wrapper. A
# derivative may hold each ping-pong half in one SRAM (pingpong_srams 2).
if {![info exists pingpong_srams]} { set pingpong_srams 4 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_ring([0-3])/} $name -> index] && [string match *_2P_* [$master getName]]} {
        set ring($index) $inst
    } elseif {[regexp {u_pp([0-3])/} $name -> index] && [string match *_1P_* [$master getName]]} {
        set pingpong($index) $inst
    } else {
        error "floorplan: macro $name fits neither the ring banks nor the ping-pong"
    }
}
if {[array size ring] != 4 || [array size pingpong] != $pingpong_srams} {
    error "floorplan: expected 4 ring banks and $pingpong_srams ping-pong SRAMs, found [array size ring] and [array size pingpong]"
}

set ring_width   [um [[$ring(0) getMaster] getWidth]]
set ring_height  [um [[$ring(0) getMaster] getHeight]]
set pp_width     [um [[$pingpong(0) getMaster] getWidth]]
set pp_height    [um [[$pingpong(0) getMaster] getHeight]]
set column_width [expr {max($ring_width, $pp_width)}]

proc snap {value pitch origin {direction down}} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$origin + $steps * $pitch}
}

# Columns: left column flush with the west core edge, channel, right column
set left_x    $core_lx
set channel_x [snap [expr {$left_x + $column_width}] $site_width $core_lx up]
set right_x   [snap [expr {$channel_x + $channel_width}] $site_width $core_lx up]
set east_x    [expr {$right_x + $column_width}]
if {$core_ux - $east_x < 4 * $macro_halo} {
    error "floorplan: core width [format %.1f $core_width] leaves no east strip beside the macro columns"
}

# Rows of macros, south to north: pp2 and pp3, band B, pp0 and pp1 back to back
# with ring2 and ring3, band A, ring0 and ring1 at the north edge. With two
# ping-pong SRAMs there is no south row, and band B reaches the core's edge.
set pp_rows [expr {$pingpong_srams / 2}]
set bands [expr {$core_height - $pp_rows * $pp_height - 2 * $ring_height - $middle_gap}]
if {$bands < 8 * $macro_halo} {
    error "floorplan: core height [format %.1f $core_height] leaves no logic bands between the macro rows"
}
set pp_low_y   $core_ly
set pp_mid_y   [snap [expr {$core_ly + ($pp_rows - 1) * $pp_height + $bands * $band_b_share}] $row_height $core_ly]
set ring_mid_y [expr {$pp_mid_y + $pp_height + $middle_gap}]
set ring_top_y [snap [expr {$core_uy - $ring_height}] $row_height $core_ly]

# The left ring banks are aligned to the channel, so their address pins lie
# near the arbiter at the centre of band A.
set ring_left_x [snap [expr {$channel_x - $ring_width}] $site_width $core_lx]
set pp_left_x   [snap [expr {$channel_x - $pp_width}] $site_width $core_lx]

set placements [list \
    $ring(0)     $ring_left_x $ring_top_y R0 \
    $ring(1)     $right_x     $ring_top_y R0 \
    $ring(2)     $ring_left_x $ring_mid_y MX \
    $ring(3)     $right_x     $ring_mid_y MX \
    $pingpong(0) $pp_left_x   $pp_mid_y   R0 \
    $pingpong(1) $right_x     $pp_mid_y   R0]
if {$pingpong_srams == 4} {
    lappend placements \
        $pingpong(2) $pp_left_x   $pp_low_y   MX \
        $pingpong(3) $right_x     $pp_low_y   MX
}

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Soft blockages over the channel beside the macro rows keep logic out of
# the channel's mouths, where the clock, the resets and the band link pass.
set channel_lx [expr {$channel_x + $macro_halo}]
set channel_ux [expr {$right_x - $macro_halo}]
create_blockage -soft -region [list $channel_lx $ring_top_y $channel_ux $core_uy]
create_blockage -soft -region [list $channel_lx $pp_mid_y $channel_ux [expr {$ring_mid_y + $ring_height}]]
if {$pingpong_srams == 4} {
    create_blockage -soft -region [list $channel_lx $core_ly $channel_ux [expr {$pp_low_y + $pp_height}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set band_a_ly [expr {$ring_mid_y + $ring_height + $macro_halo}]
set band_a_uy [expr {$ring_top_y - $macro_halo}]
set band_b_ly [expr {$pingpong_srams == 4 ? $pp_low_y + $pp_height + $macro_halo : $core_ly}]
set band_b_uy [expr {$pp_mid_y - $macro_halo}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $ports]
    }
    return $names
}

set west_pins  [port_names {live_tdata* live_tuser live_tlast live_tvalid live_tready isp_clk}]
set east_pins  [port_names {tol_tdata* tol_tuser* tol_tlast tol_tvalid tol_tready
                            res_tdata* res_tuser* res_tlast res_tvalid res_tready}]
set clock_pins [port_names {clk rst_n isp_rst_n}]
set scan_pins  [port_names {scan_en test_mode scan_in* scan_out*}]

# Every level, a grade with its own outline too, places its pins by the same
# constraints: the same edges and the same order along each.
set_io_pin_constraint -pin_names $west_pins  -region left:$band_a_ly-$band_a_uy -group -order
set_io_pin_constraint -pin_names $east_pins  -region right:$band_b_ly-$band_b_uy -group -order
set_io_pin_constraint -pin_names $clock_pins -region top:$channel_lx-$channel_ux -group -order
set_io_pin_constraint -pin_names $scan_pins  -region top:[expr {$east_x + $macro_halo}]-[expr {$core_ux - $macro_halo}] -group -order
place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_along \
    -min_distance $pin_spacing -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach {inst x y orientation} $placements {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open [file join $report_dir floorplan.rpt] w]
puts $report [format "%-26s %12.1f um2 (%d cells, flops at scan area)" "standard cell area" $cell_area $cell_count]
puts $report [format "%-26s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %12.1f um2 at %.0f%%" "core area" [expr {$core_width * $core_height}] [expr {100 * $core_utilization}]]
puts $report [format "%-26s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-26s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-26s %12.2f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-26s %12.2f to %.2f um" "band A (y)" $band_a_ly $band_a_uy]
puts $report [format "%-26s %12.2f to %.2f um" "band B (y)" $band_b_ly $band_b_uy]
puts $report [format "%-26s %12.2f to %.2f um" "channel (x)" $channel_x $right_x]
foreach {inst x y orientation} $placements {
    puts $report [format "%-26s %12.2f %9.2f %s" [$inst getName] $x $y $orientation]
}
close $report

save_stage 1_floorplan
