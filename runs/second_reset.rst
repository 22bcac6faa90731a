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
