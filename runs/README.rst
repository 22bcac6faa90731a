.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

====
Runs
====

1 Run table
===========

Each row is one run of the flow that decided something. Setup slack is at
the slow corner with 5% OCV and the specification's uncertainties. Hold,
overflow and DRC are given where the run reached the stage that measures
them. The record of each run is the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 9 8 10 7 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial placement
     - 61b09ef
     - detailed placement, scan stitched
     - +0.634
     - 0
     - not repaired
     - 0.099 (placer)
     - not run
     - 0.829
     - trial_placement.rst
   * - first routed
     - face61a
     - routed, GDS, whole sign-off run
     - +0.965
     - 0
     - +0.075
     - 0
     - 0
     - 0.905
     - routed.rst
   * - clean sign-off
     - 62e9a5a
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.965
     - 0
     - +0.075
     - 0
     - 0
     - 0.905
     - routed.rst, signoff_report.txt
   * - correlated flow
     - 1a2e0fa
     - routed, every sign-off check but DRC
     - +0.716
     - 0
     - +0.085
     - 0
     - not run
     - 0.906
     - correlation.rst
   * - rounding bit kept
     - b8d3a74
     - routed, every sign-off check but DRC; DRC alone
     - +0.743
     - 0
     - +0.075
     - 0
     - 0
     - 0.902
     - correlation.rst, eco1.rst
   * - ECO 1
     - d336df7
     - ECO on the routed base, routed
     - +0.086
     - 0
     - +0.074
     - 0
     - 0 (release run)
     - 0.904
     - eco1.rst
   * - ECO 2
     - d336df7
     - ECO on the routed ECO 1 database, routed
     - +0.088
     - 0
     - +0.074
     - 0
     - 0 (release run)
     - 0.905
     - eco2.rst
   * - clean release
     - b09e8e0
     - make signoff --release from a clean checkout, three levels, SIGNOFF PASS at each
     - +0.743 / +0.086 / +0.088
     - 0
     - +0.075
     - 0
     - 0
     - 0.902 / 0.904 / 0.905
     - signoff_report.txt
