.. ===========================================================================
.. ir_feed.rst : static IR drop fed at the chip's strap crossings
.. ===========================================================================

==================================
IR drop from the chip's strap feed
==================================

1 Feed
======

The block's supply pins are the TopMetal1 stripes of the power grid, 2.2 um
wide at a pitch of 75.6 um for each net, 29 for VDD and 30 for VSS, over the
whole core height. Sign-off used to feed every stripe as an ideal source
along its whole length. The chip is now required to cross the stripes with
horizontal TopMetal2 straps and to land each strap on every stripe of its
own net, and sign-off feeds each net only at those crossings. The table gives
the requirement on the chip.

================ ==========================================================
Item             Requirement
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

scripts/feed_points.py reads the stripes from the routed DEF and writes one
point at each such crossing, on the strap's centre line, into the [power]
table of signoff/mirandela.toml. That gives 290 points for VDD (10 straps by
29 stripes) and 300 for VSS (10 straps by 30 stripes). Sign-off turns each
point into a 2.2 x 2.2 um source on the stripe.

The straps are sized from the current. At the workload's 101.5 mW the block
draws 85 mA from each rail, 8.5 mA a strap on average and up to about 15 mA
on the straps over the SRAM rows (each instance's power from the power check,
given to the nearest strap). A 20 um strap across the 2,245.92 um block has
1.63 ohm at 0.0145 ohm/sq. Supplied from both ends under an even load it
drops I R / 8, which is 3.1 mV (0.25%) at 15 mA. Supplied from one end it
would drop four times as much, and a 10 um strap twice as much. Two 20 um
straps in every 151.2 um also cover 26% of TopMetal2, above its minimum
density of 25%. The pitch is twice the stripe pitch and near the usual pitch
of an area bump array, so each bump row can sit on one strap.

2 Results
=========

Two runs were made with ``--only ir`` from the working tree at commit
fa7076f, whose bench holds the four-stripe workload and its power window
(148,947 to 285,616 ns, 101.5 mW at sign-off). The feed run used
signoff/mirandela.toml with the feed points. The run with all stripes ideal
used a copy of it without them (build/ir_feed/mirandela_ideal.toml), so that
both see the same power. The table compares them with the whole sign-off run
of the routed base (runs/signoff_report.txt), whose window was the earlier
one-stripe workload.

=========================== ========== ======== ============ ============
Run                         Feed       Power    VDD drop     VSS drop
=========================== ========== ======== ============ ============
build/signoff/mirandela     all        95.5 mW  0.078%       0.090%
                            stripes             0.93 mV      1.08 mV
build/signoff/ir_feed_ideal all        101.5 mW 0.078%       0.093%
                            stripes             0.94 mV      1.11 mV
build/signoff/ir_feed       strap      101.5 mW 0.083%       0.097%
                            crossings           1.00 mV      1.16 mV
=========================== ========== ======== ============ ============

The sign-off figures of the feed run are ir_drop_pct 0.097 and ir_drop_mv
1.16, against the limit of 3% (36 mV). The check's own lines follow.

::

    PASS  ir           2 of 2 items passed, 668 s
            note: static, with ideal supplies: VDD at the 290 points of power.sources; VSS at the 300 points of power.sources
    drop/VDD  0.083333 % (at most 3), 1 mV at input10505 (2232.51, 385.392)
    drop/VSS  0.096833 % (at most 3), 1.16 mV at rebuffer2854 (915.73, 903.172)

The base was rebuilt twice after this run, with the correlated flow and with
the rounding bit kept. The sign-off run recorded at commit 27671e2, on the
same feed points, gives 0.094% (1.13 mV, VSS) at 100.2 mW.

The feed adds about 0.05 mV, because the drop lies in the Metal1 rails and
the via stacks between the stripes and the cells, not along the stripes. The
grid was not changed. Adding the strap's 3.1 mV, the drop up to the chip's
straps is about 4.3 mV (0.36%), which leaves about 32 mV for the bumps, the
package and the chip grid.

3 Current density
=================

The current files of the feed run (ir/VDD.current.csv and ir/VSS.current.csv)
were compared with the technology LEF's DCCURRENTDENSITY AVERAGE, per um of
width for wires and per cut for vias. Wires were taken at their drawn widths
(0.44 um rails, 2.2 um Metal5 straps and TopMetal1 stripes), and each via
array at the fewest cuts that the DEF gives its layer (five for Via1 to Via4,
two for TopVia1). The table gives the worst segment of each layer over both
nets. This is information and not a check.

=========== =============== ======== ==========================================
Layer       Worst           Limit    Place
=========== =============== ======== ==========================================
Metal1      0.154 mA/um     1        VSS rail at (1080.8, 903.4), 36 um from a
                                     feed point
Via1-Via3   0.012 mA/cut    0.4      VSS stack at (930.8, 903.4)
Via4        0.016 mA/cut    0.4      VDD, over the south SRAM row at
                                     (440.5, 46.3)
Metal5      0.054 mA/um     2        VDD strap over the south SRAM row at
                                     (137.1, 46.3), 10 um from a feed point
TopVia1     0.100 mA/cut    1.4      VDD at (60.7, 46.3), 10 um from the feed
                                     point at (61.48, 35.91)
TopMetal1   0.172 mA/um     15       VSS stripe at (930.9, 106.1), 5 um from
                                     a feed point
=========== =============== ======== ==========================================

The worst is the Metal1 rail at 15% of its limit, which the feed does not
change. Next to the feed points, TopVia1 reaches 7% and TopMetal1 1% of their
limits. A feed point carries at most about 0.5 mA, which the ten TopVia2
cuts of a crossing (10 mA each) and the strap (16 mA/um) carry with a wide
margin.

4 Not checked
=============

- the TopMetal2 straps and the TopVia2 arrays themselves, which sign-off does
  not model (the strap's drop above is a hand estimate);
- the resistance of the bumps, the package and the chip grid beyond the
  block;
- dynamic drop, since the analysis is static at the window's mean power;
- drop at the slow or fast corner, since the power is the typical corner's;
- current density as a check, with cut counts taken at the fewest of each
  layer and the SRAMs' own Metal4 pins left out.
