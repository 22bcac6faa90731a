.. ===========================================================================
.. grade_150.rst : record of the 150 MHz grade's closure
.. ===========================================================================

=====================
150 MHz grade closure
=====================

The grade (mirandela_150) is the ECO 2 revision synthesized again and laid
out at a 6.666 ns core clock in build/g150 (``make mirandela_150``, which
runs ``make GRADE=150 route`` after the base's layout). Every run below
used 8 threads. Slack is at the slow corner with 5% OCV and the
specification's uncertainties, on the flow's extraction of the routed DEF,
which equals sign-off's (runs/correlation.rst), unless the row says
otherwise. Hold is at the fast corner.

1 Runs
======

The run table (runs/README.rst) gives the grade's runs in order, from the
first placement to the layout at 30dd784. Placement took about a minute
behind a two-minute synthesis, and each routed run about 3 minutes from
the clock tree to the final timing. The first synthesis gave 45,424 cells
(area 722,997 um2, 48.12% starting utilization in the base's core), and
the routed runs about 53,900 cells with the tree, the buffers and the hold
cells.

2 First placement and route
===========================

The first placement met the period on the placement estimate, with the
ping-pong read paths worst. Register names in the tables are given without
the suffix that synthesis adds ($_DFF_P_ and the like). The classes below (``make paths``) are those
of every endpoint under 1.0 ns of slack.

::

    5_detail_place, setup at the slow corner, endpoints under 1.00 ns of slack
    class                        endpoints worst (ns)  worst path
    ping-pong read                     256      0.110  u_pingpong/u_pp0/u_macro/A_DOUT[19] -> u_pingpong/read_capture[0][19]
    ring read                          128      0.409  u_ring2/u_macro/B_DOUT[6] -> u_bank_crossbar/rdata_q[2][6]
    coordinates                         66      0.536  u_coord_gen/y_span_q[7] -> u_coord_gen/y_span_q[31]
    tolerance inputs                   134      0.546  tol_tvalid -> u_tol_parser/skid_data[1]
    interpolators                       28      0.565  g_lane[1].u_interp/h1_q[0] -> g_lane[1].u_interp/w_q[20]
    normalize and compare               44      0.639  u_pingpong/read_capture[2][7] -> u_norm_compare/p2_product[0][21]
    statistics and solver               59      0.659  u_gain_solver/slot[2] -> u_gain_solver/divide_sat
    other                              176      0.734  res_tready -> u_result_packer/res_tdata[4]
    interpolator to statistics           4      0.769  g_lane[3].u_interp/w_q[18] -> u_region_stats/group_sumsq_high[16]

Placed setup was positive at the slow corner with the scan flops, clock
gates, OCV and uncertainty in, and global routing had no overflow, so the
grade went on to detailed routing. The first route with the base's flow
met the period with +0.376 ns and
hold with +0.081 ns (clk) and +0.069 ns (isp_clk). Its classes under
2.0 ns:

::

    final, setup at the slow corner, endpoints under 2.00 ns of slack
    class                        endpoints worst (ns)  worst path
    ring read                          128      0.376  u_ring3/u_macro/B_DOUT[2] -> u_bank_crossbar/rdata_q[3][2]
    ping-pong read                     256      0.406  u_pingpong/u_pp0/u_macro/A_DOUT[19] -> u_pingpong/read_capture[0][19]
    interpolator to statistics          24      0.416  g_lane[1].u_interp/w_q[16] -> u_region_stats/group_sumsq_low[16]
    coordinates                        339      0.470  u_coord_gen/lane_x[90] -> u_coord_gen/grp_row[3]
    interpolators                       36      0.478  g_lane[3].u_interp/fy_q[3] -> g_lane[3].u_interp/w_q[22]
    normalize and compare              212      0.566  u_pingpong/rd_sram[0] -> u_norm_compare/p2_product[2][22]
    statistics and solver              547      0.582  u_gain_solver/operand_a[2] -> u_gain_solver/product[31]
    other                              754      0.587  c5_index[0] -> u_pingpong/last_col[1][16]
    tolerance inputs                   135      0.615  tol_tvalid -> u_tol_parser/skid_data[35]
    ping-pong address/data              53      0.890  c5_index[0] -> u_pingpong/u_pp0/u_macro/A_BM[0]
    arbitration loop                    12      1.154  u_coord_gen/lane_x[90] -> u_fetch_arbiter/c1_group_done
    ring address/data                    7      1.221  u_ring_writer/rows_written[0] -> u_ring0/u_macro/B_MEN
    tolerance parser                   133      1.518  u_tol_parser/tol_tready -> tol_tready
    result outputs                      13      1.766  u_result_packer/res_tdata[15] -> res_tdata[15]

The read paths set the period as the specification derived (section 10.1).
The ring read's worst path has the macro's clock 0.18 ns later than its
capture flop's, derated, and spends 1 ps on wire; the capture flop's setup
is 0.327 ns. The SRAMs' clock pins lie 0.001 to 0.062 ns before the
registers' mean at the slow corner. No skew was scheduled at the macros,
since the read paths close without it.

A whole sign-off run of this layout, stopped during the DRC, passed every
check that it reached but one::

    FAIL  electrical   18 of 19 items passed, 250 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

3 Hold cells on stems
=====================

The first route's interpolator-to-statistics path (0.416 ns) and two more
classes ran through hold cells. A list of the setup slack through each
top-level hold cell of that layout gave these, worst first:

============ ==================== ===== ===========================
Cell         Master               Loads Setup slack through it (ns)
============ ==================== ===== ===========================
hold15249    sg13g2_buf_1         2     0.416
hold15168    sg13g2_dlygate4sd3_1 1     0.470
hold15248    sg13g2_dlygate4sd3_1 1     0.512
hold15276    sg13g2_dlygate4sd3_1 1     0.517
hold15164    sg13g2_dlygate4sd3_1 2     0.583
============ ==================== ===== ===========================

Each sat ahead of a buffer tree that repair had built for setup, whose
branches went both to a ping-pong A_DIN pin, which needs the delay, and to
the statistics or the coordinate logic, which does not. Repair had put
the delay where the hold path left the last driver that it shares with the
other paths, which was the tree's stem. A first fix that moved the
critical loads back to the stem and ran the repair again put the cells
back on the same stems (hold15438 and hold15441, 0.31 and 0.48 ns), so
the flow now moves the loads with under the limit's setup slack back to
the stem, removes hold cells left without loads, and puts a delay cell on
its own net in front of each endpoint left under the hold margin
(flow/hold_branches.tcl, after each hold repair). The interpolator-to-
statistics class went from 0.416 ns to 0.916 ns in the final layout, and the
coordinates class from 0.470 ns to 0.505 ns.

At a limit of 1.0 ns on the estimates, the hold report on sign-off's
extraction found three shared stems left, with 0.917 to 0.947 ns of setup
slack (hold15258 in front of u_pp3/A_BM[25], hold15265 in front of
u_pp0/A_DIN[34], hold15270 in front of u_ring3/B_ADDR[1]), so the grade
takes 1.5 ns.

The same run also restored the port buffers that repair behind the tree
had taken out of scan_in[3] and scan_in[7] (``port buffers restored 2``).

The sign-off run of the layout at the 1.5 ns limit (commit 36fdd27)
failed on the frozen pins, undriven nets and the gate-level simulation::

    FAIL  structure    6 of 7 items passed, 86 s
            fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": res_tdata[42], res_tdata[56]
    FAIL  frozen       2 of 4 items passed, 481 s
            fail pins: 2 changes: res_tdata[42] (removed), res_tdata[56] (removed)

The pass had taken two hold cells in front of those output ports for idle,
because it counted only cell pins as loads, and removed them with their
nets, the ports' pins with them. Every layout since the first stem pass
had lost the two pins (196 pins in place of 198), so the slack of those
runs is of a netlist without two output bits. A port now counts as a load,
and the pass stops if a port loses its net (commit 30dd784). The rebuilt
layout has the base's 198 pins, shape for shape, and the sign-off checks
frozen, structure, sdc and electrical passed on it ahead of the whole run.

4 Final layout
==============

Classes under 2.0 ns of the layout at 30dd784 (``make GRADE=150 paths
PATHS_STAGE=final PATHS_THRESHOLD=2.0``):

::

    final, setup at the slow corner, endpoints under 2.00 ns of slack
    class                        endpoints worst (ns)  worst path
    ring read                          128      0.373  u_ring3/u_macro/B_DOUT[2] -> u_bank_crossbar/rdata_q[3][2]/D
    ping-pong read                     256      0.404  u_pingpong/u_pp0/u_macro/A_DOUT[19] -> u_pingpong/read_capture[0][19]/D
    interpolators                       36      0.502  g_lane[2].u_interp/h1_q[0]/Q -> g_lane[2].u_interp/w_q[21]/D
    coordinates                        330      0.505  u_coord_gen/y_span_q[1]/Q -> u_coord_gen/y_span_q[31]/D
    normalize and compare              259      0.526  u_pingpong/rd_sram[0]/Q -> u_norm_compare/p2_product[2][22]/D
    tolerance inputs                   135      0.574  tol_tdata[48] -> u_tol_parser/head_data[48]/D
    other                              690      0.601  res_tready -> u_result_packer/res_tdata[4]/D
    statistics and solver              564      0.610  u_gain_solver/operand_a[2]/Q -> u_gain_solver/product[31]/D
    interpolator to statistics          19      0.916  g_lane[2].u_interp/w_q[15]/Q -> u_region_stats/group_sumsq_high[16]/D
    ring address/data                    8      1.014  u_ring_writer/rows_written[0]/Q -> u_ring0/u_macro/B_MEN
    result packer                        5      1.197  u_result_packer/fifo_count[2]/Q -> u_pingpong/read_half/D
    arbitration loop                     8      1.340  u_coord_gen/lane_y[51]/Q -> u_fetch_arbiter/c1_group_done/D
    ping-pong address/data              14      1.370  u_pingpong/read_half/Q -> u_pingpong/u_pp2/u_macro/A_MEN
    tolerance parser                   152      1.414  u_tol_parser/head_kind[0]/Q -> u_tol_parser/fifo_data[6][29]/D
    result outputs                      13      1.755  u_result_packer/res_tdata[12]/Q -> res_tdata[12]
    total                             2617

Hold report of the same layout on the sign-off run's extraction (``make
GRADE=150 hold-report``), with the three hold cells of least setup slack.
Every one of the 271 hold cells sits on a branch whose loads need its
delay: 236 stand in front of SRAM input pins, 33 in front of the live
FIFO's input registers and 2 in front of result ports. The report leaves
131 drivers without parasitics in the sign-off SPEF unjudged as loads (the
ring banks' outputs, two port buffers and one repair buffer), the same 131
as at the released levels.

::

    Hold delay cells and the setup paths through them, by scripts/hold_report.tcl
    layout                 build/g150/flow/final.def
    slow parasitics        build/signoff/mirandela_150/parasitics/slow_1p08V_125C.spef
    fast parasitics        build/signoff/mirandela_150/parasitics/fast_1p32V_m40C.spef
    constraints            constraints/func_150.sdc
    setup threshold        1.000 ns
    ...
    cell                        master                delay   setup    hold  class   hold endpoint
    u_pingpong/u_pp0/hold15268  sg13g2_buf_1          0.409   1.204   0.219  branch  u_pingpong/u_pp3/u_macro/A_ADDR[1]
    u_pingpong/u_pp1/hold15409  sg13g2_dlygate4sd1_1  0.232   1.818   0.170  branch  u_pingpong/u_pp1/u_macro/A_MEN
    hold15299                   sg13g2_buf_1          0.548   2.046   0.265  branch  u_pingpong/u_pp0/u_macro/A_DIN[63]
    ...
    class             cells worst setup (ns)
    branch              271            1.204
    tight branch          0             none
    shared stem           0             none
    worst setup slack at the slow corner            0.376
    worst hold slack at the fast corner             0.069
    PASS

5 Sign-off
==========

The whole sign-off run of the layout at 30dd784 (``signoff run
signoff/mirandela_150.toml --record``, kit's extra DRC rules included)
passed every check up to and with LVS. It was stopped during the DRC with
the extra rules, to leave memory for the release run, and a run of every
group but the decks (``--record --only function,logic,timing,layout,
project``) wrote the grade's figures to runs/signoff.csv::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL mirandela_150 (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

The table gives the worst slack of each mode and corner of that run.

====== ================ ============ ===========
Mode   Corner           Setup (ns)   Hold (ns)
====== ================ ============ ===========
func   slow_1p08V_125C  +0.376       +0.247
func   typ_1p20V_25C    +1.247       +0.137
func   fast_1p32V_m40C  +1.623       +0.069
shift  slow_1p08V_125C  +15.310      +0.247
shift  typ_1p20V_25C    +17.125      +0.137
shift  fast_1p32V_m40C  +18.141      +0.069
====== ================ ============ ===========

Power over the workload window (one stripe period at 150 MHz, typical
corner) is 115.3 mW, against 100.2 mW for the base at 133 MHz, and the
static IR drop from the chip's strap feed is 0.146% (1.76 mV). The clock
tree's mean latency at the slow corner is 1.587 ns with 0.144 ns of skew,
and the port skew 0.059 ns.

The project's own checks passed on the same layout (``make GRADE=150
grade-checks``): scan shift through all eight chains (7,623 flops), the
four-state reset check on the patched RTL and the synthesized netlist,
the starting utilization (48.12%), the floorplan and scan check of the
final DEF, and the proof of the final netlist against the patched RTL
(EQUIVALENT, no undecided point).

The release 1.1 run (``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout at 5ae7b50) rebuilt the grade's layout equal to this one (DEF
md5 0246e170f842) and gave::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS mirandela_150: 31 passed; not applicable: rebuilt, levels, faults

with the same figures as those recorded. The grade's own checks passed in
the same run. The kit's extra DRC rules, which a release of this size
leaves out, passed in a run of their own on the same layout
(``signoff run signoff/mirandela_150.toml --only drc``, 65 minutes).

6 Spare cells
=============

The grade's spare cells (doc/spec.rst, section 10.4) came in at commit
c2145d3: 40 groups of 18 spares and 5 tie cells, set out after global
placement by a cover of the four late-change units, placed and held from
legal placement on (flow/spares.tcl). Two runs came before it, in the
working tree. The first set the groups at a reach of 230 um; its spare
check measured every cell of the four units, the buffers and hold cells
that the layout adds among them, and found a cell 249.9 um from the
nearest spare of one type, at the 250 um goal. The goal is now held for
the cells of the netlist ahead of placement, which a change rewires, the
layout's own cells are reported only, and the reach is 215 um. A sign-off
run of the next layout stopped because a tie net and its tie cell had the
same name; tie cells are now named _tie<k> and their nets _low<k>.

The layout at c2145d3 was rebuilt from an empty build folder at commit
1ab57b7 (final DEF md5 1441d62f154b, equal to the earlier working build's)
and gave:

=================================== ====================================
Item                                Figure
=================================== ====================================
spares, tie cells                   720 in 40 groups, 200
spare area                          10,814 um2, 1.30% of the synthesized
                                    standard-cell area
placed cells                        54,867 (53,972 at release 1.1)
placed utilization                  50.7% (cells 918,538 um2 and macros
                                    757,789 um2 in the core)
starting utilization, no spares     48.12%
setup, slow corner (flow)           +0.335 ns
hold, fast corner (flow)            +0.068 ns (isp_clk), +0.089 ns (clk)
router and antenna violations       0
farthest cell from a spare type     210.7 um (AOI22; every other type
                                    within 207 um); 273.6 um counting
                                    the layout's own cells
scan                                8 chains, 7,663 flops with the 40
                                    spare flops
=================================== ====================================

The whole sign-off run of that layout (``signoff run
signoff/mirandela_150.toml --record``, the kit's extra DRC rules included,
90 minutes in all) gave SIGNOFF PASS with 30 checks passed, frozen 4
of 4 and goals 2 of 2 among them, and wrote the figures to
runs/signoff.csv. That file was reverted by mistake afterwards, and the
grade's rows were written back from the same run's report.json, with the
values it had written. The worst slack of each mode and corner:

====== ================ ============ ===========
Mode   Corner           Setup (ns)   Hold (ns)
====== ================ ============ ===========
func   slow_1p08V_125C  +0.345       +0.264
func   typ_1p20V_25C    +1.262       +0.141
func   fast_1p32V_m40C  +1.635       +0.068
shift  slow_1p08V_125C  +14.890      +0.264
shift  typ_1p20V_25C    +16.874      +0.141
shift  fast_1p32V_m40C  +17.992      +0.068
====== ================ ============ ===========

The worst setup path is a ping-pong read (u_pingpong/u_pp0/u_macro/
A_DOUT[19] to u_pingpong/read_capture[0][19]), 31 ps worse than at release
1.1, and the worst hold path the live FIFO's input (live_tdata[25] to
u_live_fifo/in_word_q[25]). Power over the workload window is 116.1 mW
(115.3 mW at release 1.1), the static IR drop from the strap feed 0.090%
(1.08 mV), the clock's mean latency at the slow corner 1.573 ns with 0.170
ns of skew. The shift mode's setup figure is the recovery check of rst_n
in that mode.

The release 1.2 run (``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout at commit fae2a85) rebuilt this layout byte for byte and
gave SIGNOFF PASS at mirandela_150 with 31 checks passed, record among
them against the rows above (runs/signoff_report.txt).

The grade's own checks passed on it (``make GRADE=150 grade-checks``):
scan shift through all eight chains (7,663 flops), the four-state reset
check on the patched RTL and the synthesized netlist, the starting
utilization (48.12%), the floorplan and scan check, the proof of the final
netlist against the patched RTL (EQUIVALENT, no undecided point) and the
spare check (210.7 um of the 250 um goal), whose broken copy without the
packer's groups fails.

The hold report of the same layout on its sign-off extraction (``make
GRADE=150 hold-report``, after commit 66d17ac) counts 291 hold cells, all
on branches, worst setup through any of them 1.392 ns, worst setup 0.345
ns and hold 0.070 ns. It had first stopped on the 680 spare gates'
outputs, which lie on no net; it now counts them as open outputs, and the
40 unused spare delay cells apart from the hold cells. Its copy with one
ring read net removed from the fast extraction still fails on that net.

The picture below is the flow's (``make GRADE=150 final_picture``) of the
layout with spares, scaled to 640 pixels; the earlier one of release 1.1's
layout is runs/grade_150_1p1.png.

.. image:: grade_150_1p2.png
   :width: 480

7 Power recovery
================

The grade of release 1.3 puts 114 clock gates in front of 4,886 holding
flip-flops (doc/spec.rst, section 10.6) and is built again from synthesis
with the base's outline, ports and pin places. Five layouts came before the
one signed off, each a whole run of about ten minutes:

- The first, with the read capture gated, had setup +0.335 ns and hold
  +0.068 ns, but the gates sat where the placer had left them, next to their
  enable logic: the result packer's echo gate lay 382 um from the centre of
  its 128 registers. Each gate is now moved to the centre of its registers
  before legal placement (gates_at_sinks in flow/settings_150.tcl).
- The read capture went back to the free clock, as the plan has it.
- The spare groups' cover, which ran on the global placement, missed a
  statistics cell that legalization had moved 121 um (spare check 313.8 um
  against 250); the cover now runs on the legal placement.
- The spare check after ECO 3 measured 388.0 um for the A21OI gates left,
  because the gated synthesis builds ECO 3's cone with A21OI and AND2 gates
  too; the packer's and the compare's groups now carry five AOI22, three
  A21OI, three AND2 and two OR2.
- The sign-off RTL check stopped on memories: the FIFO entries and column
  bounds, written on a gated clock each, read as memories with a write port
  on every clock. They are now registers of their own.

The layout of commit 61c2af9 (final DEF md5 69fda6109379) gave:

=================================== ====================================
Item                                Figure
=================================== ====================================
synthesized cells, area             38,238, 664,403 um2 (45,424 and
                                    722,997 um2 at release 1.2)
starting utilization, no spares     46.35%, under the window of 47.5% to
                                    48.5% (listed in signoff/pending)
placed cells                        47,632 (54,867 at release 1.2)
placed utilization                  49.2%
clock gates                         122 (114 new, 8 of the statistics)
flops behind gates                  5,222 of 7,647 scan flops
spares, groups                      22 groups, 638 cells: 495 spares and
                                    143 tie cells (24 groups and 684 cells
                                    in this table up to release 1.3, a
                                    slip; reports/spares.rpt and the
                                    flow's log give 22 and 638)
farthest cell from a spare type     219.4 um of the 250 um goal
clock tree buffers (clk, isp_clk)   1,415 and 143 at the tree step
=================================== ====================================

The sign-off run with the record (``signoff run
signoff/mirandela_150.toml --record --only
function,logic,timing,layout,project``) passed all 29 checks it ran, the
power goal among them. The release 1.3 run repeated it with the decks
(SIGNOFF PASS, 32 checks, record 22 of 22), and a DRC run of its own with
the kit's extra rules passed on the same layout (``--only drc``, 63
minutes). The worst slack
of each mode and corner:

====== ================ ============ ===========
Mode   Corner           Setup (ns)   Hold (ns)
====== ================ ============ ===========
func   slow_1p08V_125C  +0.392       +0.266
func   typ_1p20V_25C    +1.231       +0.139
func   fast_1p32V_m40C  +1.619       +0.069
shift  slow_1p08V_125C  +15.028      +0.266
shift  typ_1p20V_25C    +16.932      +0.139
shift  fast_1p32V_m40C  +18.010      +0.069
====== ================ ============ ===========

Power over the workload window is 83.928 mW, against 116.099 mW at
release 1.2 and the goal of 104.0 mW (runs/power.rst). The static IR drop
from the strap feed is 0.089% (1.07 mV). Mutants 27 of 30 and 20 of 20 in
control logic, coverage 99.4% of lines and 98.3% of branches.

The clock tree with the gates, from the flow's report of the final layout
(reports/final.clocks.rpt, extraction of the flow) and the sign-off clocks
check:

================================ =========================== ==========
Sinks at the slow corner         Latency (ns)                Skew (ns)
================================ =========================== ==========
clk registers (7,061)            1.702 to 1.841              0.139
clk gates (106)                  1.050 to 1.457, mean 1.198
clk SRAM pins (12)               1.638 to 1.737              0.098
isp_clk registers (586)          0.931 to 0.975              0.044
isp_clk gates (16)               0.445 to 0.459
================================ =========================== ==========

Sign-off gives the mean clk arrival at 1.772 ns with 0.139 ns of skew,
and isp_clk at 0.956 ns. The gates take their clock 0.57 ns before their
registers on average, against the plan's 0.35 ns, which leaves an enable
launched at the latest register arrival 6.666 - 0.25 - 0.26 - (1.05 x
1.841 - 0.95 x 1.050) = 5.22 ns; sign-off's clock-gating checks pass in
both modes at every corner. scripts/gate_report.py measures each gate
against its registers on the final DEF (reports/gates.rpt): the gates lie
within 35 um of their registers' centre, but for four of the tolerance
parser's header gates (59 to 99 um), whose 48 registers each spread over up
to 760 um, between the parser and the solver and packer that read them.

No sizing recovery was used: the gating met the goal by 20 mW, and the
hold cells take about 0.2 mW. The grade's own checks (``make GRADE=150
grade-checks``) pass, but for the starting utilization: scan shift through
all eight chains (7,647 flops) and its failure with one gate's test enable
tied low, the four-state reset check on the patched RTL and the
synthesized netlist, the floorplan and scan check, the proof of the final
netlist against the patched RTL (EQUIVALENT in about 20 minutes with the search
budget of 3,600 s; the default 1,200 s ran out with 97 points open on a
loaded machine), the spare check and its flop-on-a-gate broken copy, and
the gate activity check with its three broken copies.

