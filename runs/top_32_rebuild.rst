.. ----------------------------------------------------------------------------
.. top_32_rebuild.rst    Runs lane-09 and top-32: release 1.0 flow rebuilt
.. ----------------------------------------------------------------------------

==========================================================
Runs lane-09 and top-32: the flow of release 1.0 rebuilt
==========================================================

1 What ran
==========

A fresh clone of commit b6af689 (the flow and constraints of release 1.0,
with the ECO stage's folder fix) ran ``make lane-final lane-gds lane-views``
at 6 threads and then ``make top-final`` at 8 threads on the lane's views,
in an empty build folder. The ECO stage and the whole sign-off were not
run. The run served four purposes: a routed top for the top's wire RC
table, databases for the global-route window study (runs lane-gr-1 to
lane-gr-3, runs/lane_gr_window.rst), a first timing of ``scan_en`` in shift
mode, and the lane antenna data's effect at the top.

The rebuild repeated the release's figures, as listed below.

=========================  ==================  ==================
Figure                     Release 1.0         This rebuild
=========================  ==================  ==================
Lane sign-off setup, hold  +0.392, +0.053 ns   +0.392, +0.053 ns
Top global route           -0.177, +0.052 ns   -0.177, +0.052 ns
Top 6_final, sign-off      -0.207 ns (2),      -0.207 ns (2),
                           +0.021 ns           +0.021 ns
=========================  ==================  ==================

The top's stage times were 3_1_global 711 s, 4_1_cts 221 s, 5_1_grt
2,909 s and 5_2_route about 1,800 s, beside the helper runs.

2 Scan enable in shift mode
===========================

The slack, constrained, exceptions and sdc checks of sign-off were run on
6_final with ``scan_en`` free in shift mode (commit 7d8c4fe). The lane
passed (worst shift setup 13.72 ns, ``scan_en`` to a clock gate's SCE).
The top failed::

    fail setup/shift/slow_1p08V_125C: -54.85 ns (at least 0), scan_en to u_lane1/scan_en;
         6200 of 26877 endpoints miss
    fail setup/shift/typ_1p20V_25C: -26.253 ns, 3933 endpoints miss
    fail setup/shift/fast_1p32V_m40C: -9.0703 ns, 1265 endpoints miss

The path runs from the port through about 130 ``sg13g2_buf_1`` in series,
each driving up to seven scan flip-flops and the next buffer, and reaches
``u_lane1/scan_en`` 74 ns after its 20 ns input delay. Placement's fanout
repair strings a net of over 8,000 pins along one Steiner tree, and since
the flow's own mode holds no setup check on ``scan_en`` nothing rebuilt it.
flow/sampler/scan_enable.tcl replaces the chain at the top's placement
with a tree. On this run's stitched database it placed 1,444 buffers in
four levels for 8,320 pins, and after repair_design and legalization the
estimate gave the four lanes' ``scan_en`` 2.3 to 4.1 ns after the port
(slack +10.4 ns or more in shift mode) and hold at the fast corner of
+0.63 ns or more.

3 Top wire RC table
===================

``make rc-extract-top`` on this run's 6_final (65,642 routed nets, 1,912 pF)
and ``make rc-table-top`` wrote flow/kit/layer_rc.tcl again. TopMetal1
capacitance rose from 0.1470 to 0.1557 fF/um, and every other layer moved
by less than 2%. The old table read TopMetal1 5.6% low against this
extraction.

4 Lane antenna data at the top
==============================

With the areas of flow/sampler_lane/antenna.py given to the lane master
in a copy of this run's databases, the flow's check_antennas found the
following violating nets.

====================================  ==============  ============
Case                                  5_1_grt guides  6_final
====================================  ==============  ============
No lane data (as built)               52              0
Lane data, every diode kept           56              0
Lane data, output-side diodes out     171             105
Lane data, every diode out            220             152
====================================  ==============  ============

The four extra nets at the global route are buffer nets added after the
stage's antenna repair, which reach a lane pin without its diode (ratio
247 to 380 against 200 on Metal4). Sign-off's antenna check passed on the
copy with the data and no note. The diodes stay: the lane's own wiring on
an input net reaches a ratio of up to 125 by itself, which the top's check
cannot add. A global route without the output-side diodes repaired every
violation but ended 0.35 ns worse in setup, and was not carried further.

5 Not run
=========

The ECO stage, the layout, power and physical checks of sign-off, and the
own checks other than the RC extraction were not run on these databases.
