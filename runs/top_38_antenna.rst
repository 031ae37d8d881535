.. ----------------------------------------------------------------------------
.. top_38_antenna.rst    Runs lane-13 and top-38: SRAM input diodes
.. ----------------------------------------------------------------------------

==================================================================
Runs lane-13 and top-38: diodes at the SRAM inputs, strict antennas
==================================================================

1 Cause
=======

The GDS of commit 1d74bca (run top-37), measured with a copy of the kit's
antenna deck that counts a diode only from the metal that joins it, had
one net into an SRAM input over the limit::

    u_motion.u_band.g_macro[2].u_sram.u_macro/A_ADDR[7] (net net39210)
    cumulative Metal4 ratio 223, limit 200

check_antennas sees an SRAM input as the gate area of its LEF alone, and
sign-off's antenna check reads the same database, so neither counts the
wire and gates inside the macro. The kit's own deck passes most such nets,
because it takes a driver that only a higher metal joins as protection on
every layer.

2 Fix
=====

Commit b2cf444 places an sg13g2_antennanp beside every SRAM input that a
logic cell drives, at the global route stage of each level and before the
first route (flow/common/macro_diodes.tcl). Inputs held by a tie cell get
none. Commit 6e4a4b7 adds the strict deck as an own check on the GDS of
each level (``make antenna-gds-lane``, ``make antenna-gds-top``), with
test layouts that it must fail and pass (``make antenna-gds-bad``).

The machine had been replaced, so both levels were built from an empty
build folder of a fresh clone, with the default thread counts, by one
``make signoff`` started at b2cf444. The clone was brought forward to
6e4a4b7 during the lane's sign-off and to 7982d11 (the bench for the two
one-line faults) during the top's global route. Neither commit touches a
flow input of the stages that were still to run.

3 Stage wall times
==================

::

    lane 3_1_global: 107 s
    lane 5_1_grt: 187 s (148 diodes at the SRAM pins, 424 tied inputs)
    lane 5_2_route: 947 s
    top 1_synth: 100 s
    top 3_1_global: 1158 s
    top 3_3_place: 254 s
    top 4_1_cts: 351 s
    top 5_1_grt: 3289 s (949 diodes at the SRAM pins, 1,607 tied inputs, 1,272 at the lane edges)
    top 5_2_route: 2244 s
    top 6_1_eco: 1375 s
    top 6_2_eco: 474 s
    signoff sampler.toml: 1757 s

The top's global route ended with setup at -2.413 ns on global-route
parasitics. The worst path, ``u_ahb_slave.access_address[6]`` to
``u_registers.read_data[5]``, has an sg13g2_a22oi_1 (a cell with no larger
size) driving 0.50 pF: its wire buffers had been taken out as a detour
chain (1,538 um routed against 347 um direct), and the reroute still ran
1,025 um. The ``u_motion.u_vectors.macro[5]`` paths to ``dispatcher_data``
missed by up to 1.64 ns through two wires of 0.75 and 1.33 pF. The first
route left an overflow of 76 and the stage ended with overflow, as on
earlier runs; the router's own check found no violation after detailed
routing.

4 ECO
=====

Round 0, the routed top before the ECO, failed setup at -1.984 ns on the
a22oi_1 path (26 endpoints), hold at -0.005 ns at an SRAM ``A_DIN``,
slew on 16 pins and the clock pin slew at 3 pins. Round 1 moved the
far load of the a22oi_1 to a new buffer, upsized 20 drivers and 7 clock drivers,
resized 17 cells and inserted 23 hold buffers, and ended at -0.060 ns
setup with 4 slew pins over. Round 2 upsized 3 drivers, resized 2 cells
and inserted 12 hold buffers, and passed every check but the frozen clock
tree item, so round 3 copied it.

The lane clock balance could not reach its tolerance. After round 2 the
north lanes' registers stand 0.140 ns (slow) ahead of the top's mean with
sg13g2_buf_4 at the branch root, and the south lanes' 0.071 ns after it
with sg13g2_buf_8::

    branch   lanes              buffer           slow_ns   fast_ns
    north    u_lane0,u_lane1    sg13g2_buf_4     +0.1398   +0.0765  kept
    south    u_lane2,u_lane3    sg13g2_buf_8     -0.0709   -0.0308  kept

