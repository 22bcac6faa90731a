# ==============================================================================
# mirandela_150_pp512.toml : sign-off configuration of the six-macro derivative
# ==============================================================================

# The derivative is the 150 MHz grade with ECO 3 in its RTL and each
# ping-pong half in one 512 x 64 SRAM, built again from synthesis on an
# outline of its own (specification, section 11). Its sources are the
# patched copy that make GRADE=150_pp512 writes to build/g150_pp512/src:
# the grade's patches, eco/eco3.patch and grade/rtl_150_pp512.patch. Its
# bench is therefore ECO 3's.
include  = ["signoff/mirandela_150_pp512.limits.toml", "signoff/block.toml", "signoff/feed_150_pp512.toml"]
design   = "grade/design_150_pp512.json"
patience = 3

[files]
synth = "build/g150_pp512/synth/mirandela.v"
def   = "build/g150_pp512/flow/final.def"
gds   = "build/g150_pp512/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func_150_pp512.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The ring banks' 2P macro comes from the grade's configuration; the two
# ping-pong SRAMs are single-port 512 x 64 macros, whose read outputs carry
# the same pin entries there (u_pp0 and u_pp1).
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Ports and pin order of the base
# ------------------------------------------------------------------------------

# The derivative has an outline of its own, derived once from its netlist
# at the base's starting utilization. Its ports, and the edge and order of
# its pins, stay the base's, so that the chip's wiring to it keeps its plan.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pin_order"]

# ------------------------------------------------------------------------------
# Errors that the bench must catch
# ------------------------------------------------------------------------------

# Each patch acts on the patched copy that the bench reads. The first is the
# grade's clock gating error, the next two are ECO 3's label faults, and the
# last two are the derivative's own: the capture one cycle early, and the
# staging register losing the first beat of a word when the warp stalls
# between the word's two beats.
[[fault]]
patch = "grade/faults/pp512_header_write_missed.patch"
fails = "bench"

[[fault]]
patch = "grade/faults/pp512_label_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "grade/faults/pp512_label_wrong_region.patch"
fails = "bench"

[[fault]]
patch = "grade/faults/pp512_capture_early.patch"
fails = "bench"

[[fault]]
patch = "grade/faults/pp512_staging_lost.patch"
fails = "bench"