The layout picture of this layout (``make GRADE=150 final_picture``),
scaled to 640 pixels. Release 1.2's is runs/grade_150_1p2.png.

.. image:: grade_150_1p3.png
   :width: 480

8 Own outline (release 1.4)
===========================

Release 1.4 gives the grade an outline of its own at the base's starting
utilization (doc/spec.rst, section 10.7): core 2,188.80 x 1,459.08 um and
die 2,208.96 x 1,481.76 um, derived once from release 1.3's grade netlist
and held in flow/settings_150.tcl. The RTL, the gate patch, the
constraints, the bench, the period and the layout settings are release
1.3's, and synthesis gave the same netlist (38,238 cells). The pins are
placed by the floorplan's own constraints on the new outline. The layout
below was built at commit 9f65478 by ``make GRADE=150 route`` from the
floorplan on, at 8 threads, in one run of about two minutes, and ECO 3
on it at commit cc96c2a (runs/eco3.rst).

8.1 Judged at placement and global route
----------------------------------------

Before detailed routing, the placed and globally routed layout was
compared with release 1.3's (build/g150_rel13, the release's layout, final
DEF md5 69fda6109379) by the global router's log, the worst paths by class
(``make GRADE=150 paths PATHS_STAGE=8_global_route``, the estimate after
the tree at the slow corner) and a map of the routing demand from the
global route's guides (``make GRADE=150 congestion-map``, on both
layouts).

