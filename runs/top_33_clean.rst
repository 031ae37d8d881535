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

Round 1 left hold 0.087 ns short on ``A_DIN[58]`` of two reference band
macros and a slew of 4.21 ns on the 3.1 mm net from the south scan port
buffer ``wire34423`` to ``u_lane1/scan_in[0]``; round 2 repaired both. In
round 2 shift mode gives ``scan_en`` +8.87 ns at ``u_lane1/scan_en`` (slow
corner), against -54.85 ns on run top-32, clock pin slew is 134 ps and the
antenna check passes with the lane's antenna areas in the abstract.

The frozen check of rounds 1 and 2 failed on the clock twins that the
fanout split adds, which the round's except list does not name. The top's
own sign-off configuration freezes nothing, and the rounds' clean test
reads only the slack, clocks, electrical, routing and antenna checks.

5 Own checks
============

Run by hand in the same build folder while the ECO rounds went on:
``make scan-shift-bad`` cut flop 338 of lane chain 3 (675 flops) and the
check failed on it as it should. ``make stage-margins-lane`` repeated run
lane-08's window (91 outside). ``make rc-compare`` passed at both levels,
the lane within 1.9% and the top within 2.2% (TopMetal1 C +2.2%, measured
on ECO round 2's database). ``make rc-compare-bad`` found the 7% Metal3
fault, but its pattern expected exactly 7.0% where the rebuild's own
extraction reads 6.4%, so the target failed. The commit that adds this record
widens the pattern. The other own checks run in the make after the top's
sign-off and were not read for this record.

6 Not done
==========

At the time of this record round 3 and the top's whole sign-off were
running.
