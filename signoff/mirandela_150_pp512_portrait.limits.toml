# ==============================================================================
# mirandela_150_pp512_portrait.limits.toml : limits of the portrait derivative
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000            # ceiling, twice the planned 31,000

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "isp_clk"
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "isp_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.20]

# ------------------------------------------------------------------------------
# Interface budgets, both directions of each interface
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "live_*"
modes     = ["func"]
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name      = "tol_*"
modes     = ["func"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Throughput at 1.5 degrees, percent of one pixel per lane per cycle
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_rotated_rate_pct"
min    = 87.5

# ------------------------------------------------------------------------------
# Own outline at 48% starting utilization and 1:1.5, six macros
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 3150000

# ------------------------------------------------------------------------------
# Power on the sustained workload, typical corner, at 150 MHz
# ------------------------------------------------------------------------------

# At most 5% above the landscape derivative of the same netlist (72.87 mW)
[[goal]]
figure = "power_mw"
max    = 76.5
