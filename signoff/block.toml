# ==============================================================================
# block.toml : sign-off settings shared by every level
# ==============================================================================

# The modes stand in each level's own file (signoff/modes.toml for the levels
# at the base's clock), since a grade's functional constraints differ.

# ------------------------------------------------------------------------------
# Ports beyond the locked interface budgets
# ------------------------------------------------------------------------------

# Scan ports in both modes, and the stream ports in shift mode, where the
# tester drives them. The locked entries above bind the streams in func mode.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The flow platform's view of the single-port SRAMs (256 x 64, and the
# derivative's 512 x 64) limits each output to 6.4e-14 pF, which no capture
# flop meets; the kit's view gives 0.064 pF, which the constraints hold on
# these pins. The pattern takes the four ping-pong SRAMs of a level or two.
[[timing.macro_pin]]
name   = ["u_pingpong/u_pp*/u_macro/A_DOUT*"]
reason = "output capacitance limit in the platform view is a unit error; 0.064 pF from the kit's view is held in the SDC"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The window is one stripe period of the sustained workload, from the first
# output pixel of its second stripe to the first of its third, so that it
# holds one stripe hand-over.
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"

# Supply feed points stand in a file for each outline: signoff/feed_base.toml
# for the levels on the base's outline, signoff/feed_150.toml for the grade.

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["live_tlast", "tol_tlast"]
reason = "the block counts beats and does not check tlast on its inputs (interface specification, sections 3 and 4.1)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_live_fifo.rd_gray_q", "u_live_fifo.wr_gray_q"]
modes  = ["func"]
reason = "live FIFO pointers, Gray coded, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_live_fifo.mem_q"]
to     = ["u_live_fifo.rd_data", "u_live_fifo.rd_sos"]
modes  = ["func"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["core_catch_n"]
modes  = ["func"]
reason = "hold of a core reset for the live FIFO's write side: rst_n clears it and it sets again only once the write side's two-flop synchronizer (u_isp_core_sync) has taken the reset, so a pulse of any width reaches the write side; it feeds that synchronizer's first stage, its own next state and the read side's reset synchronizer, and is tested by the port test core_reset_ready with rst_n pulses of 0.3 to 5 ns"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "isp_rst_n"]
modes  = ["func"]
reason = "reset pins reach only the reset synchronizers, the write side's synchronizer of rst_n and the core's synchronizer of the ISP reset"

[[crossing]]
scheme = "reset"
from   = ["core_catch_n", "isp_clear_q", "u_isp_core_sync.stage2_q"]
modes  = ["func"]
reason = "the hold of a core reset keeps the read side's reset synchronizer (u_fifo_read_reset) in its clear until the write side's clear has come"
