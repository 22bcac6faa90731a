.. ===========================================================================
.. second_reset.rst : a configuration taken before a further ISP reset, release 1.8
.. ===========================================================================

=========================================================
A configuration taken before a further ISP reset
=========================================================

1 Defect and fix
================

One defect at the ports of release 1.7 sits in RTL that every level shares
(review row D6). The fix was made once in rtl/tol_parser.sv and reaches the
ECO levels, the grade and the derivative through their patches, which still
apply (the grade's patch of tol_parser.sv at an offset).

======= ================================ ====================================
Row     Defect                           Fix
======= ================================ ====================================
D6      a restart configuration whose    each entry of the parser's input
        last beat was taken just before  registers counts its age up to two
        a further ISP reset survived     clk edges; an entry two edges old in
        that reset's abort, because its  the abort's cycle was taken before
        last beat still waited at the    isp_rst_n fell, and a configuration
        parser's head for the wrap       whose last beat it is is dropped at
        check; the next restart          once, whatever its restart bit, and
        configuration then waited behind does not end the dropping
        it for ever with tol_tready low
======= ================================ ====================================

The abort reaches the parser at the third rising clk edge after isp_rst_n
falls (the fourth when the fall lies in the synchronizer's setup window;
interface specification, section 7.3). A last beat taken at the edge
before the fall is two edges old in the abort's cycle; one taken at the
first or second edge after the fall is younger, and one taken at the
abort's edge enters the parser with it. The fix thus keeps apart the two
cases of section 7.3: a configuration whose last beat was taken before the
fall is cleared, as the shadow register is, and a restart configuration
whose last beat is taken after the fall stays the restart configuration,
before or after the abort takes effect. A configuration whose last beat
waits in the second entry, behind a configuration beat that waits for the
shadow register, carries its mark to the head. test=second_reset sends its
configurations with the shadow register empty, so that case and a
configuration that waits at the head because the shadow register is full
rest on the reading of the RTL, not on a run.

The other outcomes that the check's wait moves were looked for by reading
the parser. The wait delays the acceptance of the configuration (the
shadow register, its error record and its entry in the owed queue), the end
of the dropping at a restart configuration, and the beats that follow the
configuration on the stream. The acceptance is the outcome mended here, for
a configuration with restart = 0 and one that fails a check as well:
either is cleared when its last beat was taken before the fall, as the
shadow register is. The end of the dropping is release 1.7's fix (review
row D5), which now holds for a restart configuration taken after the fall
alone. The beats behind a cleared configuration, its header groups and
tolerance beats, are dropped by the dropping that the abort starts.

2 Test before and after
=======================

The test is a run of tb/unit/port_defects_tb.sv (``make port-defects``,
test=second_reset), on the RTL of release 1.7 (commit 792d700) and on the
fixed RTL (commit f7cc109), on the base's clocks. After a first ISP reset
and its abort record, stripe A's restart configuration, header groups and
tolerance beats are sent, its last configuration beat taken at clk edge k,
and isp_rst_n falls again between edges k + d and k + d + 1, before any of
A's live data. For d >= 0 the source sends nothing more of A; after the
second abort record it sends stripe B's restart configuration with another
map, B's header groups and tolerance beats, and stripe C with restart = 0.
The ISP is restarted with B's live stripe once B's last configuration beat
has been taken (within 20,000 clk cycles), and then with C's. For d < 0,
A's last configuration beat is taken at the -d-th edge after the fall, so
before the abort's edge for d = -1 and -2, at it for d = -3 and after it
for d = -4: A is then the restart stripe, and B and C follow it as ordinary
stripes. Every stripe's results are checked against the model.

=================================== ============================== ==============================
Test                                Release 1.7 RTL                Fixed RTL
=================================== ============================== ==============================
test=second_reset, d = -4 to 40     FAIL, 17 of 45 cases matched:  PASS, 45 of 45 cases matched
                                    for d = 0 to 27 B's last       the model, on every level's
                                    configuration beat was not     RTL
                                    taken within 20,000 cycles,
                                    with tol_tready low and the
                                    block idle
test=restart_sos (release 1.7's     PASS, 40 of 40                 PASS, 40 of 40
restart test, the configuration
sent after the abort record or as
soon as isp_rst_n falls)
=================================== ============================== ==============================

``make port-defects-broken`` adds two copies of the fixed parser, and each
must fail test=second_reset:

============================================== =====================================
Broken copy                                    Result
============================================== =====================================
tol_parser_kept: no entry is marked, as at     FAIL, 17 of 45, d = 0 to 27, as
release 1.7                                    release 1.7
tol_parser_cleared: every entry that waits at  FAIL, 43 of 45: for d = -2 and -1
an abort is marked, its age aside              A's restart configuration, taken
                                               after the fall, is cleared and A's
                                               stripe fails
============================================== =====================================

The copy that clears every waiting entry passes d = -3, where A's last beat
enters the parser at the abort's edge itself, and d = -4. The test's
seed is fixed (seed 1), and the random parts of each case are the maps,
the reset's phase within its clk cycle and its width.

3 Relayout of every level
=========================

Every level was laid out again from the fixed RTL, on the outlines of
release 1.6, and judged by the sign-off command on the working build at
commit f6f80d7. Two runs stopped or failed before every level passed:

