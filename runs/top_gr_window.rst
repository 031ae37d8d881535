.. ----------------------------------------------------------------------------
.. top_gr_window.rst    Top global-route window against sign-off
.. ----------------------------------------------------------------------------

==================================================
Runs top-gr-1 to top-gr-5: top global-route window
==================================================

The runs time the top databases of a clean build at commit b6af689 again.
The top flow of that build is the flow of run top-31. The build stops at
6_final. Sign-off on 6_final gives setup -0.207 ns on two endpoints and hold
+0.021 ns, and the two ECO rounds run on a copy end at setup +0.068 ns and
hold +0.016 ns. Both are the figures of run top-31, and the window on the
second round equals run top-31's to the last digit, so this build is
run top-31. No file of the repository was changed.

The runs are listed in the table below.

========  ==================================================================
Run       What ran
========  ==================================================================
top-gr-1  ``signoff run --only parasitics,corners,slack`` on 6_final, the
          three stage databases timed by scripts/stage_slack.tcl, and
          scripts/stage_margins.py on both
top-gr-2  5_1_grt on its own estimate and 6_final on sign-off's SPEF, path
          by path on the 200 worst endpoints of each side, with the clock
          latency of 8,288 registers, the wire capacitance of every net,
          and the global route's segments against the routed wires
top-gr-3  5_1_grt on changed estimates: the estimate as written to SPEF,
          the same without pin wires, and the SDC read again after the
          estimate
top-gr-4  ECO round 1 (flow/sampler/eco.tcl on 6_final with top-gr-1's
          parasitics) and the same sign-off groups on its result
top-gr-5  ECO round 2 on round 1, and the same sign-off groups on its
          result (the database that run top-31 signed off as 6_eco)
========  ==================================================================

1 Window
========

The window takes the 200 endpoints that are worst at sign-off in func mode
and subtracts sign-off slack from global-route slack. A negative figure
therefore means that the global route is pessimistic. Run top-31's
-0.520 ns at u_collector.u_group_gate.u_gate_north/GATE has sign-off 0.52
ns better than the global route, and its +1.009 ns hold figure has
sign-off 1 ns worse. The window is given below for each sign-off database
(ns).

========================  =======  =======  =======  =======  =======  =======
Sign-off database         Setup    Setup    Setup    Hold     Hold     Hold
                          mean     largest  outside  mean     largest  outside
========================  =======  =======  =======  =======  =======  =======
6_final (top-gr-1)        -0.088   -0.646   24       +0.039   +0.449   3
ECO round 1 (top-gr-4)    +0.058   -0.535   40       +0.051   +1.009   4
ECO round 2 (top-gr-5)    +0.054   -0.520   41       +0.046   +1.009   2
Run top-31, 6_eco         +0.054   -0.520   41       +0.046   +1.009   2
========================  =======  =======  =======  =======  =======  =======

On 6_final the stage margins fail as well::

    stage_margins: FAIL sampler global route max:
      u_collector.g_slot[29].u_gate.u_gate_north/GATE met 0.050 ns at the
      stage (0.254) and has -0.207 at sign-off

The ECO repairs that endpoint and g_slot[17], so the margins hold on
6_eco. On 6_final the largest setup figure is still at the group gate, and
the three hold outliers are elsewhere. The hold outlier of run top-31 at
u_motion.u_band.g_macro[3].u_sram.u_macro/A_MEN does not exist before the
ECO (1.099 ns at global route, 1.203 ns at sign-off). Of the 41 setup
outliers on 6_eco, 32 have a sign-off slack that the ECO moved by more than
50 ps. Of the 2 hold outliers, 1 was moved.

2 Named endpoints
=================

The figures of the main outliers are given below. Slack is at the global
route, on 6_final and on 6_eco. Latency and data delay are from the global
route and from 6_final, in ns, at the slow corner for setup and at the fast
corner for hold.

