.. ===========================================================================
.. port_defects.rst : fixes at the ports and the relayout of every level
.. ===========================================================================

===========================================
ISP resets, wrapping maps and the relayouts
===========================================

1 Defects and fixes
===================

Four defects were found at the ports of release 1.5 against the interface
specification. They sit in RTL that every level shares, so each fix was
made once in rtl/ and reaches the ECO levels, the grade and the derivative
through their patches, which still apply unchanged. The table gives each
defect, its fix and the test that shows it (review rows D1 to D4).

======= ================================ ============================== ==========================
Item    Defect                           Fix                            Test
======= ================================ ============================== ==========================
D1      an ISP reset with no rising clk  the core's synchronizer        port-defects,
        edge inside it cleared the FIFO  samples the FIFO read side's   test=short_isp_reset
        and sent no abort                clear, held two clk edges
                                         after the release
D2      live_tready falls at once on     none, open (section 2)         live-ready-check,
        rst_n, not at an isp_clk edge                                   test=core_reset_ready
D3      x wrapping within a row gave     configuration check code 5:    config-check;
        wrong oof, defect flags and      x or y outside the signed      port-defects, test=wrap_x
        oof_count                        32-bit range at a corner of
                                         the golden stripe
D4      y wrapping within a row hung     code 5, as D3                  port-defects,
        the block; y wrapping between                                   test=wrap_y_row and
        rows returned stale rows                                        test=wrap_y_rows
======= ================================ ============================== ==========================

Each test was run on the RTL before the fixes (commit eef15a1, with its
own model) and after them. The table gives the outcome of each, from the
runs on the working tree at commit f9c2c7e.

=================================== ============================== ==============================
Test                                Before the fixes               After the fixes
=================================== ============================== ==============================
test=short_isp_reset                FAIL, abort records for 3 of   PASS, 12 of 12, every restart
                                    12 pulses, two hangs           stripe equal to the model's
test=wrap_x                         FAIL, pixel beats instead of   PASS, error record code 5, the
                                    the error record               next stripe equal to the model's
test=wrap_y_row                     FAIL, no beat for 8,000 cycles PASS, as wrap_x
                                    with live_tready and
                                    tol_tready low
test=wrap_y_rows                    FAIL, pixel beats from stale   PASS, as wrap_x
                                    ring rows, no error record
config-check (8,070 maps)           FAIL, 5,247 maps with code 0   PASS, every code equal to the
                                    where the model gives 5        model's
test=core_reset_ready               FAIL                           FAIL, live_tready falls 0.1 to
                                                                   3 ns before an isp_clk edge
=================================== ============================== ==============================

The broken copies of the own checks stand for the block before the fixes
in every later run: port-defects-broken takes the abort from the pin (abort
records for 4 of 12 pulses) and removes code 5, and config-check-broken
removes code 5. Both must fail, and did on the RTL of the base, the grade
and the derivative.

Code 5 costs each configuration about 30 clk cycles, while its last beat
waits at the parser's head. The bench's rotated rate stays at 90.81%, and
its aligned rate goes from 97.28% to 97.15%. The parser grows by a 35-bit
adder and 43 flops.

2 The fall of live_tready
=========================

The locked testbench checks at every rising isp_clk edge that live_tready
is low while rst_n is low (test=reset_core). When rst_n falls just before
an isp_clk edge, only a fall that does not wait for an edge can meet that
check, so the defect's fix and the locked testbench exclude each other.
Two trials were run on the base's RTL with the abort fix in place, each
through the bench of the sign-off command (lock, design and bench).

==================================================== =====================================
Trial                                                test=reset_core
==================================================== =====================================
rst_n through a two-flop isp_clk synchronizer into   FAIL, 7 errors: live_tready high at
the write side's clear                               the first two isp_clk edges after each
                                                     of three core resets, and the first
                                                     live beat after release waited 7
                                                     cycles against 6
rst_n sampled by one isp_clk flop into the write     FAIL, 3 errors: live_tready high at
side's clear                                         the first isp_clk edge after each core
                                                     reset
==================================================== =====================================

The block keeps the asynchronous fall, the documents tell the chip to
reset the ISP with the core or to assert rst_n synchronously to isp_clk,
and the item stays open (signoff/pending, live-ready-sync).
live-ready-check fails on it. The same test passed on a stand-in block
whose live_tready falls at the first isp_clk edge, so it can pass. Release
1.7 closed the item once the locked testbench's port rule allowed the
synchronizer (restart_ready.rst).

3 ECO 3 on the new grade
========================

ECO 3's metal-only edit failed on the new grade's layout. Net
u_result_packer/_0598_ lost a pin, and the trim of its wiring left only
Metal2 and Metal3 pieces shorter than a tap (0.84 to 1.44 um) beside a
long Metal5 run, so the route stage found no piece to branch from:

::

   eco3_route: u_result_packer/_0598_ has no Metal2 or Metal3 segment for a tap

