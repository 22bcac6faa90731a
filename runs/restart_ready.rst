.. ===========================================================================
.. restart_ready.rst : the restart stripe and live_tready, release 1.7
.. ===========================================================================

=============================================
The restart stripe and live_tready on rst_n
=============================================

1 Defects and fixes
===================

Two defects at the ports of release 1.6 sit in RTL that every level shares
(review rows D5 and D2). Each fix was made once in rtl/ and reaches the ECO
levels, the grade and the derivative through their patches, which still
apply unchanged.

======= ================================ ====================================
Row     Defect                           Fix
======= ================================ ====================================
D5      a live start of stripe taken     tol_parser ends the dropping as soon
        within about 27 clk cycles of    as the last beat of a configuration
        the restart configuration's      with restart = 1 stands at its head,
        last beat was dropped with its   while the check runs on; an abort
        whole stripe, because the        that comes while that beat waits
        dropping ended only once the     starts no dropping
        wrap check of code 5 had
        accepted the configuration
D2      rst_n alone cleared the live     rst_n reaches the write side through
        FIFO's write side at once, so    a two-flop isp_clk synchronizer
        live_tready fell between         (u_isp_core_sync); a flop cleared by
        isp_clk edges while the ISP      rst_n (core_catch_n) holds a pulse of
        ran                              any width until the write side has
                                         taken it and holds the read side's
                                         reset synchronizer until then, and
                                         isp_clear_q keeps that hold steady
                                         where both end
======= ================================ ====================================

The other outcome that the check's wait could delay was looked for in the
parser: a restart configuration whose last beat stands at the head when the
abort comes. The abort's cycle used to set the dropping again, and only the
acceptance about 30 cycles later ended it; the fix keeps the dropping off
while such a beat waits, and test=restart_sos covers it with the
configuration sent as soon as isp_rst_n falls. Headers and tolerance beats
behind the configuration wait behind its last beat as before, which the
interface specification's section 4.3 states.

2 Tests before and after
========================

Both tests are runs of tb/unit/port_defects_tb.sv (``make port-defects``),
on the RTL of release 1.6 (commit 2dd5bad) and on the fixed RTL (commit
fb53002), on the base's clocks.

=================================== ============================== ==============================
Test                                Release 1.6 RTL                Fixed RTL
=================================== ============================== ==============================
test=restart_sos: a start of        FAIL, 6 of 40 restart stripes  PASS, 40 of 40 restart stripes
stripe taken d = 0 to 40 clk        matched (d = 28, 32 and 40);   matched the model
cycles after the restart            d = 0 to 26 stalled, nothing
configuration's last beat, with     moving for 8,000 cycles with
the configuration sent after the    tol_tready low
abort record or as soon as
isp_rst_n falls
test=core_reset_ready: rst_n        FAIL, 20 errors: live_tready   PASS: high after the first edge,
falling 0.1, 0.5, 1.0 and 3.0 ns    fell with rst_n, between       low after the second, at edges
before an isp_clk edge, and twelve  isp_clk edges, at every        only; every short pulse
pulses of 0.3 to 5 ns clear of      placement and pulse            cleared the write side, and
both clocks' edges (four with a                                    each following stripe matched
start of stripe held in the FIFO)                                  the model
or at a random phase
=================================== ============================== ==============================

In test=core_reset_ready, live_tready now falls 6.8, 7.7, 9.7 and 7.2 ns
after rst_n at the four placements, just after the second rising isp_clk
edge, and stays low at the first two edges after the release. The locked
top-level bench passes all 15 runs on the fixed RTL (its port rule now lets
live_tready stay high at the first two isp_clk edges after rst_n alone
falls, and asks for it low from the third).

``make port-defects-broken`` adds three copies that stand for the block
before the fixes, and each must fail:

============================================== =====================================
Broken copy                                    Result
============================================== =====================================
tol_parser ending the dropping when the        test=restart_sos FAIL, 6 of 40
configuration is accepted                      (d = 0 to 26 stall), as release 1.6
write side cleared at once by either reset     test=core_reset_ready FAIL, live_tready
                                               falls between isp_clk edges