==================================================  =======  =======  =======  =============  =============  =============
Endpoint                                            GR       6_final  6_eco    Launch         Capture        Data
==================================================  =======  =======  =======  =============  =============  =============
u_collector.u_group_gate.u_gate_north/GATE          0.082    0.727    0.602    6.450 / 6.059  5.132 / 4.643  7.629 / 6.816
g_link[1].u_link.u_request_gate.u_gate/GATE         0.175    0.660    0.410    4.562 / 4.274  5.103 / 4.627  9.387 / 8.730
u_collector.g_slot[29].u_gate.u_gate_north/GATE     0.254    -0.207   0.265    6.468 / 6.087  5.135 / 4.647  7.688 / 8.005
u_dispatcher.u_load.g_table[0].vectors[60]/D        0.284    0.740    0.479    6.185 / 5.659  5.922 / 5.454  8.543 / 8.115
u_motion.u_band.g_macro[3].u_sram.read_data[31]/D   0.727    0.414    0.414    5.774 / 5.443  5.650 / 5.266  7.963 / 8.150
u_motion.u_sad.read_word[37]/D (hold)               0.589    0.140    0.137    2.340 / 2.243  2.754 / 2.622  0.820 / 0.438
u_motion.u_band.g_macro[3] A_MEN (hold)             1.099    1.203    0.091    2.373 / 2.248  2.351 / 2.253  0.586 / 0.619
==================================================  =======  =======  =======  =============  =============  =============

