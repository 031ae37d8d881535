.. ----------------------------------------------------------------------------
.. top_24_route.rst    Top routed on TopMetal1 tracks at the layer's pitch
.. ----------------------------------------------------------------------------

=====================================================
Runs top-24 and top-25: TopMetal1 tracks at 3.28 um
=====================================================

1 Cause
=======

Every top route since run top-18 left its last violations on TopMetal1 by
the band SRAMs, and run top-23's detailed route converged slowly (722
violations at its eleventh iteration, 297 of them on TopMetal1, the rest
on Metal4 and Metal5 over u_motion.u_band.g_macro[1] and [2]). 215 nets
cross g_macro[1] alone from the logic band below the row to the read data
registers and the SAD logic above it.

The kit's track table puts TopMetal1 tracks 2.28 um apart. TopMetal1's
least width and spacing are both 1.64 um, so its least pitch is 3.28 um:
wires on neighbouring 2.28 um tracks break TopMetal1.b, and the global
router counted 1.44 times the TopMetal1 tracks that the detailed router
could use. The global route stage (commit df6f5cf) now destroys the
TopMetal1 track grid and makes it again at 3.28 um with a 1.64 um offset.
No earlier top stage reads these tracks (the placer is timing driven only
and the pins are on Metal2 and Metal3), and the lane routes no signal on
TopMetal1.

2 Global route
==============

From run top-23's clock tree database (run top-19's placement, the clock
tree stage of commit dd2983c), the global route stage of commit df6f5cf on
4 threads, 4,416 s. The first route against run top-23's::

                                top-23          top-24
    TopMetal1 tracks, derated   380,724         232,961
    TopMetal1 demand            20,321          10,167
    overflow                    0               8 (Metal3 2, Metal5 1,
                                                TopMetal1 5)
    wire length                 11,875,989 um   12,349,051 um
    repair_design               472 buffers     611 buffers
    setup repair                24 endpoints,   117 endpoints,
                                +0.111 ns       -0.330 ns (2 left)
    hold repair                 353 buffers     139 buffers
    stage end, GR parasitics    setup +0.145    setup -0.317 ns
                                hold +0.011     hold -0.134 ns

The overflow sits over g_macro[1]'s upper edge (TopMetal1 capacity 1,
usage 2 at x = 2,434 um) and at the corridor's turn west of it, and the
router warned of congestion after every incremental route of the stage.
The worst setup path at the stage's end, u_collector.fetch_tag[0] to
u_collector.group_pixel[2][28], runs through six sg13g2_buf_1 of
repair_design at 0.6 to 1.3 ns each and four hold delay cells. The
detailed route was started on this database although it had overflow and
a setup miss, because the question was the router's convergence, which
the global route cannot answer.

3 Detailed route
================

8 threads, 4,002 s with three antenna rounds::

    Number of violations: 33261 7376 5971 326 148 78 23 21 20 20 4 4 0
    antenna round 1 (122 nets): 4818 1092 915 10 3 1 1 0
    antenna round 2 (20 nets):  887 249 154 5 0
    antenna round 3 (2 nets):   161 25 25 0
    [INFO ANT-0002] Found 1 net violations.

No router violation is left, against 3 on run top-19 after 20 iterations
(2 shorts at sign-off) and 615 on run top-23 after 12. The first pass
reached 0 in 13 iterations and about 45 minutes. One antenna violation is
left on net44581 (the scan enable pin of
g_link[2].u_link.result_fallback[1]). The stage's timing on the flow's own
extraction::

    worst slack max 0.121
    worst slack min -0.169
    tns min -34.500

Fill took 39 s, the final stage 95 s, and the GDS was streamed.

.. image:: top_24_route.png

The picture shows the TopMetal1 wires (green) over the band row, still
bunched over g_macro[1] and g_macro[2].

4 Sign-off
==========

``signoff run`` on a copy of signoff/sampler.toml whose [files] section
reads run top-24's 6_final, ``--only
parasitics,corners,slack,clocks,electrical,routing,antenna``, 4 jobs::

  PASS  routing      6 of 6 items passed, 555 s
  FAIL  slack        30 of 39 items passed, 300 s
        fail setup/func/slow_1p08V_125C: -0.51008 ns (at least 0),
          u_motion.u_vectors.macro[4]$_DFF_P_/Q to
          u_motion.u_vectors.dispatcher_data[46]$_DFF_P_/D; 15 of 18472
          endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.1523 ns (at least 0),
          u_motion.u_block.beats[0][16]$_DFF_P_/Q to
          u_motion.u_block.rows[496]$_DFF_P_/D; 701 of 18465 endpoints miss
        fail output_hold/func/fast_1p32V_m40C: -0.023909 ns (at least 0),
          u_motion.u_ref_skid.in_ready$_DFF_PN0_/Q to ref_tready
  FAIL  electrical   13 of 19 items passed, 297 s
        fail slew/func/slow_1p08V_125C: 19 pins over; worst
          lane_diode_621/A 4.201 ns (at most 2.507)
  FAIL  clocks       11 of 16 items passed, 532 s
        fail port_skew/func/slow_1p08V_125C/clk: 1.0669 ns (at most 0.5),
          u_motion.u_vectors.g_macro[1].u_sram.read_data[61]$_DFF_P_/CLK
          at 6.948, mean 5.881; 455 of 493 port registers over
        fail slew/func/typ_1p20V_25C: 342.56 ps (at most 150),
          u_motion.u_band.g_macro[0].u_sram.read_data[33]$_DFF_P_/CLK; 1
          of 8262 pins over
  FAIL  antenna      0 of 1 items passed, 127 s
        fail nets: 1 nets break an antenna rule: net44581 on Metal3 at
          g_link[2].u_link.u_request_gate.u_gate/SCE (ratio 256.92, at
          most 200.00)

