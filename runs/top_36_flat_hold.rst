.. ----------------------------------------------------------------------------
.. top_36_flat_hold.rst    Run top-36: ECO hold margin for flat timing
.. ----------------------------------------------------------------------------

==============================================
Run top-36: the ECO's hold margin for flat timing
==============================================

1 Cause
=======

Run top-35 signed off both levels, but the own flat timing check failed
fast hold in both modes at two top scan flip-flops::

    flat_timing: func/fast_1p32V_m40C   setup   3.191 ns  hold  -0.004 ns  unannotated 0
    Startpoint: scan_in[38] (input port clocked by clk)
    Endpoint: u_motion.u_vectors.g_macro[1].u_sram.read_data[41]$_DFF_P_

Sign-off passed the same two paths at +0.035 ns, the top's worst hold. A
port's budget counts from the register nearest the mean clock arrival.
Sign-off reads each lane as a block, so its mean is that of the top's own
registers (reference ``u_motion.u_sad.row_sum[20]``). The flat session
also counts the lanes' registers, whose clock arrives earlier, and took
``u_lane3/aligned[998]`` as the reference, 39 ps ahead.

2 Fix
=====

The ECO repairs hold 40 ps further (0.09 ns in place of 0.05 ns, commit
c535971). The clone of run top-35 was brought forward to commit c535971
and ``make signoff`` was run in the same build folder, so only the ECO
rounds, both sign-offs and the own checks ran again. Round 1 took 2,075 s
and inserted 11 hold buffers (4 on run top-35). Its sign-off checks
failed one antenna on a new buffer's net (ratio 228.5 on Metal2, at most
200). Round 2 (1,292 s) repaired it, and its checks passed everything but
the frozen clock tree item. Round 3 copied round 2.

3 Results
=========

::

    SIGNOFF PASS sampler_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff sampler.toml: 3075 s

====================================  ==============  ==============
Figure                                top-35          top-36
====================================  ==============  ==============
setup, func slow                      +0.007 ns       +0.043 ns
hold, func fast                       +0.035 ns       +0.092 ns
flat timing, fast hold                -0.004 ns       +0.056 ns
flat timing, func slow setup          +0.007 ns       +0.043 ns
scan_en setup, shift slow             +5.51 ns        +5.51 ns
port skew, func slow (clk)            0.373 ns        0.376 ns
clock pin slew, typical               118.0 ps        117.9 ps
cell area                             1,120,298 um2   1,120,423 um2
placed cells outside the lanes        67,421          67,430
power, simulated workload             194.1 mW        194.1 mW
====================================  ==============  ==============

Round 1's checks already read +0.043 ns of setup. It resized the same
five setup endpoints as run top-35 and rerouted 105 nets in place of 91;
where the 36 ps of setup came from was not traced.

4 Own checks and release
========================

Flat timing is clean in every mode and corner::

    flat_timing: func/slow_1p08V_125C   setup   0.043 ns  hold   0.200 ns  unannotated 0
    flat_timing: func/fast_1p32V_m40C   setup   3.191 ns  hold   0.056 ns  unannotated 0
    flat_timing: shift/slow_1p08V_125C  setup   5.516 ns  hold   0.200 ns  unannotated 0
    flat_timing: shift/fast_1p32V_m40C  setup  13.725 ns  hold   0.056 ns  unannotated 0

The scan enable report (now part of ``make signoff``) gives the figures of
run top-35 at the ``hclk`` chain (setup +7.219 ns slow, hold +1.763 ns
fast, 116 endpoints). ``make signoff`` ended with
``signoff: FAILED: stage-margins-lane stage-margins-top view-error``. The
view error stays on all 32 lane ``scan_out`` pins, optimistic in setup at
the slow corner by 0.069 to 0.121 ns. The top's global-route window has
the 16 setup endpoints of run top-35 and no hold endpoint outside.

``signoff run --release`` on these databases, each level with its own
output folder and the lock compared::

    SIGNOFF PASS sampler_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sampler: 31 passed; not applicable: frozen, rebuilt, faults

5 Not checked
=============

The frozen clock tree item of every ECO round fails (152 changes), and the
whole sign-off has no [frozen] table. ``test_mode`` is held by case
analysis in both signed-off modes and is not timed.
