.. ===========================================================================
.. eco1.rst : record of ECO 1 on the routed base
.. ===========================================================================

========================================
ECO 1: rounding and inclusive bounds
========================================

The figures below come from one run on the base database that the flow
rebuilt at 22:56 on 2026-12-20, after synthesis began to keep the
interpolators' rounding bit (build/flow/final.def, md5 833621486e84). The
same stage run by make on 8 threads (commit ba3af0a) wrote a DEF equal to
this one byte for byte.

1 Run
=====

The run took the patched copy of the sources (``eco/eco1.patch``) through
synthesis with the base's script, the functional patch, and the layout
steps of ``flow/eco1.tcl`` on the routed base, on 4 threads:

::

    make eco1 eco1-equiv eco1-scan-sim eco1-timing THREADS=4

``eco1-below`` ran ``signoff run signoff/mirandela.toml --only parasitics``
on the base for the parasitics that the ECO is timed with, and
``eco1-timing`` ran the same check with ``signoff/mirandela_eco1.toml`` on
the result. Synthesis took 2 to 3 minutes, the patch 40 s, the layout
steps with the GDS and the extraction about 2 minutes, the proof 2 minutes
(88 s of it in the checker) and each sign-off extraction about 4 minutes.

2 Changed registers
===================

The patch compares every register, macro pin and output of the two
synthesized netlists over 4,096 random patterns. It found 304 inputs of 52
registers and macros changed, and no register that only one netlist has,
since the base now keeps ``w_q[15]``. The table groups them.

================================================ ====== =====================
Register or macro                                Inputs Cause
================================================ ====== =====================
``u_norm_compare/out_data[9,25,41,57]``          4 D    bounds now pass
``u_region_stats/group_sum[0..9]``               10 D   rounded pixel
``u_region_stats/group_sumsq_low[0..16]``        17 D   rounded pixel
``u_region_stats/group_sumsq_high[0..16]``       17 D   rounded pixel
``u_pingpong/u_pp0..3/u_macro``                  256    rounded pixel
                                                 A_DIN
================================================ ====== =====================

The defect flags sit at bits 16j+9 of ``out_data``, as expected.

3 Patch
=======

Synthesis moved the rounding adder out of ``bilinear_interp`` into the top
module, so the interpolator's pixel port is not a cut point in the patched
netlist. The patch instead replaces old signals by new ones where the new
netlist's function takes the old one's place at its loads. For each lane
and pixel bit, the loads of the old pixel net (a ``w_q`` register output,
or the first buffer or inverter of its tree) on the paths that changed
were moved to a copy of the rounded pixel bit, and each defect flag took a
copy of the new compare at one gate. With these 36 replacements every
changed end point agreed, and no register had to be patched through its
own inputs. The random simulation of the patched layout netlist agreed
with the new netlist at every end point before the layout was touched.

The patch added 188 cells: the four incrementers of 8 bits and the four
strict compares as synthesis built them (38 of the cells are
``a221oi``), with 11 inverters for polarity. One old gate that lost all
its loads was removed.

4 Figures
=========

The table gives the figures of the run.

======================== ======
Figure                   Value
======================== ======
cells_added              202
cells_removed            1
cells_resized            22
cells_moved              4
nets_rerouted            533
new registers            0
router violations        0
antenna violations       0
======================== ======

Of the added cells, 188 are the patch and 14 came from repair and antenna
diodes. The resized cells are old gates, buffers and hold cells on the
rounded pixel's paths into ``group_sumsq``; four of them grew beyond
their gap and were moved by legalization.
``build/eco1/flow/reports/eco.cells.rpt`` lists every cell by kind.

The change adds, resizes or moves 228 cells, within the limit of 250.

5 Timing
========

Slack before is that of the base with its sign-off parasitics, read in the
ECO session. Slack after is that of the result with the parasitics of
``signoff/mirandela_eco1.toml --only parasitics``, read by
``scripts/eco_timing.tcl`` in func mode, as the worst slack over all path
groups. Shift mode kept 14.05 ns of setup at the slow corner.

============ ============ ============ ============ ============
Corner       Setup before Setup after  Hold before  Hold after
============ ============ ============ ============ ============
slow         +0.741 ns    +0.086 ns    +0.268 ns    +0.268 ns
fast         +2.250 ns    +2.248 ns    +0.074 ns    +0.074 ns
============ ============ ============ ============ ============

The late paths after the ECO are the new compares into
``u_norm_compare/out_data`` and the rounded pixel's paths through the
incrementer and the squarer of ``region_stats`` into ``group_sumsq``.
Before repair the latter missed by 1.37 ns at the slow corner.

6 Checks
========

The layout netlist was proved equal to the patched RTL (``make
eco1-equiv``): EQUIVALENT, 2,454 compare points, none undecided. The scan
outputs are left out of that proof, since the chains drive them. The scan
shift simulation (``make eco1-scan-sim``) passed every chain, and the
chains held all 7,623 scan flops.

7 What failed on the way
========================

- The pixel port of ``bilinear_interp`` could not serve as a cut point,
  because synthesis moved the rounding adder across it. Pairing new and
  old ports by their signals found spurious changes at over 130 ports of
  other modules, which synthesis had also drawn differently.
- The first runs copied whole cones into ``region_stats`` and came to
  over 1,000 cells. Replacing old signals by new ones brought the patch to
  250 cells on the earlier base, which needed four new registers, and to
  188 on this one.
- On the earlier base the change came to 319 to 330 cells: the patch
  itself took 247, and the repair of setup the rest.
- The first layout missed setup by 0.14 ns with sign-off's parasitics
  while the router's own extraction showed +0.04 ns. The touched nets are
  now timed with the router's extraction scaled to each corner, and the
  repair aims 0.08 ns past zero.
- The patterns were uniform at first, and ECO 2 showed that two functions
  which part only in a rare case could share all of them (section 7 of
  the ECO 2 record). The patterns now draw each source with its own bias,
  a copied net takes an old net only where both depend on the same
  sources, and this run was made with that patch.
- Sizing the old gates of the late paths moved four of them, which the
  sign-off configuration's ``[frozen] placement`` counts unless they are
  named under ``except``.

The whole sign-off run of ``signoff/mirandela_eco1.toml`` with ``--release``, from
the clean checkout of ``make signoff`` at commit b09e8e0, gave SIGNOFF PASS
on this layout, frozen and goals included (runs/signoff_report.txt). Its
DRC left out the kit's extra rules, as a release of this size does.