.. ===========================================================================
.. eco2.rst : record of ECO 2 on the ECO 1 database
.. ===========================================================================

========================
ECO 2: region mask
========================

The figures below come from one run on the ECO 1 database
(build/eco1/flow/final.def, md5 7064b070d8a8) that was patched from the base
rebuilt at 22:56 on 2026-12-20 (md5 833621486e84). The same stage run by
make on 8 threads (commit ba3af0a) wrote a DEF equal to this one byte for
byte (md5 7bc07a70aaaf).

1 Run
=====

The run took the copy of the sources patched with ``eco/eco1.patch`` and
``eco/eco2.patch`` through synthesis with the base's script, the
functional patch against the ECO 1 netlists, and the layout steps of
``flow/eco2.tcl`` on the routed ECO 1 database, on 4 threads:

::

    make eco2 eco2-equiv eco2-scan-sim eco2-timing THREADS=4

``eco2-below`` ran ``signoff run signoff/mirandela_eco1.toml --only
parasitics`` on the ECO 1 layout, and ``eco2-timing`` ran the same check
with ``signoff/mirandela_eco2.toml`` on the result. The patch took 40 s,
the layout steps with the GDS and the extraction about 2 minutes, the
proof 2.3 minutes (50 s of it in the checker) and each sign-off
extraction about 4 minutes.

2 Changed registers
===================

The patch compared every register, macro pin and output of the ECO 1 and
ECO 2 netlists over 4,096 random patterns, and found 34 inputs of 34
registers changed. Synthesis of the patch made no new register, so the
clock trees and scan chains keep their sinks and order.

================================================ ====== =====================
Register                                         Inputs Cause
================================================ ====== =====================
``u_region_stats/group_valid``                   D      masked region dropped
``u_region_stats/row_end``                       D      row end without group
``u_result_packer/fifo_data[0..7][9,25,41,57]``  32 D   defect flags cleared
================================================ ====== =====================

3 Patch
=======

Five old signals took new ones at their loads: the statistics' valid
input, and each of the four defect flags where the result packer reads
them. The other 29 end points (``row_end`` and the ``fifo_data`` entries
that the flag replacement did not reach) were patched through their own
inputs, each with a copy of its cone from the new netlist. The patch added
104 cells and no register, and 56 old gates that lost their loads were
removed. The random simulation of the patched layout netlist agreed with
the new netlist at every end point.

4 Figures
=========

The table gives the figures of the run.

======================== ======
Figure                   Value
======================== ======
cells_added              115
cells_removed            56
cells_resized            3
cells_moved              0
nets_rerouted            435
new registers            0
router violations        0
antenna violations       0
======================== ======

Of the added cells, 104 are the patch and the rest came from repair and
antenna diodes. The change adds, resizes or moves 118 cells, within the
limit of 250. ``build/eco2/flow/reports/eco.cells.rpt`` lists every cell
by kind.

5 Timing
========

Slack before is that of the ECO 1 layout with its sign-off parasitics.
Slack after is that of the result with the parasitics of
``signoff/mirandela_eco2.toml --only parasitics``, in func mode, as the
worst slack over all path groups. Shift mode kept 14.03 ns of setup at
the slow corner.

============ ============ ============ ============ ============
Corner       Setup before Setup after  Hold before  Hold after
============ ============ ============ ============ ============
slow         +0.086 ns    +0.088 ns    +0.268 ns    +0.268 ns
fast         +2.248 ns    +2.248 ns    +0.074 ns    +0.074 ns
============ ============ ============ ============ ============

6 Checks
========

The layout netlist was proved equal to the patched RTL (``make
eco2-equiv``): EQUIVALENT, 2,454 compare points, none undecided. The scan
outputs are left out of that proof, since the chains drive them. The scan
shift simulation (``make eco2-scan-sim``) passed every chain, with all
7,623 scan flops in them.

7 What failed on the way
========================

- The first layout of this patch could not be proved: the proof against
  the RTL ended twice as INCONCLUSIVE after 20 minutes, as no relation
  between the registers was found. A proof run by hand of the layout
  netlist against the synthesized one, register by register, then found
  ``u_region_stats/group_valid`` different: a copied mask gate had taken
  an old net that agreed with the new one on every random pattern, but
  parts from it when a header is written in the same cycle, a case that
  needs many registers at once. The patterns now draw each source with its
  own bias, a copied net takes an old net only where both depend on the
  same sources, and the patch was made again; both proofs then passed.
- An earlier run on another ECO 1 database spent three rounds of repair on
  ECO 1's own late path, which the margin of the repair counted as a miss.
  A path now only has to keep the slack that it started with, where that
  is below the margin.
- The ECO added no register, so the stitching of new registers next to
  their neighbours on a gated clock was not exercised here. ECO 1 on the
  earlier base stitched four new registers on the ungated clock.

The whole sign-off run of ``signoff/mirandela_eco2.toml`` with ``--release``, from
the clean checkout of ``make signoff`` at commit b09e8e0, gave SIGNOFF PASS
on this layout, frozen and goals included (runs/signoff_report.txt). Its
DRC left out the kit's extra rules, as a release of this size does.