The stage now takes the nearest Metal2 or Metal3 piece of any length as the
tap when no piece of a tap length is left, since every such piece already
lands a via of the old wiring. On the new grade it took the Metal3 landing
at (1770.55, 840.00) um, 160.4 um from the spare's pin, and all 29 nets
were routed up to Metal3 without a violation.

4 Relayout of every level
=========================

Every level was laid out again from the fixed RTL, on the outlines of
release 1.5, and judged by the sign-off command on the working build. The
first runs failed four times before every check but the record passed,
and each failure was mended in a stage of its own:

- The base's outline rule gave a die of 3,409,600 um2, over the
  3,400,000 um2 goal (goals: die_area_um2). The base now holds the outline
  of releases 1.0 to 1.5 fixed, at 48.31% starting utilization.
- ECO 2 missed setup by 0.086 ns on the path from c5_index into
  group_valid (slack: setup/func/slow), where two drive-1 gates of the
  patch drive new nets of about 150 fF at 1.8 ns slews. The repair's
  estimate of that path had been its margin, +0.080 ns. The margin of both
  ECO stages is now 0.20 ns.
- ECO 2 failed the fanout limit of 8 on five old nets of the result
  packer, with up to 12 loads after the patch (electrical: fanout). The
  stage now gives the new loads of such a net a buffer of their own (two
  in ECO 1, seven in ECO 2).
- ECO 3's route stopped on a cut-back net (section 3), and its first mend
  left the net open at the extraction (parasitics).

One sign-off run of ECO 1 was also stopped by the machine's memory limit,
with three runs and a trial extraction side by side. It was run again.

The table gives the sign-off figures of each level on its release 1.5
layout (release 1.5 run) and on its new one (the working runs recorded in
runs/signoff.csv). Setup is at the slow corner and hold at the fast one.

==================== =============== =============== =============== ===============
Level                Cells, 1.5/1.6  Setup, ns       Hold, ns        Power, mW
==================== =============== =============== =============== ===============
mirandela            45,396 / 45,841 +0.743 / +0.956 +0.075 / +0.064 100.16 / 102.51
mirandela_eco1       45,538 / 46,033 +0.086 / +0.205 +0.075 / +0.064 100.31 / 102.63
mirandela_eco2       44,780 / 46,429 +0.088 / +0.204 +0.075 / +0.064 100.39 / 102.71
mirandela_150        38,238 / 39,237 +0.460 / +0.343 +0.075 / +0.059 84.92 / 84.65
mirandela_150_eco3   38,208 / 38,816 +0.460 / +0.343 +0.075 / +0.059 84.92 / 84.66
mirandela_150_pp512  38,169 / 39,000 +0.421 / +0.396 +0.069 / +0.068 72.87 / 72.48
==================== =============== =============== =============== ===============

The base's 2.35 mW more come mostly from its clock tree on the new
placement: 8.46 mW in the tree cells and 9.24 mW in the clock wires against
7.04 and 8.63 mW (``make power-breakdown POWER_RUN=build/signoff/mirandela``
against runs/power.rst). The parser's 43 new flops add 0.3 mW to its unit.
ECO 1 changes 208 cells (228 at release 1.5) and ECO 2 93 (118), with 40
swept. ECO 3 takes the same eight spares and changes no cell. The grade's
clk latency at the slow corner went from 1.70 to 2.00 ns with 0.151 ns of
skew, and its setup slack from +0.460 to +0.343 ns.

Sign-off's mutant check finds one more survivor at every level: the
reset of the first flop of the abort's synchronizer (u_isp_alive_sync,
stage1_q never reset). That flop now samples the FIFO read side's clear,
which is low at every clk edge while the synchronizer is held in reset,
and the core reset cannot end without two such edges, so the flop holds 0
when the reset ends with or without its own. In test mode, where the pins
act directly, the mutant can only raise isp_alive one edge earlier at the
end of a reset, and the abort needs its fall. No test can tell the mutant
from the design. The counts are 27 of 30 at the base and both ECO levels
(19 of 20 in control logic), 26 of 30 at the grade and ECO 3, and 27 of 30
at the derivative, against the bar of 26 and 14.

5 Release run and pictures
==========================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at commit
297d85a rebuilt the six layouts, each DEF equal to the working build's,
and ended with status 0 after 50 min 10 s: SIGNOFF PASS at every level and
every own check passing (signoff_report.txt). An earlier start at commit
c390d07 was stopped, since CI had found that the gate activity check's
power window no longer matched the workload's. The pictures are the
release run's routed base, grade and derivative, and ECO 3's change.

.. image:: routed_1p6.png
   :width: 480

.. image:: grade_150_1p6.png
   :width: 480

.. image:: derivative_150_pp512_1p6.png
   :width: 480

.. image:: eco3_1p6.png
   :width: 480

Not checked: the ring reads of the SRAM enable check at release 1.6's
layouts, release 1.6's hold cell counts at the 133 MHz levels, metal
density, and the kit's extra DRC rules in the release run itself (they
passed in the working runs on the same layouts).
