.. ===========================================================================
.. README.rst : functional ECO patches of the frozen RTL
.. ===========================================================================

===========
ECO patches
===========

The three late functional changes stand here as patches against the frozen
rtl/ and tb/, which stay untouched. Each revision is defined in section 8 of
the interface specification (doc/interface.rst) and its implementation in
section 8 of the block specification (doc/spec.rst).

1 Patches
=========

The table gives each patch, the revision that it makes and what it changes.

============ ================== ===============================================
Patch        Revision           Changes
============ ================== ===============================================
eco1.patch   mirandela_eco1     bilinear_interp rounds the vertical stage half
                                up, norm_compare lets a pixel equal to a bound
                                pass, the reference model follows both, and the
                                bench gains the run test=eco
eco2.patch   mirandela_eco2     bit 32 of the region header masks its region:
                                mirandela, pingpong_ctrl and region_stats keep
                                the region out of the statistics, result_packer
                                clears its defect flags, the reference model
                                follows, and test=eco gains the mask cases
eco3.patch   mirandela_150_eco3 bit 33 of the region header marks a label
                                region: result_packer also clears the defect
                                flags when bit 1 of the echoed reserved field
                                is set, the reference model follows, the
                                stimulus clears bit 1 unless a run sets it, and
                                test=eco gains the label cases
============ ================== ===============================================

eco1.patch applies to the frozen files, eco2.patch to the result of
eco1.patch and eco3.patch to the result of both, which is also the source of
the 150 MHz grade. All three use the paths a/rtl/... and b/tb/... and apply
with patch -p1 from the folder that holds the copied rtl/ and tb/.

2 Patched copies
================

make never patches rtl/ or tb/. The rules of eco/eco.mk copy both into
build/eco1/src/ and apply eco1.patch there, and copy them into
build/eco2/src/ and apply eco1.patch and then eco2.patch. A copy is made
again whenever a source or a patch changes. eco/design_eco1.json and
eco/design_eco2.json name these copies, and their bench lists the eleven
runs of design.json and the run +test=eco, twelve in all.

The rules of grade/grade.mk make the copy of ECO 3: make GRADE=150 eco3-src
copies rtl/ and tb/ into build/g150/eco3/src/ and applies the three patches
there, and make GRADE=150 eco3-synth synthesizes it. grade/design_150_eco3.json
names this copy, with the grade's clock of 6.666 ns and the same twelve runs.
The faults of eco/faults/ change the label bit in that copy, and the sign-off
configuration of the level (signoff/mirandela_150_eco3.toml) checks that the
bench fails on each.

3 Runs that cover each change
=============================

Every run compares each result beat with the reference model of the
revision under test. The table lists the runs that reach each change.

============================= ================================================
Change                        Runs
============================= ================================================
rounding half up              test=eco (fractions of exactly 0x8000 in every
                              lane, counted), every run (about half of all
                              pixels have w[15] set and round up)
pixel equal to a bound        test=eco (bounds on, just inside and just
                              outside each value, counted by lane), every
                              run (bounds lie 0 to 7 from each value, so
                              about one pixel in eight sits on each bound)
region mask                   test=eco (masks between unmasked regions,
                              changing between rows, region 7 and whole rows
                              masked, random masks under back-pressure, first
                              row after each reset, counted)
label region                  test=eco (labels alone, with a mask, changing
                              between rows in both directions, a whole row
                              labelled, random labels under back-pressure,
                              first row after each reset, counted; each beat
                              also compared with ECO 2's prediction), every
                              other run (bit 1 clear, where every defect is
                              still reported and checked)
============================= ================================================

test=eco fails when any of its counts is zero, so a change of stimulus that
no longer reaches a case is reported.