=================================== ==================== ====================
Global route                        Release 1.3          Release 1.4
=================================== ==================== ====================
overflow of the first routes        3,398 tracks on      2,305 tracks on
                                    2,378 gcell edges    1,946 gcell edges
overflow at the end                 0                    0
tightest area, share of what        87% at (792, 1267)   88% at (749, 1109)
detailed routing can fill
wire length                         3,713,399 um         3,678,772 um
guide demand, mean of tiles         0.420                0.439
guide demand, 99th percentile       0.885                0.901
tiles at 90% of the adjusted        27                   28
tracks or more
worst setup, clk                    +0.349 ns            +0.454 ns
=================================== ==================== ====================

The guide demand counts, in each 7.2 um gcell and routing layer, the nets
whose guide runs through it along the layer, over the layer's tracks less
the flow's layer adjustment, and takes the fullest layer, averaged over
tiles of 28.8 um. Guides are wider than the routes they hold, so the
figure is an upper bound (some gcells read over 1.0 where the router found
no overflow), good only for comparing the two layouts. The two maps, in the
picture below, release 1.3 on the left and 1.4 on the right (blue empty,
green half, red at the adjusted tracks, grey no routes), have the same
hot spots, in band A left of the channel (the fullest tile of release 1.4
at x 691 to 720 um, y 1,210 to 1,238 um) and scattered over band B (the
fullest of release 1.3 at x 1,094 to 1,123 um, y 202 to 230 um). The
smaller core packs the bands a little tighter (mean 0.439 against 0.420)
and shows no new congested region. In the east strip (tiles east of x =
1,670 um) the mean is 0.444 against 0.429, and the fullest tile falls from
0.977 to 0.781.

