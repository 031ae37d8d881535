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

4 Detailed route, fill and final
================================

The detailed route stage took 6,958 s. Its first route went to 3
violations and stayed there; three antenna rounds followed (103 nets and
254 diodes, 23 and 45, 4 and 11), after which check_antennas found none,
and the router ended its last round with 16 violations (top-18: 0): 14
shorts and 2 spacing violations, all on TopMetal1 between y = 413 and 463
um, where the band macros' data nets and a clock net leave the macro row.
Fill took 56 s, the final stage 131 s and the GDS 47 s.

The final stage's report, on the flow's own extraction (nominal rules)::

    worst slack max -0.156
    tns max -0.156
    worst slack min -0.573
    tns min -10.825

Run top-18's final stage read -1.122 ns (TNS -36.4 ns) and -0.377 ns.

![Run top-19 after detailed routing](top_19_route.png)

5 Sign-off
==========

Sign-off ran on a copy of signoff/sampler.toml that names this run's
synthesis, database and GDS, in two runs: the timing and layout checks on
5 jobs, the logic checks on 2. The tool's lines::

    PASS  placement    3 of 3 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 181 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 400 s
    FAIL  electrical   7 of 19 items passed, 400 s
            fail slew/func/slow_1p08V_125C: 117 pins over; worst ANTENNA_1/A 5.701 ns (at most 2.507), u_motion.u_band.macro_address[13]$_DFF_P_/D 5.701 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 23 pins over; worst place40379/X 1042 fF (at most 600), u_dispatcher.u_pairing.u_request_skid.out_data[19]$_DFFE_PP_/Q 994.7 fF (at most 600)
            fail slew/func/typ_1p20V_25C: 16 pins over; worst u_motion.u_vectors.g_macro[3].u_sram.u_macro/A_CLK 1.925 ns (at most 0.476), ANTENNA_1/A 3.21 ns (at most 2.507)
            note: 576 listed macro pins are held to the SDC's limits in place of their own
    FAIL  slack        32 of 39 items passed, 403 s
            fail setup/func/slow_1p08V_125C: -0.86384 ns (at least 0), u_motion.u_vectors.macro[4]$_DFF_P_/Q to u_motion.u_vectors.dispatcher_data[24]$_DFF_P_/D; 17 of 18474 endpoints miss, by 3.385 ns in all
            fail hold/func/slow_1p08V_125C: -0.61004 ns (at least 0), u_dispatcher.u_pairing.u_request_skid.out_data[44]$_DFFE_PP_/Q to g_link[2].u_link.request_y0[8]$_DFF_P_/D; 23 of 18465 endpoints miss, by 5.385 ns in all
            fail hold/func/fast_1p32V_m40C: -0.44939 ns (at least 0), u_motion.u_vectors.g_macro[3].u_sram.read_data[30]$_DFF_P_/Q to u_motion.u_vectors.g_macro[3].u_sram.read_data[27]$_DFF_P_/SCD; 57 of 18465 endpoints miss, by 8.519 ns in all
    PASS  corners      12 of 12 items passed, 407 s
    PASS  macros       11 of 11 items passed, 674 s
    PASS  constrained  19 of 19 items passed, 732 s
    PASS  exceptions   3 of 3 items passed, 732 s
    FAIL  clocks       12 of 16 items passed, 732 s
            fail port_skew/func/slow_1p08V_125C/clk: 1.0005 ns (at most 0.5), g_link[0].u_link.result_pixel0[12]$_DFF_P_/CLK at 4.756, mean 5.756; 121 of 493 port registers over
            fail slew/func/typ_1p20V_25C: 375.86 ps (at most 150), u_collector.group_pixel[5][19]$_DFF_P_/CLK; 165 of 8262 pins over
    PASS  sdc          21 of 21 items passed, 732 s
    FAIL  routing      4 of 6 items passed, 848 s
            fail shorts: 2 shorts: net49812 to u_motion.u_band.g_macro[1].u_sram.macro_data[51] on TopMetal1 at 2634.860 428.400 um, clknet_6_36_0_clktrunk_south_root_clk_regs to u_motion.u_band.g_macro[2].u_sram.macro_data[33] on TopMetal1 at 3239.770 379.050 um
    figures: ... cell_area_um2=1.1395e+06 wire_length_um=1.0524e+07 period_ns=9.62 setup_slack_ns=-0.86384 hold_slack_ns=-0.61004 ...
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    6 of 6 items passed, 117 s

Against run top-18: setup misses fall from 414 endpoints (-1.787 ns, TNS
-219.6 ns) to 17 (-0.864 ns, TNS -3.385 ns), and the macro read data pins
no longer appear among the capacitance misses. Hold is worse: 23 endpoints
at the slow corner (-0.610 ns, lane link requests from the pairing skid)
and 57 at the fast corner (-0.449 ns, scan inputs behind the vector
store's read data), against 108 at -0.336 ns. The worst setup path is the
one the global route database showed (a sg13g2_buf_1 driving 0.6 pF), and
the slew misses are of the same kind: small drivers on nets that grew after
the last repair. Port skew grew to 1.0 ns and clock pin slew to 376 ps,
and one macro clock pin (the vector store's g_macro[3]) has 1.9 ns of
slew. The router's 16 violations appear as 2 shorts and 3 rule misses on
TopMetal1 next to the band macros. LVS (2,129 s) failed on
the same 2 shorts, and could not take the lane as clean, because the copy
of the configuration outside signoff/ did not find the lane's report::

    FAIL  lvs          10 of 12 items passed, 2129 s
            fail shorts: 2 shorts: net49812 [_75683_/A2 (2694.24, 300.51)] with u_motion.u_band.g_macro[1].u_sram.macro_data[51] [...], u_motion.u_band.g_macro[2].u_sram.macro_data[33] [...] with clknet_6_36_0_clktrunk_south_root_clk_regs [...]
            error inside/sampler_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

DRC, power and IR drop were not run on this run.

6 Correlation
=============

On this run's routed database the committed table is within 2.0% of the
extraction on every layer, via and placement figure but the clock's
placement resistance (+7.0%). Its stages against its sign-off
(scripts/stage_margins.py)::

    stage          side    margin     met  matched  fail    worst
    placement      max      0.000   19247    19247    17   -0.864
    placement      min      0.000   27273    19050    57   -0.610
    clock tree     max      0.200   19280    19280    17   -0.864
    clock tree     min      0.080   27520    19265    57   -0.610
    global route   max      0.050   19268    19268     3   -0.160
    global route   min      0.050   27502    19247    38   -0.449

    side   endpoints    mean  largest  outside   (global route less sign-off, ns)
    max          200  +0.346   +6.731       42
    min          200  +0.073   +0.558        6

Setup endpoints that met the global route margin and fail at sign-off fall
from 412 (run top-18) to 3.
