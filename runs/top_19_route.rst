.. ----------------------------------------------------------------------------
.. top_19_route.rst    Top rebuilt on the top's own wire RC
.. ----------------------------------------------------------------------------

===================================================
Run top-19: the top on its own wire RC, to routing
===================================================

1 Run
=====

Run top-19 takes run top-18's synthesis (the frozen RTL) and runs the top's
stages of commit 05c768a from the floorplan, on 8 threads, outside make's
stamps (build/topflow19 in the build cache). Against run top-18 it changes
three things:

- the stages read flow/kit/layer_rc.tcl written from run top-18's own
  extraction, and scale its capacitance to sign-off's corners (1.12 at
  the slow corner, 0.88 at the fast one), since that table with that
  scaling brought the global route stage's 200 worst setup endpoints to
  within 0.124 ns of sign-off on average (runs/top_18_correlation.rst);
- far macro read data nets get a buffer at the pin before the placement
  repairs (flow/sampler/read_data.tcl, reach 100 um);
- the clock tree stage splits root buffers over fanout 8 (commit 7dfa620).

2 Placement and clock tree
==========================

The placement stage buffered 235 of the 576 read data nets at the macro
pin. Its repair ended at setup -0.425 ns (RSZ-0062 on one endpoint, a lane
link request), against +0.079 ns in run top-17 on the lane's table: the
stage now reads the top's wires as they are. 57,326 cells, of which 10,462
buffers, in 954,434 um2.

The clock tree stage split 10 root buffers and repaired to setup
+0.224 ns and hold +0.076 ns at the fast corner (3,632 hold buffers).

3 Global route
==============

First route: no overflow after the first pass (top-18: 2 after 30 rounds),
11.86 m of wire, 12.6% of the routing resource.

Electrical repair, then setup repair on global-route parasitics: from
-1.312 ns to +0.040 ns. Hold repair on global-route parasitics then found
1,608 endpoints (worst -1.150 ns, TNS -341.5 ns) and ran for 95 minutes,
single-threaded, for 25 buffers and 75 resizes, ending at -0.495 ns
(RSZ-0064): each hold buffer made the global router reroute the die
(GlobalRouter::updateDirtyRoutes, seen in a stack sample). After the
antenna repair (958 violations, 1,112 jumpers, diodes, none left), the
stage's database reads, on the stage's own estimate (scripts/stage_slack.tcl)::

    stage_slack: 5_1_grt max 20230 endpoints, worst -1.531 ns
    stage_slack: 5_1_grt min 27526 endpoints, worst -0.494 ns

14 setup endpoints are negative (TNS -7.0 ns). The worst are a sg13g2_buf_1
(place35909) and a sg13g2_nand2_1 driving 0.60 and 0.66 pF over 600 to
700 um, with slews of 3.8 and 6.2 ns: cells left small on nets that grew
in the last reroutes. The stage's report was lost, because the script was
edited while the stage ran and the session stopped at its report (after
save_stage).

The same clock tree database was taken through the global route stage
twice more, with hold repaired on placement parasitics:

- outside an incremental route (second attempt): 2 hold endpoints and 2
  buffers, then legalization crashed in GlobalRouter::addDirtyNet;
- inside one (third attempt, commit a6e2611): 2 hold endpoints and 2
  buffers, and the stage ended in 2,717 s (the first took 8,023 s) with
  setup +0.020 ns, TNS 0, no overflow and no antenna violation. Its hold on
  global-route parasitics reads -1.150 ns; which of the two estimates
  sign-off follows is read from this run's sign-off below.

Run top-19 was routed from its first global route database, which was
ready two hours before the third.
