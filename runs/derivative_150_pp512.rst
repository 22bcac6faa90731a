.. ===========================================================================
.. derivative_150_pp512.rst : record of the six-macro derivative's closure
.. ===========================================================================

=========================================
Six-macro derivative, mirandela_150_pp512
=========================================

The derivative holds each ping-pong half in one single-port 512 x 64 SRAM,
reads each macro at most on every second cycle with a two-cycle capture,
and has an outline of its own (doc/spec.rst, section 11). It is built in
build/g150_pp512 by ``make GRADE=150_pp512 route`` (``make
mirandela_150_pp512`` runs it after the base's layout). Every run below
used 8 threads. Slack is at the slow corner with 5% OCV and the
specification's uncertainties, hold at the fast corner, on sign-off's
extraction where the row says sign-off and on the flow's otherwise.

1 Runs
======

The table gives the derivative's runs in order. Each took about two
minutes from synthesis to the final timing.

===== ========= ================================ ==================================
Run   Commit    Stage reached                    Outcome
===== ========= ================================ ==================================
1     e24af5b   routed (DRC clean), whole        failed sign-off on rtl and
                sign-off run without the record  electrical (section 3); superseded
2     a644578   routed (DRC clean), sign-off     29 of 29 checks pass, goals 3/3,
                run with the record              faults 5/5; the layout signed off
trial a644578   routed, sign-off power only      clock tree with a cluster diameter
                                                 of 400 um (section 6); not adopted
===== ========= ================================ ==================================

Synthesis gave 38,169 cells (7,607 flops, 661,531.9 um2) at both commits,
the same count from which the outline was derived (flow/settings_150_pp512.tcl).
Run 2's final DEF has the MD5 sum 3c57fe8f9b60.

2 Judged at placement and global route
======================================

Before detailed routing, each run was compared with release 1.4's grade
(build/g150, final DEF md5 7e056b2a4d11) by the global router's log, the
worst paths of every class (``make GRADE=150_pp512 paths
PATHS_STAGE=8_global_route PATHS_THRESHOLD=10``, the estimate after the
tree at the slow corner) and the congestion map of the global route's
guides (``make GRADE=150_pp512 congestion-map``). Run 2's figures are
given. Run 1's differed little (first routes 4,219 tracks, tightest area
93%, wire 3,566,611 um, worst class interpolator to statistics +0.238 ns).

=================================== ==================== ====================
Global route                        Release 1.4 grade    Derivative, run 2
=================================== ==================== ====================
overflow of the first routes        2,305 tracks on      4,330 tracks on
                                    1,946 gcell edges    2,718 gcell edges
overflow at the end                 0                    0
tightest area, share of what        88% at (749, 1109)   86% at (778, 1181)
detailed routing can fill
wire length                         3,678,772 um         3,550,380 um
guide demand, mean of tiles         0.439                0.431
guide demand, 99th percentile       0.901                0.930
tiles at 90% of the adjusted        28                   43
tracks or more
worst setup, clk                    +0.454 ns            +0.400 ns
=================================== ==================== ====================

The first routes overflow more. The logic outside the macros has 3.6% less
room than in the grade (2,347,854 against 2,435,845 um2 of core outside the
macros) for nearly the same cells. The router cleared the overflow in four
extra iterations, and the tightest area is no fuller than the grade's. The map
has the grade's hot spots in band A left of the channel (fullest tile at x
691 to 720 um, y 1,152 to 1,181 um) and none new. The picture shows it
(blue empty, green half, red at the adjusted tracks, grey no routes).

.. image:: derivative_150_pp512_congestion.png
   :width: 400

=============================== ================= =================
Class at global route           Release 1.4 (ns)  Derivative (ns)
=============================== ================= =================
ring read (sets the period)     +0.465            +0.416
ping-pong read                  +0.525 (1 cycle)  +5.689 (2 cycles)
ping-pong address/data          over 1.0          +1.118
interpolators                   +0.571            +0.469
coordinates                     +0.550            +0.562
statistics and solver           +0.574            +0.620
tolerance inputs                +0.548            +0.625
normalize and compare           +0.625            +0.669
interpolator to statistics      +0.412            +0.835
tolerance parser (east strip)   over 1.0          +1.417
=============================== ================= =================

The ping-pong read class moves to its two-cycle path with 5.7 ns to
spare, and the write class (address, data and enables, still one cycle)
keeps over 1.1 ns. The east strip, 54.7 um narrower than the grade's,
keeps its paths above 1.4 ns. With no overflow and every class positive,
each run went on to detailed routing unchanged.

