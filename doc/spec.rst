.. ===========================================================================
.. spec.rst : Mirandela-GTD block specification
.. ===========================================================================

=================================
Mirandela-GTD block specification
=================================

1 Design
========

Mirandela-GTD inspects boards after reflow. It maps each pixel (u, v) of a
golden raster into a live camera stripe by an affine transform that the CPU
fits to fiducials, resamples the live stripe bilinearly at that point,
normalizes each 32 x 16 region to the golden mean and deviation, and compares
every pixel with a per-pixel minimum and maximum. Four warp lanes handle four
adjacent golden pixels in each core cycle.

The block is one flat level in IHP SG13G2 with eight SRAM macros and a
133 MHz core clock. It was planned at about 31,000 standard cells. The first
full synthesis gave about 45,000 cells and 7,600 flip-flops (section 5.3),
which is now the planned size. Ports, beat formats,
arithmetic and the behaviour at every shared resource are specified in the
interface specification (doc/interface.rst). This document gives the
architecture, clocking, floorplan and budgets.

The block is one flat level, so sign-off times it whole, and no timing
across a hierarchy of hardened levels arises.

The RTL was frozen at commit b856d25. Every later change to it needs a reason
from a report, a review or a failing test. The fixes of review rows D1, D3
and D4, the abort's synchronizer and the wrap check of the configuration,
changed it for release 1.6, those of rows D2 and D5, the write side's
synchronizer of the core reset and the end of the dropping at the restart
configuration's last beat, for release 1.7, and that of row D6, the abort's
clear of a configuration taken before the ISP reset fell, for release 1.8.

2 Clocks, resets and modes
==========================

The block has two asynchronous clocks. The table gives them as the
constraints name them.

========= ======== ========== =========== =========== ========================
Clock     Port     Period     Setup unc.  Hold unc.   Domain
========= ======== ========== =========== =========== ========================
clk       clk      7.518 ns   250 ps      50 ps       everything but the FIFO
                                                      write side
isp_clk   isp_clk  6.666 ns   200 ps      50 ps       live input registers and
                                                      FIFO write side
========= ======== ========== =========== =========== ========================

Two modes are timed. In func, scan_en and test_mode are 0. In shift, both are
1 and both clocks run at 40 ns. Setup is signed off at the slow corner
(1.08 V, 125 C) and hold at every corner, with extracted parasitics and 5%
OCV.

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain (reset_sync). The live FIFO's read side is
cleared by the AND of both pins, synchronized into clk. Its write side is
cleared at once by isp_rst_n, and by rst_n through a two-flop isp_clk
synchronizer (u_isp_core_sync), so that live_tready changes only at isp_clk
edges while the ISP runs through a core reset. A flop on isp_clk
(core_catch_n), cleared by rst_n, holds a core reset of any width until the
write side's clear has taken it, and holds the read side in its clear until
then; a second flop (isp_clear_q) keeps that hold steady at the edge where
both end. A pulse that falls in the isp_clk cycle after the write side has
left its clear, with no rising isp_clk edge inside, is not held and does not
clear the write side, which has then taken no beat since its clear. Either
reset thus leaves both sides of the FIFO cleared. The core sees an ISP
reset through a two-flop synchronizer of the FIFO read side's clear, which
holds a reset pulse of any width until the second clk edge after its
release. Its falling edge, while the core is out of reset, is the abort: a
one-cycle flush of every engine
unit, the abort record and the resynchronization of section 7.3 of the
interface specification. In test_mode the synchronizers are bypassed.

The port budgets are given in the table below. They apply to every port of
the interface in both directions and count from the mean clock arrival at
the registers.

========= ======== ============= ==========================================
Interface Clock    Outside delay Reason
========= ======== ============= ==========================================
live\_    isp_clk  2.7 ns        the ISP is adjacent
tol\_     clk      4.1 ns        the DMA is across the die
res\_     clk      3.4 ns
========= ======== ============= ==========================================

3 Units and pipeline
====================

The engine is a pipeline of the units below, one module per file, in the
order of the data flow.

================ ================= ==========================================
Unit             Module            Function
================ ================= ==========================================
Live input       live_fifo         16 x 34 bit asynchronous FIFO, Gray
                                   pointers, input registers on isp_clk
Ring writer      ring_writer       one live word a cycle into the ring,
                                   written-row count, release rule
Coordinates      coord_gen         stripe and region-row sequencer, lane and
                                   row-start accumulators, release row
Fetch arbiter    fetch_arbiter     one-cycle window check, grant, bank
                                   addresses
Bank crossbar    bank_crossbar     read capture at the SRAM pins, 16 byte
                                   taps, per-lane tap registers
Interpolators    bilinear_interp   horizontal then vertical, one per lane
Statistics       region_stats      S and Q per region behind one clock gate
                                   each, snapshot at the region-row end
Gain solver      gain_solver       shared square root and divider, one
                                   result set per ping-pong half
Ping-pong        pingpong_ctrl     four single-port SRAMs in two halves,
                                   in-field intervals, readout sequencing
Normalize        norm_compare      gain and offset, clamp, compare, residual
Tolerance input  tol_parser        configuration check with its serial
                                   wrap check, shadow register, header
                                   file, tolerance FIFO
Results          result_packer     beat assembly, records, output register
Infrastructure   reset_sync,       synchronizers, clock gate and SRAM
                 sync_2ff,         wrappers
                 clock_gate,
                 sram wrappers
================ ================= ==========================================

The warp pipeline has the stages C0 (coordinate registers), C1 (window check,
grant and SRAM address), C2 (SRAM read, captured at the pins), C3 (crossbar
and tap registers), C4 (horizontal interpolation), C5 (vertical
interpolation) and C6 (statistics and ping-pong write). The readout pipeline
has P0 (address), P1 (SRAM read and capture), P2 and P3 (normalize), P4
(compare) and P5 (results). No stage is added inside the arbitration loop,
which runs from the C0 registers through the bank indices, the window check
and the grant to the SRAM address pins and to the hold of the coordinate
accumulators. coord_gen computes the next group's coordinates ahead, so the
loop holds only compares and multiplexers.

3.1 Ring and fetch
------------------

The ring holds 16 live rows of 64 words. Bank b = 2 (row parity) + (word
parity), and the bank address is {slot[3:1], word[5:1]}. The row slot
follows the aligned-base circular addressing of *Design of high-performance
special address generator for DSP*, section 4, with START = base & CODE,
END = START | BK taken as exclusive and one conditional subtract of BK. The
depth BK is the parameter RING_ROWS, fixed at 16, because an odd depth breaks
the row-parity banking and a shallow one deadlocks the ring.

The arbiter reads a row only once it is completely written, and the writer
writes row r only when r < release + 16, where the release row is
clamp(floor(min(y(0, v), y(255, v))), 0, live_rows - 1) of the golden row v
in fetch. The release row therefore stays within the live stripe's own rows.
It never falls from one golden row to the next, because the configuration
check rejects a22 < 0 and every map that wraps within the golden stripe
(interface specification, section 4.3).
Reads cover rows release to written - 1 and the write row is below
release + 16, so a read and a write never meet on one address in one cycle,
which matters because the kit's two-port SRAM has no conflict handling.

At a start of stripe the writer holds the first word until the previous
stripe's last golden row has left the fetch stage, and the written-row and
release counters then restart together at slot 0. After the last golden row
of a stripe has left the fetch stage the writer drops live words up to the
next start of stripe, so live rows beyond the golden stripe never hold the
ring.

A lane group is served in one cycle when all its taps lie in two adjacent
rows and two adjacent words. Otherwise the lanes that fit the window of the
lowest-numbered unserved lane are served, the accumulators hold, and the
rest follow in the next cycles. The crossbar keeps each lane's taps until the
whole group is served, so a group leaves C3 complete.

3.2 Statistics and solver
-------------------------

Each region's sum (17 bits) and sum of squares (25 bits) sit behind their
own clock gate, whose enable is one net. At the end of a region row the eight
pairs are copied into a snapshot (8 x 42 bits) and the accumulators restart,
so the next region row needs no pause. The solver reads only the snapshot.
It takes the regions in turn through one square root and one divider, each
retiring two result bits a cycle, and overlaps the square root of one region
with the division of the previous one, so that all eight gains are known
within 100 cycles of the snapshot. Gains and offsets are kept in one set for
each ping-pong half, with a ready bit for each region.

3.3 Ping-pong and readout
-------------------------

Each half holds one region row of warped pixels in two 256 x 64 SRAMs
(u_pp0 and u_pp2 for half 0, u_pp1 and u_pp3 for half 1). A half is free,
being written, full, or being read. The warp writes one half while the
readout reads the other, and a half is written again only after its readout
has ended. Beside each half the first in-field column and the last in-field
column plus one of every golden row are stored (16 x 2 x 9 bits). The
affine map makes the in-field pixels of a row one interval, because the
configuration check rejects every map that wraps within the golden stripe.
The readout rebuilds each pixel's out-of-field flag from them.

The readout of a region row starts when its half is full. It copies the
header fields that the region records echo into the result packer and frees
that header slot. Each pixel beat waits for a tolerance beat, for the gain
of its region and for room in the result packer, which grants credits so
that the readout pipeline never stalls.

3.4 Stripes
-----------

coord_gen starts a stripe when the configuration is in the shadow register,
the live start of stripe is held at the ring writer, and the previous
stripe's warp has finished. A region row starts when a ping-pong half is free
and all eight headers of the row are stored. A rejected configuration waits
until the readout of every earlier region row has ended, so that its error
record follows their results, and then consumes its live stripe.

4 Memories
==========

Each SRAM sits behind a wrapper with its BIST inputs tied off and A_DLY and
B_DLY tied to 1. Each read output is captured in a register at its pins with
no logic in between.

============= ================================== =============== ==========
Instances     Macro                              Size (um)       Use
============= ================================== =============== ==========
u_ring0 to 3  RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97 ring banks
u_pp0 to 3    RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78 ping-pong
============= ================================== =============== ==========

The six-macro derivative holds each ping-pong half in one 512 x 64 SRAM
instead of two of these, and its memories are given in section 11.1.

5 Budgets
=========

5.1 Rate
--------

A half is free again only after its region row has been warped (W cycles),
solved (S cycles) and read out (R cycles). The two halves alternate, so a
region row takes (W + S + R) / 2 cycles in steady state. Per region row of a
256-wide stripe, W = 1,024 cycles at 0 degrees. At 1.5 degrees a group needs
a third row with probability 3 sin(1.5 degrees) = 7.9%, so W = 1,104. S is
at most 100 and R = 1,032 (1,024 pixel beats and 8 records). The table gives
the resulting rates.

============ ======== ==================== ============
Rotation     W        (W + S + R) / 2      Rate
============ ======== ==================== ============
0 degrees    1,024    1,078                95.0%
1.5 degrees  1,104    1,118                91.6%
============ ======== ==================== ============

