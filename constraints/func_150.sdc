# ==============================================================================
# func_150.sdc : functional mode constraints of the 150 MHz grade
# ==============================================================================

# The grade runs the core clock at 150 MHz. Everything else is the base's:
# the ISP clock, the uncertainties, the port budgets in nanoseconds and the
# case analysis of functional mode.
set clk_period     6.666
set isp_clk_period 6.666

# Functional mode holds the scan enable low, so every flop captures its data
# input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode low, so the reset synchronizers drive the
# resets and the reset pins reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