3 Failed run
============

Run 1 routed clean, but its sign-off run failed two checks:

::

    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    ERROR electrical   0 of 1 items passed
            error run: [[timing.macro_pin]] u_pingpong/u_pp2/u_macro/A_DOUT* matches no macro or pad pin

The capture registers were one array written from two gated clocks, which
the RTL check's reader took for a memory. Each macro's capture register
now stands in the generate block of its own clock gate, as the FIFO
entries do, and the constraints' query names it there. The pin entry for
the single-port SRAMs' outputs named the grade's four instances. It is now
one pattern for all of them. Both fixes are in commit a644578, and synthesis
gave the same cells. The rest of run 1's sign-off passed (bench, coverage,
mutants, equivalence, slack, power, IR, routing, LVS). Its extra DRC
decks were stopped, because run 2 replaced the layout.

4 Final layout and sign-off
===========================

The figures of release 1.4's grade are those of runs/grade_150.rst,
section 8.2. The derivative's come from ``signoff run
signoff/mirandela_150_pp512.toml --record --only
function,logic,timing,layout,project`` on run 2's layout, which passed all
29 checks it ran (design, bench, coverage, mutants, gate-level runs,
equivalence, RTL, crossings, frozen ports and pin order, macros, grid,
routing, antenna, power, IR, parasitics, slack, clocks, electrical,
constraints, exceptions, goals and faults among them), the flow's reports
and the own checks. DRC and LVS come from the release 1.5 run (commit
b29b478, runs/signoff_report.txt), which rebuilt this layout byte for byte
and passed all 32 checks of the level, DRC with the kit's main rules (590)
and LVS among them. Path classes
are on the flow's extraction of the final layout (``make GRADE=150_pp512
paths PATHS_STAGE=final PATHS_THRESHOLD=10``). Its worst path equals
sign-off's worst slack (+0.421 ns).

=================================== ==================== ====================
Item                                Release 1.4 grade    Derivative
=================================== ==================== ====================
macros                              four 2P 256 x 32,    four 2P 256 x 32,
                                    four 1P 256 x 64     two 1P 512 x 64
die                                 2,208.96 x 1,481.76  2,154.24 x 1,443.96
                                    (3,273,149 um2)      (3,110,636 um2)
core                                2,188.80 x 1,459.08  2,134.08 x 1,421.28
                                    (3,193,634 um2)      (3,033,125 um2)
starting utilization                48.00%               48.05%
placed utilization (cells and       51.2%                51.2%
macros over the core)
overflow, first routes and end      2,305 and 0          4,330 and 0
wire length, sign-off               2,786,300 um         2,655,672 um
setup, slow corner, func            +0.460 ns            +0.421 ns
ring read                           +0.459               +0.421
ping-pong read                      +0.521 (1 cycle)     +5.728 (2 cycles)
interpolators                       +0.628               +0.501
coordinates                         +0.614               +0.590
tolerance inputs                    +0.593               +0.640
normalize and compare               +0.706               +0.714
statistics and solver               +0.702               +0.732
interpolator to statistics          +0.647               +0.735
ring address and data               +1.095               +0.919
ping-pong address and data          +1.890               +1.084
arbitration loop                    +1.222               +1.172
tolerance parser (east strip)       +1.540               +1.314
result outputs                      +1.694               +1.902
setup, typical and fast, func       +1.242, +1.620 ns    +1.273, +1.627 ns
setup, shift, slow                  +19.525 ns           +15.116 ns
hold, fast, both modes              +0.075 ns            +0.069 ns
hold, typical and slow              +0.148, +0.259 ns    +0.142, +0.269 ns
power, workload, typical            84.925 mW            72.866 mW
ping-pong SRAMs                     20.219 mW            9.206 mW
ring SRAMs                          16.235 mW            16.236 mW
clock tree cells, clock wires       6.023, 4.994 mW      5.857, 4.785 mW
register clock pins, the rest       13.681, 12.102 mW    13.094, 12.525 mW
combinational logic                 11.658 mW            11.151 mW
static IR drop, strap feed          0.085% VDD, 0.090%   0.120% VDD (1.44 mV),
                                    VSS (1.08 mV)        0.118% VSS
clk registers, slow: latency,       1.628 to 1.762,      1.768 to 1.966,
mean, skew (ns)                     1.702, 0.134         1.869, 0.198
clk registers, fast                 0.678 to 0.757,      0.758 to 0.886,
                                    0.726, 0.079         0.828, 0.128