5 Results
=========

::

    SIGNOFF PASS sampler_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sampler: 30 passed; not applicable: lock, frozen, rebuilt, record
    signoff run --release, lock compared:
    SIGNOFF PASS sampler_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sampler: 32 passed; not applicable: frozen, rebuilt

The lock is not applicable in the clone, whose parent folder holds no
lock. The top's sign-off now includes the two planted faults (faults,
2 of 2).

====================================  ==============  ==============
Figure                                top-37          top-38
====================================  ==============  ==============
setup, func slow                      +0.007 ns       +0.151 ns
hold, func fast                       +0.093 ns       +0.025 ns
lane setup, hold                      +0.392, +0.053  +0.351, +0.066
flat timing, func slow setup          +0.007 ns       +0.151 ns
flat timing, fast hold                +0.056 ns       +0.010 ns
view error, scan outputs, setup       +0.022 ns       +0.053 ns
port skew, func slow (clk)            0.374 ns        0.295 ns
clock pin slew, typical               118.0 ps        118.9 ps
scan_en setup, shift slow             +5.63 ns        +7.60 ns
static IR drop                        0.123%          0.121%
cell area                             1,120,460 um2   1,128,188 um2
placed cells (sign-off count)         n/a             68,489
power, simulated workload             194.1 mW        194.4 mW
====================================  ==============  ==============

The worst setup path is again ``u_motion.u_estimator.row`` to
``u_motion.u_band.macro_address[26]``. The worst hold path is the
``scan_in[39]`` input into ``u_motion.u_vectors.g_macro[1].u_sram.read_data[62]``
at the fast corner.

6 Strict antenna check
======================

``make antenna-gds-lane`` found no item on the lane (722 s).
``make antenna-gds-top`` on the signed-off 6_eco.gds (2,374 s) found no
item above the standing margin and four nets that stand, none of them
at a macro::

    Ant.b_Metal4   211.7  200  hold47077 (sg13g2_dlygate4sd3_1)
    Ant.b_Metal4   200.6  200  g_link[2].u_link.request_y1[8]
    Ant.b_Metal4   200.4  200  place40163 (sg13g2_buf_1)
    Ant.b_Metal4   200.2  200  fanout48581 (sg13g2_buf_1)
    antenna-gds: PASS: no item above the standing margin

The same check on the top's 6_final.gds before the ECO (2,503 s) gave the
same four nets and a fifth at 200.6 (``u_motion.u_ref_skid.capture_data[11]``)
that the ECO rerouted. The top of run top-37 was not measured with this
check here, because that build did not survive on this machine.

7 Own checks
============

Flat timing is clean in every mode and corner::

    flat_timing: func/slow_1p08V_125C   setup   0.151 ns  hold   0.116 ns  unannotated 0
    flat_timing: func/fast_1p32V_m40C   setup   3.151 ns  hold   0.010 ns  unannotated 0
    flat_timing: shift/slow_1p08V_125C  setup   7.070 ns  hold   0.116 ns  unannotated 0
    flat_timing: shift/fast_1p32V_m40C  setup  14.729 ns  hold   0.010 ns  unannotated 0

``make view-error`` fails at the slow corner on four scan outputs of
``u_lane2``, the lane view optimistic in setup by 0.050 to 0.053 ns
against the check's 0.05 ns. The south lanes' registers come 0.071 ns
after the top's mean, one buffer step that the lane clock balance could
not take out::

    view_error: FAIL func/slow_1p08V_125C setup at u_lane2/scan_out[2], view optimistic by 0.0528 ns
    view_error: func/fast_1p32V_m40C scan      setup max +0.024 (u_lane2/scan_out[2])

The global-route window of the stage margins fails at both levels: the
lane has 59 setup endpoints outside 0.3 ns (91 on run lane-12), and the
top 34 setup endpoints and one hold endpoint (an SRAM ``A_DIN[21]``,
+0.332 ns). The top's largest is ``u_motion.u_vectors.dispatcher_data[15]``
at -1.287 ns, one of the detoured paths of section 3.

8 Not checked
=============

The frozen clock tree item of every ECO round fails (127 changes), and
the whole sign-off has no [frozen] table. The strict antenna check reads
the GDS only, so a net that stands between 200 and 220 is not traced to
its cause.