The specification requires 87.5% at 1.5 degrees. Between stripes the next
configuration and its first headers may precede the last tolerance group of
the current stripe (interface specification, section 4.6), so the next warp
waits only for the ring to refill, about 9 rows of 64 cycles at 1.5 degrees,
and not for the last readout.

The bench measures the sustained rate over four back-to-back stripes of 16
region rows (256 golden rows each), with every configuration and its first
header groups ahead of the last tolerance group of the stripe before and no
gap in either input stream. The rate is the count of tolerance beats (four
golden pixels each) over the cycles from the first output pixel of the first
stripe to the last of the fourth. The rate within one stripe, from its first
to its last output pixel, is printed beside it, and the hand-over counts the
cycles from the last output pixel of one stripe to the first of the next.
The table gives the figures of the bench's aligned and workload runs.

============ =============== ================ ====================
Rotation     Sustained rate  Within a stripe  Hand-over         
============ =============== ================ ====================
0 degrees    97.28%          97.85%           135 cycles
1.5 degrees  90.81%          92.89%           541 cycles
============ =============== ================ ====================

5.2 Timing
----------

Three paths set the timing. The SRAM read takes 5.25 to 5.40 ns at the slow
corner, which leaves about 1.2 ns for wire and setup after derate and
uncertainty, so the capture registers sit at the pins. The arbitration loop
has about 6.2 ns for logic and wire after clock-to-output, setup,
uncertainty, 5% derate and the scan multiplexer. At the slow corner the SRAM
address pins need about 0.85 ns of hold and the data pins about 1.05 ns, so
hold repair adds about two delay cells to each of the 384 data pins. These
800 cells are budgeted outside the synthesized count and placed along the
pin edges.

5.3 Area and outline
--------------------

Starting utilization is the synthesized cell area plus the macro area over
the core area, at 48%, with an aspect ratio of 1.5:1. Flip-flops count at the
area of their scan versions. The table gives the figures of the synthesis of
the frozen RTL, from which the routed design was built (runs/routed.rst).

================================= ==================
Quantity                          Value
================================= ==================
Standard cells                    44,972
Flip-flops                        7,619
Cell area (flops as scan flops)   0.828 mm2
Macro area                        0.758 mm2
Core area at 48%                  3.306 mm2
Core                              2,225.76 x 1,485.54 um
Die                               2,245.92 x 1,508.22 um (3.387 mm2)
================================= ==================

From release 1.6 on the base keeps the outline of releases 1.0 to 1.5,
2,246.88 x 1,508.22 um (core 2,226.72 x 1,485.54 um), held fixed in the
layout settings as the grade and the derivative keep theirs. The
configuration's wrap check brought the synthesis to 45,841 cells at
release 1.6, for which the rule gives a die of 3,409,600 um2, over the
3,400,000 um2 goal, and 48.31% starting utilization on the fixed core.
Release 1.7's synthesis had 45,739 cells and release 1.8's has 45,878; both
start at 48.29% on it.

The count is well above the 31,000 cells that the plan estimated, mostly in
registers that the function fixes: the header file for two region rows, the
tolerance FIFO, the two gain sets, the in-field intervals, the SRAM capture
registers and the result FIFO.

The table below gives the same synthesis by unit, from its report
(build/synth/reports/cells_by_unit.rpt) and its netlist
(build/synth/mirandela.v) of the RTL at commit b856d25. It is generated by
scripts/size_by_unit.py. Areas are the synthesized ones, with flip-flops at
their own area. Lane cells are the cells that belong to exactly one lane.
These are the registers that the RTL repeats for each lane or for each pixel
of a beat, every gate that feeds such registers of one lane only, and every
gate that is computed from one lane's registers alone and feeds lane
registers. Gates that join lanes, such as the arbiter's window multiplexers,
count as shared, and so does logic that serves the block once, such as the
release row taken from lane 0. Synthesis moved the arbiter's tap clamps and
window check to the top level, so the top has lane cells too.

.. Generated by scripts/size_by_unit.py from build/synth/reports/cells_by_unit.rpt and build/synth/mirandela.v, by unit

================== ====== ========== ========== ========== ==========
Unit                Cells Flip-flops Area (um2) Lane cells Lane flops
================== ====== ========== ========== ========== ==========
(top)               1,306         37     13,511        549          0
g_lane[0].u_interp  1,465         50     16,005      1,465         50
g_lane[1].u_interp  1,454         50     15,976      1,454         50
g_lane[2].u_interp  1,434         50     15,836      1,434         50
g_lane[3].u_interp  1,448         50     15,918      1,448         50
u_bank_crossbar     2,795        453     43,843      2,604        300
u_coord_gen         4,306        493     60,100      2,243        256
u_core_reset            2          2         98
u_fetch_arbiter       209        133      7,165        182        108
u_fifo_read_reset       2          2         98
u_gain_solver       6,428      1,026     99,699
u_isp_alive_sync        2          2         98
u_isp_reset             2          2         98
u_live_fifo         2,613        638     48,784
u_norm_compare      4,211        332     53,327      3,704        296
u_pingpong          3,738        988     72,978        478        132
u_region_stats      3,189        724     57,762
u_result_packer     3,681        823     66,156
u_ring0                38          0        281
u_ring1                38          0        276
u_ring2                38          0        278
u_ring3                38          0        276
u_ring_writer         335         82      6,227
u_tol_parser        6,200      1,682    121,995
Total              44,972      7,619    716,786     15,561      1,292
================== ====== ========== ========== ========== ==========

The lane count LANES is 4. With three lanes, the lane cells of the warp
(interpolators, coordinate accumulators, tap clamps, arbiter and crossbar
taps) lose a quarter. A golden row of 256 pixels then takes 85 groups of
three and one group of a single pixel, which costs a seventh group-index bit
through C0 to C5 and a lane mask for the last group. The ping-pong word
halves, the 32-pixel regions of the statistics and the in-field columns all
take aligned groups of four pixels, so a regrouping register after C5 collects
three pixels a cycle into groups of four. It holds up to three pixels, each
with its in-field bit, and a registered output group with its row, index and
end flag. The statistics and everything after them keep four pixels. The
live beat needs no regrouping, because the crossbar takes each tap from the
two-word window whatever the lane count. Regrouping logic is counted from the
widths of the RTL, with a multiplexer beside each enabled flip-flop and
n - 1 two-input multiplexers per bit for a choice of n. The table gives the
estimate with the readout left at four pixels a beat.

.. Generated by scripts/size_by_unit.py from build/synth/reports/cells_by_unit.rpt and build/synth/mirandela.v, three-lane warp

============================================== ====== ==========
Part                                            Cells Flip-flops
============================================== ====== ==========
Synthesis at LANES = 4                         44,972      7,619
Warp lanes, one in four                        -2,845       -216
Row as 85 groups of three and one single pixel    +48        +18
Groups of four pixels after C5                   +288        +77
LANES = 3, readout of four pixels              42,463      7,498
============================================== ====== ==========

A readout of three pixels a beat would also take a quarter off the lane
cells of the ping-pong read and of normalize and compare. It would then need
regrouping at the tolerance beat, the ping-pong word and the result beat,
which all hold four pixels, and the table shows that this costs about what it
saves.

.. Generated by scripts/size_by_unit.py from build/synth/reports/cells_by_unit.rpt and build/synth/mirandela.v, three-pixel readout

===================================== ====== ==========
Part                                   Cells Flip-flops
===================================== ====== ==========
Readout lanes, one in four            -1,046       -107
Tolerance beat, four fields to three    +348        +50
Ping-pong word, eight pixels to three   +309        +67
Result beat, three fields to four       +396        +50
Readout of three pixels instead           +8        +60
===================================== ====== ==========

The lowest estimate at LANES = 3 is therefore 42,463 cells and 7,498
flip-flops. Even if the 822 gates that join warp lanes shrank by a quarter
as well, it would be 42,258 cells. Both lie about 14% above 37,200 cells,
which is 20% above the plan, so three lanes would not bring the block near
its planned size. Three lanes would also give at most three pixels a cycle,
75% of the four pixels a cycle against which the interface specification
(section 7.4) requires seven eighths at 1.5 degrees. LANES stays 4, and no
synthesis at LANES = 3 was run.

5.4 Power
---------

Static IR drop is at most 3% of the supply on each rail, 36 mV at the
typical corner. The plan estimated 70 mW at 133 MHz, about 58 mA. The
sign-off power check on the routed base gives 100.2 mW at the typical corner,
about 83 mA, over one stripe period of the sustained workload run (the
run recorded at commit 27671e2). Fed only at the crossings of the chip's
TopMetal2 straps with the block's TopMetal1 stripes, the static drop is
0.094% (runs/ir_feed.rst gives the feed).

The estimate of 70 mW came with no breakdown, and the measured 100.2 mW
exceeds it by 30 mW. The breakdown of the base's sign-off figure
(runs/power.rst) shows where: the clock pins of the 7,619 flip-flops take
34.4 mW and the clock tree that drives them 15.7 mW, half of the block's
power, although most of those flops hold their value on most cycles and
only the statistics' 336 accumulators sit behind clock gates. Each scan
flop's clock pin alone costs about 4.5 uW at 133 MHz, whether it loads or
not, and the plan counted 5,600 flops, where the RTL has 7,619. The eight
SRAM macros take 32.3 mW (17.9 mW for the four single-port ping-pong
macros, which are read or written on most cycles, and 14.4 mW for the ring),
the rest of the registers 6.8 mW, the combinational logic 10.9 mW, and
leakage 0.013 mW at the typical corner. The 150 MHz grade recovers most of
the clock pins' share by clock gating (section 10.6).

6 Floorplan
===========

Macros block Metal1 to Metal4 and Metal5 runs east to west over them, so no
signal crosses a macro from north to south and the floorplan keeps a
vertical channel. Two logic bands each lie between two rows of macros whose
pin edges face the band. The table gives the plan from north to south, with
the ring banks in the northern half and the ping-pong SRAMs in the southern
half. The east strip, beside the macro columns, holds the tolerance parser,
the result packer and the solver.

================= ========================== ==========================
Row               Left column                Right column
================= ========================== ==========================
north macro row   u_ring0, pins south        u_ring1, pins south
band A            live FIFO, ring writer     arbiter, crossbar,
                  and read capture           interpolators
middle macro row  u_ring2, pins north        u_ring3, pins north
middle macro row  u_pp0, pins south          u_pp1, pins south
band B            ping-pong buses,           normalize and compare
                  statistics
south macro row   u_pp2, pins north          u_pp3, pins north
================= ========================== ==========================

