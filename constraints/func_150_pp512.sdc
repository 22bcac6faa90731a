# ==============================================================================
# func_150_pp512.sdc : functional mode constraints of the six-macro derivative
# ==============================================================================

# The derivative's functional constraints are the 150 MHz grade's, with one
# exception for the read of its two 512 x 64 ping-pong SRAMs.
source [file join [file dirname [info script]] func_150.sdc]

# The 512 x 64 macro's clock-to-output at the slow corner (6.42 to 6.56 ns)
# leaves no room for the capture register's setup within one 6.666 ns cycle,
# so each macro is read at most on every second cycle and its capture
# register loads only two cycles after the read, behind a clock gate enabled
# by that read, with no access of the macro in between (specification,
# section 11.2). The read outputs therefore have two cycles to their capture
# registers for setup, and hold is checked at the edge of the read itself.
# The assertions a_capture_after_read, a_read_then_capture and
# a_no_access_between in pingpong_ctrl end every bench run in which that
# does not hold. The query must find both macros and their 128 capture
# registers, or the constraints stop.
set pp_read_macros   [get_cells u_pingpong/u_pp*/u_macro]
set pp_read_captures [get_cells u_pingpong/g_capture*capture_q*]
if {[llength $pp_read_macros] != 2 || [llength $pp_read_captures] != 128} {
    error "func_150_pp512.sdc: found [llength $pp_read_macros] ping-pong SRAMs and [llength $pp_read_captures] capture registers, not 2 and 128"
}

# Two cycles from each 512 x 64 read to its gated capture, as above
set_multicycle_path 2 -setup -from $pp_read_macros -to $pp_read_captures
# Hold at the edge of the read, since the capture never loads one cycle after it
set_multicycle_path 1 -hold  -from $pp_read_macros -to $pp_read_captures
