.. ----------------------------------------------------------------------------
.. top_08_route.rst    Top global route with the lane's Metal2 derating
.. ----------------------------------------------------------------------------

==============================================================
Runs top-08 to top-12: global routing of the top with derating
==============================================================

1 Runs
======

The build folder was empty, so the top was synthesized and placed again,
against the views of the rebuilt lane (run lane-04). Every run used 8
threads.

=======  =======  ====================================================
Run      Commit   Content
=======  =======  ====================================================
top-08   825f158  RTL of commit 225305d (tile base vector), placement,
                  clock tree and global route stage
top-09   c5c8b28  RTL with the SAD's read stage, placement and a
                  global-route probe
top-10   c5c8b28  as top-09 with a trial floorplan of the south strip
                  (not committed), placement and probe
top-11   cdc2ecd  as top-09 with TopMetal1 open over the lanes, clock
                  tree and a probe on its database
top-12   e15fd31  as top-11 with a placement density of 0.45, placement
                  and a probe
=======  =======  ====================================================

The global route stage now derates Metal2 by 0.65, as in the lane, since
run top-07's first detailed pass left 36,010 Metal2 shorts without
derating. Metal3 is derated by 0.3, Metal4 by 0.15, Metal5 and TopMetal1
by 0.1. A probe routes a placed database with these settings for ten
rounds and allows congestion.

2 Placement and clock tree of run top-08
========================================

Placement took 1,903 s and 332 s and ended at +0.015 ns (hold -0.562 ns
with ideal clocks). The clock tree stage (311 s) inserted 330 delay
buffers to balance the lane clock pins and 2,032 hold buffers, and ended
at -0.576 ns, TNS -6.436 ns, hold -0.047 ns. The worst paths::

  -0.576  u_motion.u_band.g_macro[4].u_sram.u_macro -> ...g_macro[4].u_sram.read_data[13]
  -0.416  u_dispatcher.u_load.field -> u_tile_port.out_data[49]
  -0.329  g_link[2].u_link.result_tag[1] -> clone_2_u_collector.g_slot[15].u_gate.u_gate

The first is a macro clocked later than its own read register by the
macro tree, the second runs from the dispatcher to the tile port at the
north edge.

3 Global route of run top-08
============================

The first route ran its 30 rounds in about 90 minutes, each round slower
than the one before, and ended with 18,911 overflow::

    Metal2    656920   248942   37.90%   1 / 2 /  3190
    Metal3   1582561   587677   37.13%   6 / 1 / 10264
    Metal4   1633472   380963   23.32%   1 / 3 /  1840
    Metal5   2207687   445873   20.20%   5 / 1 /  2909
    TopMetal1 315860    22030    6.97%   1 / 2 /   708
    Total    6396500  1685485   26.35%  14 / 9 / 18911

Binned by place, 12,788 of it lay over the lanes, on gcells without
capacity, on 229 nets, among them a clock net (``clknet_3_5_0_clk``). The
tree builder and the resizer place their buffers on straight lines, so
these nets run from the north strip to the port band straight across the
lane cluster. The other 4,111 lay in the south strip's west part (x =
2,000 to 2,750 um, y = 0 to 750 um) and in the north strip's west part.
On these routes setup fell to -7.590 ns, from the reference band's read
registers to the SAD. The stage was stopped in its electrical repair,
because detailed routing was not to start on such a route.

4 Cause in the south strip
==========================

The first logic band lies between the two macro rows, and every macro
faces it. It reaches the rest of the core only through the four 20 um
gaps of the upper row, where no rows are left, and through the 90 um
corridor west of the strip. In the placement of run top-09, 607 nets ran
from a cell in that band to a cell north of the upper row or west of the
strip. The probe of run top-09 left 2,961 overflow, 2,126 of it on gcells
with capacity, all at x = 1,750 to 2,500 um and y = 250 to 750 um, where
the corridor meets the strip.

