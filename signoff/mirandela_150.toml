# ==============================================================================
# mirandela_150.toml : sign-off configuration of the 150 MHz grade
# ==============================================================================

# The grade is the function of the ECO 2 revision built again from synthesis
# with the core clock at 6.666 ns. Its description is ECO 2's with that clock
# (the bench applies the description's period) and with the grade's own
# patched copy of the sources (make GRADE=150, grade/grade.mk).
include  = ["signoff/mirandela_150.limits.toml", "signoff/block.toml", "signoff/feed_150.toml"]
design   = "grade/design_150.json"
patience = 3

[files]
synth = "build/g150/synth/mirandela.v"
def   = "build/g150/flow/final.def"
gds   = "build/g150/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports and pin order of the base
# ------------------------------------------------------------------------------

# The grade has an outline of its own (specification section 10.4), derived
# once from its netlist at the base's starting utilization, so its die, core
# and pin shapes differ from the base's. Its ports, and the edge and order of
# its pins, stay the base's, so that the chip's wiring to it keeps its plan.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pin_order"]

# ------------------------------------------------------------------------------
# Clock gating errors that the bench must catch
# ------------------------------------------------------------------------------

# The patch acts on the patched copy that the bench reads. A gate that
# leaves out its reset-held term is not among these: the registers behind
# every such gate have an asynchronous reset, which the bench's simulation
# applies without a clock edge, so the bench cannot reach that error
# (specification 10.6).
[[fault]]
patch = "grade/faults/header_write_missed.patch"
fails = "bench"