write side's synchronizer on rst_n alone,      test=core_reset_ready FAIL: after pulses
without the hold of a short pulse (the         of 0.3 to 5 ns clear of the edges
synchronizer of the locked bench's trial)      live_tready did not fall, the following
                                               stripes failed, and the run hung
============================================== =====================================

3 The crossing check
====================

The sign-off command's crossing check takes a flop that the raw rst_n
clears as the first stage of a reset synchronizer, which must feed one flop
of its own clock and nothing else. core_catch_n feeds its own next state,
the write side's synchronizer and the read side's reset synchronizer, so
the check failed on it. Its crossing is listed with scheme other and a
reason (signoff/block.toml); the command then prints it as listed and not
verified. test=core_reset_ready stands in for it. The hold's crossing from
isp_clk into the read side's reset synchronizer is listed with scheme
reset, which the command verifies. The constraints bound that crossing to
one ISP period, as the FIFO's other crossings.

4 Relayout of every level
=========================

Every level was laid out again from the fixed RTL, on the outlines of
release 1.6, and judged by the sign-off command on the working build. The
first runs failed three times before every check but the record passed,
and each failure was mended in a stage of its own:

- ECO 3's frozen check failed on layers Via3 and Metal4: net
  u_result_packer/echo[7][1] had no Metal2 or Metal3 piece of a tap length,
  so the edit routed it anew and took away a Via3 of its old wiring. A net
  whose wiring reaches above Metal3 now keeps it and takes its tap from a
  shorter piece, as a cut-back net already did; echo[7][1] took a Metal2
  tap 43.0 um from its new pin.
- ECO 1 came to 266 cells against the goal of 250 (added, moved and
  resized): 227 added, 30 resized and 9 moved. Its patch lengthened the
  paths from the interpolated pixels into the region statistics' group sums
  by about 1.9 ns (the base's slack there was +1.04 ns, -0.86 ns after the
  patch), the repair sized 31 old cells, legalization moved 9 of them, and
  laypnr's hold repair padded ends that met the margin with 15 buffers.
  The ECOs' hold repair now leaves such ends alone (252 cells), and the
  base's setup repair after the clock tree keeps 1.6 ns of slack in hand on
  the paths into the group sums (flow/eco_headroom.tcl). ECO 1 then needs
  3 old cells sized and 1 moved: 213 cells in the frozen check's count.
- The ECO levels' frozen except lists named the cells of release 1.6's
  ECOs. scripts/frozen_except.py now prints them from each ECO's cells
  report.

Two trials of the ECO repair's order were made and dropped: sizing the new
cells before any old one (33 old cells sized, 255 cells), and rebuilding
the new logic first (62 buffers, 275 cells on the base with the headroom).
The grade's and derivative's layouts do not take the headroom, and their
DEFs came out equal before and after it.

The table gives the sign-off figures of each level on its release 1.6
layout (release 1.6 run) and on its new one (the working runs recorded in
runs/signoff.csv at commit 792d700). Setup is at the slow corner and hold
at the fast one.

==================== =============== =============== =============== ===============
Level                Cells, 1.6/1.7  Setup, ns       Hold, ns        Power, mW
==================== =============== =============== =============== ===============
mirandela            45,841 / 45,739 +0.956 / +0.778 +0.064 / +0.072 102.51 / 101.86
mirandela_eco1       46,033 / 46,073 +0.205 / +0.219 +0.064 / +0.072 102.63 / 101.97
mirandela_eco2       46,429 / 46,213 +0.204 / +0.217 +0.064 / +0.072 102.71 / 102.06
mirandela_150        39,237 / 39,217 +0.343 / +0.379 +0.059 / +0.069 84.65 / 84.87
mirandela_150_eco3   38,816 / 39,665 +0.343 / +0.379 +0.059 / +0.069 84.66 / 84.87
mirandela_150_pp512  39,000 / 38,848 +0.396 / +0.398 +0.068 / +0.070 72.48 / 72.37
==================== =============== =============== =============== ===============

Cells are the synthesized netlist's. ECO 1 changes 213 cells (208 at
release 1.6) and ECO 2 130 (93), with 55 swept (40). ECO 3 takes the same
eight spares and changes no cell. The base's worst setup path now ends at
the ping-pong read capture (u_pingpong/read_capture[3][57], +0.778 ns at
the slow corner in sign-off's timing), with the crossbar's read data next
from +0.828 ns.

Sign-off's mutant check draws other mutants from the new RTL. The
survivors are those already explained in the specification's section 9
and review rows W12 and W13: byte mask bit 32 of a ping-pong SRAM stuck at
1, the solver half taken while snap_valid is low and the crossbar index
loaded every cycle at the base and the ECO levels (28 of 30, 19 of 20 in
control logic); byte mask bit 32, the solver's offset write stuck at 1 and
region 6's flush term stuck at 0 at the grade and ECO 3 (27 of 30, 20 of
20); and the last two at the derivative (28 of 30, 20 of 20). Release
1.6's survivor at the abort's synchronizer is not drawn. The counts of
ECO 2 are those of the base and ECO 1.

5 Release run and pictures
==========================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at commit
792d700 rebuilt the six layouts, each DEF equal to the working build's,
and ended with status 0 after 53 min 59 s: SIGNOFF PASS at every level and
every own check passing (signoff_report.txt). Among its own checks, the
port tests passed on every level's RTL, with 40 of 40 restart stripes
matched, and all five broken copies of the port tests failed. The
pictures are the release run's routed base, grade and derivative, and
ECO 3's change.

.. image:: routed_1p7.png
   :width: 480

.. image:: grade_150_1p7.png
   :width: 480

.. image:: derivative_150_pp512_1p7.png
   :width: 480

.. image:: eco3_1p7.png
   :width: 480

``make handoff check-views`` on the working build at commit 792d700
passes every item of the grade, ECO 3 and the derivative. The base's and
ECO 2's Liberty views fail on one arc, the hold constraint of tol_tvalid at
the falling clk edge, 38.0 ps above the block's own timing at the slow
corner (signoff/pending, check-views).

Not checked: release 1.7's hold cell counts at the 133 MHz levels, metal
density, and the kit's extra DRC rules in the release run itself (they
passed in the working runs on the same layouts). The ring reads of the
SRAM enable check were measured again at the derivative alone (2.63% of
the workload's port cycles, 5.18% of random seed 1, as at release 1.5),
not at the grade.