The nets that carry the differences are listed below (wire capacitance at
the slow corner, global route against sign-off's extraction, and length of
the global route's segments against the routed wire).

=======================================  =====================  ==============  ========================
Net                                      Path                   C (fF)          Length (um)
=======================================  =====================  ==============  ========================
clk, clktrunk_hub_0, clktrunk_hub_1      every path             84 / 36 each    403 / 404 (Metal3)
clktrunk_north_0 to clktrunk_north_6     north capture          63-84 / 36-57   396-418, equal
net35169                                 group gate data        377 / 189       1,814 / 1,816 (M4, M5)
net45839                                 group gate data        446 / 354       2,059 / 1,516
net36130                                 dispatcher data        295 / 197       1,606 / 1,608 (Metal4)
g_link[3].u_link.result_valid            g_slot[29] gate data   350 / 407       1,771 / 1,780
u_motion.u_band.macro_data[31]           read_data[31] data     651 / 746       3,226 / 3,233 (Metal3)
net46696 (hold46709)                     read_word[37] hold     322 / 35        1,526 / 223
u_motion.u_vectors.grant_word[8]         access_address[8]      448 / 45        2,023 / 292
=======================================  =====================  ==============  ========================

3 Causes
========

3.1 Clock trunk capacitance
---------------------------

Every register is clocked later at the global route than at sign-off: by
0.471 ns on average at the slow corner (6.414 against 5.943 ns), with a
spread of 0.080 ns, and by 0.138 ns at the fast corner. The segments of the
clock nets equal the routed wires layer by layer (640.6 mm against
639.5 mm), so the error is in capacitance per micron. The clock port net
and the hub nets run alone along the keep-out and extract 36 fF on 400 um
of Metal3, less than half of the table's 84 fF. The north trunk is over
1.4 times its extraction on its first seven nets, while the Metal5 nets
near the lanes extract up to 18% more than the table. The capacitance by
class of clock net is given below (pF, slow corner).

=================================  ======  ============  =========  =====
Nets                               Count   Global route  Extracted  Ratio
=================================  ======  ============  =========  =====
Clock port and hub                 4       0.38          0.19       1.95
Trunk delay chains                 109     0.60          0.39       1.56
Port leaf chains                   207     2.35          1.94       1.21
Region trunks                      57      3.94          3.59       1.10
Trees and gated branches           2,277   124.42        116.93     1.06
Signal nets                        62,997  2,155.0       2,018.6    1.07
=================================  ======  ============  =========  =====

The hub delay is common to both ends of a path, but the trunk errors
differ by region, so the regions are not balanced at sign-off as the
clock tree stage balanced them on its estimate. The mean latency of each
region (slow corner, offset from the mean of all registers) is given below.

=======  =========  ========================  =====================
Region   Registers  Global route (ns)         Sign-off (ns)
=======  =========  ========================  =====================
North    1,746      6.437 (-0.036)            5.890 (-0.107)
South    1,544      6.609 (+0.136)            6.204 (+0.207)
Strip    901        6.528 (+0.055)            6.162 (+0.165)
West     3,974      6.423 (-0.049)            5.926 (-0.071)
=======  =========  ========================  =====================

The spread between regions is 0.185 ns at the global route and 0.314 ns at
sign-off. On the 200 worst setup paths the change of skew from global
route to sign-off ranges from -0.199 to +0.285 ns (mean +0.010 ns). The
group gate path is launched in the south and captured in the north, and
loses 0.098 ns by it. The u_registers.zero_tiles paths gain 0.208 ns.

3.2 Data nets and pin wires
---------------------------

The signal segments are as long as the routed wires (10,177 mm against
10,184 mm). On the 200 worst setup paths the data delay is 0.104 ns lower
at sign-off on average (spread 0.168 ns). Two effects of opposite sign
make up that figure. The Metal2 wires that the estimate draws from each pin
to its gcell centre account for 0.408 ns of data delay on average (run
top-gr-3 without them). Without them the data paths are 0.304 ns faster
than sign-off, because single long nets extract from half to 1.2 times the
table per micron, depending on their neighbours. Isolated Metal4 and
Metal5 nets near the lanes extract about half (net35169, net36130), and
Metal3 buses among the macro pins extract more (macro_data[31]: 15% more
capacitance and 0.26 ns more wire delay). A per-layer table cannot follow
either effect. The window for each estimate of the global-route database
is given below (6_final sign-off, ns).

================================  =======  =======  =======  =======  =======  =======
Estimate                          Setup    Setup    Setup    Hold     Hold     Hold
                                  mean     largest  outside  mean     largest  outside
================================  =======  =======  =======  =======  =======  =======
As the flow makes it              -0.088   -0.646   24       +0.039   +0.449   3
SDC read again after it           -0.088   -0.646   24       +0.038   +0.449   3
As written to SPEF                +0.119   -0.576   29       +0.037   +0.452   3
Without pin wires                 +0.325   +0.716   138      +0.034   +0.457   3
================================  =======  =======  =======  =======  =======  =======

At the top the pin wires make up for the long-net error rather than add to
it. Taking them out alone, as suggested for the lane, would put 138
endpoints outside the window.

3.3 Global-route detours
------------------------

123 nets are more than 100 um longer in the global route than routed, and
44 are more than 300 um longer (41.7 mm in all, up to 1.9 mm a net). Of
the 44, 30 are nets that the stage's repairs created, routed in its last
incremental routes, and the detailed router takes 13 of them straight over
the macros on TopMetal1. The three hold outliers of 6_final are on such
nets. The hold buffer hold46709 drives net46696 over 1,526 um at the
global route and 223 um routed, so read_word[37] reads 0.589 ns at the
global route and 0.140 ns at sign-off. A_DIN[18] and A_ADDR[3] of the band
macros behave in the same way (net47064, net49803). The global route's
worst setup endpoint (u_motion.u_vectors.access_address[8]/D, -0.177 ns)
is a detour of grant_word[8] and has +1.904 ns at sign-off, so the stage's
last setup repair works on a path that does not exist. The detours of
flow/sampler/detour.tcl play no part: it took out 100 and 30 chains of wire
buffers in the GR stage, and the ECO found none left.

3.4 Port budgets
----------------

The SDC picks the register nearest the mean clock arrival as the reference
pin of the port budgets when it is read. The stage sessions read it before
any parasitics exist, and sign-off reads it after its SPEF. Timed on
sign-off's SPEF with the SDC read first, 678 setup endpoints of 6_final
are up to 0.162 ns off sign-off and 443 hold endpoints up to 0.050 ns.
With the SDC read again after the SPEF, no endpoint is more than 2 ps off.
At the global route the second read moves 676 setup endpoints by up to
0.104 ns. None of these is among the 200 worst, so the window does not
change, but the stages repair port paths against a budget up to 0.1 ns
off.

3.5 The ECO
-----------

The window of run top-31 was taken against 6_eco, so part of it is the
ECO's own work. Round 1 moved the sign-off slack of 2,117 setup endpoints
by more than 50 ps:

* Its clock slew step swapped four north-tree drivers from sg13g2_buf_8 to
  sg13g2_buf_16 (clktrunk_north_root to clkbuf_4_12__f), for 344 ps of
  clock pin slew at g_link[1].u_link.u_request_gate.u_gate/CLK. The net
  clknet_1_0__leaf_clktrunk_north_root_clk carries 0.388 pF at the global
  route and 0.401 pF extracted, so the stage saw the same slew, but the
  stages hold clock nets. The north capture moves 0.267 ns earlier at the
  dispatcher and 0.109 ns at the group gate. 30 dispatcher endpoints enter
  the 200 worst with +0.40 to +0.47 ns, and the group gate goes from
  -0.646 to -0.520 ns.
* Its upsizing step put upsize_buffer_0 into net39101 (0.68 pF, driven by
  the sg13g2_buf_16 place39101), which shortens the wire to
  u_motion.u_band.g_macro[3] A_MEN. Hold there goes from 1.203 to
  0.091 ns, which is run top-31's +1.009 ns.
* The same step swapped the hold buffer hold46608 from sg13g2_buf_1 to
  sg13g2_buf_16 and took 0.66 ns of hold from g_macro[2] A_DIN[26]
  (-0.052 ns after round 1, repaired in round 2).

4 Fixes
=======

The causes, the stage where each arises and the proposed change are listed
below. None was tried.

==========================  ==============  =======================================================
Cause                       Stage           Proposal
==========================  ==============  =======================================================
ECO in the window           correlation     Take the window against ECO round 0's sign-off
                                            (build/signoff/top_eco_0, which make already runs),
                                            and keep the margin check against the final one. This
                                            measures the estimate alone. Whether the requirement
                                            allows it is for the lead.
Clock pin slew fixed late   CTS, GR         Run upsize_clock_drivers (flow/sampler/clock_slew.tcl,
                                            195 ps) in the clock tree stage after balance_regions,
                                            and again in the GR stage before repair_timing, so
                                            that the ECO no longer moves the north tree.
ECO speeds up hold paths    ECO             Leave hold buffers and drivers of nets with less hold
                                            slack than the step gains out of upsize_violating_drivers,
                                            or check hold on their paths after the swap.
GR detours                  GR              At the end of global_route.tcl, list nets whose guides
                                            run more than twice their half-perimeter plus 300 um
                                            (the rule of detour.tcl) and route them again in one
                                            more incremental round, and report their count.
Port reference pin          every stage,    Read the SDC again after each estimate_parasitics in
                            stage_slack     scripts/stage_slack.tcl and before each repair in
                                            global_route.tcl and eco.tcl.
Clock trunk capacitance     CTS, GR         Not fixable by the table. Balance the regions on
                                            extracted parasitics in the ECO stage by adding or
                                            removing clktrunk_*_delay buffers (0.09 ns each), or
                                            give the trunk and hub nets a capacitance scale of
                                            their own in the SPEF that the GR stage already writes
                                            and reads back for hold.
Long-net capacitance        GR              Not fixable by a per-layer table, which is within
                                            1.9% of OpenRCX on average. It stays in the window.
Pin wires                   GR              No change: at the top they offset the long-net error.
==========================  ==============  =======================================================

With the ECO taken out (the 6_final row of section 1) the window has 24
setup and 3 hold endpoints outside 0.3 ns. The detour fix should take out
the 3 hold outliers. The setup outliers come from the clock trunk and from
long nets and pin wires, and most of them would stay.

5 Not checked
=============

* None of the proposals was run. The figures after a fix are estimates.
* The typical corner was not analysed separately. It is never the worst
  for any endpoint named here.
* The north and south regions were identified from the names of the tree
  nets. 97 registers (the hclk tree and the lane pins) are not included in
  the regional figures.
* Why the global router detours round the band macros while the detailed
  router crosses them on TopMetal1 was not traced. The TopMetal1 capacity
  over the macros during the incremental routes is the first suspect.
* The lane level was not timed again. Run lane-gr-1 covers it.
