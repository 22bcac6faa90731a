# ==============================================================================
# common.sdc : clocks, interfaces and crossings of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name isp_clk -period $isp_clk_period [get_ports isp_clk]

set_clock_uncertainty -setup 0.250 [get_clocks clk]
set_clock_uncertainty -setup 0.200 [get_clocks isp_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk isp_clk}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# SRAM outputs
# ------------------------------------------------------------------------------

# The flow platform's view of the single-port SRAM gives its outputs a load
# limit of 6.4e-14 pF, meant in farads; the kit's own view gives 0.064 pF,
# which is held here.
set_max_capacitance 0.064 [get_pins u_pingpong/u_pp*/u_macro/A_DOUT*]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc interface_budget {clock delay inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0    $outputs
    }
}

# Live stream
interface_budget isp_clk 2.7 \
    [get_ports {live_tdata[*] live_tuser live_tlast live_tvalid}] \
    [get_ports live_tready]

# Tolerance stream
interface_budget clk 4.1 \
    [get_ports {tol_tdata[*] tol_tuser[*] tol_tlast tol_tvalid}] \
    [get_ports tol_tready]

# Results stream
interface_budget clk 3.4 \
    [get_ports res_tready] \
    [get_ports {res_tdata[*] res_tuser[*] res_tlast res_tvalid}]

# Scan ports, chain 7 on isp_clk and chains 0 to 6 on clk
set tester_share 0.25
interface_budget clk [expr {$tester_share * $clk_period}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
interface_budget isp_clk [expr {$tester_share * $isp_clk_period}] \
    [get_ports {scan_in[7]}] \
    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_bound [expr {0.5 * $clk_period}]

# Both reset pins are asynchronous and reach the reset synchronizers alone
# (rst_n also the live FIFO write side's synchronizer and its hold flop), so
# they get a delay bound of half a core period in place of a budget on a
# clock. In test mode the same bound covers the bypass to every flop.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n isp_rst_n}]

# The same asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n isp_rst_n}]

# ------------------------------------------------------------------------------
# Live FIFO crossings
# ------------------------------------------------------------------------------

# The bound keeps each crossing within one ISP period, so the synchronizers
# never see two Gray codes in flight at once.
set crossing_bound $isp_clk_period

# Write pointer, Gray coded, from isp_clk into the read side's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells u_live_fifo/wr_gray_q*] -to [get_cells u_live_fifo/u_wr_ptr_sync/stage1_q*]

# The same write pointer crossing has no hold relation between the clocks.
set_false_path -hold \
    -from [get_cells u_live_fifo/wr_gray_q*] -to [get_cells u_live_fifo/u_wr_ptr_sync/stage1_q*]

# Read pointer, Gray coded, from clk into the write side's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells u_live_fifo/rd_gray_q*] -to [get_cells u_live_fifo/u_rd_ptr_sync/stage1_q*]

# The same read pointer crossing has no hold relation between the clocks.
set_false_path -hold \
    -from [get_cells u_live_fifo/rd_gray_q*] -to [get_cells u_live_fifo/u_rd_ptr_sync/stage1_q*]

# FIFO words are written on isp_clk and read on clk only after the write
# pointer has passed its synchronizer, two clk edges later at least.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_live_fifo/mem_q*] -to [get_clocks clk]

# The same FIFO words have no hold relation between the clocks.
set_false_path -hold -from [get_cells u_live_fifo/mem_q*] -to [get_clocks clk]

# The write side's hold of a core reset, on isp_clk, reaches the asynchronous
# clear of the read side's reset synchronizer on clk, which releases the
# clear two clk edges after it ends.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {core_catch_n* isp_clear_q* u_isp_core_sync/stage2_q*}] -to [get_cells u_fifo_read_reset/stage*_q*]

# The same hold has no hold relation between the clocks.
set_false_path -hold \
    -from [get_cells {core_catch_n* isp_clear_q* u_isp_core_sync/stage2_q*}] -to [get_cells u_fifo_read_reset/stage*_q*]
