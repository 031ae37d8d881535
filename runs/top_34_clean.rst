.. ----------------------------------------------------------------------------
.. top_34_clean.rst    Runs lane-11 and top-34: release 1.1 clean rebuild
.. ----------------------------------------------------------------------------

=======================================================
Runs lane-11 and top-34: the release 1.1 clean rebuild
=======================================================

1 What ran
==========

One ``make signoff`` with its default thread counts (lane sign-off on 6
threads beside the top's build on 8, the top's sign-off alone on 12), in
an empty build folder of a fresh clone of commit 9fff052, in a single
invocation. It took 192 minutes and ended with::

    signoff: FAILED: stage-margins-lane stage-margins-top view-error

A first start at commit 5327feb was stopped in the lane's detailed route
after 25 minutes, when run top-eco-1 showed that its ECO's slew margin
can make a long net worse (runs/release_11_fixes.rst); nothing of it was
kept.

2 Stage wall times
==================

No other run shared the machine beyond one thread::

    lane 1_synth 24 s ... 5_2_route about 770 s
    signoff sampler_lane.toml: 416 s
    top 3_1_global: 775 s
    top 3_3_place: 140 s
    top 4_1_cts: 235 s
    top 5_1_grt: 2483 s (4113 s on run top-33)
    top 5_2_route: 1638 s
    top 6_final: 64 s
    top 6_1_eco: 858 s, rounds 2 and 3 copied
    signoff sampler.toml: 1552 s

3 Results
=========

The lane's DEF is byte for byte that of run lane-10, and its sign-off
passed with 28 checks and the same figures. The top's round 0 had six
setup endpoints short (-0.125 ns), one hold endpoint (-0.040 ns), twelve
slew and two capacitance pins (two hold delay cells at 436 and 410 fF),
two clock buffers over fanout 8 and one antenna net (ratio 206.9). ECO
round 1 split the clock fanout, upsized six clock drivers, put a buffer
beside both delay cells and swapped two more drivers, and its checks
passed but for the frozen clock tree item; rounds 2 and 3 copied it.

==============================  =================  =================
Item                            Run top-33         Run top-34
==============================  =================  =================
Sign-off                        FAIL, electrical   PASS, 29 checks
Setup, slow corner              +0.045 ns          +0.065 ns
Hold, fast corner               +0.045 ns          +0.064 ns
Worst capacitance               300.1 fF of 300    275.9 fF of 300
Global route setup, hold        -0.294, -0.293 ns  +0.011, +0.013 ns
Flat timing, func slow setup    -0.036 ns          +0.063 ns
Flat timing, fast hold          not recorded       +0.054 ns
Shift setup at lane scan_en     +8.87 ns           +7.12 ns
Clock pin slew (typical)        134.4 ps           123.4 ps
Port skew (slow)                0.768 ns           0.257 ns
Cell area                       1,122,811 um2      1,116,810 um2
Power (workload)                194.6 mW           194.5 mW
IR drop, VSS and VDD            0.233%, 0.092%     0.150%, 0.093%
==============================  =================  =================

Flat timing passed in both modes at both corners. The global route stage
ends positive because the lane's view now states the lane's true input
requirement, so the reset release and the other lane inputs were repaired
where run top-33 left them to the ECO.

4 Own checks
============

Passed: check-floorplan and its bad input, top-check-floorplan, xcheck and
its bad input, scan-shift (8 lane chains, 44 top chains, 29,838 flops) and
scan-shift-bad, rc-compare and rc-compare-bad (the planted fault read at
6.6%), stage-margins-bad, flat-timing and flat-timing-bad, view-error-bad,
views, views-check (32 checks) and views-check-bad, and the pictures.

Failed:

* stage-margins-lane and stage-margins-top, the listed global-route
  window: the lane 91 of its 200 worst setup endpoints outside 0.3 ns as
  before; the top 26 setup endpoints (+0.808 ns at
  ``u_motion.u_vectors.dispatcher_data[10]``) and one hold endpoint, where
  run top-33 had 100 and one. Every stage margin held at both levels.
* view-error, a new miss: at the slow corner seven ``scan_out`` pins of
  ``u_lane0`` are optimistic in setup by 0.057 to 0.073 ns, over the
  check's 0.05 ns. Every input group is pessimistic (reset -0.336 ns at
  most, request -0.314, load -0.244), and the other outputs lie within
  +0.048 ns. Its cause is not yet found. The view's output arcs are single
  tables that serve setup and hold alike, so the derate share added to the
  inputs cannot be added to them without making hold optimistic by as
  much. Flat timing, which this check stands beside, passes on those pins
  with 4.8 ns budgets.

5 Release runs
==============

``signoff run --release`` ran on both levels' databases from the project
folder, so the locked limits were compared: SIGNOFF PASS for
``sampler_lane`` with 30 checks and for ``sampler`` with 31 checks. The
release is not tagged, because the own view-error check failed (section
4) and a fix changes the flow, which needs another clean run.