clk gates, slow                     106, 0.877 to 1.378  108, 1.098 to 1.459
clock tree buffers (clk, isp_clk)   1,775                1,566 (1,420, 146)
spare groups, cells                 23, 685              24, 708
farthest cell from a spare type     246.7 um             205.9 um
synthesized cells                   38,238               38,169
placed standard cells (final)       48,146               47,332
hold cells (hold report)            340, all on          422, all on
                                    branches, worst      branches, worst
                                    setup through any    setup through any
                                    1.677 ns             1.391 ns
scan flops                          7,648                7,631
die-area goal                       3,300,000 um2, met   3,150,000 um2, met
power goal                          104.0 mW, met        85.0 mW, met
=================================== ==================== ====================

What the derivative changed:

- The die is 5.0% smaller than the grade's, 1.3% under its goal. The
  starting utilization of the same netlist on the fixed core is 48.05%.
- Power falls by 12.06 mW to 72.866 mW, 12.1 mW under the goal and under
  the estimate of 75 to 78 mW. The ping-pong SRAMs fall from 20.22 to
  9.21 mW, more than the access energy alone gives (0.66 of the grade's),
  because the grade's half-word writes also switched the bit-mask pins of
  all four macros on every warp beat. The 128 capture flops and the
  staging register take 0.34 and 0.28 mW, the added stage's tolerance
  field 0.54 mW (runs/power.rst, section 5).
- The two-cycle read keeps 5.73 ns of setup and 2.16 ns of hold at the
  capture registers on sign-off's extraction (a query of the paths from
  the two macros to their 128 capture registers). The macros' inputs keep
  +1.084 ns of setup (A_MEN of u_pp0) and +0.146 ns of hold at the fast
  corner (A_DIN[10] of u_pp0).
- The worst path is the ring read class, as the specification's budget
  expects, 38 ps under the grade's. The clock's register latency at the
  slow corner is 0.167 ns longer and its skew 0.064 ns wider, with the
  tree's own clustering (section 6). Hold repair took 82 more delay
  cells, all on branches.
- The east strip is 54.7 um narrower. The parser's headers still reach the
  solver and the packer with over 5.1 ns to spare (+5.217 ns to
  u_gain_solver/mean_q, +5.182 ns to u_result_packer/echo, slow corner,
  sign-off's extraction).
- IR drop rises from 0.090% to 0.120% on 28 VDD and 29 VSS stripes and
  280 and 261 feed points, its worst at a clock buffer in the right column
  at (1,623.6, 747.9) um, and stays far under the 3% limit.

.. image:: derivative_150_pp512.png
   :width: 640

5 Own checks
============

Every own check of the level was run on run 2's layout, in a copy of its
build folder, with the results below.

====================================== =========================================
Check                                  Result
====================================== =========================================
scan shift, 8 chains                   SCAN PASS, 7,631 flops (7 chains of
                                       1,003 to 1,007 clk flops, 586 isp_clk)
scan shift, a gate's test enable low   SCAN FAIL, as it must
scan shift, a chain's data from        SCAN FAIL, as it must (run on the
another chain                          working build; make signoff runs
                                       this copy on the base alone)
four-state reset, RTL and netlist      XCHECK PASS on both
starting utilization                   48.05%, within 47.5% to 48.5%
floorplan and scan check, final DEF    every check passes (6 macros, outline
                                       fixed, 51.2% of the core)
the copy off the fixed outline         fails outline.fixed, as it must
proof of the final netlist             EQUIVALENT, no undecided point
spare check                            24 groups, farthest 205.9 um of 250
gate activity, 124 gates               GATE ACTIVITY PASS (capture gates
                                       22.53% against 45.56%)
gate activity, four broken copies      each fails, as it must
SRAM enables, ping-pong ports          2 of 2 pass in workload and random
                                       seed 1 (ring reads keep their row)
SRAM enables, broken copy              0 of 2 pass, as it must
hold report                            PASS, 422 hold cells on branches
region flush unit test, patched RTL    REGION FLUSH PASS, and the copy with
                                       region 6's flush term removed fails
                                       on region 6 (release 1.5 run)
views check                            VIEWS PASS (section 7)
====================================== =========================================

The assertion of the two-cycle capture ended every run of the fault with
the capture one cycle early (grade/faults/pp512_capture_early.patch):

