.. ===========================================================================
.. trial_placement.rst : record of the trial netlist's placement
.. ===========================================================================

=================
Trial placement
=================

1 Run
=====

The whole RTL was synthesized at the slow corner and taken through the
floorplan, scan flop swap, power grid, global placement, detailed placement
and scan stitching with the flow at commit 61b09ef, on 8 threads. Clocks are
ideal and no parasitics beyond the placement estimate are used. Setup is
reported at the slow corner with 5% OCV, 250 ps uncertainty on clk and
200 ps on isp_clk.

2 Results
=========

The synthesis gave 45,284 cells and 7,619 flops, against the plan's 31,000
cells (doc/spec.rst, section 5.3, and review row S2). The outline follows at
48% starting utilization and 1.5:1. The table gives the slack after each
stage.

================== =========== ======== =============
Stage              WNS (ns)    TNS (ns) Utilization
================== =========== ======== =============
global placement   +0.560      0        49%
detailed placement +0.725      0        49.8%
scan stitching     +0.634      0        49.8%
================== =========== ======== =============

The worst paths are the carry chain of the row-step accumulator in coord_gen
and the vertical interpolation multiply (runs/placed_paths.txt). The SRAM
read paths have about 1.0 ns to spare, and the arbitration loop is not among
the worst 20 endpoints. The target of the trial netlist, placed setup within
5% of the period (worst slack no worse than -0.38 ns), is met, so no RTL
change was needed for timing.

The eight chains hold 1,003 to 1,005 clk flops each in chains 0 to 6 and the
586 isp_clk flops in chain 7, and no chain ends on a synchronizer's first
stage.

3 Open after this run
=====================

- Hold is not repaired. The worst hold slack with ideal clocks is -0.54 ns at
  the SRAM inputs, as review row R8 expects. It is the clock tree stage's
  work.
- Six SRAM input pins exceed the 0.6 ns slew limit and ten ring read outputs
  the 0.06 pF load limit after placement repair. They are left to the repair
  after the clock tree.
- The layout picture is runs/placed.png.
