# ==============================================================================
# modes.toml : timed modes of the levels at the base's core clock (133 MHz)
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
