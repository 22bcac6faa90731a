# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

set clk_period     40.0
set isp_clk_period 40.0

# Shift mode holds the scan enable high, so every flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test mode high, so the reset pins drive every flop directly
# and the synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
