.. ----------------------------------------------------------------------------
.. top_18_eco.rst    Fourth attempt of the top ECO stage on run top-18
.. ----------------------------------------------------------------------------

=====================================================
Run top-18 ECO: fourth attempt, stopped in rerouting
=====================================================

1 Run
=====

flow/sampler/eco.tcl of commit 05c768a (before its read data code moved to
flow/sampler/read_data.tcl, with the same reach of 150 um) ran on run
top-18's routed database with sign-off's parasitics of run top-18
(slow_1p08V_125C.spef and fast_1p32V_m40C.spef), on 8 threads. The third
attempt, at the end of the last session, had ended with that session in
detailed routing and left no database.

2 Repairs
=========

The stage's log::

    clock_fanout: 10 clock buffers split
    eco: 569961 filler cells removed
    eco: 205 read data nets buffered at the macro pin
    [INFO RSZ-0038] Inserted 449 buffers in 646 nets.
           0* |  ... |   -1.787 |  ... |    426 | u_motion.u_vectors.access_enable\[3\]$_DFF_PN0_/D
        final |  ... |   -1.275 |  ... |      8 | u_motion.u_vectors.access_enable\[3\]$_DFF_PN0_/D
    [INFO RSZ-0051] Resized 101 instances: 101 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 176 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 163 hold buffers.
    max displacement          845.7 u
    eco: 136 cells moved over 50 um in legalization
    eco: 2087 nets rerouted

Setup repair could only resize (RSZ-0075 on the buffered nets, whose new
wires sign-off's parasitics do not hold), and left 8 endpoints from
ME_COLUMNS at -1.275 ns. Hold was repaired to +0.050 ns on sign-off's
parasitics.

Legalization moved 136 cells over 50 um: 125 of them are repair_design's
wire buffers (sg13g2_buf_1 and _2) on nets that cross the lane cluster, up
to 845.7 um from where the resizer put them, and 11 are hold delay cells
(up to 111.6 um). A wire buffer that far from its place no longer mends the
slew it was put in for.

3 Routing
=========

The first detailed route of the 2,087 nets went from 33,676 violations to 3
in 20 iterations and stayed at 3. check_antennas then found 266 nets
(275 pins), and repair_antennas -allow_congestion inserted 434 diodes. The
router's next pass started at 18,571 violations and had come down to 686
after nine iterations, a quarter of an hour each, when the run was stopped,
since it would have ended with router violations in any case and three
more antenna rounds were to come. No ECO database was written.

4 Findings
==========

- The ECO cannot repair setup on long nets with sign-off's parasitics
  loaded: the resizer has no wire for a new buffer's net and only resizes.
  The setup misses of run top-18 call for the flow's own repair on a
  corrected wire model (runs/top_18_correlation.rst), not for an ECO.
- repair_design's wire buffers on nets across the lanes land over the
  lane cluster and are legalized hundreds of microns away.
- The ECO's reroute breaks the antenna rule again on about 270 nets, and
  the diodes that mend them crowd the router.
