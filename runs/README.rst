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
   * - 150 MHz first placement
     - b521e61, grade settings empty
     - detailed placement
     - +0.110 (placement estimate, ideal clocks)
     - 0
     - not repaired
     - not routed
     - not run
     - 0.881
     - grade_150.rst
   * - 150 MHz first route
     - b521e61, grade settings empty
     - routed; sign-off run stopped in DRC, one failure (port buffer of scan_in[3])
     - +0.376
     - 0
     - +0.069
     - 0
     - not run
     - 0.907
     - grade_150.rst
   * - 150 MHz hold cells to branches, limit 1.0 ns
     - b521e61
     - routed; lost two result pins (see record)
     - +0.380
     - 0
     - +0.069
     - 0
     - 0 (router)
     - 0.907
     - grade_150.rst
   * - 150 MHz port buffers restored
     - b521e61
     - routed, hold report; lost two result pins
     - +0.378
     - 0
     - +0.069
     - 0
     - 0 (router)
     - 0.907
     - grade_150.rst
   * - 150 MHz limit 1.5 ns
     - 36fdd27
     - routed; sign-off run failed on two lost result pins
     - +0.377
     - 0
     - +0.069
     - 0
     - not run
     - 0.908
     - grade_150.rst
   * - 150 MHz ports kept
     - 30dd784
     - routed; sign-off run of every group but the decks (record), release 1.1 run SIGNOFF PASS
     - +0.376 (sign-off)
     - 0
     - +0.069
     - 0
     - 0 (release run)
     - 0.908
     - grade_150.rst
   * - clean release 1.1
     - 5ae7b50
     - make signoff --release from a clean checkout, four levels, SIGNOFF PASS at each
     - +0.743 / +0.086 / +0.088 / +0.376
     - 0
     - +0.075 / +0.075 / +0.075 / +0.069
     - 0
     - 0
     - 0.902 / 0.904 / 0.905 / 0.908
     - signoff_report.txt
   * - 150 MHz spares
     - c2145d3
     - routed with 720 spares, rebuilt at 1ab57b7; whole sign-off run with record, SIGNOFF PASS
     - +0.345 (sign-off)
     - 0
     - +0.068
     - 0
     - 0 (extra rules included)
     - 0.919
     - grade_150.rst
   * - ECO 3 first
     - 7abd972
     - metal-only ECO on the grade; whole sign-off run failed electrical (fanout), routing and DRC (Metal1 area)
     - slack check passed; through the change +0.990
     - 0
     - +0.620 through the change
     - 0
     - 1 (M1.d)
     - 0.919
     - eco3.rst
   * - ECO 3
     - e94a51a
     - metal-only ECO on the grade; frozen run, then every group but the decks with record
     - +0.345 (sign-off); +0.991 through the change
     - 0
     - +0.068
     - 0
     - release run
     - 0.919
     - eco3.rst
   * - clean release 1.2
     - fae2a85
     - make signoff --release from a clean checkout, five levels, SIGNOFF PASS at each
     - +0.743 / +0.086 / +0.088 / +0.345 / +0.345
     - 0
     - +0.075 / +0.075 / +0.075 / +0.068 / +0.068
     - 0
     - 0
     - 0.902 / 0.904 / 0.905 / 0.919 / 0.919
     - signoff_report.txt
   * - 150 MHz gated, first
     - 810fd68
     - the grade with 118 clock gates, routed; gates where the placer left them
     - +0.367 (flow)
     - 0
     - +0.074
     - 0
     - 0
     - not recorded
     - grade_150.rst
   * - 150 MHz gated
     - 61c2af9
     - the grade with 114 gates at their registers, entries as registers; record run without the decks
     - +0.392 (sign-off)
     - 0
     - +0.069
     - 0
     - 0 (release run)
     - 0.870
     - grade_150.rst, power.rst
   * - ECO 3 on the gated grade
     - b2c0dbd
     - metal-only ECO with the structural trace; frozen run, then record run without the decks
     - +0.392 (sign-off); +0.407 through the change
     - 0
     - +0.069
     - 0
     - release run
     - 0.870
     - eco3.rst
   * - clean release 1.3
     - b2c0dbd
     - make signoff --release from a clean checkout, five levels, SIGNOFF PASS at each
     - +0.743 / +0.086 / +0.088 / +0.392 / +0.392
     - 0
     - +0.075 / +0.075 / +0.075 / +0.069 / +0.069
     - 0
     - 0
     - 0.902 / 0.904 / 0.905 / 0.870 / 0.870
     - signoff_report.txt
   * - 150 MHz own outline
     - 9f65478
     - the grade on its own outline at 48%, floorplan to routing in one run; record run without the decks
     - +0.460 (sign-off)
     - 0
     - +0.075
     - 0
     - 0 (router); release run
     - 0.877
     - grade_150.rst
   * - ECO 3 on the own outline, first
     - 79b3b9a
     - metal-only ECO on the grade of release 1.4; record run failed routing (Metal2 minimum area at a via the trim left)
     - +0.460 (sign-off); +2.022 through the change
     - 0
     - +0.075
     - 0
     - 1 (Min_Area Metal2)
     - 0.877
     - eco3.rst
   * - ECO 3 on the own outline
     - cc96c2a
     - metal-only ECO with the trim mended; frozen run, then record run without the decks
     - +0.460 (sign-off); +2.022 through the change
     - 0
     - +0.075
     - 0
     - release run
     - 0.877
     - eco3.rst
   * - clean release 1.4
     - b3fb678
     - make signoff --release from a clean checkout, five levels, SIGNOFF PASS at each, every own check passed
     - +0.743 / +0.086 / +0.088 / +0.460 / +0.460
     - 0
     - +0.075 / +0.075 / +0.075 / +0.075 / +0.075
     - 0
     - 0
     - 0.902 / 0.904 / 0.905 / 0.877 / 0.877
     - signoff_report.txt
   * - six-macro derivative, first
     - e24af5b
     - the derivative on its own outline, synthesis to routing in one run; sign-off run failed rtl (capture array read as a memory) and electrical (pin entry of the grade's SRAM names)
     - +0.423 (flow)
     - 0
     - +0.066 (flow)
     - 0
     - 0 (router); decks stopped
     - 0.866
     - derivative_150_pp512.rst
   * - six-macro derivative
     - a644578
     - capture registers in their gate's block, one pin pattern; synthesis to routing in one run, record run without the decks
     - +0.421 (sign-off)
     - 0
     - +0.069
     - 0
     - 0 (router)
     - 0.867
     - derivative_150_pp512.rst
   * - derivative, tree trial
     - a644578
     - clock tree with a cluster diameter of 400 um, from the tree on; not adopted (0.20 ns more latency, 69 more hold cells, 0.38 mW less)
     - +0.292 (flow)
     - 0
     - +0.070 (flow)
     - 0
     - 0 (router)
     - 0.865
     - derivative_150_pp512.rst
   * - derivative, extra DRC
     - b29b478
     - the release 1.5 run's derivative layout, DRC with the kit's extra rules (862 rules) in a run of its own
     - 
     - 
     - 
     - 
     - 0
     - 0.867
     - derivative_150_pp512.rst
   * - clean release 1.5
     - b29b478
     - make signoff --release from a clean checkout, six levels, SIGNOFF PASS at each, every own check passed
     - +0.743 / +0.086 / +0.088 / +0.460 / +0.460 / +0.421
     - 0
     - +0.075 / +0.075 / +0.075 / +0.075 / +0.075 / +0.069
     - 0
     - 0
     - 0.902 / 0.904 / 0.905 / 0.877 / 0.877 / 0.867
     - signoff_report.txt
   * - relayout of release 1.6
     - c390d07
     - all six levels from synthesis to GDS on the working build after the port fixes, each level's sign-off run passing every check but the record, which the next commit wrote
     - +0.956 / +0.205 / +0.204 / +0.343 / +0.343 / +0.396
     - 0
     - +0.064 / +0.064 / +0.064 / +0.059 / +0.059 / +0.068
     - 0
     - 0
     - 0.919 / 0.921 / 0.921 / 0.880 / 0.880 / 0.872
     - port_defects.rst
   * - clean release 1.6
     - 297d85a
     - make signoff --release from a clean checkout, six levels, SIGNOFF PASS at each, every own check passed, 50 min 10 s
     - +0.956 / +0.205 / +0.204 / +0.343 / +0.343 / +0.396
     - 0
     - +0.064 / +0.064 / +0.064 / +0.059 / +0.059 / +0.068
     - 0
     - 0
     - 0.919 / 0.921 / 0.921 / 0.880 / 0.880 / 0.872
     - signoff_report.txt
   * - relayout of release 1.7
     - 792d700
     - all six levels from synthesis to GDS on the working build after the restart and live_tready fixes, with the base's setup slack in hand for ECO 1, each level's sign-off run passing every check but the record, which that commit wrote
     - +0.778 / +0.219 / +0.217 / +0.379 / +0.379 / +0.398
     - 0
     - +0.072 / +0.072 / +0.072 / +0.069 / +0.069 / +0.070
     - 0
     - 0
     - 0.915 / 0.917 / 0.918 / 0.889 / 0.889 / 0.878
     - restart_ready.rst
   * - clean release 1.7
     - 792d700
     - make signoff --release from a clean checkout, six levels, SIGNOFF PASS at each, every own check passed, 53 min 59 s
     - +0.778 / +0.219 / +0.217 / +0.379 / +0.379 / +0.398
     - 0
     - +0.072 / +0.072 / +0.072 / +0.069 / +0.069 / +0.070
     - 0
     - 0
     - 0.915 / 0.917 / 0.918 / 0.889 / 0.889 / 0.878
     - signoff_report.txt, restart_ready.rst
   * - relayout of release 1.8
     - f6f80d7
     - all six levels from synthesis to GDS on the working build after the abort's clear of a configuration taken before the fall, with ECO 3's trim keeping wiring above Metal3, each level's sign-off run passing every check but the record, which commit 8abb2a8 wrote
     - +0.769 / +0.302 / +0.266 / +0.407 / +0.407 / +0.375
     - 0
     - +0.074 / +0.074 / +0.074 / +0.071 / +0.071 / +0.068
     - 0
     - 0
     - 0.913 / 0.915 / 0.916 / 0.888 / 0.888 / 0.872
     - second_reset.rst
   * - clean release 1.8
     - 8abb2a8
     - make signoff --release from a clean checkout, six levels, SIGNOFF PASS at each, every own check passed, 2 h 39 min 02 s
     - +0.769 / +0.302 / +0.266 / +0.407 / +0.407 / +0.375
     - 0
     - +0.074 / +0.074 / +0.074 / +0.071 / +0.071 / +0.068
     - 0
     - 0
     - 0.913 / 0.915 / 0.916 / 0.888 / 0.888 / 0.872
     - signoff_report.txt, second_reset.rst
