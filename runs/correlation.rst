.. ===========================================================================
.. correlation.rst : flow parasitics and slack against sign-off extraction
.. ===========================================================================

========================================
Correlation of the flow with sign-off
========================================

1 Runs
======

Sign-off extracts the routed DEF with the kit's OpenRCX rules and the
technology LEF's cut resistances (20 ohm on Via1 to Via4, 4.0 on TopVia1,
2.2 on TopVia2). It writes the nominal extraction with its capacitance unit
scaled to 1.12 pF at the slow corner and 0.88 pF at the fast one, with the
resistance unchanged, and times each corner alone.

``make correlate`` (scripts/correlate.tcl) compares the flow with that
extraction on one routed design. It times the global routes of
8_global_route.odb with the flow's own estimate, then the final database
with the flow's SPEF and with sign-off's, and prints the tables below. It
also sums capacitance and resistance over the 50 longest nets (clock nets
aside) with most of their estimated length on each of Metal2 to Metal5.

The runs are listed in the table below.

=========== ============================================ ========================
Name        Layout and flow                              Sign-off extraction
=========== ============================================ ========================
before      build/flow, flow at commit c7fc27f           build/signoff/mirandela
same routes routes of build/flow, estimate of section 3  build/signoff/mirandela
after       build/corr/flow6, flow of section 3          build/signoff/corr5
=========== ============================================ ========================

The flow of section 3 is commit c7fc27f with the changes listed there.

The trial was made with ``make route FLOW_DIR=build/corr/flow6
THREADS=4``. Its stages up to scan stitching equal those of build/flow byte
for byte. Sign-off timing ran as ``signoff run build/corr/x5.toml --only
slack,clocks,electrical --out build/signoff/corr5``, where x5.toml is
signoff/mirandela.toml of c7fc27f with ``files.def`` and ``files.gds``
pointing at the trial. It read build/corr/flow5/final.def, an earlier run of
the same flow whose DEF equals that of flow6 byte for byte.

2 Findings
==========

The flow estimated with the platform's setRC.tcl: one set of values for all
corners, Metal2 at 2.54 ohm/um where sign-off extracts 0.43, Metal5 at
0.086 fF/um where it extracts 0.124, and vias at 2 ohm. Those values also
reach the database's cut layers, so the flow's own extraction put 2 ohm on
each via and gave 0.22 of sign-off's total resistance. That SPEF was then
read at both corners without scaling.

Two properties of the router were found on the way. Wire values that differ
by corner in one session make its global-route estimate lead every wire to
gcell centres, which gave nets under 2 fF 2.4 times sign-off's capacitance.
Its own extraction of the same routes gives 3.2% more capacitance than
sign-off's over all nets, 15% more on nets under 2 fF and under 1% more
above 20 fF.

3 Flow changes
==============

The changes are listed below.

