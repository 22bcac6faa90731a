.. ===========================================================================
.. routed.rst : record of the first routed design and its sign-off run
.. ===========================================================================

===================================
First routed design and sign-off
===================================

1 Run
=====

The trial placement was taken through the clock trees, hold repair, global
and detailed routing, fill and the GDS merge with the flow at commit face61a,
on 8 threads, and the whole sign-off run was made on it
(``signoff run signoff/mirandela.toml``, report in
build/signoff/mirandela). The project's own checks ran on the same netlist
and layout.

2 Results by stage
==================

The table gives the flow's own figures after each stage. Setup is at the
slow corner, hold for the clk group.

================ ============= =========== =========== ======== ===========
Stage            Setup WNS, ns Hold slow   Hold fast   Cells    Utilization
================ ============= =========== =========== ======== ===========
scan stitched    -0.300 ideal  not timed   not timed   52,063   49%
clock tree       +0.889        +0.198      +0.102      54,131   50%
global route     +0.943        +0.368      +0.112      54,361   50%
final, extracted +0.964        +0.299      +0.111      54,361   50%
================ ============= =========== =========== ======== ===========

Global routing left no congested gcell (the densest, at band A's channel
mouth, is at 94%). Detailed routing ended with 0 router violations and 0
antenna violations. The cell count leaves out 133,786 fill cells.

The clk tree is one balanced tree over every register, clock gate and SRAM
clock pin, rooted at the channel mouth under the north clock pin. A trunk
laid by hand down the channel with equal branches to the two bands came out
0.4 ns deeper (1.9 ns against 1.5 ns) with 345 ps of spread against 262, so
the builder's own tree was kept. The table gives the flow's clock report.

======== ====== ================= ======= =================================
Clock    Corner Register latency  Skew    SRAM clock pins
======== ====== ================= ======= =================================
clk      slow   1.257 to 1.352 ns 0.095   1.207 to 1.296 ns
clk      fast   0.552 to 0.603 ns 0.051   0.533 to 0.584 ns
isp_clk  slow   0.592 to 0.608 ns 0.016
isp_clk  fast   0.256 to 0.261 ns 0.005
======== ====== ================= ======= =================================

3 Decisions
===========

Hold into the SRAMs failed after global routing (-0.284 ns at the slow
corner on A_DIN pins), because the placement estimate had made those wires
longer than the routes (0.102 pF against 0.058 pF on one net). The global
route stage now repairs hold again on the routed wires.

The first sign-off timing run failed hold by 5 ps at u_pp0/A_DIN[36] at the
fast corner, where the sign-off extraction's minimum RC takes up to 0.11 ns
more off those pins than the flow's nominal RC. A hold margin of 0.2 ns on
every endpoint cleared it but added 5,520 cells and cut setup to +0.48 ns,
so it was reverted. Extra hold uncertainty on the SRAM clock pins alone
(0.15 ns against 0.05) during the repair added 229 cells and gave +0.075 ns
at sign-off.

4 Sign-off run
==============

The lines below are from the sign-off command's report of this run.
runs/routed_paths.txt now holds the worst paths of the release run.

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 217 of 25269 compare points rest on
          20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed

Every check passed but record, which failed because runs/signoff.csv had
no row yet. The figures were then recorded by a run with ``--record`` over
every check but drc, whose hour-long run gives no recorded figure, and the
file is committed; the next whole run judges them.

The static IR drop is 0.08% with the supplies fed over all 59 TopMetal1 pin
shapes, which the command takes as ideal sources. A grid fed over all its
top straps shows little, so this figure says nothing about the chip's own
bumps, which the block's integration must give.

The project's own checks passed on the same design: scan shift through all
eight chains of the final netlist (7,619 flops), the four-state reset check
on the RTL and the synthesized netlist, and the starting utilization
(47.95%).

5 Not checked
=============

The sign-off command's notes name what this run did not judge:

- metal density, which the DRC run leaves out;
- the inside of the SRAM macros in DRC and LVS, which are the kit's black
  boxes;
- the IR drop from real bumps, since the supplies were taken as ideal at
  every TopMetal1 pin;
- 217 of 25,269 compare points of the RTL check (the interpolators'
  horizontal products), which rest on 20,000 random cycles, not a proof;
  the equivalence of the final netlist with the synthesized one is proved;
- glitch power, because the activity comes from a run without cell delays;
- Gray coding and data stability of the live FIFO crossing, which the
  crossings check leaves to the bench.

6 Whole run from a clean checkout
=================================

``make signoff`` was then run on a clean checkout at commit 62e9a5a, with
the recorded figures committed. It rebuilt the design from the sources, and
its synthesized netlist and final DEF equal those of this run byte for byte.
The sign-off command gave SIGNOFF PASS (30 checks passed, record among them;
frozen, rebuilt, levels and faults had nothing to judge), and the project's
own checks passed with their broken copies failing, in 70 minutes, of which
DRC took 65 (runs/signoff_report.txt).