The middle macro rows stand back to back with a 10 um gap for supply
stripes. Live pins and isp_clk lie on the west edge inside band A. Tolerance
and results pins lie on the east edge inside band B. Clock, resets and scan
lie on the north edge over the channel and the east strip. The crossbar and
the statistics adders, the two congestion risks, are in different bands.

The power grid uses Metal1 rails, Metal5 stripes running east to west and
TopMetal1 stripes running north to south, with the block's supply pins on
TopMetal1. Metal5 stripes stand over the SRAMs, where they cross the Metal4
supply pins of every SRAM. Over the logic the TopMetal1 stripes reach the
Metal1 rails through via stacks, and Metal5 is left to signals, because
Metal5 stripes there would run parallel to the rails and take tracks from
the only signal layer that crosses the macros. Signals use Metal1 to Metal5,
and nothing uses TopMetal2.

7 Test
======

Full scan uses eight chains. Chain 7 holds the isp_clk flops and chains 0 to
6 the clk flops, so that no chain crosses a clock. Chains 0 to 6 are balanced
to within 10% (1,003 to 1,005 flops in the trial placement). Chain 7 holds
only the 586 isp_clk flops, so it is shorter, which costs no shift time
because the longest chain sets it. No chain ends on a synchronizer's first
stage. Every clock gate has its test enable on scan_en.

8 Late changes
==============

Both planned late changes must fit on the routed database within 250 cells
each. The base design therefore keeps the vertical interpolator's rounding
bit (fraction bit w_q[15] of each lane) in a register, which synthesis would
otherwise drop as unread, keeps the compare's bounds in the netlist, stores every
header whole (the reserved field included) for both region rows in flight,
echoes the reserved field in the region record, gives each region's
accumulators a clock gate whose enable is one net, and leaves free area
beside the interpolators, the statistics and the compare. From release 1.7
on, the base's setup repair after the clock tree also keeps 1.6 ns of slack
in hand on the paths into the region statistics' group sums, which ECO 1's
rounding lengthens by about 1.9 ns (flow/eco_headroom.tcl), so that ECO 1
sizes few old cells.

8.1 ECO 1, rounding and bounds
------------------------------

The revision mirandela_eco1 rounds the vertical interpolation half up and
lets a pixel equal to its minimum or maximum pass (interface specification,
section 8.1). Each change is one expression, given in the table below.

================ ==========================================================
Module           Expression in mirandela_eco1
================ ==========================================================
bilinear_interp  pixel = w_q[23:16] + {7'd0, w_q[15]}
norm_compare     defect = !p3_oof[j] && (p3_norm[j] < bound_min ||
                 p3_norm[j] > bound_max)
================ ==========================================================

Bit w_q[15] is a register in the base, kept by synthesis although nothing
reads it there, so the increment in each lane needs no flip-flop. Without
it, the first trial of the change had to rebuild the low half of the
vertical multiply behind four new registers (247 cells). It adds an 8-bit carry chain after the C5
registers, in front of the squares and sums of the statistics and the data
pins of the ping-pong SRAMs. The sum cannot overflow, because w_q is at most
255 x 65,536, where w_q[15] is 0. The compare keeps its two 8-bit comparators
per lane with the equal case moved, so the P4 path does not grow.

The bench run test=eco sends an aligned stripe with a row offset of half a
pixel, so that every lane has fy = 128 and about half of the pixels land
exactly on one half, a stripe with fx = fy = 128 and a rotated stripe. Their
bounds lie on, just inside and just outside each pixel's normalized value.
For each lane the bench counts the checked pixels whose vertical fraction is
exactly 0x8000 and the in-field pixels equal to their minimum and to their
maximum, prints the counts and fails when any of them is zero.

8.2 ECO 2, region mask
----------------------

The revision mirandela_eco2 adds the region mask of the interface
specification, section 8.2, to mirandela_eco1. The table lists the changes.

================ ==========================================================
Module           Change in mirandela_eco2
================ ==========================================================
mirandela        stats_mask[k] = hdr_reserved[stats_slot][k][0], the masks
                 of the region row at the statistics
pingpong_ctrl    new output wr_hdr_slot = row_slot[write_half], the header
                 slot of that row
region_stats     group_valid is loaded with in_valid &&
                 !in_mask[in_index[5:3]], and row_end with group_last alone
result_packer    a pixel beat enters the FIFO with bits 9, 25, 41 and 57
                 cleared when bit 0 of its region's echoed reserved field
                 is set
================ ==========================================================

A masked group is dropped as it enters the statistics, so hit stays low for
its region and region_enable[k] is high only in the restart cycle at the
start of the row. The accumulators load zero there and keep it, and the
snapshot at the row end takes S = 0 and Q = 0. The solver, the gain sets and
normalize and compare are unchanged and give the values of the interface
specification for S = Q = 0. The restart at each region-row end still opens
every gate whatever the masks, so a mask never reaches the next row. row_end
now follows group_last alone, so that a masked region 7 still ends the row.
In the base, group_last implies group_valid, so this alters nothing there.

The statistics read the mask from the header file. The header slot of the
row at C5 is that of the ping-pong half being written, and it stays valid
until the readout of that row starts (assertion a_mask_held), so each group
meets the mask of its own row even when the next row's groups follow at
once. The readout takes the mask from the echo registers of the result
packer, which are loaded from the same header when the readout starts, so a
header group that refills the slot during the readout does not reach it.

ECO 2 adds no flip-flop. Both masks already sit in registers, the stored
reserved bits of the header file for both region rows in flight and the
packer's echo copy, so no clock-tree cell, clock gate or scan-chain change
is needed. An 8-bit mask register beside the statistics was rejected.
Loaded at a row start it would mask the groups of the previous row still in
C1 to C5, and loaded at a row end it could read a header group that has not
arrived yet.

By count of the expressions the change is about 30 gates: eight 2:1
multiplexers for the slot, a 7-multiplexer tree and an AND for group_valid,
one multiplexer for wr_hdr_slot, and a 7-multiplexer tree with four AND
gates in the packer. The registers whose fan-in cones change are group_valid
and row_end in region_stats and the four defect bits of each of the eight
result FIFO entries, which share four nets. No adder, multiplier or
accumulator cone changes. The mask path runs within one cycle from the
header file in tol_parser, in the east strip, to group_valid in band B.

The bench run test=eco sends a stripe whose masks change from row to row
(region 3 alone between unmasked neighbours, then regions 0, 5 and 7, then
regions 0 and 3), a stripe with region 7 masked and then every region
masked, two stripes with one region in four masked at random behind a
stalling consumer, and a masked first region row after a core reset and
after an ISP reset. For each masked region the bench checks that no defect
is set and that the record carries gain 4,096, flat 1 and offset
floor(mean / 16), and it checks every beat of the unmasked regions against a
prediction with all masks clear. It prints how many masked records, cleared defects,
mask changes in each direction and masked first rows after each reset were
checked, and fails when any count is zero. The other runs send no mask. The
run ends with a stripe of faint regions, whose roots lie between 512 and
1,024, so that the lowest radicand bits of the solver reach the gain.

8.3 ECO 3, label regions
------------------------

The revision mirandela_150_eco3 adds the label regions of the interface
specification, section 8.3, to the 150 MHz grade (section 10), whose
function is that of mirandela_eco2. It is made as a metal-only change on the
grade's routed layout. ECO 3 was not planned, and it is small because the
base keeps every reserved bit of the headers in the packer's echo registers.
The table gives the one changed expression.

================ ==========================================================
Module           Expression in mirandela_150_eco3
================ ==========================================================
result_packer    defect_clear = (echo[in_region][0] || echo[in_region][1])
                 ? 64'h0200_0200_0200_0200 : '0
================ ==========================================================

The echo registers hold all 16 reserved bits of the eight headers of the row
in readout, loaded from the header file when its readout starts
(rr_echo_load), so the label is already in a register. The change adds no
flip-flop, clock-tree cell or clock gate, and the scan chains stay as they
are. A label leaves
the statistics, the solver and the compare as they are, so mirandela,
pingpong_ctrl and region_stats do not change. The label is selected by
in_region as the mask is, so each pixel beat meets the label of its own row
for the reason given in section 8.2.

By count of the expressions the change is about ten gates: a multiplexer
tree over echo[k][1] of the eight regions, selected as bit 0 is, and one OR
gate into ECO 2's defect clear. On the grade's layout it takes eight spare
cells (section 10.5). The registers whose fan-in cones change are the defect
bits of the eight result FIFO entries, fifo_data[0] to fifo_data[7] bits 9,
25, 41 and 57 in result_packer (bit 16j + 9 for lane j). No other cone
changes.

The bench run test=eco sends a stripe whose labels come and go between rows
(regions 1 and 2 in row 0, with region 2 also masked, regions 0, 1, 6 and 7
in row 1 beside a masked region 4, and regions 0 and 5 in row 2), a stripe
whose one region row is labelled in every region, two stripes with one
region in four masked and one in four labelled at random behind a stalling
consumer, and labels in the first region row after a core reset and after an
ISP reset, where region 4 is also masked. The stimulus of ECO 2 fills the
reserved bits above bit 0 at random. The bench of ECO 3 clears bit 1
wherever a run does not set it on purpose, so that the other runs keep their
defect checks, and its reference model applies the label in every run. In a stripe with a label, every beat is also compared
with a prediction with bit 1 clear, which is ECO 2's, with the defect flags
of the label regions cleared and the label echoed in the records. The bench
prints how many label records, records with both bits, defects cleared where
ECO 2 flags one, residuals kept beside them, labels set and released between
rows, label pixel beats held by res_tready and label records in the first
row after each reset were checked, and fails when any count is zero.

9 Verification
==============

The reference model (tb/gtd_model_pkg.sv) computes the exact results stream
of a stripe from its inputs, as the interface specification defines it. The
top-level testbench drives all three streams, compares every result beat in
order, and runs the cases listed in the review table (doc/design_review.rst).
The workload run prints FIGURE rotated_rate_pct, the sustained results rate
at 1.5 degrees over four stripes (section 5.1), and the aligned run prints
aligned_rate_pct at 0 degrees. The power window of the workload run is one
stripe period, from the first output pixel of the second stripe to the first
of the third, so it holds one hand-over.

The mutants check of the sign-off command draws 50 mutants. Three survive,
and each changes nothing that any input sequence can show, so no test is
written for them.

============================ ================================================
Survivor                     Why no input shows it
============================ ================================================
byte mask bit 32 of u_pp2    the lower word of a ping-pong SRAM word is
stuck at 1                   written one cycle before the upper word, which
                             every golden row writes next, so the wrong bit
                             is overwritten before any read
solver half captured while   snap_half changes only at the next region-row
snap_valid is low            end, more than 1,000 cycles later, so the solver
                             holds the same half either way
crossbar index register      c3_index is read only together with c3_valid,
loaded every cycle           which still marks the completed group
============================ ================================================


10 The 150 MHz grade
====================

The grade (level mirandela_150) is the function of the ECO 2 revision built
again from synthesis with the core clock at 6.666 ns. It keeps the base's
ports, the edge and order of its pins, the ISP clock, the clocks' setup and
hold uncertainties, the port budgets in nanoseconds, 5% OCV, both modes, the
eight scan chains with clock gating and the power grid's plan. From release
1.4 on it has an outline of its own, derived from its own netlist at the
base's starting utilization (section 10.7), so it is not a drop-in
replacement for the base: the chip floorplan gives it its own instance
size, pin places and supply straps. Up to release 1.3 it kept the base's
die, core and pin shapes. The RTL is the ECO 2
revision's (both patches on the frozen RTL), and the bench and the reference
model are those of ECO 2, because a speed grade changes no function.

Both clocks now run at 150 MHz, with no relation between their phases. The
live FIFO's Gray pointers and two-flop synchronizers hold for any ratio of
the two clocks, and each synchronizer's first stage keeps almost a full
period (6.666 ns less its clock-to-output and setup) to resolve.

10.1 Budgets
------------

Setup is judged at the slow corner with 5% OCV and 0.25 ns of uncertainty,
so a register-to-register path has 6.416 ns for clock-to-output, logic,
wire, setup and the clock paths' derate. All figures below are derated, so
the cells and wires themselves get a twentieth less. The capture flops are
scan flops (sg13g2_sdfrbpq_1), whose setup at the slow corner is 0.30 to
0.35 ns at the data and clock slews of the layout, with the scan multiplexer
inside, and whose clock-to-output is about 0.40 ns. On a clock tree of about
1.5 ns the derate costs up to 0.15 ns between launch and capture, of which
the timer credits back the common part of the two clock paths (0.04 to
0.10 ns on the read paths of the first routed run).

The SRAMs' clock-to-output at the slow corner, at clock slews up to 0.11 ns
and loads up to 0.034 pF, is 5.25 to 5.37 ns for the two-port ring banks and
5.15 to 5.27 ns for the single-port ping-pong SRAMs, or 5.52 to 5.64 ns and
5.41 to 5.53 ns derated. Their input pins need up to 0.60 ns of setup on
address and data, up to 0.65 ns on the read and write enables and up to
0.97 ns on the macro enable.

The port budgets count from the mean clock arrival at the registers
(section 2), so a port path pays only its register's derate and distance
from that mean, about 0.08 ns. Both tready ports are held to their stream's
budget.

The table gives the budget of each path that sets the grade's timing. The
last column is what is left for wire and skew (read paths) or for logic and
wire (the rest).

============================= ============================== ==============
Path                          Fixed part, derated            Left
============================= ============================== ==============
ring read, B_DOUT to capture  clock-to-output 5.52 to 5.64,  0.28 to 0.45 ns
                              setup 0.30 to 0.35, derate
                              0.15
ping-pong read, A_DOUT to     clock-to-output 5.41 to 5.53,  0.39 to 0.56 ns
capture                       setup 0.30 to 0.35, derate
                              0.15
arbitration loop, C0 to the   clock-to-output 0.40, setup    5.27 ns
ring read address             0.60, derate 0.15
arbitration loop, C0 to the   clock-to-output 0.40, setup    4.90 ns
ring read enables             0.97, derate 0.15
arbitration loop, C0 to the   clock-to-output 0.40, setup    5.52 ns
accumulators' hold (stall)    0.35, derate 0.15
coordinate carry chains,      clock-to-output 0.40, setup    5.52 ns
vertical multiply, rounding   0.35, derate 0.15
incrementer into the squarer
tolerance inputs              4.1 outside, setup 0.35,       1.89 ns
                              derate and spread 0.08
result outputs                3.4 outside, clock-to-output   2.54 ns
                              0.40, derate and spread 0.08
============================= ============================== ==============

The read paths lose exactly the 0.852 ns by which the period shrinks: at
7.518 ns they had 1.13 to 1.30 ns (ring) for wire and skew. They have no
logic to spend, and a capture flop 100 um from its pin and a skew of
0.1 ns between the macro's leaf and the flop's leaf use up the ring's worst
case.

10.2 Meeting the budgets
------------------------

Read paths. The floorplan of section 6 faces every SRAM's pin edge to a
logic band, and each read output goes to its capture register with no logic
in between (section 4). Timing-driven placement puts the 384 capture
registers in the rows along the pin edges, and the clock tree balances the
SRAMs' clock pins with the registers, so that a read path sees only the
skew between two leaves of one tree. A skew scheduled at the macros is the
next step if the routed read paths miss. Advancing a macro's clock by t
gives its read paths t and its input pins t more hold, and takes t of setup
from every input pin. The ping-pong SRAMs' inputs start at registers and
hold no arithmetic, so they have the room. The ring banks' read address and
enables end the arbitration loop, so their clock can be advanced only by
what the loop has left after routing.

Arbitration loop. The loop holds only compares and multiplexers, because
coord_gen computes the next group's coordinates ahead (section 3), and the
stall reaches the accumulators as a register enable, not through a clock
gate. Its registers lie in band A between the ring banks' pin edges, so its
wires are short, and synthesis at 6.666 ns maps it for delay.

Arithmetic. The coordinate accumulators, the vertical multiply and ECO 1's
rounding incrementer are registered on both sides, and synthesis at the
grade's period maps them for delay. The longest is the path from the
vertical product's register (w_q) through the rounding incrementer into the
squarer of the statistics. The interpolators lie in band A and the
statistics in band B, so this path also carries the wire down the channel,
and placement pulls both ends towards the channel. The crossbar, the
normalize multiply, the solver's steps and the other units' paths are
timed in the same runs, by class (runs/grade_150.rst).

Ports. The tolerance inputs and tol_tready reach or leave the parser's skid
registers through a few gates, and the result outputs and res_tready come
straight from or go straight to registers, so the port budgets need no
change.

Hold. Hold is repaired at the slow and fast corners together, behind the
clock tree on the placement estimate and again on the global routes, with a
margin of 0.07 ns beyond the 0.05 ns uncertainty, and signed off at every
corner in both modes. The SRAMs' input pins need up to 0.64 ns of hold at
the fast corner and up to 1.38 ns at the slow one, so most delay cells
stand in front of them. A delay cell must sit on the branch to the pin that
needs it and never on a net stem that also feeds a setup-critical path,
because its delay then adds to that path. Where the loop's long and short
paths meet at the last multiplexer in front of a ring address pin, a delay
cell on the pin's own net costs the loop, which must keep that slack after
hold repair. The run record lists every delay cell with the setup slack
through it.

10.3 Implementation
-------------------

make GRADE=150 builds the grade in a folder of its own from the ECO 2
revision's patched sources, with its own functional constraints and its
own layout settings on top of the base's. Up to release 1.3 the floorplan
took the base's die, rows and pin shapes from the base's floorplan, so the
starting utilization followed from the grade's synthesis (48.12% at its
first synthesis, 46.35% with the clock gates of section 10.6). From release
1.4 on the grade's settings hold its own core and die, derived once by the
rule of section 5.3 (section 10.7), and the floorplan places its pins by
the base's own pin constraints on that outline. The power grid, the
scan chains and the clock tree are built as the base's are, and the static
IR drop is judged again with the grade's own activity at 150 MHz.

