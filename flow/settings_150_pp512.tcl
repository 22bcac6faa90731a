# ==============================================================================
# settings_150_pp512.tcl : layout settings of the six-macro derivative
# ==============================================================================

# Sourced after the base's settings (flow/settings.tcl). The derivative keeps
# the grade's settings (flow/settings_150.tcl), and only what it changes
# stands here.
source [file join [file dirname [info script]] settings_150.tcl]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Each ping-pong half is one 512 x 64 SRAM, so the floorplan finds four ring
# banks and two ping-pong SRAMs, in one row below the middle ring row.
set pingpong_srams 2

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The derivative's own outline, derived once by the rule of the
# specification's section 5.3 from the first synthesis of its frozen RTL
# (38,169 cells), and held fixed as the grade's is:
#   cells at their scan twins' area   772,145.1 um2
#   four 2P and two 1P 512 x 64 SRAMs 685,271.3 um2
#   core area at 48%    1,457,416.4 / 0.48 = 3,036,284.2 um2
#   core width  sqrt(3,036,284.2 x 1.5) = 2,134.11 -> 4,446 sites of 0.48 = 2,134.08 um
#   core height 2,134.08 / 1.5 = 1,422.72 -> 376 rows of 3.78 = 1,421.28 um
#   die         core + 2 x 10.08 by core + 2 x 11.34 = 2,154.24 x 1,443.96 um
#               (3,110,636.4 um2)
# The starting utilization of that netlist on this core is 48.05%.
set fixed_core {2134.08 1421.28}
set fixed_die  {2154.24 1443.96}
