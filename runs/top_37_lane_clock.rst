.. ----------------------------------------------------------------------------
.. top_37_lane_clock.rst    Run top-37: lane clock balance in the top ECO
.. ----------------------------------------------------------------------------

===============================================
Run top-37: lane clock balance in the top's ECO
===============================================

1 Cause
=======

On run top-36, ``make view-error`` failed at the slow corner on all 32
lane ``scan_out`` pins, the lane view 0.069 to 0.121 ns optimistic in
setup. The lane view was not the cause. Timed through the view and flat,
the path from ``u_lane2`` to ``scan_out[19]`` arrives within 13 ps of
itself, and the required times differ by 107 ps::

    view  u_lane2/scan_out[3]  arrival 9.3070  required 14.3871  slack 5.0801
          capture reference u_collector.g_slot[11].stored0[8]$_DFF_P_/CLK
    flat  u_lane2/scan_out[3]  arrival 9.3204  required 14.2796  slack 4.9593
          capture reference u_lane3/g_slot[1].g_half[1]...  (a lane register)

A top port's budget counts from the register nearest the mean clock
arrival. Sign-off reads each lane through its view and takes the mean
over the top's 8,175 registers. The flat session also counts the lanes'
21,584 registers, whose clock came earlier:

===========  ==============  ==============  ==============  ===================
Corner       Top registers   Lane registers  Flat mean       Flat less sign-off
===========  ==============  ==============  ==============  ===================
slow         5.770 ns        5.627 ns        5.666 ns        -0.102 ns
fast         2.395 ns        2.338 ns        2.353 ns        -0.041 ns
===========  ==============  ==============  ==============  ===================

The scan outputs are the only lane outputs whose paths end at top ports,
so only they showed it. Taken out, their own error was -0.038 to +0.013 ns
in setup. The clock tree stage balanced each lane with its view's
longest clock path (1.828 ns at the slow corner), while the lanes' mean
register latency at the pin's slew is about 1.78 ns. At the end of that
stage its own estimate already put the top's mean (6.580 ns) 0.14 ns
after the lanes' (6.415 to 6.439 ns).

2 Fix
=====

Commit d2d8f81. ``flow/sampler_lane/clock_latency.tcl`` writes, next to
each lane view, the lanes' mean register latency against the clk pin's
slew. A first ECO step, ``lane_clock`` in ``flow/sampler/lane_clock.tcl``,
reads sign-off's parasitics, takes the top's mean as sign-off's SDC does,
adds each lane's latency to its clock pin's arrival, and sizes a buffer at
the root of each lane branch from the kit's clock buffers so that the
branch's lanes meet the top's mean at the slow corner. On run top-36's
final database it brought the north branch from +0.146 to +0.021 ns and
the south branch from +0.124 to -0.001 ns. The clone of run top-36 was
brought forward to commit d2d8f81 and ``make signoff`` ran in the same
build folder, so only the latency tables, the ECO rounds, both sign-offs
and the own checks ran again.

Round 1 (2,809 s) placed the two buffers, resized 5 setup endpoints and
inserted 11 hold buffers. Its report, top mean less the lanes' mean::

    branch   lanes              buffer           slow_ns   fast_ns
    north    u_lane0,u_lane1    -                +0.1625   +0.0845
    north    u_lane0,u_lane1    sg13g2_buf_4     +0.0379   +0.0320  kept
    south    u_lane2,u_lane3    -                +0.1379   +0.0411
    south    u_lane2,u_lane3    sg13g2_buf_4     +0.0134   -0.0113  kept

Its checks passed everything but the frozen clock tree item, so rounds 2
and 3 copied it.

3 Results
=========

::

    SIGNOFF PASS sampler_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff sampler.toml: 3096 s

On the signed-off parasitics the lanes' registers now come 12.5 ps
(slow) and 3.0 ps (fast) ahead of the top's, and the flat mean 8.2 ps and
1.8 ps ahead of sign-off's.

====================================  ==============  ==============
Figure                                top-36          top-37
====================================  ==============  ==============
setup, func slow                      +0.043 ns       +0.007 ns
hold, func fast                       +0.092 ns       +0.093 ns
flat timing, func slow setup          +0.043 ns       +0.007 ns
flat timing, fast hold                +0.056 ns       +0.056 ns
view error, scan outputs, setup       +0.121 ns       +0.022 ns
view error, scan outputs, hold        -0.077 ns       +0.013 ns
port skew, func slow (clk)            0.376 ns        0.374 ns
clock pin slew, typical               117.9 ps        118.0 ps
scan_en setup, shift slow             +5.51 ns        +5.63 ns
cell area                             1,120,423 um2   1,120,460 um2
placed cells outside the lanes        67,430          67,433
power, simulated workload             194.1 mW        194.1 mW
====================================  ==============  ==============

The worst setup path, ``u_motion.u_estimator.row[2]`` to
``u_motion.u_band.macro_address[26]``, lies in the top and no lane clock
reaches it. Run top-35 also ended at +0.007 ns (its path was not
compared), and where run top-36's 36 ps more came from was not traced.

4 Own checks
============

``make view-error`` passes at both corners. The scan group's lines::

    view_error: func/slow_1p08V_125C scan  setup max +0.022 (u_lane2/scan_out[3])  hold max +0.013 (u_lane1/scan_out[4])
    view_error: func/fast_1p32V_m40C scan  setup max +0.005 (u_lane2/scan_out[3])  hold max +0.006 (u_lane1/scan_out[4])

The input groups stay pessimistic, and the link outputs' largest errors
at the slow corner are +0.023 ns in setup and +0.028 ns in hold (run
top-36: +0.023 and +0.027 ns). Flat timing is clean in every mode and
corner::

    flat_timing: func/slow_1p08V_125C   setup   0.007 ns  hold   0.223 ns  unannotated 0
    flat_timing: func/fast_1p32V_m40C   setup   3.191 ns  hold   0.056 ns  unannotated 0
    flat_timing: shift/slow_1p08V_125C  setup   5.516 ns  hold   0.223 ns  unannotated 0
    flat_timing: shift/fast_1p32V_m40C  setup  13.725 ns  hold   0.056 ns  unannotated 0

The scan enable report gives setup +7.220 ns (slow) and hold +1.763 ns
(fast) at the 116 ``hclk`` flip-flops. ``make signoff`` ended with
``signoff: FAILED: stage-margins-lane stage-margins-top``: the lane's
global-route window is that of run lane-12 (91 setup endpoints outside),
and the top's has 15 setup endpoints and no hold endpoint outside.

``signoff run --release`` on these databases, each level with its own
output folder and the lock compared::

    SIGNOFF PASS sampler_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sampler: 31 passed; not applicable: frozen, rebuilt, faults

5 Not checked
=============

The frozen clock tree item of every ECO round fails, and the whole
sign-off has no [frozen] table. The lane latency tables are read at the
slow corner's and the fast corner's clock slew alone, and the balance is
set at the slow corner only. By round 1's own estimate the north branch
stays 0.038 ns early, no single clock buffer coming closer. ``test_mode`` is held by case analysis in
both signed-off modes and is not timed.
