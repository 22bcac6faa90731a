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
requirement.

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