.. image:: grade_150_congestion.png
   :width: 640

=============================== ================= =================
Class at global route           Release 1.3 (ns)  Release 1.4 (ns)
=============================== ================= =================
ring read (sets the period)     +0.498            +0.465
ping-pong read                  +0.347            +0.525
interpolator to statistics      +0.475            +0.412
interpolators                   +0.472            +0.571
coordinates                     +0.504            +0.550
tolerance inputs                +0.561            +0.548
statistics and solver           +0.574            +0.574
normalize and compare           +0.563            +0.625
arbitration loop                +0.897            over 1.0
tolerance parser (east strip)   +0.909            over 1.0
=============================== ================= =================

The ring read class, which sets the grade's period, lost 33 ps on the
estimate, and the paths that start in the tolerance parser in the east
strip all lay above 1.0 ns. With no overflow and the worst
path 0.45 ns positive, the layout went on to detailed routing unchanged.

8.2 Before and after
--------------------

The figures of release 1.3 are those of its sign-off run with the record
and its release run on the layout of commit 61c2af9; those of release 1.4
from the sign-off run with the record on the layout of commit 9f65478
(``signoff run signoff/mirandela_150.toml --record --only
function,logic,timing,layout,project``, which passed all 29 checks it ran,
the die-area and power goals among them), the flow's reports and the own
checks. Path classes are on the flow's extraction of the final layout at
the slow corner (``make GRADE=150 paths PATHS_STAGE=final
PATHS_THRESHOLD=3.0``); their worst path lies within 8 ps of sign-off's
worst slack on both layouts (+0.459 against +0.460 ns, and +0.384 against
+0.392 ns at release 1.3).

