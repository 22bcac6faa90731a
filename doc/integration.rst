.. ===========================================================================
.. integration.rst : hand-off views and chip integration notes
.. ===========================================================================

===================================
Mirandela-GTD integration notes
===================================

1 Block
=======

Mirandela-GTD is delivered as one hard block of 2,246.88 x 1,508.22 um in
IHP SG13G2, with its signal pins on Metal3 and Metal4 at the die edge and its
supply pins on TopMetal1 stripes over the whole core. It runs on two
asynchronous clocks, clk at 7.518 ns and isp_clk at 6.666 ns, and meets the
chip on two AXI4-Stream inputs (live\_ and tol\_), one AXI4-Stream output
(res\_), two asynchronous resets and eight scan chains. The block contains
its eight SRAM macros and needs nothing from the chip but clocks, resets,
streams, scan access and supply.

Two revisions are handed off, the base (mirandela) and the second late
change (mirandela_eco2), which have the same outline, ports, pin places,
beat formats and stream rules, so that each replaces the other at the same
instance (section 9). The speed grade of the second, mirandela_150, whose
core clock runs at 6.666 ns, and ECO 3 made on it, mirandela_150_eco3,
are handed off too (sections 11 and 12). From release 1.4 on the grade has
an outline of its own, 2,208.96 x 1,481.76 um, with the base's ports on the
base's edges in the base's order but at other places, and supply straps of
its own: it is not a drop-in replacement for the base, and a chip
floorplan takes one or the other.

2 Views
=======

``make handoff`` writes the views of each revision into a folder of its own,
build/handoff/mirandela, build/handoff/mirandela_eco2,
build/handoff/mirandela_150, build/handoff/mirandela_150_eco3 and
build/handoff/mirandela_150_pp512, from the routed results as they stand
(build/flow/final.* for the base, build/eco2/flow/final.* for ECO 2,
build/g150/flow/final.* for the grade, build/g150/eco3/flow/final.* for
ECO 3 and build/g150_pp512/flow/final.* for the six-macro derivative). ``make handoff
HANDOFF_LEVELS=LEVEL`` writes one revision. The files of a folder are
listed in the table below, with LEVEL for the revision's name. The cell is
named mirandela in every view of every revision.

Each abstract belongs to one level of one release, as the table gives.
The three outlines differ, so the chip must take the abstract, the GDS and
the supply straps of one row together.

