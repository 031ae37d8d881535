.. ----------------------------------------------------------------------------
.. top_20_global.rst    Route of top-19's third global route, and three probes of the clock tree and global route stages
.. ----------------------------------------------------------------------------

==================================================================
Runs top-20 to top-23: hold on global-route parasitics, clock nets
==================================================================

All four start from run top-19's databases (commit 05c768a's flow up to
placement) and ran the stage scripts of the working tree on their own
build folders, beside other runs.

1 Run top-20: detailed route of top-19's third global route
===========================================================

Run top-19's third global route (commit a6e2611: hold repaired on
placement parasitics inside the incremental route) had ended at setup
+0.020 ns and hold -1.150 ns on global-route parasitics. Its detailed route
on 8 threads went::

    Number of violations: 31415 7997 6344 1108 938 873 795 718 708 592
                          424 337 291 257 195

and was stopped in its sixteenth iteration after 3 h 16 min, since it had
not converged: run top-19's own route stood at 390 violations after the
fourth iteration where this one stood at 1,108, and at 3 after the
twentieth. The iterations from the fourteenth on took over half an hour
each. No routed database was written.

2 Run top-21: hold repaired on global-route parasitics
======================================================

From run top-19's clock tree database, the global route stage with the
hold repair of flow/sampler/global_route.tcl as committed with this
record: the global route's parasitics are written as SPEF
(``estimate_parasitics -global_routing -spef_file``), the resizer switches
to placement parasitics, reads the SPEF back for each corner, and repairs
hold inside the incremental route. New nets (the hold buffers') are
estimated from placement; every other net keeps its routed figure. 4
threads, 3,252 s::

    first route                         24 min 58 s, no overflow
    repair_design                       486 buffers in 463 nets
    setup repair                        +0.040 ns (1 endpoint left)
    [INFO RSZ-0046] Found 1636 endpoints with hold violations.
            0 |  ... |  -1.149 | -346.420 | u_motion.u_sad.first_word[31]$_DFF_P_/SCD
        final |  ... |   0.050 |    0.000 | ...
    [INFO RSZ-0032] Inserted 239 hold buffers.
    antennas                            984 violations, 1,166 jumpers and
                                        354 diodes in four rounds, 0 left
    stage end, global-route parasitics  setup -1.297 ns (TNS -11.932),
                                        hold +0.027 ns, no overflow

The repair took minutes where run top-19's, with the router live, took
95 minutes for 25 buffers. On placement parasitics the same database's
hold had been repaired to +0.051 ns and read -1.150 ns on global-route
parasitics: the clock nets that cross the band SRAM row are routed round
the macros (clknet_6_11_0 of the south tree: guides out to x = 1,123 um
for sinks at x = 2,095 to 2,196 um), and trunk nets go on the upper layers,
so the placement estimate of a branch was up to 0.8 ns off.

The setup miss at the stage's end came after the antenna repair:
place35909, a sg13g2_buf_1, drove 0.568 pF at 2.444 ns. 114 pins were over
their slew limit.

3 Run top-22: clock nets repaired and held, drivers upsized
===========================================================

From run top-19's placed database, the clock tree stage with
``repair_clock_nets -max_wire_length 500`` after the split of wide clock
nets and the clock nets held (dont_touch) while repair_design and
repair_timing run, then the global route stage with the same hold repair,
the clock nets held through its first repair, and driver upsizing after
the antenna repair (flow/sampler/upsize.tcl). 4 threads; the clock tree
took 376 s, the global route 3,465 s (a first attempt stopped at EST-0005,
since the router holds no routes to estimate from once an incremental
route has started).

Clock tree stage::

    [INFO RSZ-0047] Found 99 long wires.
    [INFO RSZ-0048] Inserted 181 buffers in 99 nets.
    worst slack max 0.206, worst slack min 0.073

No pin is over its slew limit after the tree (run top-19: the SRAM clock
pin of u_motion.u_vectors.g_macro[3] at 0.87 ns against 0.60, and 1.9 ns at
sign-off), and no wire buffer of repair_design lands on a clock net (run
top-19's wire45618, a sg13g2_buf_16, drove five registers and three leaf
buffers of the collector's group clock from 1 mm away, at 376 ps of clock
slew). repair_clock_nets took sg13g2_buf_16 for 112 of its buffers, which
is not on the clock cell list.

Global route stage::

    setup repair                        -0.136 ns (1 endpoint left)
    [INFO RSZ-0046] Found 251 endpoints with hold violations.
            0 |  ... |  -0.672 |  -9.022 | ...
        final |  ... |   0.050 |   0.000 | ...
    [INFO RSZ-0032] Inserted 262 hold buffers.
    global_route: 16 drivers upsized after the antenna repair
    stage end, global-route parasitics  setup -2.539 ns (TNS -47.433),
                                        hold +0.050 ns

With the clock nets left to the tree, the hold misses on global-route
parasitics fell from 1,636 endpoints (-1.149 ns) to 251 (-0.672 ns). The
setup miss came again after the antenna repair: _65937_, a sg13g2_nor2_2,
the strongest of its family, drove 0.485 pF at 3.1 ns of slew, which
upsizing cannot mend. 26 pins were over their slew limit.

4 Run top-23: clock buffers of the list, repair after the antenna repair
========================================================================

From run top-19's placed database, the clock tree stage as in run top-22
with the buffers that repair_clock_nets takes from outside the clock cell
list swapped for sg13g2_buf_8, on 4 threads in 534 s::

    [INFO RSZ-0048] Inserted 181 buffers in 99 nets.
    clock_fanout: 118 clock drivers swapped from sg13g2_buf_16 to sg13g2_buf_8
    worst slack max 0.205, worst slack min 0.075

Every clock net driver is now a sg13g2_buf_8 or a clock gate, and no pin
is over its slew limit after the tree.

Its global route stage adds repair_design after the upsizing, with the
clock nets and the macros' read data nets held. The first attempt stopped
there after 3,224 s, with EST-0104 (inconsistent parasitics state): a
global-route estimate leaves the nets that the upsizing changed marked
stale. The stage now makes a placement estimate first. Its hold repair, in
that attempt::

    [INFO RSZ-0046] Found 463 endpoints with hold violations.
            0 |  ... |  -0.780 | -34.837 | u_motion.u_estimator.row_base[10]$_DFFE_PN0P_/SCD
        final |  ... |   0.051 |   0.000 | ...
    global_route: 3 drivers upsized after the antenna repair

The second attempt, on 6 threads, took 2,938 s::

    first route                         24 min 38 s, no overflow
    repair_design                       472 buffers in 449 nets
    setup repair                        +0.111 ns, no endpoint left
    [INFO RSZ-0046] Found 463 endpoints with hold violations.
        final |  ... |   0.051 |   0.000 | u_collector.group_pixel[2][8]$_DFF_P_/D
    antennas                            1,143 jumpers and 315 diodes
    global_route: 3 drivers upsized after the antenna repair
    repair_design                       45 buffers in 28 nets
    stage end, global-route parasitics  setup +0.145 ns, hold +0.011 ns,
                                        no slew or capacitance violator
                                        (but the SRAM read data pins that
                                        sign-off holds to the SDC), no
                                        overflow

This is the first global route of the top that ends with setup and hold
met on its own parasitics and no electrical violator. Its detailed route
was started at this record (8 threads).
