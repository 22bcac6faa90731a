.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=====================
Plan review and fixes
=====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, its severity, the fix now
in the specification, and the bench run, assertion or report that covers it.
Bench runs are named by their plusargs. Rows C1 to C4 come from a second
reading of the plan and held for it. Rows S1 and S2 come from the first
synthesis and placement. Rows K1 to K3 come from a reading of the signed-off
base design, where a verdict rested on a narrower measurement than the
requirement. Rows L1 and L2 come from the reading of release 1.0. Rows G1 to
G12 come from a review of the 150 MHz grade's budgets (specification,
section 10) by a reader who had only that section and the requirements. Rows
E1 to E9 come from a review of ECO 3's interface text (interface
specification, sections 8.2 and 8.3 and the header table of section 4.4) by
a reader who had only that text and the requirements. That review raised 19
points, and each row names the points it answers. Section numbers in these
rows are those of the interface specification, and their counts are printed
by test=eco of the ECO 3 bench. Rows P1 to P6 come from the making of ECO 3
on the grade's routed layout, and rows F1 and F2 from the reading of release
1.1. Rows W1 to W12 come from the power recovery of the grade
(specification, section 10.6) and the reading of release 1.2, and rows V1
to V10 from a review of that plan by a reader who had only section 10.6,
the clock and reset section, the interface specification and the
requirements. Rows A1 and A2 come from the review of the plan for the
grade's own outline (specification, section 10.7), and rows H1 to H4 from
the reading of release 1.3. Row T1 comes from the reading of release 1.4,
and rows M1 to M4 from a review of the six-macro derivative
mirandela_150_pp512 (specification, section 11) against the requirements
and the landed design. Rows D1 to D4 come from a check of release 1.5's
ports against the interface specification, row D5 from the same check of
release 1.6's and row D6 from the same check of release 1.7's; all six hold
at every level.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-bit-a-step solver (S about 280 cycles) gives 84.4% at 1.5 degrees, below 87.5%
     - high
     - Solver bounded at 100 cycles (two result bits a cycle, ready bit per region); (W + S + R) / 2 in the rate budget
     - test=workload (FIGURE rotated_rate_pct), test=aligned (FIGURE aligned_rate_pct)
   * - R2
     - Region 3 of row n is solved after row n+1's first pixels have entered its accumulators
     - high
     - Snapshot of the eight sum pairs at the region-row end; one gain set per half
     - test=levels (mean 50 then 200 across region rows); assertion in gain_solver that a snapshot is not reloaded while it is solved
   * - R3
     - Row 0 of stripe k+1 overwrites a slot that the last golden rows of stripe k still read
     - high
     - The writer holds the new stripe's first word until the old stripe's last golden row has left the fetch stage
     - test=gaps (back-to-back stripes whose streams never pause); read-below-written assertion in fetch_arbiter
   * - R4
     - An ISP reset mid-stripe leaves the tolerance stream misaligned and the results packet open
     - high
     - Abort record closes the results packet; the parser drops beats until a configuration with restart = 1; a core reset requires its stream partners to be reset
     - test=reset_isp, test=reset_core, with watchdogs on tol_tready, live_tready and results
   * - R5
     - A run-time ring depth of 15 or 8 corrupts or deadlocks the ring
     - high
     - RING_ROWS fixed at 16; configurations whose golden row spans more than 16 rows are rejected with an error record
     - test=errors (3.5 degrees, error code 1, and a valid 3.1-degree stripe)
   * - R6
     - Out-of-field pixels cannot be flagged, since a half holds exactly 4,096 pixels
     - medium
     - First and last in-field column of each golden row stored beside each half; flag rebuilt at readout; counted in the region record
     - test=geometry (1.5 degrees, offsets of 8 and -8 columns)
   * - R7
     - Region row n+2 starts before its headers arrive, so a later mask would use a stale value
     - medium
     - Echoed fields copied into the packer at readout start; no group of row m is fetched until its eight headers are stored
     - test=gaps (DMA gaps of 0 and 200 cycles before each header group)
   * - R8
     - Hold on SRAM data pins (1.05 ns) left out of the budget
     - medium
     - About 800 delay cells budgeted outside the synthesized count, room kept at the pin edges
     - sign-off hold check at both corners, which times every SRAM input (worst +0.085 ns at the fast corner); make correlate lists the SRAM pins' hold against the flow's estimate (runs/correlation.rst)
   * - C1
     - Live rows beyond the last golden row (1,040 live, 1,008 golden) or a -24 row offset hang the ring
     - high
     - Release row clamped to the live stripe's rows; after the last golden row the writer drops live words to the next start of stripe
     - test=geometry (-24 row offset with a longer live stripe, rows beyond live_rows)
   * - C2
     - After an ISP-only reset, live and tolerance stripes can pair one stripe apart
     - high
     - After an abort both streams are dropped until a configuration with restart = 1, which pairs with the first live start after it
     - test=reset_isp (an early start of stripe before the restart configuration is dropped)
   * - C3
     - A rejected configuration leaves its live stripe to pair with the next configuration
     - high
     - A rejected configuration consumes its live stripe and its tolerance beats
     - test=errors (good stripes between rejected ones are checked exactly)
   * - C4
     - The stream order drains the engine between stripes, about 86% for 16 region rows
     - medium
     - The next configuration and its first two header groups may precede the last tolerance group; the configuration waits in a shadow register
     - test=workload (four back-to-back stripes of 16 region rows at 1.5 degrees, FIGURE rotated_rate_pct 90.81), test=aligned (97.28 at 0 degrees), test=random, test=gaps
   * - S1
     - Eight chains balanced to 10% cannot hold: isp_clk has 586 flops and clk 7,033
     - low
     - Chains 0 to 6 balanced among the clk flops; chain 7 holds the isp_clk flops alone
     - scan stitching report (runs/, trial placement)
   * - S2
     - The plan's 31,000 cells: the first synthesis gave 45,284, mostly registers that the function fixes
     - low
     - Planned size corrected to about 45,000 in the specification; nothing padded or cut
     - table of cells, flip-flops and area by unit in the specification, section 5.3 (scripts/size_by_unit.py); LANES = 3 estimated at 42,463 cells
   * - K1
     - The workload run measured one stripe of 12 region rows, leaving out the ring refill and the hand-over between stripes
     - high
     - Workload and aligned runs sustained over four stripes of 16 region rows, with the next configuration ahead of the last tolerance group and no stream gaps; the rate counts from the first output pixel of the first stripe to the last of the fourth. 90.81% at 1.5 degrees, so the RTL is unchanged
     - test=workload (FIGURE rotated_rate_pct), test=aligned (FIGURE aligned_rate_pct)
   * - K2
     - Hold at the SRAM data pins was closed with 0.15 ns of extra hold uncertainty fitted to one miss, because the flow's parasitics did not follow sign-off's extraction
     - medium
     - Per-layer wire values fitted to sign-off's extraction with its corner scales and cut resistances; the routed DEF extracted as sign-off extracts it; hold margin 0.07 ns and 0.05 ns more on the SRAM clock pins, from the estimate's worst optimism (34 ps and 95 ps)
     - make correlate: final slack equal to sign-off's on the 100 worst setup and hold endpoints at both corners (runs/correlation.rst)
   * - K3
     - The IR figure (0.08%) took every TopMetal1 pin shape as an ideal source along its whole length
     - medium
     - Supplies fed only where the chip's TopMetal2 straps (20 um wide, one VDD and one VSS every 151.2 um) cross the block's TopMetal1 stripes, 290 VDD and 300 VSS points; the grid needed no change
     - sign-off ir check with the feed points of scripts/feed_points.py (runs/ir_feed.rst)
   * - L1
     - Hold repair put its delay cell on a stem shared with a setup-critical load: in an earlier build of the base, hold15308 (sg13g2_dlygate4sd3_1, 0.65 ns) on the stem of g_lane[2].u_interp/w_q[18], which also fed u_pingpong/u_pp2/u_macro/A_DIN[50], took about 0.22 ns from the interpolator-to-statistics path. In the released layouts such cells stand in front of ping-pong A_DIN pins on the paths from w_q into group_sumsq_low[16] and group_sumsq_high[16]. The base has 7 (worst setup through one 0.863 ns, not on its worst path, so no cost), ECO 1 and ECO 2 have 26 each, and the worst path of each runs through one: without their delay ECO 1 would have +0.118 ns in place of +0.086 ns and ECO 2 +0.111 ns in place of +0.088 ns
     - medium
     - The grade's flow moves every load of a hold cell with under 1.0 ns of setup slack back to the stem and puts a delay cell on its own net in front of each endpoint left short (flow/hold_branches.tcl). The released levels keep their cells: they are signed off with positive slack at release 1.0, and ECO 1 and ECO 2 are patches on the routed base, whose placement and clock tree they freeze
     - scripts/hold_report.tcl on each level's final DEF with its sign-off parasitics (make hold-report): FAIL at the three released levels (7, 26 and 26 shared stems), and the grade's report in runs/grade_150.rst
   * - L2
     - The requirements estimated about eight flip-flops for ECO 2; it adds none
     - low
     - None needed. The masks already sit in registers, the stored reserved bits of the header file for both region rows in flight and the result packer's echo copy, and a separate 8-bit mask register could be loaded at no safe moment: at a row start it would mask the previous row's groups still in C1 to C5, at a row end it could read a header group that has not arrived (specification, section 8.2)
     - test=eco (masked records, cleared defects, mask changes each way, masked first rows after reset); sign-off frozen check of ECO 2 (clock tree and placement kept); scan shift through all eight chains of the ECO 2 netlist
   * - G1
     - The read-path rows of the grade's budget took the macros' clock-to-output at the extremes of their tables and derated them inconsistently, so the margin left for wire was misstated
     - high
     - Clock-to-output taken at the layout's clock slews (up to 0.11 ns) and loads (up to 0.034 pF), derated: 5.52 to 5.64 ns (ring) and 5.41 to 5.53 ns (ping-pong), leaving 0.28 to 0.45 ns and 0.39 to 0.56 ns for wire and skew
     - routed slack by class (make paths PATHS_STAGE=final): ring read +0.38 ns, ping-pong read +0.41 ns; sign-off slack of mirandela_150
   * - G2
     - The capture flop's setup grows with the data slew, which the budget took as sharp
     - medium
     - Setup taken at the layout's slews, 0.30 to 0.35 ns
     - routed read paths: library setup 0.327 to 0.339 ns (runs/grade_150.rst)
   * - G3
     - Skew between a macro's clock leaf and its capture flop's was not budgeted
     - high
     - The read rows now leave their margin for wire and skew together; the tree balances the macros' clock pins with the registers
     - clock report of the routed grade (SRAM pins against the registers' mean latency) and the read-path slack
   * - G4
     - Advancing the macros' clock costs setup at every SRAM input pin, and the ring banks' read address and enables end the arbitration loop
     - high
     - Stated in section 10.2; no skew is scheduled, since the read paths close without it
     - routed slack of the arbitration loop and of the SRAM input pins by class
   * - G5
     - The arbitration loop's budget took a flop endpoint, while it ends at the ring read address (setup up to 0.60 ns) and enables (up to 0.97 ns)
     - medium
     - Separate rows for the address, the enables and the stall: 5.27, 4.90 and 5.52 ns
     - routed slack by class (arbitration loop, coordinates)
   * - G6
     - The stall into the accumulators could end at a clock-gate enable, with an earlier clock and a gating check
     - low
     - The stall reaches the accumulators as a register enable (lane_x and the other coordinate registers are enable flops); only region_stats has clock gates
     - synthesized netlist; sign-off gating slack of mirandela_150
   * - G7
     - A hold delay cell on the last net into a ring address pin adds to the arbitration loop
     - medium
     - Stated in section 10.2; the loop must keep its slack after hold repair
     - hold report with the setup slack through every hold cell (runs/grade_150.rst) and the loop's routed slack
   * - G8
     - The section said hold was repaired at the fast corner only, while the SRAM pins need most at the slow one
     - medium
     - Corrected: hold is repaired at the slow and fast corners together, behind the tree and on the global routes, and signed off at every corner in both modes
     - sign-off hold slack of mirandela_150 at slow, typical and fast in func and shift
   * - G9
     - Moving loads off a hold cell changes loads and timing, and nothing re-timed the result
     - medium
     - After the moves the parasitics are estimated again and every endpoint left under the margin gets its own delay cell; the stage reports the worst setup slack through any hold cell
     - 7_clock_tree and 8_global_route summaries; final hold of the grade
   * - G10
     - The port rows left the clock latency's convention and the tready ports unstated
     - low
     - Stated: budgets count from the registers' mean clock arrival (section 2), and both tready ports are held to their stream's budget
     - sign-off sdc, constrained and slack checks of mirandela_150
   * - G11
     - The table covered only the paths named in the plan; the crossbar, normalize, solver and other units were not derived
     - low
     - Every unit's paths are timed by class in each run
     - make paths reports in runs/grade_150.rst
   * - G12
     - Both clocks now run at 150 MHz with no phase relation, and the bench runs them at exactly 6.666 ns with one fixed offset, so phase drift at the live FIFO is never simulated
     - medium
     - The FIFO's Gray pointers and two-flop synchronizers hold for any ratio; the bench and model stay as released, because a speed grade changes no test. This stays a known gap of the bench
     - sign-off crossings check of mirandela_150 (structural); no simulation covers drift
   * - E1
     - Point 1. The revision names do not show that mirandela_150_eco3 contains ECO 1 and ECO 2, and the software cannot tell which revision it drives, while bit 33 does nothing before ECO 3
     - low
     - Section 8.3 states that ECO 3 keeps sections 8.1 and 8.2 and that bit 33 has no effect in the earlier revisions; section 8 states that no port or result identifies the revision
     - documentation only
   * - E2
     - Points 2, 3 and 5. "Bit 1 of the reserved field" read against the 47:33 row of section 8.2 gives header bit 34; the record's label bit was left to the reader; "the label has no further effect" is false for the record, which echoes it
     - medium
     - Bit 33 named as bit 1 of header bits 47:32; record bits 15:0 given as header bits 47:32 with the mask in bit 0 and the label in bit 1; the rows above the defined bits renamed spare; the mask-and-label row now gives the echo
     - test=eco: 26 label region records and 2 labelled and masked records compared with the label echoed
   * - E3
     - Points 4, 6 and 18. The label row and the opening kept a masked label region in the statistics; the outcome table listed only the statistics, gain and offset; S and Q cannot be seen at the ports
     - medium
     - "Unless mask = 1" added to both; the outcome row is every result as in section 5 but the defects; the port fields that must match (residual, oof, gain, offset, oof_count, region, flat) named
     - test=eco: every beat of a label stripe compared with the prediction with bit 1 clear; defects cleared by a label 4126, residuals kept 4126
   * - E4
     - Point 7. The defect field was not named per lane, and three terms were used for it
     - low
     - The rule given per pixel, on bit 16j + 9 of pixel j (section 6.2), stated as the only defect report, in the field or not
     - test=eco: bit 16j + 9 of each of the four lanes checked in every label pixel beat
   * - E5
     - Points 9, 10 and 11. The row that a pixel beat takes its header from was defined circularly, region k was not tied to the header's position, and the row-change sentences left out the region
     - medium
     - Section 8.2 defines region row n (golden rows 16n to 16n + 15, header group Hn), region k by the header's position whatever its region field, and the pixel beats by tolerance-beat order; section 8.3 refers to it and names region k in both row-change sentences
     - test=eco: labels set between rows 7, released between rows 9
   * - E6
     - Points 12 and 13. "Whatever the order" of header groups and results was untestable, and only res_tready back-pressure was covered
     - medium
     - Stated that the header file holds the groups of at most two further rows, a later group waits with tol_tready low, the label is read from the echo registers loaded at readout start, and no stall on any port or bank conflict changes the header
     - test=eco: label pixel beats held by res_tready 236, the next stripe's header groups sent early, label stripes at -2.0 and 1.6 degrees, whose lane groups repeat on bank conflicts. Not covered by any test: gaps on the live and tolerance inputs with label regions
   * - E7
     - Point 14. Resets were covered only for the first region row after them, not for rows in flight with labels held
     - medium
     - Section 8.3 states from section 7.3 that either reset ends every row in flight, that both empty the header slots, and that the echo registers, which are not cleared, are reloaded from each row's own headers before its first pixel beat
     - test=eco: label records in the first row after a core reset 2, after an ISP reset 2. Not covered by any test: a reset in mid-traffic with labels held
   * - E8
     - Point 15. No outcome was given for a short, split or missing header group
     - low
     - Stated that the block has no error outcome, counts header beats eight to a group whatever tol_tlast (section 4.1), keeps a shifted count until a reset, and starts no row whose group is incomplete (section 7.2)
     - documentation only; no run sends a malformed header group
   * - E9
     - Point 19. The requirements list labels among the masked regions, and the text did not say when to use each bit
     - low
     - Section 8.3 says that the mask suits a region whose pixels must not set the gain and offset and the label one whose brightness belongs to its normalization
     - documentation only
   * - P1
     - An incremental route on the routed database moves neighbouring wires and clock trunks, so a metal-only change could touch masks beyond its own nets
     - high
     - The 33 changed nets are routed in a scratch session from the DEF, with every other net's wires held as special wires; a net that only gained pins keeps its wiring and gets a branch to a two-micron tap cut into its nearest Metal2 or Metal3 segment; the routes are spliced into the old DEF text (scripts/def_splice.py), which fails unless the untouched nets' text comes back byte for byte
     - frozen check of mirandela_150_eco3 (base_layers, clock_tree, ports, pins, pin_order, outline, and layers Via3 to TopMetal2 unchanged: PASS 14 of 14 in a --only frozen run); DRC and LVS of the release 1.2 run of mirandela_150_eco3 (SIGNOFF PASS), and its layer comparison (make GRADE=150 eco3-layers: only Via1, Metal2, Via2 and Metal3 differ). The first whole run found a Metal1 piece that a router's diode had left behind, outside the held nets' wiring; the stage now stops if the router adds a cell (runs/eco3.rst, section 8.6)
   * - P2
     - The mutant draw comes from each expression's own text and cannot be steered onto one expression, and no mutant landed on ECO 3's new expression
     - medium
     - Two [[fault]] entries in the sign-off configuration of mirandela_150_eco3: bit 1 left out of the clear (eco/faults/label_not_cleared.patch) and bit 1 taken from region in_region ^ 1 (eco/faults/label_wrong_region.patch). The faults patch the patched copy in build/g150/eco3/src, so they rely on that copy being current (make GRADE=150 eco3-src)
     - each fault fails the bench (BENCH FAIL, 23 and 22 errors); faults check PASS 2 of 2 in a --only faults run
   * - P3
     - A spare flip-flop used by a later change must keep the clock tree and full scan, and its clock must be one that the change can use
     - medium
     - Each group's flop takes the clock, reset and scan enable of the nearest register on a clock gate of the statistics (the only clock gates of the design, one per region accumulator, u_region_stats/g_region[k].u_gate) within the group's reach, or else the nearest core register's free clock, and joins the scan chains when they are stitched; the table of the specification, section 10, names the gate of each group
     - scan shift through every chain of the layout netlist (make GRADE=150 grade-checks); clock-tree and frozen checks of sign-off; scripts/spare_check.py (every spare flop's CLK, RESET_B and SCE connected, D tied)
   * - P4
     - The released stimulus fills the reserved field above bit 0 at random in every run, so in ECO 3's bench bit 1 would be set at random and every run would see label regions
     - medium
     - The ECO 3 patch sets bit 1 only on purpose (clear in every run but test=eco's label cases), and the model applies bit 1 in every run, so the other runs keep their defect checks
     - all twelve bench runs on the ECO 3 sources (sign-off bench PASS 16 of 16); test=eco's label counts
   * - P5
     - Each spare group holds one AOI22, and ECO 3 takes four of them around the result packer, so the AOI22 spares left no longer reach every cell of the four units within the plan's 250 um
     - medium
     - Stated as a limit of the plan: after ECO 3 a packer cell lies 335.1 um from the nearest AOI22 left, so a further multiplexer change there takes AOI22 gates from farther groups or builds each from two NAND2 spares and an AND2 spare, which still reach within 202 and 226 um. The grade's own spare check holds the goal (210.7 um); the ECO 3 level's check holds the wiring of the 712 spares left and reports their reach
     - make GRADE=150 eco3-checks (spare report of the ECO 3 layout); its first run with the goal held failed at 335.1 um
   * - P6
     - The ECO 3 level's make target built its layout but not its patched sources and synthesized netlist, which its sign-off reads, so a sign-off run from an empty build folder stopped on missing files
     - high
     - make mirandela_150_eco3 now also runs eco3-synth, which makes the patched copy of the sources on the way
     - make signoff from a clean checkout with an empty build folder (release 1.2 run)
   * - F1
     - scripts/hold_report.tcl read 131 drivers without parasitics from the sign-off SPEF, among them all 128 ring-bank read outputs, while the sign-off parasitics check passed
     - medium
     - The 131 are drivers without loads: the ring banks' 128 port A read outputs (port A only writes), two port buffers and one repair buffer, each a one-pin net with no wire, which extraction leaves out. The port B read nets are annotated (the sign-off SPEF holds all 54,448 nets with loads) and timed with their wire: the worst ring read path (u_ring3/u_macro/B_DOUT[2] to u_bank_crossbar/rdata_q[3][2], +0.376 ns at the slow corner) carries 11.2 fF and 141 ohm, 1.1 ps, on its SRAM output net. The report had checked the slow extraction only, because the timer's annotation report covers one corner; it now checks both and fails on any loaded net without parasitics. On the grade with spares it also finds the 680 spare gates' outputs, which lie on no net, and counts them as open outputs; a listed driver that is neither on a net nor an open output still stops it
     - make hold-report-broken (a fast extraction without the net of u_ring0/u_macro B_DOUT[0] fails the report on that net)
   * - F2
     - flow/hold_branches.tcl chose the delay cell by deficit thresholds of 0.20, 0.12 and 0.07 ns that nothing explained
     - low
     - The thresholds are the midpoints between neighbouring cells' fast-corner delays (buf_1 0.048, dlygate4sd1 0.097, dlygate4sd2 0.136, dlygate4sd3 0.258 ns at 0.03 ns input slew and 5.7 fF, the hold cells' median load), so a deficit gets the cell whose delay is nearest; now stated beside them
     - documentation only (the values are unchanged, so the released layouts rebuild byte for byte)

   * - W1
     - After ECO 3 the AOI22 spares left reach the late-change units only within 335.1 um, over the plan's 250 um (row P5)
     - medium
     - The packer's and the compare's groups carry three AOI22 gates (spare_mix_extra in the grade's settings); the ECO 3 level's spare check holds the 250 um goal again
     - make GRADE=150 eco3-checks (spare check of the ECO 3 layout, goal held)
   * - W2
     - No simulation drifts the phase between the two clocks at the grade (row G12)
     - medium
     - The grade's third random run runs the core clock at 6.670 ns against the ISP clock's 6.666 ns: the phase at the live FIFO slips 4 ps a cycle, a sweep of the whole period every 1,667 cycles, 38 sweeps in its 63,733 cycles. The sign-off's design check allows twelve bench runs, so the run replaces the third random run at the nominal period rather than adding one
     - sign-off bench run test=random seed=3 period_ns=6.670 of mirandela_150 and mirandela_150_eco3 (its log states the period), with coverage, mutants and the gate-level runs on the same list
   * - W3
     - The plan estimated 70 mW at 133 MHz; the base measured 100.2 mW, and no document explained the gap
     - medium
     - Specification 5.4 explains it from the breakdown by class (runs/power.rst)
     - scripts/power_breakdown.tcl on the sign-off power inputs of the base and the grade, totals within 1% of the sign-off figure
   * - W4
     - Sizing recovery on paths with slack would spend the slack that a metal-only change needs in the interpolators, the statistics, the compare and the packer
     - high
     - The plan (10.6) leaves those four units alone in any sizing recovery, and uses none, since the gating alone meets the goal
     - not exercised: no sizing recovery was run
   * - W5
     - Gated and gateable groups miscounted
     - medium
     - The first plan counted the configuration shadow as 279 flops (it holds 215) and did not reconcile the groups. The table is now checked against the layout: scripts/gate_report.py counts the registers behind every gate (4,886 new, 336 in the statistics)
     - build/g150/flow/reports/gates.rpt of the routed run (runs/grade_150.rst, section 7)
   * - W6
     - A spare flop on the gate of one FIFO entry or of a load once a row is hardly ever clocked, so a change could not use it
     - medium
     - Spare flops take the free clock from a register whose reset works; the spare check traces each flop's clock and reset and fails on a gate or a tie
     - make GRADE=150 spare-check (PASS, 24 flops on clk) and spare-check-flop-broken (a flop hung on a result FIFO entry's gate fails)
   * - W7
     - A register behind a gate that is closed through a reset would keep its power-up value
     - high
     - Every gated group either has an asynchronous reset, applied without a clock, or no reset and no read before its first load (table of reset kinds in 10.6). Groups with a reset whose value is read keep the held-open term, which also keeps the gate's latch known through the reset
     - four-state reset check of the patched RTL and the layout netlist (make GRADE=150 xcheck: no unknown control output); gate-level runs of sign-off
   * - W8
     - A fault entry that the bench cannot reach would show nothing
     - medium
     - Of the two gating errors asked for, the missed load condition is a [[fault]] entry (grade/faults/header_write_missed.patch, the header write in the cycle the other slot is released). A gate without its held-open term cannot fail the bench, because the groups behind such gates reset asynchronously; it is listed here as a weakness, not replaced
     - sign-off faults check of mirandela_150; the held-open fault was run on the packer's counts and passed all twelve bench runs (weakness)
   * - W9
     - The grade's starting utilization falls under the base's window once the gates let synthesis drop the hold multiplexers
     - low
     - Listed, not hidden: the grade keeps the base's outline as a drop-in replacement, so the utilization check is unchanged and fails at 46.35% against 47.5% to 48.5%
     - make GRADE=150 utilization (FAIL, listed miss in signoff/pending)
   * - W10
     - Ring SRAM read ports fire on cycles that need no access
     - medium
     - scripts/sram_enable_check.sv, bound into the bench, finds 3.9% of the ring reads needless in the workload (7.8% in random seed 1): a bank's next word is read when no lane served in that cycle needs it, and the next row when the lead lane's y is below 0. Ring writes and ping-pong accesses are clean. The fix lies in the arbitration loop on the path to the SRAM enables, which the timing plan keeps free of new logic, and would save under 1 mW (2.27% of the SRAM port cycles of the workload run, all ring reads); it is left open
     - make GRADE=150 sram-enable-check (FAIL, listed miss) and sram-enable-check-broken (ping-pong enables tied on: fails as it must)
   * - W11
     - ECO 3's edit found its cone by synthesized instance names, which change with every synthesis; the recovered grade's synthesis also built the cone with another structure
     - high
     - flow/eco3.tcl traces the cone from the echo registers and twins it gate by gate on spares of the same types
     - make GRADE=150 eco3 on the recovered grade; eco3-cone-broken (two broken copies refused)
   * - W12
     - Sign-off's mutant check left alive three mutants on the new gates (a column bound gate's and a result gate's enable stuck at 1, and offset_write stuck at 1 in the solver's result enable): each leaves the function unchanged, because the registers keep their load condition, and only wastes power, so no bench run can see it
     - medium
     - An own check of the gates' activity on the workload: scripts/gate_activity_check.sv counts each gate's clock pulses over the power window, and every group is held to twice its open share in the plan plus half a point (grade/gate_activity.txt)
     - make GRADE=150 gate-activity (122 gates pass) and gate-activity-broken (each of the three mutants fails, the bench passing); the mutant check itself still lists them as survivors
   * - W13
     - Sign-off's mutant check left alive, at release 1.4's grade and at the derivative, region 6's hit in the statistics with its flush term stuck at 0: an abort that arrives while a group of region 6 is on its way into the accumulators leaves that group's sums in region 6, and the next region row's record carries them. The bench's aborts fall at random points and never met such a group
     - medium
     - A unit test of the statistics, written from the specification (tb/unit/region_flush_tb.sv): a flush behind a group of each region, at three points of the row and in the same cycle as the group, each followed by a whole region row whose snapshot must hold its own pixels alone. The design is unchanged and the bench stays the level's
     - make region-flush and GRADE=150, GRADE=150_pp512 region-flush (pass on every level's RTL) and region-flush-broken (the copy with region 6's flush term removed fails on region 6, as it must); the mutant check itself still lists the mutant as a survivor
   * - V1
     - Enables that are narrower than the old load condition (registers that loaded on every cycle) are not covered by the superset argument
     - high
     - The read capture stays free-running, as the plan of record has it. For the solver's datapath the plan gives the read timing, and an assertion checks that every read of the product follows a busy cycle; seen to fail on a copy whose root load comes a phase early
     - assertion a_product_loaded in every bench run of sign-off
   * - V2
     - The reset reasoning was wrong (an asynchronous reset needs no edge) and synchronous clears were handled for one group only
     - high
     - Table of reset kinds per group in 10.6; the only gated group with a synchronous clear (the packer's counts, abort) has it in its enable; the held-open term is explained as keeping the latch known
     - bench runs reset_core and reset_isp (resets in mid-traffic); four-state reset check
   * - V3
     - The packer's count enable seemed to lack the per-row clear, and its open share did not match
     - high
     - The record beat is an in_valid beat of its region and clears the count; the text now says so, which gives the 129 openings a row behind the 11.35%
     - every bench run checks the records' counts against the model
   * - V4
     - The ISP clock side of the live FIFO's gates was unspecified
     - medium
     - The words' gates take isp_clk, their enables come from the write side's own registers, and they have no held-open term (the words' reset value is never read); the words launch a buffer stage later than the pointer and are read two read-clock edges after it crosses
     - sign-off crossings and timing (clock-gating checks on isp_clk) of mirandela_150; the drifting run of W2
   * - V5
     - The implementation path was not stated, and release 1.2's layout figures were reused
     - medium
     - 10.6 states that the grade is built again from synthesis and ECO 3 made again, and every layout figure is measured again
     - runs/grade_150.rst and runs/eco3.rst
   * - V6
     - Enable timing was one generic figure
     - medium
     - Sign-off times every gate's enable as a clock-gating check in both modes and at every corner; the worst per unit is in the run record. Enable b's port figure corrected to about 1.7 ns
     - sign-off slack check of mirandela_150
   * - V7
     - Scan and test effects of the gates were not addressed
     - medium
     - Test enables on scan_en; shift mode is timed by sign-off; faults on enable terms wider than the load condition are untestable by scan, and no test pattern generator runs here, which 10.6 states
     - scan shift through all eight chains of the layout netlist; scan-sim-gate-broken (one gate's test enable tied low fails)
   * - V8
     - The smallest-group rule did not follow from the stated figures
     - low
     - 10.6 now gives the power break-even (flops times closed share above 0.83) and sets the floor by area and the tree
     - documentation
   * - V9
     - The saving was an estimate with costs left out and no confirming run
     - low
     - The sign-off power figure of the routed gated grade confirms it (runs/power.rst)
     - sign-off power check of mirandela_150 against the 104.0 mW goal
   * - V10
     - The flop accounting did not add up
     - low
     - runs/power.rst reconciles the flops: behind the statistics' gates, behind the new gates, and free-running
     - build/g150/flow/reports/gates.rpt
   * - A1
     - An outline that the floorplan derives from each synthesis moves with every later netlist, so the abstract given to the chip would change without any change of the design
     - high
     - The grade's core and die were derived once from release 1.3's grade netlist (48.00%) and stand fixed in flow/settings_150.tcl with the derivation beside them; the floorplan refuses a fixed outline off the site grid or without the base's margins, and the utilization check still judges each synthesis against 47.5% to 48.5%
     - check_floorplan outline.fixed on every grade layout, failing on check-floorplan-outline-broken (die of the base's height) and on release 1.3's grade layout; make GRADE=150 utilization (48.00%); sign-off goal die_area_um2 (3,273,149 against 3,300,000 um2)
   * - A2
     - Release 1.3's grade and release 1.4's would be two abstracts of different size under one level name
     - high
     - Release 1.3's grade stays buildable from commit 62ffe35, signed off under the limits of its release with the base's outline, and is not kept beside release 1.4's under the same names; the integration notes give which abstract belongs to which level and release, and the grade's outline, pins and supply beside the base's
     - integration notes, sections 2 and 4; check-views lef.size of each level's abstract against its own DEF, and lef.ports.base (ports and pin order against the base's)
   * - H1
     - runs/grade_150.rst had two sections numbered 7
     - low
     - The power recovery stays section 7, the own outline is section 8 and the list of what was not checked section 9
     - documentation
   * - H2
     - The hold report (scripts/hold_report.tcl) was not run on release 1.3's grade
     - medium
     - Run on release 1.3's grade with its sign-off extraction: PASS, 233 hold cells all on branches, worst setup through any 1.183 ns; and on release 1.4's: PASS, 340 on branches, 1.677 ns (runs/grade_150.rst, section 8.2)
     - make GRADE=150 hold-report on each layout's sign-off extraction
   * - H3
     - The specification and the integration notes still called the grade a drop-in replacement with the base's outline and pins once its outline changed
     - medium
     - Specification sections 10, 10.3, 10.4 and the new 10.7, integration notes sections 1, 2, 4, 11 and 12 now give the grade's own outline and pins, and what the chip must change to take it
     - documentation; sign-off frozen ports and pin_order against the base; check-views lef.ports.base
   * - H4
     - The records of release 1.3 gave the grade 24 spare groups and 684 spare and tie cells; its layout had 22 groups and 638 cells (495 spares and 143 ties)
     - low
     - Corrected in runs/grade_150.rst section 7, the specification's section 10.4, the integration notes' section 12 and the README, from the flow's spares report and log
     - build/g150/flow/reports/spares.rpt and the detailed placement log ("spares: N groups, M cells") of each layout
   * - T1
     - Release 1.4's grade, on its own outline, has 217 more clock tree buffers than release 1.3's on the base's outline (1,775 against 1,558, with 568 drive-4 buffers against 417), which costs about 0.8 mW of tree cells. The cause was not traced, and the derivative's tree is built the same way on a smaller outline still
     - low
     - Traced on both releases' databases. Every added buffer comes from the tree step, which built the same counts again on copies of both placements. They are leaf buffers of the 2,368 registers outside the clock gates (5.0 registers a leaf against 7.6) and their drivers. The buffer distance, the wire values, the outline's density and repair were each ruled out. The cause is the tree builder's sink clustering on the given placement, not a setting: the derivative's tree took 1,713 buffers on its first placement and 1,566 on its final one with the same settings. A bound of 400 um on the cluster diameter saved 0.38 mW on the derivative but cost 0.20 ns of latency, 0.13 ns of setup and 69 hold cells, and was not adopted
     - runs/derivative_150_pp512.rst, section 6 (tree buffers, latency, slack, hold cells and power with and without the bound). The derivative's clock tree report (build/g150_pp512/flow/reports/7_clock_tree.cts.rpt, 1,566 buffers against the grade's 1,775)
   * - M1
     - The derivative has ECO 3 in its RTL. With the grade's bench, whose stimulus fills header bit 33 at random and whose model ignores it, a region with bits 33:32 = 10 and a pixel below its minimum is expected with its defect bit (16j + 9) set and sent with it clear, so the bench fails in the first stripe with defects
     - high
     - The derivative's bench is that of mirandela_150_eco3, with the bench parts of the ECO 1, ECO 2 and ECO 3 patches, and its sign-off configuration carries ECO 3's two faults beside the grade's (specification, section 11.7)
     - sign-off bench check of mirandela_150_pp512 (all twelve runs pass, test=eco among them). Faults check of the five entries in signoff/mirandela_150_pp512.toml (five of five caught), in which pp512_label_not_cleared and pp512_label_wrong_region fail test=eco with 23 and 22 errors
   * - M2
     - With a read every second cycle and a capture register that loads on every cycle, as the grade's does, the register loads again one cycle after each capture, from an output that its macro launched one cycle earlier. The beat of odd index then takes the upper half of a wrong word at the fast corner and violates setup at the slow one, and the multicycle path hides it from timing
     - medium
     - One clock gate per macro's capture register, enabled by the read two cycles earlier, with its test enable on scan_en, so no logic enters the read path. The assertions a_capture_after_read, a_read_then_capture and a_no_access_between end any run in which a capture does not follow a read of its macro by two cycles with no access in between, or loads without that read (specification, section 11.2)
     - the three assertions in every run of the derivative's bench. The fault pp512_capture_early (grade/faults/pp512_capture_early.patch, the capture one cycle after the read), whose twelve runs each end on a_no_access_between. make GRADE=150_pp512 gate-activity (124 gates pass, the capture gates open on 22.53% of the window against a limit of 45.56%) and gate-activity-broken, whose copy capture_half also opens each capture gate while the other half is read and fails at 71.29% and 73.78% with the bench passing
   * - M3
     - The first power estimate of the derivative took the A_CLK energy of a cycle with the macro disabled (0.554 and 0.527 pJ) as the access energy, and the leakage in uW instead of nW. The real access energies (write 80.02 against 63.44 pJ, read 68.90 against 49.63 pJ) give about 0.66 of the grade's access energy per region row, not 0.525
     - low
     - Figures corrected (specification, section 11.4). Whole-word writes with A_BM tied high also remove about 5 mW of bit-mask switching, so the estimate is 75 to 78 mW against the derivative's goal of 85.0 mW
     - sign-off power check of mirandela_150_pp512, 72.866 mW against the goal of 85.0 mW, and its breakdown by class and unit (runs/power.rst, section 4), in which the ping-pong SRAMs fall from 20.22 to 9.21 mW
   * - M4
     - The derivative was first called seven-macro, while four ring banks and two ping-pong SRAMs make six, and the floorplan's macro query stops unless it finds four of each
     - low
     - Six in every document and file. The floorplan expects four ring banks and pingpong_srams ping-pong SRAMs (2 in flow/settings_150_pp512.tcl), and its check expects 4 + pingpong_srams macros, with the keys pp0 and pp1 alone
     - floorplan check of the derivative's placed layout (macros.count with 6 SRAM macros, macros.pp0 and macros.pp1 in the south half with pins south, scan.twins with 7,628 scan flops, every check passing). The query of constraints/func_150_pp512.sdc, which stops unless it finds the two ping-pong SRAMs and their 128 capture registers
   * - D1
     - An ISP reset shorter than about one core clock period, with no rising clk edge inside it, cleared both sides of the live FIFO but gave no abort: the core took the abort from its own two-flop synchronizer of the isp_rst_n pin, which never saw the pulse. The core kept the aborted stripe, took the restart configuration as an ordinary one and ended the old stripe on the restarted ISP's start of stripe without any record
     - high
     - The core's synchronizer samples the FIFO read side's clear (u_fifo_read_reset), which is asserted with the pin and held until the second clk edge after its release, so every ISP reset that clears the FIFO aborts. The abort's latency from the pin is unchanged (interface specification, section 7.3)
     - make port-defects, test=short_isp_reset (pulses of one isp_clk period and of 1, 2.5 and 5 ns at random phases, one abort record each and the restart stripe's results against the model), on every level's RTL; port-defects-broken (the copy whose synchronizer samples the pin fails, as the block did before the fix)
   * - D2
     - rst_n alone cleared the FIFO's write side at once, so live_tready fell asynchronously to isp_clk and could fall inside the setup window of an ISP that is not reset with the core
     - medium
     - rst_n reaches the write side's clear through a two-flop isp_clk synchronizer (u_isp_core_sync), and isp_rst_n clears it at once, so while isp_rst_n is high live_tready falls just after the second rising isp_clk edge after rst_n falls and is low from the third through the edge after the write side's clear ends. A flop cleared by rst_n (core_catch_n) holds a pulse of any width until the write side has taken it and holds the read side in its clear until then, so both sides are cleared together, except a pulse with no isp_clk edge inside that falls in the cycle after the write side has left its clear, which finds that side with no beat taken since; a second flop (isp_clear_q) keeps that hold steady where both end. Release after rst_n is unchanged (interface specification, section 7.3; specification, section 2)
     - make port-defects, test=core_reset_ready (rst_n falling 0.1 to 3 ns before an isp_clk edge: live_tready high after the first edge, low after the second, changes at isp_clk edges only, low at the first two edges after release; twelve rst_n pulses of 0.3 to 5 ns clear of both clocks' edges or at a random phase, some with a start of stripe held in the FIFO, each clearing the write side and followed by a stripe against the model), on every level's RTL; port-defects-broken (the copy whose write side rst_n clears at once, and the copy without the hold of a short pulse, both fail); the locked testbench's test=reset_core
   * - D3
     - A map under which x wraps modulo 2^32 within a golden row (a11 above about 256 pixels a column in magnitude) passed the configuration check, while the in-field interval of each golden row assumes x does not wrap, so oof, the defect flags and oof_count were wrong
     - high
     - Code 5 of the configuration check (interface specification, section 4.3) rejects every map whose x or y leaves the signed 32-bit range anywhere in the golden stripe, decided at its four corners by a serial check of about 30 cycles in tol_parser. A map that does not wrap keeps its results. The reference model's check follows the same rule
     - make config-check (8,070 maps against the model's check, every corner on and one raw unit past each limit) and config-check-broken (the copy without code 5 fails); make port-defects, test=wrap_x (error record with code 5, then an ordinary stripe's results against the model)
   * - D4
     - A map under which y wraps within a golden row hung the block (the ring writer and the arbiter waited on each other through the release row), and one under which y wraps between golden rows returned stale ring rows without an error record
     - high
     - The same code 5 as D3, so no accepted map needs a live row below its release row or a lower row than the golden row before it
     - make port-defects, test=wrap_y_row and test=wrap_y_rows (error record with code 5, no hang, then an ordinary stripe's results against the model); make config-check
   * - D5
     - With the wrap check of D3 and D4, the restart configuration's last beat waited at the head of the parser for the check, about 30 cycles, and the dropping after an abort ended only once the configuration was accepted, so a live start of stripe taken within about 27 clk cycles of that beat was dropped with its whole stripe, and the next live stripe was taken as the restart stripe
     - high
     - The dropping ends as soon as the last beat of a configuration with restart = 1 stands at the head of the parser, while the check runs on, since such a configuration ends the dropping whatever its check gives; an abort that comes while the beat waits there starts no dropping when the beat was taken after isp_rst_n fell (row D6; interface specification, section 7.3)
     - make port-defects, test=restart_sos (a start of stripe taken 0 to 40 clk cycles after the restart configuration's last beat, the configuration sent after the abort record or as soon as isp_rst_n is asserted: 40 restart stripes against the model), on every level's RTL; port-defects-broken (the copy that ends the dropping when the configuration is accepted fails for d = 0 to 26)
   * - D6
     - With the wrap check of D3, a configuration's last beat waits about 30 cycles at the head of the parser, and the abort cleared the shadow register but not a configuration still waiting there. A restart configuration whose last beat was taken just before a further ISP reset was accepted after that reset's abort, and the next restart configuration then waited behind it for ever with tol_tready low; a restart stripe started anyway ran with the old configuration
     - high
     - Each entry of the parser's input registers counts its age up to two clk edges. The abort reaches the parser at the third edge after isp_rst_n falls, so an entry two edges old in the abort's cycle was taken before the fall: a configuration whose last beat it is, is dropped at once, whatever its restart bit and whether its check has ended, and does not end the dropping. A restart configuration whose last beat is taken after the fall stays the restart configuration (interface specification, section 7.3)
     - make port-defects, test=second_reset (after a first ISP reset and its abort record, a restart configuration whose last beat is taken at edge k and a second ISP reset d = -4 to 40 clk cycles later; then the next restart configuration, which must be taken, its stripe and a normal stripe against the model, and for d < 0 the first configuration's stripe as well), on every level's RTL; port-defects-broken (the copy that keeps a configuration taken before the fall fails for d = 0 to 27, and the copy that clears one taken after the fall for d = -2 and -1); test=restart_sos