- ECO 3 stopped in its trim of the net that fed the defect clear's gate
  pin (u_result_packer/_0583_): on the new grade that net reached the pin
  through a Via3 on its Metal4 trunk, and cutting the branch back from the
  lost pin would have taken the via away, which the trim refuses. The trim
  now keeps every piece above Metal3 and the Metal3 pieces that land its
  vias, and cuts the rest back to them (scripts/def_trim.py): 3 of the
  net's 29 pieces were cut back, on Metal1 to Metal3, and the net keeps an
  open Metal3 stub under its trunk.
- ECO 3's first sign-off run failed its equivalence check, on a patched
  netlist that its synthesis stage had written before the RTL fix; that
  stage was run again and the next run passed.

The ECO levels' frozen except lists were printed again from their cells
reports (scripts/frozen_except.py): ECO 1 removes four old inverters of
the cones that it changes and moves no old cell, and ECO 2 sweeps 45 old
gates.

The table gives the sign-off figures of each level on its release 1.7
layout (runs/signoff.csv at commit 792d700) and on its new one (the
working runs recorded in runs/signoff.csv at commit 8abb2a8). Setup is at
the slow corner and hold at the fast one.

==================== =============== =============== =============== ===============
Level                Cells, 1.7/1.8  Setup, ns       Hold, ns        Power, mW
==================== =============== =============== =============== ===============
mirandela            45,739 / 45,878 +0.778 / +0.769 +0.072 / +0.074 101.86 / 101.56
mirandela_eco1       46,073 / 46,412 +0.219 / +0.302 +0.072 / +0.074 101.97 / 101.68
mirandela_eco2       46,213 / 46,191 +0.217 / +0.266 +0.072 / +0.074 102.06 / 101.74
mirandela_150        39,217 / 39,526 +0.379 / +0.407 +0.069 / +0.071 84.87 / 84.52
mirandela_150_eco3   39,665 / 39,252 +0.379 / +0.407 +0.069 / +0.071 84.87 / 84.52
mirandela_150_pp512  38,848 / 39,046 +0.398 / +0.375 +0.070 / +0.068 72.37 / 72.03
==================== =============== =============== =============== ===============

Cells are the synthesized netlist's. ECO 1 changes 196 cells (213 at
release 1.7), 4 of them removed, and ECO 2 98 (130), with 45 swept (55).
ECO 3 takes the same eight spares and changes no cell. Through the changed
pin, its worst setup path at the slow corner has +2.154 ns against the
grade's +2.592 ns, and its worst hold path at the fast corner +0.503 ns
against +0.407 ns (``make GRADE=150 eco3-paths`` on the release run's
build; +1.533 and +0.610 ns at release 1.7), and the masks that differ from
the grade's are Via1, Metal2, Via2 and Metal3 (``eco3-layers``).
The base's worst setup path now ends at the crossbar's read data from ring
SRAM 3 (u_bank_crossbar/rdata_q[3][29], +0.769 ns at the slow corner in
the release run's sign-off timing).

Sign-off's mutant check leaves the same survivors as at release 1.7: byte
mask bit 32 of a ping-pong SRAM stuck at 1, the solver half taken while
snap_valid is low and the crossbar index loaded every cycle at the base and
the ECO levels (28 of 30, 19 of 20 in control logic); byte mask bit 32, the
solver's offset write stuck at 1 and region 6's flush term stuck at 0 at
the grade and ECO 3 (27 of 30, 20 of 20); and the last two at the
derivative (28 of 30, 20 of 20), each explained in the specification's
section 9 and review rows W12 and W13.

4 Release run and pictures
==========================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at commit
8abb2a8 rebuilt the six layouts, each DEF equal to the working build's,
and ended with status 0 after 2 h 39 min 02 s: SIGNOFF PASS at every level
and every own check passing (signoff_report.txt). The layout steps took
about 20 minutes of it, the six sign-off runs, three at a time, about 60,
and the own checks, whose proofs of the final netlists run one after
another, 77. Among its own checks, the port tests passed on every level's
RTL, with 40 of 40 restart stripes and 45 of 45 second-reset cases
matched, and all seven broken copies of the port tests failed. The
derivative's hold report counted 401 hold cells, all on branches, the
worst setup through any +1.206 ns. The pictures are the release run's
routed base, grade and derivative, and ECO 3's change.

.. image:: routed_1p8.png
   :width: 480

.. image:: grade_150_1p8.png
   :width: 480

.. image:: derivative_150_pp512_1p8.png
   :width: 480

.. image:: eco3_1p8.png
   :width: 480

``make handoff check-views`` on the working build at commit f6f80d7, and
again on the release run's build (67 minutes), passes every item of the base, ECO 2, the grade and ECO 3. The
derivative's Liberty views fail on the hold constraints of tol_tvalid at
the rising and falling clk edges, up to 39.4 ps above the block's own
timing at the slow corner (signoff/pending, check-views); at release 1.7
the base's and ECO 2's failed on the falling edge's, by 38.0 ps, and the
derivative's passed.

Not checked: release 1.8's hold cell counts at the 133 MHz levels, metal
density, and the kit's extra DRC rules in the release run itself (they
passed in the working runs on the same layouts). The ring reads of the
SRAM enable check were measured again at the derivative alone (2.63% of
the workload's port cycles, 5.18% of random seed 1, as at release 1.5),
not at the grade.
