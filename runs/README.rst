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