::

    fail run/test=aligned: %Fatal: pingpong_ctrl.sv:491: Assertion failed in
    mirandela_tb.dut.u_pingpong.g_capture_check[0].a_no_access_between:
    ping-pong SRAM 0: accessed between its read and the capture

6 Clock tree
============

Release 1.4's grade took 217 more clock tree buffers than release 1.3's
(1,775 against 1,558) on the same netlist and settings. The cause was
traced on both layouts' databases and on the derivative's:

- All 217 come from the tree step. No clock buffer was added, removed or
  resized after it, and hold repair put none on a clock net. Building the
  tree again on copies of both releases' placed databases gave exactly
  their counts, so the tree is a fixed function of the placement.
- The added buffers are leaf buffers of the 2,368 registers outside the
  clock gates and their drivers: 474 leaf buffers against 312 and 200
  inner ones against 154, or 5.0 registers a leaf against 7.6. The gated
  part kept its count. Band A gained 101 buffers and the east strip 121.
- It is not the buffer distance (at 700 um the counts are 1,569 and
  1,919), not the wire values (equal in both runs), not the outline's
  density (cells use 38% to 40% of the bands in both, and the registers
  lie as close) and not the tree builder's deep-tree joining (without its
  timing the difference is 216).

The cause is the tree builder's sink clustering, which with no bound on a
cluster's diameter splits the ungated registers into smaller leaves on
some placements than on others. It is not a setting of the flow. On the
derivative the tree took 1,713 buffers on run 1's placement and 1,566 on
run 2's, with the same settings. A bound of 400 um on the cluster diameter
gave full leaves on all three placements at the tree step, and was tried
from the tree on run 2 (trial row of section 1):

=================================== ==================== ====================
Run 2, from the clock tree          no bound (adopted)   400 um
=================================== ==================== ====================
clock tree buffers                  1,566                1,554
clk registers, slow, mean and skew  1.869, 0.198 ns      2.073, 0.152 ns
worst setup, slow (flow)            +0.421 ns            +0.292 ns
hold repair cells                   155                  224
power, workload, typical            72.866 mW            72.491 mW
=================================== ==================== ====================

The bound saved 0.38 mW but lengthened the latency by 0.20 ns and took
0.13 ns of setup and 69 more hold cells, so it was not adopted. The
settings stay the grade's.

7 Hand-off views
================

``make handoff HANDOFF_LEVELS=mirandela_150_pp512`` wrote the views into
build/handoff/mirandela_150_pp512 from run 2's layout, with the 512 x 64's
own views, and ``make check-views HANDOFF_LEVELS=mirandela_150_pp512``
gave VIEWS PASS: the LEF's size, origin, 198 pins and 253 shapes equal
the layout, lef.ports.base finds the base's ports, edges and order (east
138, north 21, west 37), 752 arcs at each corner agree with the block's
own timing (largest gap 6.6 ps, hold of tol_tdata[56] at the slow corner),
and the constraints give the project's slacks in both modes at every
corner. doc/integration.rst, section 13, gives the views to the chip.

Sign-off's mutant check caught 28 of 30 mutants and 20 of 20 control
mutants. Two survive, as in release 1.4's grade: the solver's result gate
enable stuck at 1 (offset_write), which the gate activity check's broken
copy offset_write fails, and the flush term of region 6's hit in the
statistics stuck at 0. The second survivor was not analysed at the grade.
It matters when an abort arrives while a group of region 6 is on its way
into the accumulators: the group's sums stay in region 6, and the next
region row's record carries them. The bench's aborts fall at random points
and never met such a group. A unit test of the statistics now places the
flush behind a group of each region (``make GRADE=150_pp512 region-flush``,
tb/unit/region_flush_tb.sv, doc/design_review.rst row W13). It passes on
the RTL of the base, both ECO levels, the grade and the derivative, and
the copy with region 6's flush term removed
fails on region 6, as it must (``region-flush-broken``). The sign-off
mutant check still counts the mutant as a survivor, because the level's
bench is ECO 3's, unchanged, and the design is not changed for a mutant.

8 Not checked
=============

The kit's extra DRC rules, which a release leaves out, passed on the
release 1.5 run's own layout in its checkout (``signoff run
signoff/mirandela_150_pp512.toml --only drc``, 862 rules, 3 of 3 items, no
marker, 26 minutes). Metal density, the chip's
straps and bumps, and ATPG of the enable faults are not checked, as at the
grade. The assertions of the two-cycle capture hold the RTL and its bench,
not the netlist, and the equivalence proof carries them to the layout.