10.4 Spare cells
----------------

The grade is the revision that the chip takes to its next tapeout, and a
change after that tapeout must be made in the metal masks alone. The grade
therefore carries spare cells: gates whose inputs are tied low and whose
outputs are open, and scan flops, set out in groups over the logic where
section 8 expects late changes.

Every group has the same mix, chosen from the gates that the three late
changes have needed. ECO 1 added 202 cells, mostly NOR, AOI and OAI gates,
AND and OR gates, inverters, buffers and an XOR and XNOR pair for each
rounding carry. ECO 2 added 115, mostly OAI and NAND gates and AOI22 gates
for its multiplexers. ECO 3 (section 8.3) needs AOI22, AND, NAND and OR
gates. The table gives one group.

====================== ===== ==============================================
Cell                   Count Use
====================== ===== ==============================================
sg13g2_inv_1           2     inversion, buffering of short nets
sg13g2_buf_2           1     buffering
sg13g2_nand2_1         2     logic
sg13g2_nor2_1          1     logic
sg13g2_and2_1          1     logic, carry generate
sg13g2_or2_1           1     logic
sg13g2_xor2_1          1     sums of a carry chain
sg13g2_a21oi_1         1     carry propagate, gating
sg13g2_a22oi_1         1     two-input multiplexing with decoded selects
sg13g2_o21ai_1         1     gating
sg13g2_mux2_1          2     multiplexers
sg13g2_dlygate4sd3_1   1     hold delay
sg13g2_tiehi           1     a constant high
sg13g2_tielo           1     a constant low
sg13g2_sdfrbpq_1       1     a new register, scan flop with reset
sg13g2_tielo (ties)    5     tie the group's spare inputs, eight at most
                             each, the kit's fanout limit
====================== ===== ==============================================

The result packer's and the compare's groups carry more of the gates that
ECO 3 takes: four more AOI22 gates (five in all), two more A21OI and AND2
gates (three each) and one more OR2 (two). ECO 3 takes each gate from the
group nearest to the change, four AOI22 gates among them, so that group
must still hold one of each type afterwards for the spares left to reach
every cell of the four units within the plan's 250 um. A first mix with
two more AOI22 gates alone left the A21OI, AOI22 and AND2 spares 388.0,
378.0 and 379.9 um from the farthest cell after ECO 3 on the gated grade,
whose synthesis builds the cone with two A21OI gates and an AND2 as well.

Groups are set out over the legal placement by a greedy cover: among 30 um
bins that hold logic, the centre that reaches the most cells of the
interpolators, the statistics, the compare and the result packer not yet
reached, within 215 um, is taken until every cell of those four units is
reached. Other logic gets no groups of its own, because these four units'
cells already spread over both logic bands and the east strip. The first
routed run gave 40 groups, 720 spares and 200 tie cells, 10,814 um2 in all,
1.30% of the synthesized standard-cell area (833,878 um2 with flops counted
as scan flops) and 1.18% of the placed one. That cover ran on the global
placement, where legalization later moved single cells up to 120 um out of
their group's reach, so it now runs after legal placement. On the grade with
the clock gates of section 10.6 it gives 22 groups with 638 spare and tie
cells on the base's outline (release 1.3), and 23 groups with 685 cells on
the grade's own outline (release 1.4, section 10.7), whose farthest cell
lies 246.7 um from a spare of each type.