=================================== ==================== ====================
Item                                Release 1.3          Release 1.4
=================================== ==================== ====================
die                                 2,246.88 x 1,508.22  2,208.96 x 1,481.76
                                    (3,388,787 um2)      (3,273,149 um2)
core                                2,226.72 x 1,485.54  2,188.80 x 1,459.08
                                    (3,307,882 um2)      (3,193,634 um2)
starting utilization                46.35% (miss)        48.00%
placed utilization (cells and       49.2%                51.2%
macros over the core)
overflow, first routes and end      3,398 and 0          2,305 and 0
wire length, sign-off               2,813,300 um         2,786,300 um
setup, slow corner, func            +0.392 ns            +0.460 ns
ring read                           +0.468               +0.459
ping-pong read                      +0.384               +0.521
tolerance inputs                    +0.566               +0.593
coordinates                         +0.595               +0.614
interpolators                       +0.604               +0.628
interpolator to statistics          +0.797               +0.647
normalize and compare               +0.624               +0.706
statistics and solver               +0.646               +0.702
arbitration loop                    +1.037               +1.222
ring address and data               +1.025               +1.095
tolerance parser (east strip)       +1.199               +1.540
ping-pong address and data          +1.711               +1.890
result outputs                      +1.778               +1.694
setup, typical and fast, func       +1.231, +1.619 ns    +1.242, +1.620 ns
setup, shift, slow                  +15.028 ns           +19.525 ns
hold, fast, both modes              +0.069 ns            +0.075 ns
hold, typical and slow              +0.139, +0.266 ns    +0.148, +0.259 ns
power, workload, typical            83.928 mW            84.925 mW
clock tree cells, clock wires       5.230, 4.922 mW      6.023, 4.994 mW
static IR drop, strap feed          0.089% (1.07 mV)     0.085% VDD (1.02
                                                         mV), 0.090% VSS
                                                         (1.08 mV)
