.. ----------------------------------------------------------------------------
.. top_33_clean.rst    Runs lane-10 and top-33: release 1.1 rebuild
.. ----------------------------------------------------------------------------

=================================================
Runs lane-10 and top-33: the release 1.1 rebuild
=================================================

1 What ran
==========

``make signoff NUM_CORES=6 TOP_THREADS=8`` in an empty build folder of a
fresh clone of commit c4d769e: the scan enable timed in shift mode with a
balanced tree at the top, the top's wire RC table of run top-32, the lane
abstract with antenna areas, and the pictures and region table. It took
three invocations in the same build folder:

1. The first was started with ``SIGNOFF_RECORD="--record --release"``,
   which the sign-off tool refuses ("write it in a run of your own"), so
   the lane's sign-off stopped after one second. That make was stopped in
   the top's clock tree stage.
2. The second, with the default ``--record``, signed off the lane and ran
   the top to its ECO stage. ECO rounds 0 and 1 left two clock buffers with
   13 loads, because the ECO's default steps did not split clock fanout.
   That make was stopped in round 2.
3. The third ran on commit 6ffa34b, whose ECO splits clock fanout in every
   round, and so repeated the ECO rounds from round 1.

The rule for the ECO stage's empty list of changed cells made its folder
and ran in the second invocation, which is the fault that stopped the
clean run of release 1.0.

2 Stage wall times
==================

From the times files (lane 6 threads, top 8 threads, lane sign-off and
helper runs beside the top)::

    lane 1_synth 21 s ... 5_1_grt 123 s, 5_2_route about 700 s
    top 3_1_global: 829 s
    top 3_3_place: 129 s
    top 4_1_cts: 288 s
    top 5_1_grt: 4113 s
    top 5_2_route: 1628 s
    top 6_final: 69 s
    top 6_1_eco: 753 s (third invocation)
    top 6_2_eco: 445 s
    signoff sampler_lane.toml: 458 s

3 Lane
======

The lane's figures equal run lane-08's: setup +0.392 ns, hold +0.053 ns,
36.25 mW, 670,606 um2, SIGNOFF PASS with 28 checks. With ``scan_en`` timed
in shift mode its worst shift setup is 13.72 ns at a clock gate's SCE. A
run with ``--release`` on the same databases passed with 29 checks (in a
clone without the locked limits, so the lock was not compared). The
abstract carries 233 input gate areas and 82 output diffusion areas, and
three unread inputs carry a comment.

4 Top ECO rounds
================

Each round's timing, layout and frozen checks::

    round  setup (slow)        hold                  electrical
    0      -0.275 ns (6)       -0.219 ns (slow, 1)   30 slew, 2 cap, 3 fanout (13 loads)
    1      +0.038 ns           -0.087 ns (slow, 2)   5 slew, 1 cap
    2      +0.045 ns           +0.045 ns (fast)      1 cap (place41788/X, 300.1 fF of 300)
    3      +0.045 ns           +0.045 ns (fast)      1 cap (the same pin, untouched)

Round 1 left hold 0.087 ns short on ``A_DIN[58]`` of two reference band
macros and a slew of 4.21 ns on the 3.1 mm net from the south scan port
buffer ``wire34423`` to ``u_lane1/scan_in[0]``; round 2 repaired both. In
round 2 shift mode gives ``scan_en`` +8.87 ns at ``u_lane1/scan_en`` (slow
corner), against -54.85 ns on run top-32, clock pin slew is 134 ps and the
antenna check passes with the lane's antenna areas in the abstract.

Round 3 changed nothing on that net: the ECO's own check, on sign-off's
parasitics, reads the pin under its limit, so no step picks it up ("0
drivers upsized for slew or capacitance").

The frozen check of rounds 1 and 2 failed on the clock twins that the
fanout split adds, which the round's except list does not name. The top's
own sign-off configuration freezes nothing, and the rounds' clean test
reads only the slack, clocks, electrical, routing and antenna checks.

5 Whole sign-off
================

``signoff run signoff/sampler.toml --record`` on 6_eco (round 3) took
1,798 s at 12 threads::

    SIGNOFF FAIL sampler (not signed off): 28 passed; failed: electrical
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place41788/X 300.1 fF (at most 300)

Every other check passed: setup +0.045 ns and hold +0.045 ns (fast),
shift-mode setup +8.87 ns, clock pin slew 134.4 ps, DRC (590 rules) and
LVS clean, antenna with the lane's areas, static IR drop 0.233% (VSS) and
0.092% (VDD), 194.6 mW, 37,687 logic cells as the size check counts them
(28,000 planned, 42,000 allowed), 1,122,811 um2 of cell area and 10.95 m
of wire. The lane's sign-off passed (28 checks), and ``signoff run
--release`` on the lane passed in the project's own folder with the locked
limits compared (30 checks).

6 Own checks
============

The own checks ran from the make's list after the top's sign-off, as
listed below.

=====================  ======  =================================================
Check                  Result  Figure
=====================  ======  =================================================
check-floorplan        pass    15 lane targets met
check-floorplan-bad    pass    both faults found
top-check-floorplan    pass    25 top targets met
xcheck, xcheck-bad     pass    lane and top clean, unreset addr_ready found
scan-shift             pass    8 lane chains, 44 top chains (29,838 flops)
scan-shift-bad         pass    flop 338 of lane chain 3 cut and found
rc-compare             pass    lane within 1.9%, top within 2.2%
rc-compare-bad         fail    the 7% Metal3 fault reads 6.4% against the
                               rebuild's own extraction, and the make's
                               pattern wanted exactly 7.0%
stage-margins-lane     fail    91 of 200 outside the 0.3 ns window
stage-margins-top      fail    100 setup and 1 hold outside the window
stage-margins-bad      pass    shifted slack found
flat-timing            fail    func slow setup -0.036 ns, u_core_reset.sync to
                               u_lane0 result_pixel0[2] (reset release)
flat-timing-bad        pass    net without parasitics found
views                  pass    both levels' views built
views-check            fail    the check still wanted ``scan_en`` held at 1 in
                               the shift SDC; corrected after the run, it
                               passed 32 checks on the same views by hand
views-check-bad        pass    missing Liberty pin, empty SDC and missing
                               antenna area found
pictures               pass    routed top and lane, region table
=====================  ======  =================================================

The make ended with ``signoff: FAILED: signoff-top rc-compare-bad
stage-margins-lane stage-margins-top flat-timing views-check``.

7 Not done
==========

Release 1.1 was not reached: the top's sign-off fails on one pin, 0.1 fF
over its capacitance limit, and the flat timing on a reset release path
into ``u_lane0`` (-0.036 ns). No further ECO round was run, the top's
release run was not made, and ``v1.1`` is not tagged.
