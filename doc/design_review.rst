.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=====================
Plan review and fixes
=====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, its severity, the fix now
in the specification, and the bench run, assertion or report that covers it.
Bench runs are named by their plusargs.

==== ============================================== ======== ============================================== ==========================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==========================================
R1   A one-bit-a-step solver (S about 280 cycles)   high     Solver bounded at 100 cycles (two result       test=workload (FIGURE rotated_rate_pct),
     gives 84.4% at 1.5 degrees, below 87.5%                 bits a cycle, ready bit per region);           test=aligned (FIGURE aligned_rate_pct)
                                                             (W + S + R) / 2 in the rate budget
R2   Region 3 of row n is solved after row n+1's    high     Snapshot of the eight sum pairs at the         test=levels (mean 50 then 200 across
     first pixels have entered its accumulators              region-row end; one gain set per half          region rows); solver assertion in
                                                                                                            gain_solver
R3   Row 0 of stripe k+1 overwrites a slot that     high     The writer holds the new stripe's first word   test=back_to_back; port-conflict
     the last golden rows of stripe k still read             until the old stripe's last golden row has     assertion on every ring bank
                                                             left the fetch stage
R4   An ISP reset mid-stripe leaves the tolerance   high     Abort record closes the results packet; the    test=reset_isp, test=reset_core, with
     stream misaligned and the results packet open           parser drops beats until a configuration       watchdogs on tol_tready and res_tvalid
                                                             with restart = 1; a core reset requires its
                                                             stream partners to be reset
R5   A run-time ring depth of 15 or 8 corrupts or   high     RING_ROWS fixed at 16; configurations whose    test=reject (3.5 degrees, error code 1);
     deadlocks the ring                                      golden row spans more than 16 rows are         write-below-release assertion
                                                             rejected with an error record
R6   Out-of-field pixels cannot be flagged, since   medium   First and last in-field column of each golden  test=offset (1.5 degrees, offset by 8
     a half holds exactly 4,096 pixels                       row stored beside each half; flag rebuilt at   columns)
                                                             readout; counted in the region record
R7   Region row n+2 starts before its headers       medium   Echoed fields copied into the packer at        test=gaps (DMA gaps of 0 and 200 cycles
     arrive, so a later mask would use a stale value         readout start; no group of row m is fetched    before each header group)
                                                             until its eight headers are stored
R8   Hold on SRAM data pins (1.05 ns) left out of   medium   About 800 delay cells budgeted outside the     minimum-delay report to every SRAM input
     the budget                                              synthesized count, room kept at the pin edges  after the clock tree (not yet run)
C1   Live rows beyond the last golden row (1,040    high     Release row clamped to the live stripe's       test=long_live (1,040 live rows for
     live, 1,008 golden) or a -24 row offset hang            rows; after the last golden row the writer     1,008 golden, and a -24 row offset)
     the ring                                                drops live words to the next start of stripe
C2   After an ISP-only reset, live and tolerance    high     After an abort both streams are dropped until  test=reset_isp
     stripes can pair one stripe apart                       a configuration with restart = 1, which pairs
                                                             with the first live start after it
C3   A rejected configuration leaves its live       high     A rejected configuration consumes its live     test=reject
     stripe to pair with the next configuration              stripe and its tolerance beats
C4   The stream order drains the engine between     medium   The next configuration and its first two       test=back_to_back (rate over several
     stripes, about 86% for 16 region rows                   header groups may precede the last tolerance   stripes)
                                                             group; the configuration waits in a shadow
                                                             register
==== ============================================== ======== ============================================== ==========================================

Rows C1 to C4 come from a second reading of the plan and held for it. The
run names are those of the testbench (design.json); where a run was not yet
in place when this table was written, the run table (runs/) says so.