clk registers, slow: latency,       1.702 to 1.841,      1.628 to 1.762,
mean, skew (ns)                     1.772, 0.139         1.702, 0.134
clk registers, fast                 0.750 to 0.822,      0.678 to 0.757,
                                    0.788, 0.072         0.726, 0.079
clk gates, slow (106)               1.050 to 1.457       0.877 to 1.378
clock tree buffers (clk, isp_clk)   1,558                1,775
spare groups, cells                 22, 638              23, 685
farthest cell from a spare type     219.4 um             246.7 um (O21AI)
synthesized cells                   38,238               38,238
placed standard cells (final)       47,632               48,146
hold cells (hold report)            233, all on          340, all on
                                    branches, worst      branches, worst
                                    setup through any    setup through any
                                    1.183 ns             1.677 ns
scan flops                          7,647                7,648
die-area goal (3,300,000 um2)       missed (3,388,787)   met
=================================== ==================== ====================

What the new outline changed:

- Die and core areas fall by 3.4%, and the starting utilization of the
  same netlist rises from 46.35% to 48.00%, inside the window.
- Worst setup improves by 68 ps. The ping-pong read paths, which set the
  worst slack of release 1.3, gain 137 ps (why was not traced). The ring
  read class now sets the worst slack (+0.459 ns, 9 ps under release
  1.3's), as the specification's budget expects.
- The east strip is 38 um narrower. The paths that start in the parser
  gain 341 ps (+1.540 ns, within the parser). The headers' reads by the
  solver and the packer have over 4.7 ns of slack on both layouts: the
  worst to the solver falls from +5.126 to +5.013 ns, the worst to the
  packer rises from +4.762 to +4.977 ns (a query of the flow's final
  timing from the parser's header registers).
- The tree builder put 217 more buffers into the clock tree (1,775
  against 1,558; 568 drive-4 buffers against 417), which costs 0.8 mW of
  tree cells; power rises by 1.0 mW to 84.925 mW, 19.1 mW under the goal.
  The registers' latency falls by 70 ps and their skew by 5 ps at the
  slow corner.
- Hold repair added 107 more delay cells (340 against 233), all on
  branches. The fast corner's register latency fell by 62 ps and the
  SRAMs' clock pins' by 56 ps (means); which endpoints took the new cells
  was not traced.
- The spare cover needed 23 groups (22 before). Its farthest cell, at
  (1,789.2, 977.1) um in the east strip, lies 246.7 um from the nearest
  O21AI, within the 250 um goal but closer to it than release 1.3's
  219.4 um.

The hold report (``make GRADE=150 hold-report`` on the record run's
extraction, HOLD_PARASITICS=build/signoff/rec_150/parasitics) passes: 340
hold cells, all on branches, none on a stem shared with a path under 1.0 ns
of setup slack, worst setup 0.460 ns, the same without the stems' delay,
hold 0.076 ns. The same script on release 1.3's grade, which had not been
run at its release, with that layout's sign-off extraction (the
extraction of ECO 3's run before the change, build/g150_rel13/eco3/before)
also passes: 233 hold cells, all on branches, worst setup through any 1.183
ns, worst setup 0.392 ns and hold 0.069 ns.

The own checks (``make GRADE=150 grade-checks``, 13 min 47 s) pass: scan
shift through all eight chains (7,648 flops) and its failure with one
gate's test enable tied low, the four-state reset check on the patched RTL
and the synthesized netlist, the starting utilization (48.00%), the
floorplan and scan check (placed 51.2%), the proof of the final netlist
against the patched RTL (EQUIVALENT, no undecided point), the spare check
(246.7 um) and the gate activity check with its three broken copies. The
sign-off frozen check holds the ports and the pin order to the base's
(2 of 2), and the view check the abstract's ports and pin order
(``check-views``, lef.ports.base).

The release 1.4 run repeated the sign-off with the decks on the same
layout (SIGNOFF PASS, 32 checks, record 22 of 22, runs/signoff_report.txt),
and the kit's extra DRC rules, which the release leaves out, passed on the
release's layout in a run of their own (``--only drc`` in the release's
checkout, 862 rules, 3 of 3 items, 62 minutes).

No run of the grade's layout failed. One run of ECO 3 on it did: the trim
of bit 0's net left a Via2 whose Metal2 landing broke the minimum area
(runs/eco3.rst, section 2).

The layout picture (``make GRADE=150 final_picture``), scaled to 640
pixels; release 1.3's is runs/grade_150_1p3.png.

.. image:: grade_150.png
   :width: 480

9 Not checked
=============

- Up to release 1.2 the bench ran clk and isp_clk at exactly 6.666 ns
  with one phase offset. Release 1.3 runs its third random run at 6.670 ns
  (doc/design_review.rst, row W2); the layout's timing of the crossing is
  not simulated.
- Metal density: no DRC run checks it.
- No skew was scheduled at the macros, so the specification's fallback for
  the read paths (section 10.2) was not tried.
- The slack of the runs between the first stem pass and commit 30dd784 is
  of a netlist without two result bits (section 3).

The layout picture of release 1.1's layout at 30dd784 (``make GRADE=150
final_picture``, flow/picture.tcl), scaled to 640 pixels.

.. image:: grade_150_1p1.png
   :width: 480