About 1% is the share that keeps the starting utilization inside the base's
window while giving every unit of section 8 enough spares for a change of
ECO 2's size. A change near one unit reaches four to eight groups, 72 to 144
spares. A goal of 150 um from every cell to a spare of each type would need
about 90 groups (2.8% of the area, from the same cover at a reach of 130 um
on the grade's placement of release 1.1), so the plan's goal is 250 um.
At 150 MHz a spare 250 um away adds about 500 um of Metal2 and Metal3 wire
to a path, about 70 fF and 0.2 ns at the slow corner through a drive-1
gate, which the packer's and the statistics' paths have to spare.

scripts/spare_check.py measures, on the placed or routed DEF, the distance
from every cell of the four units in the netlist ahead of placement to the
nearest spare of each type, and fails above 250 um. Cells that the layout
adds later (buffers and hold cells in the units' hierarchy) are measured and
reported, but not held to the goal, because a change rewires the units'
logic, not them. It also fails when a group's mix differs from the table,
when a spare gate's input is on anything but its group's tie nets or its
output drives a net, when a tie net has more than eight loads, or when a
spare flop's clock, reset or scan enable is open. It traces each spare
flop's clock and reset through the tree's buffers and inverters, reports
the gate or port it reaches, and fails unless the clock is the free clock
clk and the reset comes from logic rather than a tie cell.

Spare gates, their tie cells and tie nets are dont_touch from their
creation, so no repair resizes, buffers, moves or removes them, and every
spare keeps its site from legal placement on. Spare flops stay free for the
clock tree, which refuses dont_touch sinks. A spare flop must be clocked
whenever a change could need it: it takes the clock of a gate that opens on
every valid beat of its unit, or the free clock where the unit has none,
never the gate of one FIFO entry or of a load once a row, and always a
working reset. No gate of the design opens on every valid beat (the
statistics' gates open for one region's groups, and those of section 10.6
for one entry, slot or row), so every spare flop takes the clock, reset and
scan enable of the nearest core register on the free clock whose reset a
reset pin drives, and its D input is tied low. It joins the scan chains
when they are stitched by place, so a change that uses it keeps the clock
tree and full scan. The report of each run names the register whose clock
each flop takes (build/g150/flow/reports/spares.rpt).

The starting utilization is judged, as for the base, on the synthesized
netlist without spares: 48.12% for release 1.2. With the clock gates of
section 10.6 it was 46.35% on the base's outline in release 1.3, under the
base's window of 47.5% to 48.5%, because the gates let synthesis drop the
hold multiplexers of 3,280 flops. Release 1.4 gives the grade its own
outline at 48% (section 10.7), on which the same netlist starts at 48.00%.
With the spares, the placed cells and macros of release 1.2 filled 50.7% of
the core.

10.5 ECO 3 in metal
-------------------

ECO 3 is made on the routed, signed-off grade with spares, in the metal
masks alone: no cell is added, removed, moved or resized, fill included, and
the clock tree, ports, pins, outline and power grid stay as they are.

The mapping is the project's own, because no tool computes a functional
patch. Synthesis builds echo[in_region][0] from the echo registers' bit 0
and the decoded region selects, in a shape that changes with every run, so
ECO 3 (flow/eco3.tcl) finds it by structure. The cone is traced forward
from the eight registers of bit 0, through buffers, and holds every gate
whose inputs are bit 0, other gates of the cone or selects, which are nets
that do not depend on bit 0. Its output is the one net where bit 0 of all
eight regions first meets. The load of that net whose fanout ends on the
pixel beats' defect flags, and nowhere else, is the gate of the flags. The
other loads, the record's echo among them, keep bit 0 alone.

The cone is checked before anything is changed. Every register of bit 0
must enter it, it must have exactly one output net, hold no more than 12
gates and read no more than 12 selects. It must also select bit 0. For
every value of the selects, its output, computed from the cells' functions
on truth tables, must be constant or the OR of one or more regions' bit 0,
true for every value or inverted for every value, and each region must be
selected alone by some value.

Each gate of the cone then gets a twin on a spare of the same type, with
bit 1 of the echo registers in place of bit 0, the twins in place of the
cone's gates, and the same selects. The twin of the output gate gives
echo[in_region][1] in the cone's sense. A type that the spare mix lacks is
built from spares by a fixed table, which is proved against the cell's
function before use (a NAND4 from two AND2 and a NAND2, for example). A
spare OR2 of the two outputs, or a spare AND2 where the cone gives them
inverted, takes the gate's input. Each new gate takes the free spare of its
type nearest to its inputs, passing over a spare whose pin lies under
Metal2 wires that the route must hold. The spares' inputs move from their
tie nets to the logic. A twin's input that would give its net a ninth load,
over the library's fanout limit of 8, takes the same value from the input
of the buffer, or of the pair of inverters, that drives that net.

The table gives the mapping on two netlists of the grade.

================ ================================ ============== ===========================
Netlist          Cone                             Gate's input   Spares
================ ================================ ============== ===========================
release 1.2      4 AOI22, NAND4 (true)            NOR2, B        4 AOI22, 2 AND2, NAND2, OR2
clock gating     4 AOI22, NAND2, 2 AOI21          NOR2B, B_N     4 AOI22, NAND2, 2 AOI21,
                 (inverted)                                      AND2
================ ================================ ============== ===========================

The changed nets are routed on Metal2 and Metal3 in a scratch session from
the grade's final DEF (flow/eco3_route.tcl), in which every other net's
wires are held as special wires, which the router neither moves nor
crosses. New nets and nets that lost pins (the tie nets and bit 0's net) are
routed anew. A net that only gained pins keeps its old wires, and only a
branch is routed, from its new pins to a 2 um tap cut into its Metal2 or
Metal3 segment nearest to them. Such a net without a segment of 6 um on
those layers is routed anew, and a tie net left with its tie cell alone
loses its wiring. The router adds no cell: it would cure an
antenna that it sees on a branch with a diode, but there the branch's old
wiring is a held pin that hides the driver protecting it, so the antennas
are judged on the spliced layout. scripts/def_splice.py writes the changed
nets' routes into the old DEF text, the branches after the old wiring, and
fails unless every other net's lines come back unchanged. The spliced DEF
is read back (flow/eco3_finish.tcl), its connections compared with the
edit's, and its antennas checked. The frozen check of sign-off then holds
the result to the grade's base layers, clock tree, ports, pins and outline,
and every layer from Via3 up unchanged.

10.6 Power recovery
-------------------

Release 1.2 of the grade takes 116.1 mW on the sustained workload at the
typical corner, and its goal is at most 104.0 mW. In that run the flip-flops
take 46.7 mW, the clock network 20.7 mW, the eight SRAM macros 36.5 mW and
the combinational logic 12.2 mW (runs/power.rst gives the breakdown by class
and unit). A flip-flop that holds its value costs 5.1 to 5.3 uW there, all
of it in the clock pin, against 1.1 to 1.2 uW for an accumulator behind one
of the statistics' gates, which open on 11% of the cycles. Of 7,663
flip-flops only those 336 sit behind a gate, while 5,722 load only under an
enable. Clock gating of the holding registers is therefore the measure, and
each closed cycle of a flip-flop is taken to save 6.0 uW: 4.5 uW in the cell
and about 1.5 uW in its leaf of the clock tree (7 fF at 1.2 V and 150 MHz).
A gate (sg13g2_slgcp_1) is taken to cost 5 uW, about one clock pin and its
enable logic. The grade is built again from synthesis with the gates in,
and ECO 3 is then made again on the new layout (section 10.5), so every
layout figure below that comes from release 1.2 is measured again on the
new build.

The gates use the clock_gate wrapper, with the test enable on scan_en, and
are added by the grade's own RTL patch (grade/rtl_150.patch) on top of
ECO 1 and ECO 2. The table lists every new gate, with the share of the
workload's power window (18,179 cycles of the workload run) in which its
enable is high, from a simulation of the patched RTL, and the saving
expected from it. A row with several gates gives the flops of one gate and
the mean share.

================ ================================= ===== ===== ====== ======= ======
Unit             Group                             Gates Flops Enable Open    Saving
================ ================================= ===== ===== ====== ======= ======
tol_parser       configuration shadow, one a beat  4     54    a      0.01%   1.3 mW
tol_parser       skid entry                        1     66    b      0.58%   0.4 mW
tol_parser       header file, one a slot and       16    48    c      0.04%   4.5 mW
                 region
tol_parser       tolerance FIFO, one an entry      8     64    d      11.27%  2.7 mW
result_packer    echo registers                    1     128   e      0.09%   0.8 mW
result_packer    result FIFO, one an entry         8     67    f      11.35%  2.8 mW
result_packer    out-of-field counts, one a region 8     10    g, o   11.35%  0.4 mW
live_fifo        FIFO words, one a word (isp_clk)  16    33    h      5.79%   2.9 mW
pingpong_ctrl    column bounds, one a half and row 32    17    i      2.82%   3.0 mW
gain_solver      gain, flat and offset, one a half 16    35    j      0.09%   3.3 mW
                 and region
gain_solver      header copies (mean_q, dev_q)     1     257   k      0.09%   1.5 mW
gain_solver      datapath (multiplier, root,       1     184   l      7.57%   1.0 mW
                 divider)
region_stats     snapshot (snap_sum, snap_sumsq)   1     336   m      0.09%   2.0 mW
coord_gen        stripe constants                  1     172   n, o   0.01%   1.0 mW
Total                                              114   4,886                27.6 mW
================ ================================= ===== ===== ====== ======= ======

The configuration beats hold 64, 64, 64 and 23 flops. The enables are:

a. consume and is_config, with config_beat equal to the gate's beat.
b. tol_tready, head_valid and not consume: a beat could enter the skid. The
   load condition also needs tol_tvalid, which is left out because the port
   arrives too late: after its budget of 4.1 ns from the mean register
   clock, the gate's clock advance, the setup uncertainty and the gate's
   setup leave about 1.7 ns.
c. header_take, with header_slot and header_beat equal to the gate's slot
   and region.
d. tolerance_push and fifo_write equal to the entry.
e. rr_echo_load.
f. push and fifo_write equal to the entry.
g. drop_all (the abort), or in_valid with in_region equal to the gate's
   region. The region's record beat is such a beat, and it clears the count
   for the next row, so the gate opens 129 times a row, as the result FIFO's
   entries do.
h. in_push and the write address equal to the word.
i. wr_valid, write_half and wr_row equal to the gate's half and row.
j. finish_load or offset_write, with solve_half and finish_region equal to
   the gate's half and region.
k. snap_valid.
l. busy.
m. row_end.
n. go_start, or the first setup step.
o. or reset_open, the held-open term.

Where the enable is exactly the registers' load condition (a, c, d, e, f,
h, k and m), the registers load on every edge that the gate passes, and
synthesis drops their hold multiplexers. Elsewhere the enable is wider than
the condition, which stays in the registers' process, so they still load
only under it. One group loaded on every cycle before and now loads only
in some, and its values are read only then:

- The solver's datapath (l) is read only in cycles in which busy is high
  (root_load, divide_load, finish_load and offset_write all need it). Each
  of its loads needs busy too, except the product, which loaded on every
  cycle. The product is read at root_load and at offset_write, two phases
  after the operands are loaded in the same slot, and so always after an
  edge at which busy was high. Busy rises at the edge after snap_valid and
  falls at the edge of the last offset write, at which the gate is still
  open.

An assertion in the patched RTL checks it: each read of the product
follows a cycle in which busy was high.

The reset of each group is:

- Asynchronous, with no other clear: the live FIFO's words and the stripe
  constants. The words are read only after the synchronized write pointer
  has passed them, so their reset value is never read and their gates have
  no held-open term. The stripe constants are read only after go_start has
  loaded them, but keep the term.
- Asynchronous, with the abort as a synchronous clear: the packer's
  out-of-field counts. The abort (drop_all) is in their enable, and the
  held-open term too, since a count's reset value is read by the first
  beat of its region.
- None: every other group. Their processes have no clear, and they are read
  only after their first load (the column bounds are written on every row's
  first group, from row_begin, before a readout reads them).

An asynchronous reset needs no clock edge, so the held-open term is not
what resets these registers. It keeps the gate's latch at a known value
while the reset is held, so that the gated clock is known from the first
edge after the release in a gate-level run from random register and latch
values. The term is a flop reset_open in the gate's own unit and clock
domain, set by that domain's synchronized reset and cleared at the first
edge after its release, as the statistics' gate_open_in_reset. Because the
reset value of every gated group is written without a clock, the bench
cannot reach a gate that leaves the term out (section 9).

Every enable comes from registers of its own unit through a few gates,
except the abort in g, which comes from the core's synchronizer of the ISP
reset. The live FIFO's gates take isp_clk and their enables come from the
write side's own registers (the input valid and ready flops and the write
pointer). Each word is launched by a gated clock, about one buffer stage
later than the ungated write pointer, and is read at least two read-clock
edges after the pointer has crossed, so the crossing keeps its margin.

The enable of a gate must arrive before the gate's clock rises, and the gate
takes its clock earlier than the registers behind it, by the delay of the
tree below it. At the slow corner, with 5% OCV and the setup uncertainty of
0.25 ns, an enable launched by a flop whose clock arrives at 1.57 ns (the
tree's latency in release 1.2) and captured at a gate whose clock arrives
0.35 ns earlier than its sinks has 6.666 - 0.25 - 0.26 (the gate's setup at
the slowest slews) - (1.05 x 1.57 - 0.95 x 1.22) = 5.65 ns. The enables
above need at most a third of that. Sign-off times every gate's enable as a
clock-gating check in both modes and every corner, and runs/grade_150.rst
gives the worst per unit on the layout.

Registers left without a gate, and why:

- Pipeline registers that load on every beat (the interpolators', the
  crossbar's c1 to c3 stages, the compare's p2 to p4, the ping-pong's p1
  and readout stage, the ring writer's data, the coordinate lanes, the
  live FIFO's input and read registers, the tolerance parser's head entry
  and the packer's output register), and the ping-pong's read capture,
  which takes the SRAM outputs on every cycle. They hold valid beats on 90% to 98% of
  the cycles of the workload, so a gate would save at most a tenth of their
  clock power.
- Control flops (counters, states, valids), a few each, which load on most
  cycles or form groups below the smallest group worth a gate.

By power alone a gate pays once its flops times their closed share exceed
0.83 (5 uW against 6.0 uW a closed flop cycle), so even one flop closed on
90% of the cycles would pay. The floor is set by area and by the tree
instead: a gate takes 31 um2, its enable logic and a branch of the tree of
its own, which the tree builder balances against the free clock, so the
smallest group gated here is eight flip-flops idle on at least half of the
cycles (at least 19 uW net). The packer's per-region counts (ten flops,
closed on 89% of the cycles) are the smallest gated group. The pipeline
registers left above would pay by power too (a 64-flop stage idle on 10% of
the cycles would save about 33 uW), but they load on every cycle today and
would each need a new enable from their valid, as j and m did. With the
goal met by the groups in the table, they are left for a later revision.

The gates make faults on their enables untestable by scan where the enable
is wider than the load condition, and an enable mutated to always open is
not seen by the bench where the registers keep their condition. Neither is
measured here: the project has no test pattern generator, and sign-off's
mutants are drawn from the whole RTL.

The other measures that the breakdown offers are smaller. The 291 hold
cells take about 0.2 mW in all, so fewer of them would not change the
figure. Sizing recovery on paths with slack would act on the combinational
logic (12.2 mW), and leaves the interpolators, the statistics, the compare
and the packer alone, because their slack is the margin that a metal-only
change spends (ECO 3 took 1.253 ns of the 2.244 ns on its path) and metal
cannot resize a cell. The expected result of the gating is about 89 mW,
15 mW under the goal, so sizing recovery is used only if the gated layout
misses the goal.

10.7 Outline of the grade
-------------------------

With the clock gates of section 10.6 the grade's netlist is 6% smaller than
the one from which the base's outline was derived, so on that outline it
started at 46.35%. Die cost set the 48%, so from release 1.4 on the grade
has an outline of its own, derived by the rule of section 5.3 from release
1.3's synthesized grade netlist (38,238 cells), which the RTL of release
1.4 leaves unchanged. The derivation was made once, and its result stands
in the grade's settings (flow/settings_150.tcl, fixed_core and fixed_die)
beside the working below. A later synthesis therefore does not move the
abstract that the chip takes; it changes only the starting utilization,
which the own check holds to 47.5% to 48.5% as for the base. The
die-area goal of the grade's limits (3,300,000 um2) holds down to a
starting utilization of about 47.6%.

================================= ====================================
Quantity                          Value
================================= ====================================
Cells, flops at scan area         775,280.4 um2
Macros (eight SRAMs)              757,788.6 um2
Numerator                         1,533,069.0 um2
Core area at 48%                  3,193,893.8 um2
Core width, sqrt(area x 1.5)      2,188.80 um (4,560 sites of 0.48 um)
Core height, width / 1.5          1,459.08 um (386 rows of 3.78 um)
Core                              2,188.80 x 1,459.08 um (3,193,634 um2)
Die, base's margins 10.08, 11.34  2,208.96 x 1,481.76 um (3,273,149 um2)
Starting utilization              48.00%
Base's die (for comparison)       2,246.88 x 1,508.22 um (3,388,787 um2)
================================= ====================================

The floorplan keeps the plan of section 6: the same columns of macros in
the same orientations, the left column flush with the west core edge, the
80 um channel, the right column beside it, and the logic strip east of it;
ping-pong SRAMs in the south half and ring banks in the north, with band B
between the ping-pong rows and band A between the ring rows. With the same
macros in a smaller core, only the east strip and the bands shrink:

================================= ==================== ====================
Region                            Base's outline       Grade's outline
================================= ==================== ====================
east strip (x)                    1,659.52 to 2,236.80 1,659.52 to 2,198.88
                                  (577.28 um)          (539.36 um)
bands A and B together            964.04 um            937.58 um
band A (y)                        895.67 to 1,347.02   880.55 to 1,320.56
band B (y)                        140.12 to 609.92     140.12 to 594.80
================================= ==================== ====================

The east strip holds the tolerance parser, the solver and the result
packer, where the solver and the packer read the parser's headers over up
to 760 um; a narrower strip shortens those paths. Band B holds the
statistics, the compare and the ping-pong's logic, band A the
interpolators, the arbiter and the crossbar. The run record
(runs/grade_150.rst, section 8) compares the worst paths of each class on
both outlines at global route and at sign-off.

The pins are placed by the floorplan's own constraints, those of the base:
the live stream and isp_clk on the west edge within band A, the tolerance
and result streams on the east edge within band B, clk and the resets on
the north edge over the channel, and the scan ports on the north edge over
the east strip, each group in the base's order, on Metal3 (west and east)
and Metal4 (north) at the base's spacing. The groups keep their pitch of
2.52 um (Metal3) and 2.88 um (Metal4), so the edges hold them with room:

======= ============ ====== ================================= =============
Edge    Edge length  Pins   Span of the pins                  Room for them
======= ============ ====== ================================= =============
west    1,481.76 um  37     y 971.88 to 1,062.60 (90.72 um)   band A,
                                                              440.01 um
east    1,481.76 um  138    y 248.64 to 593.88 (345.24 um)    band B,
                                                              454.68 um
north   2,208.96 um  3      x 805.44 to 811.20                channel, 60 um
north                18     x 1,672.32 to 1,721.28            east strip,
                                                              519 um
south   2,208.96 um  0
======= ============ ====== ================================= =============

Against the base, every west pin lies 22.68 um lower and every east pin
15.12 um lower, with the bands that hold them, and the pin placer put the
clock pins 11.52 um further west in the same channel region; the scan pins
keep their places. The sign-off frozen check holds the grade's ports and the
edge and order of its pins to the base's, and the view check compares the
abstracts in the same way (``check-views``, item lef.ports.base).

The power grid is built by the same rules as the base's: Metal1 rails on
every row, TopMetal1 stripes 2.2 um wide at a pitch of 75.6 um for each net
from x = 23.68 um (VSS) and 61.48 um (VDD), and Metal5 stripes over the
SRAMs. On the narrower die the grid has 29 stripes of each net (the base
has 29 VDD and 30 VSS), over the whole core height. The chip's TopMetal2
straps keep the base's width (20 um) and pitch (one VDD and one VSS every
151.2 um), centred on the grade's core height: VDD at y = 22.68 + 151.2 k
um and VSS at y = 98.28 + 151.2 k um in block coordinates, k = 0 to 9,
which gives 290 feed points of each net (signoff/feed_150.toml, written by
scripts/feed_points.py from the grade's DEF). The sign-off IR check of the
grade and ECO 3 reads those points.

Chip integration sees a smaller instance with the base's ports on the same
edges in the same order, on the same layers, but at other coordinates, and
straps 13.23 um lower than the base's. A chip floorplan made for the base
cannot take the grade without moving the instance's neighbours, its pin
wiring and the straps; the integration notes (sections 11 and 12) give the
grade's outline, pins and supply beside the base's, and which abstract
belongs to which level and release. The outline of release 1.3's grade was
the base's; it stays buildable from its release commit and is not
maintained beside the new one under the same level names.

11 Six-macro derivative
=======================

The level mirandela_150_pp512 is a derivative of the grade for a new mask
set, made to save die area. It holds each ping-pong half in one single-port
512 x 64 SRAM instead of two 256 x 64 SRAMs, so the block has six SRAM
macros: the four ring banks and two ping-pong SRAMs. Its function is that of
mirandela_150_eco3, with ECO 1, ECO 2 and ECO 3 in its RTL, because a new
mask set takes the metal change in. It keeps the grade's ports, the edge and
order of its pins, both clocks at 6.666 ns, both modes, the port budgets,
the clock gates of section 10.6, the spare cells of section 10.4 and the
eight scan chains. It has an outline of its own (section 11.5) and no ECO
level of its own, and it changes none of the other levels.

make GRADE=150_pp512 builds the derivative from synthesis in a folder of its
own (build/g150_pp512). Its sources are the grade's patched sources with
ECO 3 (eco/eco3.patch) and the derivative's RTL patch
(grade/rtl_150_pp512.patch). Its functional constraints
(constraints/func_150_pp512.sdc) and layout settings
(flow/settings_150_pp512.tcl) are the grade's with the changes given below.
The RTL patch changes pingpong_ctrl and result_packer and adds the wrapper
sram_1p_512x64, and no other unit changes.

11.1 Memories and access
------------------------

The table gives the derivative's memories. The 512 x 64 macro has the pin
edge and pin order of the 256 x 64 with one more address bit, and its
wrapper ties the BIST inputs off and A_DLY to 1 as the others do (section 4).

============= ================================== =============== ==========
Instances     Macro                              Size (um)       Use
============= ================================== =============== ==========
u_ring0 to 3  RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97 ring banks
u_pp0         RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34 ping-pong
                                                                 half 0
u_pp1         RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34 ping-pong
                                                                 half 1
============= ================================== =============== ==========

Word {row, index[5:1]} of a half holds the pixel beat of even index in its
lower 32 bits and the beat of odd index after it in its upper 32 bits. The
grade writes each beat into its half of a word under the bit mask, and reads
a word for every pixel beat.

The 512 x 64 macro is too slow for a read in one cycle. Its clock-to-output
at the slow corner is 6.42 to 6.56 ns in the kit's Liberty, or 6.74 to
6.88 ns derated, against 5.15 to 5.27 ns for the 256 x 64. With the capture
flop's setup, the setup uncertainty and the clock paths' derate, a read in
one cycle needs at least 7.44 ns before any wire, against the period of
6.666 ns. The table gives the read paths on the terms of section 10.1. The
last column is what is left for wire and skew.

============================= ============================== ================
Path                          Fixed part, derated            Left
============================= ============================== ================
256 x 64 read in one cycle    clock-to-output 5.41 to 5.53,  0.39 to 0.56 ns
(grade)                       setup 0.30 to 0.35, derate
                              0.15
512 x 64 read in one cycle    clock-to-output 6.74 to 6.88,  0.77 to 0.96 ns
                              setup 0.30 to 0.35, derate     short
                              0.15
512 x 64 read in two cycles   the same                       5.70 to 5.89 ns
============================= ============================== ================

A clock advanced by about 0.9 ns at the two macros (section 10.2) would take
as much from the setup of every macro input, the enables among them, and
would leave one branch of the tree 0.9 ns apart from its neighbours under
OCV. Each macro is therefore accessed at most on every second cycle instead,
which also halves its accesses:

- Write. A beat of even index waits in a staging register (stage_pixels),
  which holds it through any stall of the warp, and the beat of odd index
  after it writes the whole word. The bit mask (A_BM) is tied high, and the
  read enable is held low on writes to avoid the macro's write-through.
- Read. The readout reads each word once, on its pixel beat of even index,
  and captures it two cycles after the access. The beat of odd index reads
  no SRAM and takes the upper half of the same captured word.

Writes come only on beats of odd index and reads only on beats of even
index, at most one beat a cycle, and a half is either written or read
(section 3.3). Two accesses of one macro are therefore at least two cycles
apart. Between the last read of a half and its next write the readout still
sends the row's eight records, and the readout of a half starts only after
its region row has been written and solved. The write inputs (address, data
and enables) stay one-cycle paths.

11.2 Read capture and its multicycle path
-----------------------------------------

Each macro's capture register (read_capture, 64 flops) loads only two cycles
after a read of that macro. It sits behind a clock gate of its own
(g_capture[h].u_gate, the clock_gate wrapper), whose enable is the read
delayed by two registers (read_d1, read_d2) and whose test enable is
scan_en. The read output therefore reaches the register with no logic in
between, as section 4 requires, although the register no longer loads on
every cycle as the grade's does (section 10.6). The derivative has 128
capture flops against the grade's 256, and 124 clock gates against 122. In
the workload's power window each capture gate opens on 4,096 of 18,179
cycles (22.53%), one capture per word of two pixel beats.

The functional constraints give the read outputs of both macros two cycles
to their capture registers for setup, and check hold at the edge of the read
itself (set_multicycle_path 2 -setup and 1 -hold). The reason stands beside
the exception in constraints/func_150_pp512.sdc. Its query must find the two
macros and their 128 capture registers, or the constraints stop. Hold is
checked at the read's edge because the macro is not accessed in the cycle
after a read. Its next access comes at the earliest with the capture edge,
two cycles after the read, and changes the outputs only a clock-to-output
later (about 2.3 ns at the fast corner). In shift mode every gate is open and
the path has a whole 40 ns period.

An exception of this kind hides from timing any capture that comes at
another cycle. Three assertions in pingpong_ctrl, one set per macro
(g_capture_check[h]), therefore hold the RTL to the two cycles on every
bench run. They are for simulation only, are disabled while the reset is
active or scan_en is high, and end the run ($fatal) when they fire. The
table lists them.

===================== =====================================================
Assertion             Fails when
===================== =====================================================
a_capture_after_read  a capture register loads without a read of its macro
                      two cycles earlier
a_read_then_capture   a read of a macro is not captured two cycles later
a_no_access_between   the macro is read or written in the cycle between a
                      read and its capture
===================== =====================================================

On the signed-off layout, with sign-off's extraction, the read paths keep
5.728 ns of setup at the slow corner over their two cycles and 2.164 ns of
hold at the fast corner. The macros' inputs, still one-cycle paths, keep
1.084 ns of setup (A_MEN of u_pp0) and 0.146 ns of hold at the fast corner
(A_DIN[10] of u_pp0).

11.3 Readout stage and credits
------------------------------

The read and its capture take two stages of the readout, where the grade's
P1 takes one (section 3), so the normalize, compare and results stages each
come one cycle later and a pixel beat reaches the result packer one cycle
later. A stage register (p2) between them carries the beat's fields beside
the read. The result latency at the ports grows by one cycle, which the
stream handshake hides.

The readout never stalls once a beat has left its address stage, because
the result packer grants a credit only while its FIFO can take every beat
in flight. A new readout also waits for the beats in flight to drain, so
that the records of the previous row reach the packer before the header slot
behind them is released (section 3.3). With one more stage, up to seven
beats are in flight instead of six. The table gives the parameters that
follow from it.

============= ============= ====== ========== ==============================
Parameter     Module        Grade  Derivative Meaning
============= ============= ====== ========== ==============================
DRAIN_CYCLES  pingpong_ctrl 6      7          cycles a new readout waits
                                              after the last beat of the
                                              previous one
CREDIT_AT     result_packer 2      1          largest FIFO count at which
                                              a credit is granted
DEPTH         result_packer 8      8          entries of the result FIFO
============= ============= ====== ========== ==============================

A credit is granted only while the FIFO holds at most one entry, so seven
free entries take the seven beats in flight. An assertion in result_packer
fails on any write into a full FIFO. The sustained rate does not change
(section 11.7).

11.4 Power estimate
-------------------

Writes and reads of the ping-pong halve, while the 512 x 64 takes more
energy per access than the 256 x 64. The table gives both macros from the
kit's typical Liberty.

================================ ============ ============ ===============
Macro                            Write        Read         Leakage, each
================================ ============ ============ ===============
RM_IHPSG13_1P_256x64_c2_bm_bist  63.44 pJ     49.63 pJ     198 nW
RM_IHPSG13_1P_512x64_c2_bm_bist  80.02 pJ     68.90 pJ     396 nW
================================ ============ ============ ===============

The grade writes and reads 1,024 times per region row, and the derivative
512 times each. The grade's half-word writes also switch all 64 bit-mask
pins of all four macros on every warp beat, because the mask alternates
between the two halves of the word, which costs about 5 mW. Whole-word writes
with A_BM tied high remove it. Two large macros leak as much as four small
ones. The table gives the estimate for the sustained workload at the typical
corner.

============================== ===================== =====================
Quantity                       Grade                 Derivative
============================== ===================== =====================
writes per region row          1,024 half words,     512 whole words,
                               65.0 nJ               41.0 nJ
reads per region row           1,024, 50.8 nJ        512, 35.3 nJ
access energy per region row   115.8 nJ              76.2 nJ (0.66)
bit-mask switching             about 5 mW            none
ping-pong SRAMs                20.22 mW (release     about 11 to 13 mW
                               1.4, runs/power.rst)  (estimate)
block                          84.93 mW (release     about 75 to 78 mW
                               1.4)                  (estimate)
============================== ===================== =====================

The derivative's limits hold it to at most 85.0 mW, the grade's figure,
because a derivative made to save cost must not cost power. Sign-off measures
72.866 mW on the workload at the typical corner, with the ping-pong SRAMs
at 9.21 mW against the grade's 20.22 mW. They fall further than the
estimate because the grade's bit-mask switching took more than 5 mW. The
breakdown by class and unit is in runs/power.rst, section 4.

11.5 Outline and floorplan
--------------------------

The outline is derived once by the rule of section 5.3, from the first
synthesis of the derivative's frozen RTL, and held fixed in its settings
(flow/settings_150_pp512.tcl, fixed_core and fixed_die) beside the working
below, as the grade's is (section 10.7). That synthesis gave 38,169 standard
cells, 7,607 flip-flops and 661,531.9 um2 with flops at their own area
(build/g150_pp512/synth/reports/cells_by_unit.rpt). The macro area is four
ring banks of 96,266.6 um2 and two 512 x 64 SRAMs of 150,102.4 um2, or
685,271.3 um2 from the exact sizes, against 757,788.6 um2 for the grade's
eight macros.

================================= ====================================
Quantity                          Value
================================= ====================================
Cells, flops at scan area         772,145.1 um2
Macros (six SRAMs)                685,271.3 um2
Numerator                         1,457,416.4 um2
Core area at 48%                  3,036,284.2 um2
Core width, sqrt(area x 1.5)      2,134.08 um (4,446 sites of 0.48 um)
Core height, width / 1.5          1,421.28 um (376 rows of 3.78 um)
Core                              2,134.08 x 1,421.28 um (3,033,125 um2)
Die, base's margins 10.08, 11.34  2,154.24 x 1,443.96 um (3,110,636 um2)
Starting utilization              48.05%
Grade's die (for comparison)      2,208.96 x 1,481.76 um (3,273,149 um2)
================================= ====================================

The die is 5.0% smaller than the grade's and 1.3% under the die-area goal of
the derivative's limits (3,150,000 um2).

The floorplan keeps the ring rows of section 6: the north ring row, band A
and the middle ring row, with the 80 um channel and the east strip. The two
512 x 64 SRAMs form one row below the middle ring row, back to back with it
across the 10 um supply gap, with their pins south. Band B lies between that
row and the south core edge, which has no pins, so the statistics, the
ping-pong buses and the normalize face one macro row instead of two. The
table gives the floorplan from north to south.

================= ========================== ==========================
Row               Left column                Right column
================= ========================== ==========================
north macro row   u_ring0, pins south        u_ring1, pins south
band A            live FIFO, ring writer     arbiter, crossbar,
                  and read capture           interpolators
middle macro row  u_ring2, pins north        u_ring3, pins north
ping-pong row     u_pp0 (half 0), pins       u_pp1 (half 1), pins
                  south                      south
band B            ping-pong buses,           normalize and compare
                  statistics
================= ========================== ==========================

The floorplan places the macros as the table below gives them, from its
report (build/g150_pp512/flow/reports/floorplan.rpt), at their lower left
corners in block coordinates. The left ring banks end at the channel, and
u_pp0 starts at the west core edge.

========================== ===================== ===========
Instance                   x, y (um)             Orientation
========================== ===================== ===========
u_ring0/u_macro            91.68, 1,292.76       R0
u_ring1/u_macro            875.04, 1,292.76      R0
u_ring2/u_macro            91.68, 692.74         MX
u_ring3/u_macro            875.04, 692.74        MX
u_pingpong/u_pp0/u_macro   10.08, 491.40         R0
u_pingpong/u_pp1/u_macro   875.04, 491.40        R0
========================== ===================== ===========

The macro rows take 475.28 um of the core's height, against 521.50 um in
the grade, so the bands gain height while the core loses 37.80 um. The east
strip narrows with the core. The table compares the regions with the
grade's.

================================= ==================== ====================
Region                            Grade's outline      Derivative's outline
================================= ==================== ====================
east strip (x)                    1,659.52 to 2,198.88 1,659.52 to 2,144.16
                                  (539.36 um)          (484.64 um)
macro rows, height                521.50 um            475.28 um
bands A and B together            937.58 um            946.00 um
band A (y)                        880.55 to 1,320.56   839.71 to 1,282.76
band B (y)                        140.12 to 594.80     11.34 to 481.40
channel (x)                       794.88 to 875.04     794.88 to 875.04
================================= ==================== ====================

The east strip holds the tolerance parser, the solver and the result
packer, where the solver and the packer read the parser's headers, and it is
about 55 um narrower than the grade's. On the signed-off layout the paths that start in the parser keep 1.314 ns
(1.540 ns in the grade), and the headers reach the solver and the packer
with over 5.1 ns to spare. The ring read class sets the worst slack
(+0.421 ns), as in the grade. The record of the derivative's layout
(runs/derivative_150_pp512.rst) gives every class at global route and at
sign-off against the grade's.

The pins are placed by the floorplan's pin constraints, those of the base,
on the same edges, layers and pitches and in the same order as the grade's.
The table gives them from the derivative's floorplan
(build/g150_pp512/flow/1_floorplan.def).

======= ============ ====== ================================= =============
Edge    Edge length  Pins   Span of the pins                  Room for them
======= ============ ====== ================================= =============
west    1,443.96 um  37     y 918.96 to 1,009.68 (90.72 um)   band A,
                                                              443.05 um
east    1,443.96 um  138    y 135.24 to 480.48 (345.24 um)    band B,
                                                              470.06 um
north   2,154.24 um  3      x 805.44 to 811.20                channel, 60 um
north                18     x 1,672.32 to 1,721.28            east strip,
                                                              465 um
south   2,154.24 um  0
======= ============ ====== ================================= =============

Against the grade, every west pin lies 52.92 um lower and every east pin
113.40 um lower, with the bands that hold them, and the north pins keep their
places. The spare groups and the clock tree below the gates are built again
for the outline by the grade's settings. The final layout has 24 spare
groups of 708 cells, and no cell of the late-change units lies farther
than 205.9 um from a spare of each type (goal 250 um). The clock tree has
1,566 buffers (1,420 on clk, 146 on isp_clk) against the grade's 1,775.
The clk registers' latency at the slow corner is 1.768 to 1.966 ns (mean
1.869, skew 0.198 ns), and at the fast corner 0.758 to 0.886 ns (mean
0.828, skew 0.128 ns).

11.6 Power grid and feed points
-------------------------------

The power grid is built by the rules of the grade's (section 10.7): Metal1
rails on every row, TopMetal1 stripes 2.2 um wide at a pitch of 75.6 um for
each net from x = 23.68 um (VSS) and 61.48 um (VDD), and Metal5 stripes over
the macros. On the narrower die the grid has 28 VDD stripes and 29 VSS
stripes (the grade has 29 of each). The Metal5 stripes cross every Metal4
supply pin of every macro, 200 on each 512 x 64 SRAM and 112 on each ring
bank, as the floorplan check confirms on the placed layout.

The chip's TopMetal2 straps keep the base's width (20 um) and pitch (one VDD
and one VSS every 151.2 um), centred on the derivative's stripes, with VDD
at y = 41.58 + 151.2 k um (k = 0 to 9) and VSS at y = 117.18 + 151.2 k um
(k = 0 to 8) in block coordinates. That gives 280 feed points of VDD and 261
of VSS (signoff/feed_150_pp512.toml, written by scripts/feed_points.py from
the derivative's DEF), which the sign-off IR check reads. The static IR drop
with these feed points is 0.120% on VDD (1.44 mV) and 0.118% on VSS
(1.42 mV), against the limit of 3%.

11.7 Verification
-----------------

The derivative's bench is that of mirandela_150_eco3, the locked bench with
the bench parts of the ECO 1, ECO 2 and ECO 3 patches, whose model applies
the label of ECO 3 in every run (section 8.3). The bench with only ECO 1 and
ECO 2 would fail on the derivative, because its stimulus fills header bit 33
at random while its model ignores it. The sign-off bench check of the level
passes all twelve runs, with a sustained rate of 90.81% at 1.5 degrees and
97.28% at 0 degrees (92.89% and 97.84% within a stripe), against the 87.5%
that its limits require at 1.5 degrees. Besides the assertions of section
11.2, a_single_port checks that no ping-pong SRAM is read and written in one
cycle.

The sign-off configuration (signoff/mirandela_150_pp512.toml) carries five
faults, each of which the bench must catch. The table lists them with the
result of the level's faults check.

========================= ================================ ===================
Fault                     Error                            Caught by
========================= ================================ ===================
pp512_header_write_missed a header gate misses the write   test=random seed=2,
                          in the cycle in which the other  20 errors
                          slot is released (the grade's)
pp512_label_not_cleared   bit 1 of the echo left out of    test=eco, 23 errors
                          the defect clear (ECO 3's)
pp512_label_wrong_region  bit 1 taken from region          test=eco, 22 errors
                          in_region ^ 1 (ECO 3's)
pp512_capture_early       the capture one cycle after the  all twelve runs,
                          read                             each ending on
                                                           a_no_access_between
pp512_staging_lost        the staging register loads on    eleven of twelve
                          every beat of even index, valid  runs, 20 errors in
                          or not, so a stall between a     test=workload
                          word's two beats loses the first
========================= ================================ ===================

Two further checks cover what the bench cannot see:

- The SRAM enable check (make GRADE=150_pp512 sram-enable-check-pingpong)
  binds scripts/sram_enable_check.sv into the bench, with the derivative's
  shape (two SRAMs, paired beats, read three cycles ahead of the packer). It
  holds the level to the verdicts of its ping-pong ports alone, because the
  ring reads keep the needless reads of the grade (review row W10). Both
  ports pass in the workload run (32,768 enables each) and random seed 1
  (9,216 each), with no needless enable. On the broken copy, whose ping-pong
  enables are tied on, both ports fail and the run ends on
  a_no_access_between.
- The gate activity check (make GRADE=150_pp512 gate-activity) holds each
  of the 124 gates to its group's limit in grade/gate_activity_150_pp512.txt,
  the capture gates to 45.56%. It passes, and its broken copy capture_half,
  which also opens each capture gate while the other half is read, fails on
  both capture gates (71.29% and 73.78%) while the bench passes.

The floorplan check passes on the derivative's placed layout with six
macros (macros.count, and the keys pp0 and pp1 in the south half, pins
south), 7,628 scan flops and no plain flop. Coverage reaches 99.4% of the lines and 98.4% of the branches. The
derivative's record (runs/derivative_150_pp512.rst) gives its sign-off
runs, its own checks and the hold report.

11.8 What chip integration sees
-------------------------------

Chip integration sees the grade's ports on the same edges, in the same
order and on the same layers, with the same supply scheme and port budgets,
on a smaller die with pin places, supply pin places and an abstract of its
own. Its function is that of mirandela_150_eco3, and no port or result
tells the two apart (interface specification, section 8). Its timing view
keeps the grade's port budgets, and the one exception that the derivative
adds, the ping-pong read's two cycles, lies inside the block and reaches no
port. Its arcs and insertion delays come from its own layout. A chip
floorplan made for the grade cannot take the derivative without moving the
instance's neighbours, its pin wiring and the straps.

The block contains six memories, four RM_IHPSG13_2P_256x32_c2_bm_bist and
two RM_IHPSG13_1P_512x64_c2_bm_bist, and needs nothing from the chip but
clocks, resets, streams, scan access and supply. The wrappers tie the BIST
inputs off, as in the grade (section 4), so a memory test of the chip reaches
these macros only through the block's functional ports. The table gives what
differs from the grade at the chip level.

============================ ======================= =======================
Item                         mirandela_150 (1.4)     mirandela_150_pp512
============================ ======================= =======================
die                          2,208.96 x 1,481.76 um  2,154.24 x 1,443.96 um
pins                         the base's edges, order the same edges, order
                             and layers              and layers, at the
                                                     places of section 11.5
supply straps                section 10.7            section 11.6
function                     mirandela_eco2          mirandela_150_eco3
memories                     four 2P 256 x 32, four  four 2P 256 x 32, two
                             1P 256 x 64             1P 512 x 64
clk period                   6.666 ns                6.666 ns
power, workload, typical     84.93 mW                72.87 mW
static IR drop, strap feed   0.090%                  0.120%
setup slack, slow corner     +0.460 ns               +0.421 ns
hold slack, fast corner      +0.075 ns               +0.069 ns
clk insertion, slow corner   1.478 to 1.622 ns       1.607 to 1.827 ns
============================ ======================= =======================

make handoff writes the derivative's views into
build/handoff/mirandela_150_pp512 with its own SRAM views and functional
constraints, and the views check passes on them (integration notes,
section 13).