Run top-24 is the first top whose routing check passes. The clock pin
slew is down from 164 pins to 1, because the clock nets are now held out
of repair_design, and the SRAM clock pin of u_vectors.g_macro[3] is no
longer over its limit. The clock tree of commit dd2983c still leaves the
port registers spread (the read data registers of the vector store, below
the band row, arrive 1.07 ns after the mean).

One ECO round (flow/sampler/eco.tcl of commit 02f542e, 4 threads,
7,387 s) on run top-24's routed database with these parasitics. Its first
attempt stopped in the setup repair with RSZ-0074 (the resizer could not
build a buffer tree from the routed database), so setup is now repaired
by sizing alone. The round upsized 14 drivers and 9 cells on setup paths,
added hold buffers, and rerouted 1,855 nets; its sign-off with the
[frozen] table (469 start cells listed)::

  PASS  antenna, frozen, parasitics, corners, routing
  FAIL  slack        36 of 39 items passed, 427 s
        fail setup/func/slow_1p08V_125C: -0.34555 ns (at least 0),
          u_registers.me_columns[1]$_DFFE_PN0P_/Q to
          u_motion.u_vectors.access_enable[3]$_DFF_PN0_/D; 3 of 18472
          endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.021849 ns (at least 0),
          u_motion.u_band.macro_enable[4]$_DFF_PN0_/Q to
          u_motion.u_band.g_macro[4].u_sram.u_macro/A_MEN; 1 endpoint
  FAIL  electrical   13 of 19 items passed, 424 s
        fail slew/func/slow_1p08V_125C: 9 pins over; worst
          lane_diode_621/A 4.204 ns (at most 2.507)

The setup path left starts at a configuration register by the AHB slave
and crosses the die through two sg13g2_buf_16 wire buffers (1.8 ns on
one), which sizing cannot shorten. The clock check of this round was
still running at landing.

5 Run top-25: the clock tree of commit 0d4a4b1
==============================================

Run top-19's placed database, the clock tree stage of commit ff59d83 (a
clock region of its own for the strip between the SRAM rows, regions
balanced on the registers below each root, and port registers delayed to
the mean arrival) and the global route stage with the TopMetal1 tracks,
both on 4 threads; then detailed route, fill, final and GDS on 8 threads.

======================================  ===============  ===============
Stage end                               top-24           top-25
======================================  ===============  ===============
Clock tree, setup and hold              +0.205, +0.075   +0.153, +0.054
First route overflow                    8                26
Global route, setup and hold (GR RC)    -0.317, -0.134   -0.318, -0.031
Router violations by iteration          33261 7376 5971  34569 7507 5889
                                        326 148 78 23    319 111 64 1 1
                                        21 20 20 4 4 0   1 1 0
Antenna nets left after the route       1                2
Detailed route stage                    4,002 s          4,048 s
======================================  ===============  ===============

Sign-off of run top-25's 6_final, the same checks::

  PASS  routing      6 of 6 items passed, 737 s
  FAIL  clocks       14 of 16 items passed, 720 s
        fail slew/func/typ_1p20V_25C: 172.87 ps (at most 150),
          u_tile_port.skid_data[81]$_DFF_P_/CLK; 14 of 8262 pins over
  FAIL  slack        34 of 39 items passed, 428 s
        fail setup/func/slow_1p08V_125C: -0.45331 ns (at least 0),
          u_motion.u_band.g_macro[1].u_sram.u_macro/A_DOUT[60] to
          u_motion.u_band.g_macro[1].u_sram.read_data[60]$_DFF_P_/D; 3 of
          18473 endpoints miss, by 0.6116 ns in all
        fail hold/func/typ_1p20V_25C: -0.025523 ns (at least 0); 129 of
          18465 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.053343 ns (at least 0),
          u_motion.u_block.beats[0][0]$_DFF_P_/Q to
          u_motion.u_block.rows[480]$_DFF_P_/D; 303 of 18465 endpoints miss
  FAIL  electrical   11 of 19 items passed, 423 s
        fail slew/func/slow_1p08V_125C: 25 pins over; worst
          lane_diode_624/A 3.109 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          place40232/X 611 fF (at most 600)
        fail slew/func/fast_1p32V_m40C: 1 pins over; worst
          u_motion.u_band.g_macro[1].u_sram.u_macro/A_DIN[45] 0.3803 ns
          (at most 0.38)
  FAIL  antenna      0 of 1 items passed, 188 s
        fail nets: 1 nets break an antenna rule: net35625 on Metal2 at
          place35624/A (ratio 1186.62, at most 200.00)

Port skew passes at every corner for the first time (1.067 ns on run
top-24), and the clock check is left with 14 clock pins over 150 ps at
the typical corner. The three setup misses are read data paths of
u_band.g_macro[1], whose registers sit above the row while the pins face
down. Hold misses at the fast corner are 303 endpoints by 53 ps at most.

6 What is left
==============

- ECO rounds on run top-25 for setup, hold, the slew and capacitance pins
  and the antenna net, then a whole sign-off run with ``--record``.
- Clock pin slew at the typical corner (14 pins up to 173 ps on run
  top-25).
- The crossing demand over g_macro[1] stays: the read data registers and
  the SAD logic sit above the row while the macros' pins face down, and
  the row's three setup misses on run top-25 are these nets.