Run top-10 tried a floorplan in which the upper row holds four of the
reference band's macros against the core's east edge, and the fifth joins
the vector store in the lower row, so that the first band opens at its
west end into the port band and the corridor. The motion estimator's
cells filled the opening, so the overflow moved rather than left:

=========================  ===========  ===========
Probe, ten rounds          top-09       top-10
=========================  ===========  ===========
Placed setup               +0.008 ns    -0.137 ns
Overflow, total            2,961        6,052
On gcells with capacity    2,126        1,242
Over the lanes             835          4,810
Nets over the lanes        40           29
=========================  ===========  ===========

The nets over the lanes in run top-10 are the lanes' broadcast load bus,
whose buffers the resizer put in a column over the east lanes. The trial
was not committed.

5 TopMetal1 over the lanes
==========================

The lane's abstract blocked every layer up to TopMetal1, although the lane
uses TopMetal1 only for its supply straps, which are pins of the abstract.
From commit cdc2ecd the abstract blocks TopMetal1 only at the straps, so a
net can cross a lane north to south on TopMetal1 (about 14 tracks between
two straps). The top's grid is built behind temporary obstructions over
the lanes, so its TopMetal1 straps stay off them as before (no shape over
a lane, 2,624 TopVia2 connections to the lanes in both grids).

Run top-11 placed the current RTL with this abstract, with the same result
as run top-09 (+0.008 ns, 946,542 um2). Its clock tree stage (476 s) ended
at -0.138 ns setup, from ``g_link[1].u_link.request_valid`` to a clock
gate, since the SAD's read stage removed the reference band's paths. Hold
repair stopped after 178 buffers (RSZ-0064) and left -1.068 ns at the fast
corner, from ``u_lane0`` and the collector to the link registers. The
probe, run on the clock tree's database this time, gave after ten rounds::

    Metal2    656920   207338   31.56%   1 / 2 /  445
    Metal3   1582561   525482   33.20%   6 / 1 / 2660
    Metal4   1633472   335580   20.54%   2 / 4 /  984
    Metal5   2207687   406374   18.41%   5 / 1 / 2874
    TopMetal1 316185    30036    9.50%   0 / 2 /  628
    Total    6396825  1504810   23.52%  14 / 10 / 7591

TopMetal1 now carries 30,036 units against 22,030 in run top-08. Over the
lanes 2,357 overflow is left on 89 nets, mostly at the south-west lane's
west and south edges, where the corridor's nets turn. The probe and run
top-08's first route differ in rounds and RTL, so the abstract's effect is
not isolated. The 5,234 overflow on gcells with capacity lies at x = 1,750
to 2,500 um and y = 250 to 750 um, where the first logic band meets the
corridor, and remains the main obstacle. The next floorplan must give that
band its own exit, or move logic out of it, without filling the corridor
entry.

6 Placement density
===================

Run top-12 placed the current RTL with the open TopMetal1 and a target
density of 0.45 in place of 0.60, since the top's logic fills only a fifth
of its rows and the placer had packed the motion estimator where the
corridor meets the south strip. The probe on its placed database, like
run top-09's, gave the figures below.

=========================  ===========  ===========
Placed database            top-09       top-12
=========================  ===========  ===========
Placed setup               +0.008 ns    +0.464 ns
Standard-cell area         946,542 um2  943,014 um2
Overflow after ten rounds  2,961        1,748
On gcells with capacity    2,126        1,491
Over the lanes             835          257
=========================  ===========  ===========

Both the density and the open TopMetal1 changed between the two runs, so
their shares are not separated. The density of 0.45 is the top's setting
from commit e15fd31 on. The overflow left still lies where the first
logic band meets the corridor (x = 1,750 to 2,250 um, y = 250 to 750 um)
and in the north strip's west part.

7 Not run
==========

Detailed routing, fill, GDS and the top's sign-off run did not run, since
no global route converged. A global route stage on run top-11's database
was started and stopped after two minutes to free the cores for run
top-12. The scan shift simulation and the floorplan
check were not run on the placed databases of runs top-08 to top-11.