==================== ========= ======================= ========================
Level                Release   Abstract size (um)      Built from
==================== ========= ======================= ========================
mirandela            1.0 on    2,246.88 x 1,508.22     build/flow
mirandela_eco2       1.0 on    2,246.88 x 1,508.22     build/eco2/flow
mirandela_150        1.1 to    2,246.88 x 1,508.22     commit 62ffe35 (release
                     1.3       (the base's)            1.3), no longer built
                                                       under this name
mirandela_150        1.4 on    2,208.96 x 1,481.76     build/g150/flow
mirandela_150_eco3   1.2, 1.3  2,246.88 x 1,508.22     commit 62ffe35, as above
mirandela_150_eco3   1.4 on    2,208.96 x 1,481.76     build/g150/eco3/flow
mirandela_150_pp512  1.5       2,154.24 x 1,443.96     build/g150_pp512/flow
==================== ========= ======================= ========================

Release 1.3's grade and ECO 3 stay buildable from their release commit,
signed off under the limits of that release with the base's outline. They
are not kept beside release 1.4's under the same level names: a checkout
of release 1.4 builds only the grade with its own outline.

=========================== ===============================================
File                        Content
=========================== ===============================================
LEVEL.gds                   layout, the routed block with cells and SRAMs
LEVEL.lef                   abstract: size, pins, and every routing layer up
                            to TopMetal1 blocked over the whole die
LEVEL.v                     netlist, without fill cells
LEVEL_CORNER.lib            timing view of func mode at CORNER
LEVEL_CORNER.spef           parasitics at CORNER
LEVEL_MODE_CORNER.sdc       constraints of MODE (func, shift) at CORNER
LEVEL_pins.rst              the pin table of section 3
views.txt                   the files and their sizes
=========================== ===============================================

The corners are those of sign-off, with the Liberty files of the standard
cells and SRAMs that sign-off reads. The table gives them.

======== ===================== ================= ============================
Corner   Cells                 SRAMs             Parasitics
======== ===================== ================= ============================
slow     slow_1p08V_125C       slow_1p08V_125C   capacitance x 1.12
typ      typ_1p20V_25C         typ_1p20V_25C     nominal
fast     fast_1p32V_m40C       fast_1p32V_m55C   capacitance x 0.88
======== ===================== ================= ============================

The base's views were built from its layout as routed after commit b8d3a74,
which the sign-off run recorded at commit 27671e2 judged. Their sizes, from
build/handoff/mirandela/views.txt, are given below, the largest of its kind
where a kind has several files.

=========================== ============
File                        Bytes
=========================== ============
mirandela.gds               68,710,522
mirandela.lef                  101,868
mirandela.v                  9,034,597
mirandela_slow.lib             640,872
mirandela_typ.lib              652,385
mirandela_fast.lib             656,579
mirandela_CORNER.spef       58,657,752
mirandela_MODE_CORNER.sdc        4,061
mirandela_pins.rst               1,694
=========================== ============

The views of mirandela_eco2 were built from build/eco2/flow on its final
layout, with a DEF of MD5 sum 7bc07a70aaaf, after the release run had signed
that layout off (section 10). Their sizes are within 1% of the base's
(build/handoff/mirandela_eco2/views.txt), and their abstract has the same
pins and outline.

2.1 Parasitics and netlist
--------------------------

The parasitics are the flow's own files of each corner
(build/flow/final_CORNER.spef), which it extracts from the routed DEF as
sign-off does: the kit's extraction rules, each via cut at the kit's
resistance, one nominal extraction, and every capacitance scaled for the
slow and fast corners in the file's capacitance unit. Where a level's flow
has not written all three, or wrote one before its DEF,
flow/handoff_spef.tcl extracts the DEF in the same way. Instance and net
names hold slashes of their own, because the block is flat, so each
hand-off SPEF names ``|`` as its hierarchy divider, as sign-off's files do.
For the base the three files equal those of the sign-off run of the same
layout (build/signoff/mirandela/parasitics) but for their date. The netlist
is written from the same DEF, without fill cells, and equals sign-off's own
netlist of that run.

2.2 Constraints
---------------

The project's constraints (constraints/func.sdc, shift.sdc and common.sdc)
count each port delay from the mean clock arrival at the block's registers,
by a reference pin that a helper of the sign-off installation picks. The
hand-off constraints stand alone. flow/handoff_sdc.tcl reads the project's
constraints on the routed block with one corner's parasitics, records every
command as it is run, and writes it again with numbers: each port delay adds
the reference register's clock arrival at that corner, the late one for
-max and the early one for -min, and an output delay subtracts it. Every
other command is written as the project's constraints give it, with its
variables resolved, and ``set_propagated_clock [all_clocks]`` follows the
clocks.

The arrival of clk is 0.91 ns earlier at the fast corner than at the slow
one, so each corner has its own file, and the chip must time each corner
with its own. The table gives the reference arrivals, which are the same in
both modes. A file's header names the reference registers. Those of
mirandela_eco2 are within 5 ps of the base's.

======== ========================= ===========================
Corner   clk, early and late, ns   isp_clk, early and late, ns
======== ========================= ===========================
slow     1.4346 and 1.5857         0.5966 and 0.6594
typ      0.9118 and 1.0078         0.3758 and 0.4154
fast     0.6150 and 0.6797         0.2542 and 0.2810
======== ========================= ===========================

The files keep ``set_driving_cell`` (sg13g2_buf_4 on every input) and
``set_load`` (10 fF on every output), because the block was signed off with
them. ``check-views`` times the block under each hand-off file and finds the
worst setup and hold slack of every port and of every path group equal to
those under the project's constraints (section 10).

2.3 Timing views
----------------

The timing views are written from the functional constraints of their
corner without the driving cells, one corner in each session, so that no
arc holds the clock port's driver and the fast view holds the fast corner's
clock-to-output. A view gives for each clock input its pulse-width limits
and its insertion delay (min_clock_tree_path and max_clock_tree_path), for
each input setup and hold constraints against the clock that captures it,
and for each output the clock-to-output delay, early and late. The late
arcs are the plain groups and the early arcs the groups with an sdf_cond.

The views must be read as follows.

- The clock-to-output delays hold no derate. The chip's own derate on cell
  delays (0.95 early and 1.05 late, as in the block's constraints) applies
  to them as to any cell.
- The setup and hold constraints hold the block's derates and no clock
  uncertainty. The chip adds its own uncertainty.
- An output pin's capacitance is the block's own wire to that pin (0.9 to
  16.5 fF). The timer adds it to the chip's load when it reads the delay
  tables.
- No view has a combinational arc. No path runs from an input to an output
  without a register, and ``check-views`` confirms it at every corner.
- Shift mode has no timing view. The shift-mode constraints are handed off
  for the chip's scan timing.

The live FIFO's bounded crossings (set_max_delay -ignore_clock_latency with
set_false_path -hold, from the write pointer, the read pointer and the FIFO
words into the other clock's registers) do not appear in the views. They
start and end on registers inside the block, and no port has an arc to the
other domain's clock: the live\_ ports and scan_in[7] and scan_out[7] relate
to isp_clk alone, and the tol\_, res\_ and other scan ports to clk alone.
The only inputs with arcs to both clocks are rst_n and isp_rst_n, which
reach the reset synchronizers of both domains. live_tlast and tol_tlast,
which the block does not read, and scan_en and test_mode, which func mode
holds at 0, have no arc.

The views give rst_n and isp_rst_n setup arcs to both clocks (-0.06 and
-0.26 ns to clk, 0.66 and 0.47 ns to isp_clk at slow), which are the checks at
the synchronizer flops that each pin reaches. The chip need not meet them,
because each pin reaches only synchronizers in func mode. The block bounds
its own delay from each pin to them to 3.759 ns (half a core period)
instead, and gives them no hold relation. The views have no hold arc from
either pin.

3 Pins
======

Every signal pin is a 0.72 x 0.20 um rectangle at the die edge, on Metal3 at
the west and east edges and on Metal4 at the north edge, and bit 0 of each
bus lies at the low end of its span. The table lists the pins by edge, with
the centre of each pin or the span of each bus along its edge, in block
coordinates. scripts/pin_table.py writes it from the routed DEF, and
``make handoff`` keeps a copy for each revision (LEVEL_pins.rst).

================ ====== ======= ========= ==================================
Pins             Dir    Edge    Layer     Centres, um
================ ====== ======= ========= ==================================
clk              input  north   Metal4    x 805.44
rst_n            input  north   Metal4    x 808.32
isp_rst_n        input  north   Metal4    x 811.20
scan_en          input  north   Metal4    x 1672.32
test_mode        input  north   Metal4    x 1675.20
scan_in[7:0]     input  north   Metal4    x 1678.08 to 1698.24
scan_out[7:0]    output north   Metal4    x 1701.12 to 1721.28
live_tdata[31:0] input  west    Metal3    y 1032.36 to 1110.48
live_tuser       input  west    Metal3    y 1113.00
live_tlast       input  west    Metal3    y 1115.52
live_tvalid      input  west    Metal3    y 1118.04
live_tready      output west    Metal3    y 1120.56
isp_clk          input  west    Metal3    y 1123.08
tol_tdata[63:0]  input  east    Metal3    y 263.76 to 422.52
tol_tuser[1:0]   input  east    Metal3    y 425.04 to 427.56
tol_tlast        input  east    Metal3    y 430.08
tol_tvalid       input  east    Metal3    y 432.60
tol_tready       output east    Metal3    y 435.12
res_tdata[63:0]  output east    Metal3    y 437.64 to 596.40
res_tuser[1:0]   output east    Metal3    y 598.92 to 601.44
res_tlast        output east    Metal3    y 603.96
res_tvalid       output east    Metal3    y 606.48
res_tready       input  east    Metal3    y 609.00
VDD              inout  stripes TopMetal1 29 x 2.20 wide, x 61.48 to 2178.28
VSS              inout  stripes TopMetal1 30 x 2.20 wide, x 23.68 to 2216.08
================ ====== ======= ========= ==================================

The south edge has no pin. The LEF blocks Metal1 to TopMetal1 over the whole
die, and leaves TopMetal2 free for the chip.

The table is that of release 1.8's base and ECO 2 (build/handoff/mirandela,
working build at commit f6f80d7). Against release 1.7, the live\_ group
with isp_clk lies 42.84 um further north. The north and east edges' pins,
the die and the supply stripes are unchanged.

4 Supply
========

VDD and VSS are TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um for
each net, over the whole core height (29 for VDD and 30 for VSS). The chip
feeds them from horizontal TopMetal2 straps, as the table gives (IR drop
from the chip's strap feed, runs/ir_feed.rst, section 1).

================ ==========================================================
Item             Requirement on the chip
================ ==========================================================
Straps           TopMetal2, horizontal, 20 um wide
Pitch            one VDD and one VSS strap every 151.2 um, alternating
                 every 75.6 um
Centre lines     VDD at y = 35.91 + 151.2 k um and VSS at
                 y = 111.51 + 151.2 k um in block coordinates, k = 0 to 9
Landing          a TopVia2 array over each crossing of a strap with a
                 stripe of its own net (2.2 x 20 um, ten cuts)
Strap supply     at both edges of the block, or by bumps on the strap
================ ==========================================================

With this feed the static drop of the base is 1.00 mV (0.083%) on VDD and
1.13 mV (0.094%) on VSS at 100.2 mW, typical corner, against 3% (36 mV)
allowed (sign-off run build/signoff/mirandela, recorded at commit 27671e2).
A strap fed from both ends adds about 3.1 mV by hand estimate, which leaves
about 32 mV for the bumps, the package and the chip's grid
(runs/ir_feed.rst, section 2).

The grade of release 1.4 (mirandela_150) and ECO 3 on it have their own
outline, and so their own stripes and straps. The table gives both beside
each other; the strap width, the pitch and the landing are the same.

================ =============================== ===============================
Item             mirandela, mirandela_eco2       mirandela_150 (1.4),
                                                 mirandela_150_eco3 (1.4)
================ =============================== ===============================
Block            2,246.88 x 1,508.22 um          2,208.96 x 1,481.76 um
VDD stripes      29, x = 61.48 to 2,178.28 um    29, x = 61.48 to 2,178.28 um
VSS stripes      30, x = 23.68 to 2,216.08 um    29, x = 23.68 to 2,140.48 um
VDD straps       y = 35.91 + 151.2 k um, k = 0   y = 22.68 + 151.2 k um, k = 0
                 to 9                            to 9
VSS straps       y = 111.51 + 151.2 k um, k = 0  y = 98.28 + 151.2 k um, k = 0
                 to 9                            to 9
Feed points      290 VDD, 300 VSS                290 VDD, 290 VSS
================ =============================== ===============================

The grade's straps are centred on its own core height, 13.23 um lower than
the base's, and its feed points (signoff/feed_150.toml) are those that its
sign-off IR check reads.

5 Clocks
========

The sign-off run of the base's layout (build/signoff/mirandela, its
report.json, recorded at commit 27671e2) gives the mean clock arrival at
the registers, counted from an ideal edge ahead of the constraints'
sg13g2_buf_4 at each clock pin, in the table below. Its worst skew is
0.107 ns (clk, slow).

========= ========== ========== ==========
Clock     slow, ns   typ, ns    fast, ns
========= ========== ========== ==========
clk       1.510      0.960      0.647
isp_clk   0.628      0.396      0.268
========= ========== ========== ==========

The flow's clock report of the same layout
(build/flow/reports/final.clocks.rpt, on the same parasitics) gives the
spread of the registers' arrivals at the slow and fast corners, as below.

========= ====== ==================== ======= ====================
Clock     Corner Register latency, ns Skew    SRAM clock pins, ns
========= ====== ==================== ======= ====================
clk       slow   1.448 to 1.555       0.107   1.406 to 1.500
clk       fast   0.619 to 0.676       0.057   0.616 to 0.671
isp_clk   slow   0.617 to 0.636       0.018
isp_clk   fast   0.264 to 0.270       0.007
========= ====== ==================== ======= ====================

The timing views carry the insertion delay without a driver and without
derate, at an ideal clock edge, as below. A chip that balances its tree to
the block uses these, and its timer adds them to each arc when its clocks
are propagated.

========= ====== ======================== ========================
Clock     Corner min_clock_tree_path, ns  max_clock_tree_path, ns
========= ====== ======================== ========================
clk       slow   1.264                    1.414
clk       typ    0.821                    0.912
clk       fast   0.574                    0.635
isp_clk   slow   0.530                    0.548
isp_clk   typ    0.340                    0.350
isp_clk   fast   0.236                    0.242
========= ====== ======================== ========================

6 Resets
========

Each reset pin is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain, so its clock must run for the
release to take effect. The behaviour at the ports is given in the
interface specification, section 7.3, and the table sums it up.

=========== ========= ======================================================
Pin         Domain    While asserted and after release
=========== ========= ======================================================
rst_n       clk       clears the engine and the live FIFO. tol_tready is low
                      while it is asserted and for two clk cycles after,
                      res_tvalid is low while it is asserted. The tolerance
                      source and the results consumer must be reset with it.
isp_rst_n   isp_clk   clears the live FIFO and, once the core is out of
                      reset, aborts, whatever the width of the pulse.
                      live_tready is low while it is asserted and for two
                      isp_clk cycles after.
=========== ========= ======================================================

A core reset alone leaves the ISP running, and reaches the FIFO's write side
through a two-flop isp_clk synchronizer, so that live_tready changes only at
rising isp_clk edges while isp_rst_n is high. The edges at which the write
side's clear begins and ends, the edges at which live_tready is low, and the
falls of rst_n that count, for short and close pulses too, are given in the
interface specification, section 7.3. A pulse of rst_n of any width leaves
both sides of the FIFO cleared; isp_clk must run for that. The core takes the
abort from the FIFO read side's synchronized clear, which lasts until the
second clk edge after the release, so an ISP reset pulse of any width
aborts. At power-up both pins
are held asserted until both clocks run, and may then be released in either
order.
An ISP reset that starts while rst_n is asserted, or before the third rising
clk edge after rst_n is released, is part of the core reset and sends no
abort record. After the release the block waits for a configuration on
tol\_ and a start of stripe on live\_.

An ISP reset alone, once the core is out of reset, aborts the stripe in
progress. The block sends one abort record, also when no stripe is
running, at the third or fourth rising clk edge after isp_rst_n falls or
once a beat then held on res\_ has been taken. It drops the aborted
stripe's results, and then drops tolerance beats until a configuration with
restart = 1 and live beats until a start of stripe taken after that
configuration's last beat. The controlling software must therefore send the
restart configuration before it restarts the ISP, and may send it as soon
as isp_rst_n is asserted. A configuration whose last beat was taken before
isp_rst_n fell belongs to the aborted work and is cleared, whatever its
restart bit, so the restart configuration is the one sent after the fall
(interface specification, section 7.3).

In test mode (test_mode = 1) the synchronizers are bypassed and both pins
act directly on every flop.

7 Streams at the boundary
=========================

All three streams follow AXI4-Stream, and a beat is taken in a cycle in
which tvalid and tready are both high (interface specification, section 1).
Every output is driven from a register and every input is captured in a
register before it is decoded (section 2). The table gives the rules that
the chip's source and sink must keep.

======== ========= ==========================================================
Stream   Clock     Rules (interface specification)
======== ========= ==========================================================
live\_   isp_clk   Each row is 64 beats of four pixels, and live_tuser is 1
                   on the first beat of a stripe. Beats are counted and
                   live_tlast is not checked (section 3).
tol\_    clk       tol_tuser gives the beat kind (configuration, region
                   header, tolerance, reserved). The order is C, H0, H1, T0,
                   H2, T1 and so on, and the next stripe's configuration and
                   first two header groups may come before the last
                   tolerance group. tol_tlast is not checked (section 4).
res\_    clk       res_tuser gives the beat kind (pixel beat, region record,
                   error record, abort record). res_tdata, res_tuser and
                   res_tlast hold while res_tvalid is high until the beat is
                   taken, and res_tlast ends each region row and each error
                   or abort record (sections 1 and 6).
======== ========= ==========================================================

tol_tready falls while a configuration waits for the shadow register and
while both header slots are in use (section 7.1 and 7.2). The results rate at
1.5 degrees is at least seven eighths of four pixels a cycle without
back-pressure (section 7.4), so a sink that stalls res\_ lowers it.

The constraints' budgets outside the block are 2.7 ns on live\_ (isp_clk),
4.1 ns on tol\_ and 3.4 ns on res\_ (clk) in both directions, from the mean
clock arrival at the block's registers (block specification, section 2).

8 Scan
======

Full scan uses eight chains, each from scan_in[i] to scan_out[i] on the
north edge. Chain 7 holds the isp_clk flops and chains 0 to 6 the clk flops,
so no chain crosses a clock. The chains were stitched by location after
placement (flow/scan_stitch.tcl): the flops of each clock are ordered in a
serpentine of 40 um horizontal strips, west to east and back, and chains 0
to 6 take consecutive runs of that order. No chain ends on a synchronizer's
first stage. The table gives the chains of the base from its stitching
report (build/flow/reports/scan_stitch.rpt).

===== ======== ====== ==================================================
Chain Clock    Flops  First and last flop
===== ======== ====== ==================================================
0     clk      1,006  u_gain_solver/offset[243],
                      u_gain_solver/offset[6]
1     clk      1,006  u_tol_parser/hdr_mean[128],
                      u_region_stats/g_region[4].sumsq_q[23]
2     clk      1,006  u_region_stats/g_region[7].sumsq_q[22],
                      u_result_packer/fifo_data[1][37]
3     clk      1,006  u_result_packer/fifo_data[2][46],
                      u_tol_parser/fifo_data[4][16]
4     clk      1,006  u_tol_parser/fifo_data[1][21],
                      u_coord_gen/lane_x[2]
5     clk      1,006  u_coord_gen/lane_x[66],
                      u_bank_crossbar/c2_fx[3][1]
6     clk      1,001  u_fetch_arbiter/c1_tap_x0[24],
                      u_ring_writer/row_q[8]
7     isp_clk  586    u_live_fifo/u_rd_ptr_sync/stage2_q[0],
                      u_live_fifo/mem_q[2][22]
===== ======== ====== ==================================================

The flop names carry a suffix of the synthesis ($_DFF_PP0_ and the like)
in the netlist. In shift, scan_en = 1 and test_mode = 1, both clocks run at
40 ns, every clock gate is open and the reset pins act directly. The
shift-mode constraints give each scan port a quarter period (10 ns) outside
the block, and the stream ports keep their functional budgets. In func mode
scan_en and test_mode must be 0, and the scan ports keep a quarter of their
clock's period. The scan shift simulation of the hand-off netlist
(``make scan-sim SCAN_NETLIST=build/handoff/mirandela/mirandela.v
SCAN_DIR=build/handoff/work/mirandela/scan``) shifted 3,018 bits through
each chain and found all 7,623 scan flops on the chains (SCAN PASS).

9 Revisions
===========

The revisions differ only inside the block, as the table gives.

============== ============================================================
Revision       Change against the base
============== ============================================================
mirandela      the base
mirandela_eco1 the vertical interpolation rounds half up instead of
               truncating, and a pixel equal to a tolerance bound passes
               (interface specification, section 8.1)
mirandela_eco2 the changes of mirandela_eco1, and a region mask bit in the
               reserved field of the region header, which leaves its region
               out of the statistics and clears its defect flags. The bit
               and the values of a masked region are given in the
               interface specification, section 8.2.
============== ============================================================

Only the base and mirandela_eco2 are handed off. mirandela_eco2 is made by an
ECO on the routed ECO 1 database, and its views come from its own layout,
so its timing and parasitics must be taken from its own folder. Its LEF has
the same size and the same pins, shape for shape, as the base's, and its
chains have the same lengths. The scan shift simulation of its hand-off
netlist found all 7,623 scan flops on the chains (SCAN PASS).

10 Checks
=========

``make check-views`` compares every view of each revision with the layout
it came from, and ``make check-views-broken`` shows that the check fails on
a broken copy. scripts/check_views.tcl times the routed block at each corner
under the hand-off constraints, and scripts/check_views.py compares. The
table gives the items.

================================ ===========================================
Item                             Compared
================================ ===========================================
lef.size, lef.origin             the macro size and origin against the DEF's
                                 die area
lef.grade                        ECO 3's abstract against its grade's:
                                 name, size, origin and every pin, shape
                                 for shape (lef.base in the broken copy,
                                 against the base's)
lef.ports.base                   a grade's or ECO 3's abstract against the
                                 base's: name, ports with direction and
                                 use, and the pins of each edge in order
lef.pins, lef.shapes             every signal and supply pin by name,
                                 direction and use, and every pin shape by
                                 layer and rectangle, exactly
lib.CORNER.combinational         no combinational arc in the view and no
                                 input-to-output path in the block
lib.CORNER.arcs                  every setup, hold and clock-to-output arc of
                                 the view against the block's own paths,
                                 both ways
lib.CORNER.values                each arc within 10 ps or 2%, whichever is
                                 larger
sdc.MODE.CORNER                  worst setup and hold slack of every port and
                                 every path group within 1 ps of the
                                 project's constraints
================================ ===========================================

The block's side of an arc is taken with each clock in turn launching every
input and capturing every output at no outside delay, without the driving
cells: a setup constraint is the period less the slack, a hold constraint
the negative slack, and a clock-to-output delay the arrival at the port. The
view's side is read at ideal transitions and at 10 fF plus the pin's own
capacitance, with the late and early delays derated by 1.05 and 0.95 and the
constraints raised by the clock uncertainty, as a chip timer with the
block's constraints would read it.

Both revisions pass 19 of the 20 items (``make -k handoff check-views
check-views-broken THREADS=4``, 40 minutes for both). At the slow corner one
arc of 752 lies outside the tolerance, the hold constraint of tol_tvalid for
a falling input, which the view gives 28.7 ps (base) and 29.4 ps
(mirandela_eco2, its final layout, DEF md5 7bc07a70aaaf) above the block's
own timing. The other timing views come
within 5.9 ps (typ) and 2.0 ps (fast) of the block. The lines of the base
follow.

::

    PASS lef.pins: 198 pins in the LEF, 198 in the DEF
    PASS lef.shapes: 255 pin shapes compared by layer and rectangle
    PASS lib.slow.combinational: 0 other arcs in the view, 0 port-to-port paths in the block
    PASS lib.slow.arcs: 752 arcs in both, 5 reset paths under a max delay left out
    FAIL lib.slow.values: 752 arcs within 10 ps or 2% (delays derated 0.95/1.05,
         checks with uncertainty), largest gap +28.7 ps at hold tol_tvalid clk fall,
         1 beyond: hold tol_tvalid clk fall view 0.7464 block 0.7177
    PASS lib.typ.values: ..., largest gap +4.5 ps at hold tol_tvalid clk fall
    PASS lib.fast.values: ..., largest gap +2.0 ps at hold tol_tdata[61] clk fall
    PASS sdc.func.slow: worst setup and hold slack of 194 ports and of each path
         group equal to the project's constraints
    VIEWS FAIL

The gap comes from the timer that writes the views. On the path from
tol_tvalid through u_tol_parser/_08916_ (sg13g2_a22oi_1, input A2, which
has a conditional and a default arc to Y) it takes 49 ps for the cell where
the sign-off timer takes 75 ps, so its worst hold path (to
u_tol_parser/skid_kind[0]) arrives 29 ps earlier than any in sign-off's
timing. The view therefore asks the chip for about 29 ps more hold on
tol_tvalid than the block needs at the slow corner, which is safe and costs
at most a delay cell. The check keeps its tolerance and reports the arc. On
the earlier layout of commit ea03b82 every item passed, with at most 8.3 ps
at slow.

The broken copy moves res_tvalid from Metal3 to Metal2 in the LEF, raises
the rising setup constraint of live_tvalid by 0.1 ns in the slow view, and
sets the res\_ output delay of the slow functional constraints to 0.5 ns.
The check failed on these three items and on no other, and showed the
known arc beside the new one. From release 1.4 on the copy also exchanges
the shapes of res_tdata[0] and res_tdata[1] (scripts/lef_swap_pins.py),
and must fail lef.ports.base, the comparison that the grade's abstracts
get, as well as lef.shapes and lef.base; it did, with the east edge's
order differing at its 70th pin (``make check-views-broken`` at commit
b3fb678's working build).

::

    FAIL lef.shapes: 255 pin shapes compared by layer and rectangle, 1 pins differ:
         res_tvalid: DEF Metal3 (2246.16, 606.38, 2246.88, 606.58); LEF Metal2 (...)
    FAIL lib.slow.values: ..., largest gap +99.8 ps at setup live_tvalid isp_clk rise,
         2 beyond: hold tol_tvalid clk fall view 0.7464 block 0.7177;
         setup live_tvalid isp_clk rise view 0.2517 block 0.1519
    FAIL sdc.func.slow: ..., 68 differ: port res_tdata[0] setup 4.2412 against 2.9269; ...
    VIEWS FAIL

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout at commit b09e8e0, rebuilt the layouts of both revisions from the
sources with the same DEF files as those the views were built from (MD5 sums
833621486e84 for the base and 7bc07a70aaaf for mirandela_eco2). The sign-off
command gave SIGNOFF PASS on them, with 30 checks passed at mirandela and 31
at mirandela_eco2, LVS and DRC among them. Its DRC leaves out the kit's extra
rules, as it does for every release of over 10,000 cells. These passed at
both revisions in separate DRC runs on the same layouts. No DRC run checked
metal density.

The following were not checked by these targets:

- the hand-off GDS against its DEF. The release run's LVS and DRC judged
  the GDS that its own flow wrote from the same DEF;
- the LEF's blockages and antenna values;
- the view's tables away from ideal transitions and a 10 fF load, its output
  transitions, pin capacitances, limits, pulse widths and insertion delays;
- the five reset arcs, whose block paths run under the reset's max delay
  and are left out of the comparison (section 2.3);
- shift mode, which has no timing view, beyond the slacks of its constraints;
- the parasitics and netlist of mirandela_eco2 against those of its release
  run, a comparison that section 2.1 gives for the base only.

11 The 150 MHz grade
====================

mirandela_150 is the function of mirandela_eco2 built again from synthesis
with clk at 6.666 ns (150 MHz). isp_clk, the port budgets in nanoseconds
and the ports are the base's. From release 1.4 on its outline is its own
(doc/spec.rst, section 10.7): the die is 2,208.96 x 1,481.76 um against
the base's 2,246.88 x 1,508.22 um, derived once from its netlist at 48%
starting utilization and fixed. Its pins lie on the base's edges and
layers in the base's order, at the pitches of section 3, but at other
places: the chip cannot put it in the base's place without changing the
instance's surroundings, its wiring and its supply straps. ``make handoff``
writes its views into build/handoff/mirandela_150 from build/g150/flow,
with the grade's functional constraints (constraints/func_150.sdc). The
figures of this section are those of release 1.4's grade, with the clock
gates of its power recovery (doc/spec.rst, section 10.6) and its spare
cells (section 12), from the working build at commit cc96c2a. Every item
of ``check-views`` passes on its views, lef.ports.base among them (its
ports, each edge's pins and their order equal the base's). The largest gap
of an arc is 6.8 ps (hold of tol_tdata[47], falling clk, slow corner), and
the hold arc of tol_tvalid that misses its tolerance in the base's and ECO
2's views lies within it here.

The pins of the grade, from its pin table (build/handoff/mirandela_150/
mirandela_150_pins.rst), beside the base's (section 3). Every pin keeps its
edge, layer, shape and neighbours.

================ ======= ===================== =====================
Pins             Edge    mirandela, um         mirandela_150 (1.4), um
================ ======= ===================== =====================
clk              north   x 816.96              x 805.44
rst_n            north   x 819.84              x 808.32
isp_rst_n        north   x 822.72              x 811.20
scan_en          north   x 1672.32             x 1672.32
test_mode        north   x 1675.20             x 1675.20
scan_in[7:0]     north   x 1678.08 to 1698.24  x 1678.08 to 1698.24
scan_out[7:0]    north   x 1701.12 to 1721.28  x 1701.12 to 1721.28
live_tdata[31:0] west    y 994.56 to 1072.68   y 971.88 to 1050.00
live_tuser       west    y 1075.20             y 1052.52
live_tlast       west    y 1077.72             y 1055.04
live_tvalid      west    y 1080.24             y 1057.56
live_tready      west    y 1082.76             y 1060.08
isp_clk          west    y 1085.28             y 1062.60
tol_tdata[63:0]  east    y 263.76 to 422.52    y 248.64 to 407.40
tol_tuser[1:0]   east    y 425.04 to 427.56    y 409.92 to 412.44
tol_tlast        east    y 430.08              y 414.96
tol_tvalid       east    y 432.60              y 417.48
tol_tready       east    y 435.12              y 420.00
res_tdata[63:0]  east    y 437.64 to 596.40    y 422.52 to 581.28
res_tuser[1:0]   east    y 598.92 to 601.44    y 583.80 to 586.32
res_tlast        east    y 603.96              y 588.84
res_tvalid       east    y 606.48              y 591.36
res_tready       east    y 609.00              y 593.88
VDD              stripes 29, x 61.48 to        29, x 61.48 to
                         2178.28               2178.28
VSS              stripes 30, x 23.68 to        29, x 23.68 to
                         2216.08               2140.48
================ ======= ===================== =====================

The east edge is at x = 2,208.96 um and the north edge at y = 1,481.76 um
in the grade's block coordinates. Its supply straps are those of section
4's second table.

The flow's clock report of the grade's layout (build/g150/flow/reports/
final.clocks.rpt) gives the registers' arrivals below. The tree, with 122
clock gates in it, is deeper than the base's by about 0.19 ns at the slow
corner (mean 1.702 against 1.510 ns), and its skew is 0.134 ns against
0.107 ns. The SRAMs' clock pins lie between 0.033 and 0.085 ns ahead of
the registers' mean at the slow corner.

========= ====== ==================== ======= ====================
Clock     Corner Register latency, ns Skew    SRAM clock pins, ns
========= ====== ==================== ======= ====================
clk       slow   1.628 to 1.762       0.134   1.617 to 1.669
clk       fast   0.678 to 0.757       0.079   0.681 to 0.710
isp_clk   slow   0.979 to 1.018       0.039
isp_clk   fast   0.431 to 0.455       0.024
========= ====== ==================== ======= ====================

The timing views carry the insertion delays below, read as those of
section 5 (the first value of each table, at the smallest transition). The
hand-off constraints count each port delay from the reference arrivals
that their headers name: clk 1.6171 and 1.7873 ns at the slow corner and
0.6900 and 0.7626 ns at the fast corner, early and late.

========= ====== ======================== ========================
Clock     Corner min_clock_tree_path, ns  max_clock_tree_path, ns
========= ====== ======================== ========================
clk       slow   1.478                    1.622
clk       typ    0.943                    1.044
clk       fast   0.637                    0.716
isp_clk   slow   0.924                    0.963
isp_clk   typ    0.589                    0.625
isp_clk   fast   0.411                    0.435
========= ====== ======================== ========================

The table gives what differs from the base at the chip level.

============================ ======================= =======================
Item                         mirandela               mirandela_150 (1.4)
============================ ======================= =======================
die                          2,246.88 x 1,508.22 um  2,208.96 x 1,481.76 um
pins                         section 3               the base's edges, order
                                                     and layers, at the
                                                     places above
supply straps                section 4, first table  section 4, second table
clk period                   7.518 ns                6.666 ns
function                     the base                mirandela_eco2
power, workload, typical     100.2 mW                84.9 mW (83.9 mW at
                                                     release 1.3, 116.1 mW
                                                     at release 1.2)
static IR drop, strap feed   0.094%                  0.090% (1.08 mV, VSS)
clk skew at the registers,   0.107 ns                0.134 ns
slow corner
setup slack, slow corner     +0.743 ns               +0.460 ns
hold slack, fast corner      +0.075 ns               +0.075 ns
clock gates                  8                       122
spare cells                  none                    23 groups, section 12
============================ ======================= =======================

The power and IR figures are those of the sign-off run recorded in
runs/signoff.csv (the workload window of one stripe period at each level's
own clock), each with its own outline's feed points. The chip must run the
grade's clk at no more than 150 MHz and time it with the grade's own
views, since its arcs and insertion delays differ from the base's. Release
1.3's grade had the base's outline and pins; its abstract is not built by
release 1.4 (section 2).


12 Spare cells and ECO 3
========================

mirandela_150 of release 1.4 carries its spare cells in 23 groups
(doc/spec.rst, section 10.4), 685 cells with their ties. Each group holds
two inverters, a drive-2 buffer, two NAND2, a NOR2, an AND2, an OR2, an
XOR2, an A21OI, an A22OI, an O21AI, two MUX2, a delay cell (dlygate4sd3), a
tie-high and a tie-low cell, and a scan flop with reset, with the tie-low
cells that hold the spare gates' inputs. The groups of the compare and the
result packer also hold four more A22OI, two more A21OI and AND2, and one
more OR2. The groups stand over the logic of the interpolators (6 groups),
the statistics (4), the compare (7) and the result packer (6); no cell of
those four units' synthesized logic lies farther than 246.7 um from a
spare of each type (release 1.3's grade: 22 groups, 638 cells, 219.4 um).
The spare flops sit in the scan chains (7,648 scan flops in all) and are
clocked from clk, with a reset that the reset synchronizer drives. They
change nothing at the boundary: pins, outline, supply and the chains'
ports are those of section 11.

mirandela_150_eco3 is ECO 3 (interface specification, section 8.3) made on
mirandela_150's final layout in the metal masks alone. On release 1.4's
grade it takes eight spares (four A22OI, a NAND2 and two A21OI from the
packer's group nearest the change, and an AND2 from the next) and wires
them on Metal2 and Metal3. The masks that change are Via1, Metal2, Via2
and Metal3, in the comparison of the two GDS files (runs/eco3.rst); the
base layers, Metal1 and every layer from Via3 up, the clock tree, the pins
and the outline are equal to mirandela_150's, the latter as the sign-off
frozen check holds. A chip that took mirandela_150 of release 1.4 to
tapeout takes ECO 3 as a new set of those four masks. ECO 3 of release 1.3
stands on release 1.3's grade, with the base's outline, and does not fit
release 1.4's masks.

Its abstract LEF equals the grade's in name, size and every pin shape
(``check-views``, item lef.grade), and keeps the base's ports and pin
order (lef.ports.base). Its views are in build/handoff/mirandela_150_eco3,
from its own layout, and its timing differs from the grade's only in the
paths through the change. The table gives its figures beside the grade's,
from the sign-off runs of both levels recorded in runs/signoff.csv at
commit cc96c2a, and from the hand-off views.

============================ ======================= =======================
Item                         mirandela_150           mirandela_150_eco3
============================ ======================= =======================
function                     mirandela_eco2          mirandela_eco2 with
                                                     label regions
die                          2,208.96 x 1,481.76 um  the grade's
setup slack, slow corner     +0.460 ns               +0.460 ns
hold slack, fast corner      +0.075 ns               +0.075 ns
setup through the change     +2.281 ns               +2.022 ns
power, workload, typical     84.9 mW                 84.9 mW
static IR drop, strap feed   0.090%                  0.090%
clk insertion, slow corner   1.478 to 1.622 ns       1.478 to 1.622 ns
largest arc gap of the views 6.8 ps                  6.8 ps
spare flops, spare gates     23, every type          23, eight gates used
masks against mirandela_150  none                    Via1, Metal2, Via2,
                                                     Metal3
============================ ======================= =======================

The clock tree, the pins and every arc's clock insertion are the grade's,
so the chip's timing of the grade serves ECO 3 except on the paths through
the change, which keep 2.02 ns of setup slack at the slow corner. The spare
flops are not used by ECO 3, so both revisions have 7,648 scan flops on the
same chains in the same order.


13 The six-macro derivative
===========================

mirandela_150_pp512 has the function of mirandela_150_eco3 and holds each
ping-pong half in one single-port 512 x 64 SRAM instead of two 256 x 64
(doc/spec.rst, section 11). It belongs to release 1.5 and takes a mask set
of its own. Its ports, their edges, layers and order, the supply scheme,
both clocks at 6.666 ns, the port budgets and the eight scan chains are
the grade's. Its die is 2,154.24 x 1,443.96 um, derived once from its
netlist at 48% starting utilization and fixed, so its pins, its supply
pins and its abstract are its own. A chip floorplan made for the grade
cannot take it without moving the instance's neighbours, its pin wiring
and the supply straps. ``make handoff`` writes its views into
build/handoff/mirandela_150_pp512 from build/g150_pp512/flow, with the
512 x 64 macro's own views and the derivative's functional constraints
(constraints/func_150_pp512.sdc). The figures of this section are those of
its layout at commit a644578 (final DEF md5 3c57fe8f9b60). Every item of
``check-views`` passes on its views, lef.ports.base among them. The
largest gap of an arc is 6.6 ps (hold of tol_tdata[56], falling clk, slow
corner).

The pins, from its pin table (build/handoff/mirandela_150_pp512/
mirandela_150_pp512_pins.rst), beside the grade's of release 1.4. Every pin
keeps its edge, layer, shape and neighbours.

================ ======= ===================== =========================
Pins             Edge    mirandela_150, um     mirandela_150_pp512, um
================ ======= ===================== =========================
clk              north   x 805.44              x 805.44
rst_n            north   x 808.32              x 808.32
isp_rst_n        north   x 811.20              x 811.20
scan_en          north   x 1672.32             x 1672.32
test_mode        north   x 1675.20             x 1675.20
scan_in[7:0]     north   x 1678.08 to 1698.24  x 1678.08 to 1698.24
scan_out[7:0]    north   x 1701.12 to 1721.28  x 1701.12 to 1721.28
live_tdata[31:0] west    y 971.88 to 1050.00   y 918.96 to 997.08
live_tuser       west    y 1052.52             y 999.60
live_tlast       west    y 1055.04             y 1002.12
live_tvalid      west    y 1057.56             y 1004.64
live_tready      west    y 1060.08             y 1007.16
isp_clk          west    y 1062.60             y 1009.68
tol_tdata[63:0]  east    y 248.64 to 407.40    y 135.24 to 294.00
tol_tuser[1:0]   east    y 409.92 to 412.44    y 296.52 to 299.04
tol_tlast        east    y 414.96              y 301.56
tol_tvalid       east    y 417.48              y 304.08
tol_tready       east    y 420.00              y 306.60
res_tdata[63:0]  east    y 422.52 to 581.28    y 309.12 to 467.88
res_tuser[1:0]   east    y 583.80 to 586.32    y 470.40 to 472.92
res_tlast        east    y 588.84              y 475.44
res_tvalid       east    y 591.36              y 477.96
res_tready       east    y 593.88              y 480.48
VDD              stripes 29, x 61.48 to        28, x 61.48 to 2102.68
                         2178.28
VSS              stripes 29, x 23.68 to        29, x 23.68 to 2140.48
                         2140.48
================ ======= ===================== =========================

The east edge is at x = 2,154.24 um and the north edge at y = 1,443.96 um
in the derivative's block coordinates. The chip's TopMetal2 straps keep
the base's width (20 um) and pitch (151.2 um), with VDD centred at y =
41.58 + 151.2 k um (k = 0 to 9) and VSS at y = 117.18 + 151.2 k um (k = 0
to 8). Fed at their 280 and 261 crossings with the stripes, the block's
static IR drop is 0.120% (1.44 mV, VDD).

The block holds six memories, which the chip's memory test plan must
list. The wrappers tie every BIST input off and the bit mask high, so no
BIST controller of the chip reaches them, and the scan chains do not cover
their contents. They are exercised through the block's own function.

========================== ================================ ========= =====
Instance                   Macro                            Words x   Use
                                                            bits
========================== ================================ ========= =====
u_ring0/u_macro to         RM_IHPSG13_2P_256x32_c2_bm_bist  256 x 32  ring
u_ring3/u_macro                                                       banks
u_pingpong/u_pp0/u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist  512 x 64  half 0
u_pingpong/u_pp1/u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist  512 x 64  half 1
========================== ================================ ========= =====

The flow's clock report of the derivative's layout (build/g150_pp512/flow/
reports/final.clocks.rpt) gives the registers' arrivals below. The tree
has 1,566 buffers and 124 clock gates, two of them in front of the
ping-pong's capture registers.

========= ====== ==================== ======= ====================
Clock     Corner Register latency, ns Skew    SRAM clock pins, ns
========= ====== ==================== ======= ====================
clk       slow   1.768 to 1.966       0.198   1.746 to 1.844
clk       fast   0.758 to 0.886       0.128   0.735 to 0.830
isp_clk   slow   0.888 to 0.937       0.049
isp_clk   fast   0.388 to 0.418       0.030
========= ====== ==================== ======= ====================

The timing views carry the insertion delays below, read as those of
section 5. They differ from the grade's, so the chip must time the
derivative with its own views. The two-cycle read of the ping-pong SRAMs
is an exception inside the block that reaches no port, and the views hold
no arc of it.

========= ====== ======================== ========================
Clock     Corner min_clock_tree_path, ns  max_clock_tree_path, ns
========= ====== ======================== ========================
clk       slow   1.607                    1.827
clk       typ    1.015                    1.201
clk       fast   0.694                    0.845
isp_clk   slow   0.831                    0.880
isp_clk   typ    0.529                    0.573
isp_clk   fast   0.368                    0.398
========= ====== ======================== ========================

The table gives what differs from the grade at the chip level, from the
derivative's sign-off run recorded in runs/signoff.csv and its views.

============================ ======================= =======================
Item                         mirandela_150 (1.4)     mirandela_150_pp512
============================ ======================= =======================
die                          2,208.96 x 1,481.76 um  2,154.24 x 1,443.96 um
                             (3,273,149 um2)         (3,110,636 um2)
pins                         section 11              the same edges, order
                                                     and layers, at the
                                                     places above
function                     mirandela_eco2          mirandela_150_eco3
memories                     four 2P 256 x 32, four  four 2P 256 x 32, two
                             1P 256 x 64             1P 512 x 64
power, workload, typical     84.9 mW                 72.9 mW
static IR drop, strap feed   0.090%                  0.120%
clk skew at the registers,   0.134 ns                0.198 ns
slow corner
setup slack, slow corner     +0.460 ns               +0.421 ns
hold slack, fast corner      +0.075 ns               +0.069 ns
clk insertion, slow corner   1.478 to 1.622 ns       1.607 to 1.827 ns
clock gates                  122                     124
spare cells                  23 groups, section 12   24 groups, 708 cells
scan flops                   7,648                   7,631
============================ ======================= =======================

The derivative has no ECO level. A later metal-only change of it would
start from its own routed layout, as ECO 3 starts from the grade's.


14 Release 1.8
==============

Release 1.8 changes the RTL that every level shares (interface
specification, section 7.3): the abort of an ISP reset clears a
configuration whose last beat was taken before isp_rst_n fell, whatever
its restart bit, so the restart configuration is the one sent after the
fall (section 6). No port, beat format or port budget changes. Every level
was laid out again, on the outline of release 1.6, so every level takes a
new mask set, with its own views (``make handoff`` on the working build at
commit f6f80d7, whose layouts the release run rebuilt byte for byte). The
figures of sections 2 to 13 that name earlier commits describe the layouts
of those releases; the table below gives release 1.8's, from the sign-off
runs recorded in runs/signoff.csv and ``make check-views`` on those views.

============================ ============= ============= ============= =============
Item                         mirandela     mirandela     mirandela_150 mirandela
                                           _eco2         (and _eco3)   _150_pp512
============================ ============= ============= ============= =============
die, um                      2,246.88 x    the base's    2,208.96 x    2,154.24 x
                             1,508.22                    1,481.76      1,443.96
setup slack, slow corner     +0.769 ns     +0.266 ns     +0.407 ns     +0.375 ns
hold slack, fast corner      +0.074 ns     +0.074 ns     +0.071 ns     +0.068 ns
power, workload, typical     101.6 mW      101.7 mW      84.5 mW       72.0 mW
static IR drop, strap feed   0.086%        0.087%        0.110%        0.100%
clk latency and skew, slow   1.555, 0.101  1.557, 0.098  1.753, 0.205  2.091, 0.147
                             ns            ns            ns            ns
largest arc gap of the views 8.3 ps        8.3 ps        7.7 ps        39.4 ps
============================ ============= ============= ============= =============

The views of the derivative hold the hold constraints of tol_tvalid at the
rising and falling clk edges up to 39.4 ps above the layout's own timing
(slow corner, 20.8 ps typical and 16.0 ps fast), which is pessimistic for
the chip; every other arc lies within 10 ps or 2%, and every arc of the
base's, ECO 2's, the grade's and ECO 3's views does. The pins keep their
edges, layers and order. The base's and ECO 2's live\_ group moved as
section 3 gives. In the grade, ECO 3 and the derivative the north and east
pins stay where section 13 gives them, and the live\_ group with isp_clk
lies 7.56 um further south (grade, ECO 3, live_tdata from y 964.32 um) and
15.12 um further north (derivative, live_tdata from y 934.08 um).
build/handoff/LEVEL/LEVEL_pins.rst holds each level's whole table. The
supply stripes and the chip's straps are those of release 1.5.