- flow/settings.tcl, section Parasitics: sign-off's corner scales, the cut
  resistances, the fitted layer values of section 4 and the platform's
  placement values, applied by ``set_estimates`` per corner (or one
  corner's values for all corners).
- flow/clock_tree.tcl: the tree is still built on the platform's values.
  Built on the fitted ones it had 1,300 buffers in place of 2,223 and 0.4 ns
  more latency at the slow corner. Repairs behind the tree use the fitted
  values per corner.
- flow/global_route.tcl: all corners take the fast corner's values for the
  hold repair, and each corner its own for its report.
- flow/detail_route.tcl (in the trial): each cut is set back to its LEF
  resistance before extraction, and final_slow.spef and final_fast.spef are
  written with the capacitance unit scaled as sign-off scales it and read per
  corner. final.spef stays the nominal extraction. Section 8 moves this
  extraction to its own stage.
- flow/settings.tcl: hold margin and SRAM hold uncertainty of section 5,
  and ``route_threads`` taken from THREADS.

4 Layer values
==============

The estimate is linear in the layer values, so the script prices one layer
at a time to read the length that the estimate counts on it for each net,
and the vias with all layers at a trace. The values were fitted by least
squares over the 200 sampled nets of the before run: sign-off's slow
capacitance on those lengths, divided by 1.12 for nominal, and sign-off's
resistance less 20 ohm for each estimated via. The fast corner's values
follow by 0.88. The table gives them with the platform's and, for
reference, sign-off's per um of routed wire.

========= =========================== =========================== ========================
Layer     Platform R, C (ohm, fF)/um  Fitted R, C nominal         Sign-off per routed um
========= =========================== =========================== ========================
Metal2    2.535, 0.169                0.544, 0.150                0.428, 0.147
Metal3    1.543, 0.183                0.567, 0.138                0.442, 0.149
Metal4    0.631, 0.166                0.442, 0.134                0.428, 0.119
Metal5    0.684, 0.086                0.532, 0.137                0.440, 0.124
vias      2 ohm                       20 ohm                      20.1 ohm
========= =========================== =========================== ========================

Refitted on the trial's own routes, the capacitances came within 5% and the
resistances within 10% of these values. The estimate of the sampled long
nets then comes within 4% of sign-off's capacitance and 7% of its
resistance, against 0.73 to 1.40 and 0.97 to 1.76 times before. Two lines
of the after run (sums in pF and kohm, then the flow's ratios to sign-off)::

    layer   corner  route_um routed_um     C_so     R_so vias_gr vias_dr |  C_route   route   final |  R_route   route   final
    Metal2  slow       10985      3779    2.641    21.43     668     699 |    2.578   0.976   0.990 |    22.66   1.057   1.002
    Metal5  fast       35674     30583    6.136    45.09     925    1033 |    6.275   1.023   1.001 |    47.58   1.055   0.999

5 Hold repair margin
====================

The margin must cover the most optimistic estimate of hold on the routes,
since no repair follows them. The script reports it over every hold
endpoint within 0.2 ns of failing at sign-off, at the fast corner, where
hold binds. The table gives it for the SRAM pins and for the rest.

============================== ============ ===========
Run                            SRAM pins    Other
============================== ============ ===========
before                         225 ps       126 ps
same routes                    69 ps        45 ps
trial, SRAM extra off          88 ps        39 ps
after                          95 ps        34 ps
============================== ============ ===========

The hold margin is 0.07 ns: 0.045 ns of worst optimism and 0.025 ns for the
spread between runs. The fitted values halved the cause of the extra hold
uncertainty on the SRAM clock pins but did not remove it, because the
estimate still gives the long nets into their data pins up to a fifth more
capacitance than sign-off extracts. The extra drops from 0.10 to 0.05 ns
(0.10 ns of hold uncertainty in all), so those pins keep 0.12 ns against
their 0.095 ns. A trial with the extra off passed at sign-off with 0.075 ns
at u_ring0/u_macro/A_DIN[6].

6 Correlation
=============

The tables give flow minus sign-off slack in ps over the 100 worst endpoints
of each kind in func mode, by sign-off's slack, as the mean and the range. A
positive difference is optimism. Setup falls in path group clk for all 100
at both corners, hold in clk for 66 and isp_clk for 34. The first table
times the global routes with the flow's estimate.

=========== =================== =================== ===================
Corner      before              same routes         after
=========== =================== =================== ===================
slow setup  +51, -115 to +240   +14, -224 to +268   -3, -179 to +191
slow hold   +9, -48 to +156     +2, -47 to +68      +12, -28 to +184
fast setup  -45, -124 to +10    -2, -18 to +59      -5, -25 to +9
fast hold   +21, -24 to +194    +1, -25 to +44      +3, -21 to +74
=========== =================== =================== ===================

The second table times the final database with the flow's own SPEF.

=========== =================== ===================
Corner      before              after
=========== =================== ===================
slow setup  +25, -6 to +172     -39, -98 to +54
slow hold   0, -120 to +14      +4, -8 to +17
fast setup  -12, -34 to -2      -2, -6 to +4
fast hold   +10, -1 to +69      +1, -4 to +6
=========== =================== ===================

After detailed routing, hold at both corners and setup at the fast corner
lie within 17 ps of sign-off. Setup at the slow corner is 39 ps pessimistic
on average, from the router's extra capacitance on short nets. Its one
optimistic outlier (+54 ps, u_tol_parser/head_data[50]) starts at the port
tol_tdata[50], whose sg13g2_buf_1 drives 0.098 pF at sign-off and 4% less in
the flow. Dividing the flow's capacitance by 1.032 centred the mean (-20 ps)
but widened that outlier to +94 ps, so it was not kept. On the global routes
the means lie within 12 ps, but single paths still differ by up to 0.19 ns.
They are the same port input, SRAM read paths into u_pingpong/read_capture
and SRAM data pins at the slow corner.

7 Trial results
===============

The sign-off command passed slack, clocks and electrical on the trial. The
table compares it with the base.

=================== =========== ===========
Figure              base        trial
=================== =========== ===========
setup, slow         +0.965 ns   +0.716 ns
hold, fast          +0.075 ns   +0.085 ns
hold, slow          +0.313 ns   +0.288 ns
setup, fast         +2.390 ns   +2.350 ns
clock skew          0.096 ns    0.105 ns
cells               54,361      54,421
hold cells, tree    100         119
hold cells, routes  229         197
=================== =========== ===========

The setup loss comes from hold repair that the estimate now asks for. The
worst path runs from g_lane[2].u_interp/w_q[18], whose stem also feeds
u_pingpong/u_pp2/u_macro/A_DIN[50], through hold15308 (sg13g2_dlygate4sd3_1,
0.65 ns) into u_region_stats. The base, whose estimate gave that SRAM pin
0.19 ns of false slack, left the stem alone.

The trial took 2 min 26 s on 4 threads, about 25 s of it up to scan
stitching, 32 s for the clock tree, 27 s for global routing, 30 s for
detailed routing and extraction, 20 s for the GDS merge and 14 s for the
picture. The two sessions of ``make correlate`` take about a minute.

8 Final extraction in the open tool
===================================

The router's own extraction stays 3.2% above sign-off's whatever its
options, so the final stage now extracts the routed DEF with OpenROAD, as
sign-off does (``make extract``, scripts/extract.tcl), and the final timing
(flow/final_timing.tcl) reads its slow and fast SPEF files. The base was
rebuilt with the flow of commits ea03b82 and 162de91 on 8 threads, and its
layout equals the trial's. The sign-off run on it
(``signoff run signoff/mirandela.toml --record``, every check but DRC, in
build/signoff/mirandela) gave setup +0.716 ns at the slow corner and hold
+0.085 ns at the fast one. ``make correlate`` on that run gives the lines
below (flow minus sign-off in ps over the 100 worst endpoints: mean, min and
max on the global routes, then on the final extraction)::

    slow   setup     0.715    1.038 |   -2.5 -179.1  191.2   |    0.0    0.0    0.0 | clk 100
    slow   hold      0.288    0.442 |   11.6  -28.4  183.5   |    0.0    0.0    0.0 | clk 66, isp_clk 34
    fast   setup     2.351    2.509 |   -4.7  -24.6    9.3   |    0.0    0.0    0.0 | clk 100
    fast   hold      0.085    0.142 |    2.6  -21.0   73.8   |    0.0    0.0    0.0 | clk 66, isp_clk 34

The flow's final slack now equals sign-off's on every one of those
endpoints, and its long nets' capacitance and resistance equal sign-off's
(ratio 1.000 on all four layers). The global-route estimate keeps the
spread of section 6, which the hold margin and the SRAM pins' extra
uncertainty cover (95 ps at the SRAM pins against 0.12 ns, 34 ps elsewhere
against 0.07 ns).

9 Not checked
=============

- Shift mode, the typical corner and the placement estimates were not
  correlated; the placement stages keep the platform's values.
- Only slack, clocks and electrical ran on the trial; routing, DRC, LVS,
  antenna, IR and the rest of the sign-off run did not.
- The trial is one draw.
- The layer values rest on one layout and were checked on one more.
- Hold repair with a setup margin, which might keep the delay cells off
  shared stems, was not tried.
