.. ----------------------------------------------------------------------------
.. top_13_clock.rst    Top clock trunk, SAD fence and strip registers
.. ----------------------------------------------------------------------------

=====================================================================
Runs top-13 to top-17: clock trunk, SAD fence and a taller die
=====================================================================

1 Runs
======

Every run used 8 threads and the views of run lane-04.

=======  =======  ======================================================
Run      Commit   Content
=======  =======  ======================================================
top-13   9465794  clock tree stage with the region trunk on run top-12's
                  placed database, and a global-route probe on it
top-14   9465794  own strip registers kept apart in synthesis, and the
                  SAD in a fence, placement (stopped)
top-15   9465794  as top-14 with the strip registers merged again,
                  through the clock tree, and a probe (fence not
                  committed)
top-16   9465794  as top-15 on a die with a 300 um north strip and a
                  265 um port band, through the clock tree, and a probe
                  (not committed)
top-17   6861ea0  as top-13 on the die of run top-16, without the fence,
                  placement, clock tree, probe and global route stage
=======  =======  ======================================================

Run top-13's clock tree stage ran on 6 threads, run top-17's placement
and clock tree on 7, the others on 8.

2 Clock tree of run top-12
==========================

Run top-12's clock tree stage used one builder tree for the whole core. It
ended at setup -0.656 ns and hold -1.868 ns after repair (RSZ-0064 after
173 hold buffers). The worst hold path shows the cause. A level-7 buffer
of the register tree stood at the west edge of the lane cluster (1,970,
1,440 um) while its leaves lay in the north strip (3,320, 3,092 um), so
the resizer's long-wire buffers added 1.9 ns at the fast corner::

   0.065    3.285 ^ clkbuf_7_125_0_clk_regs/X (sg13g2_buf_8)
   0.063    3.348 ^ wire45770/X (sg13g2_buf_16)
   0.829    4.177 ^ max_length45769/X (sg13g2_buf_16)
   1.106    5.283 ^ wire45768/X (sg13g2_buf_16)

The builder's H-tree spans the die, so its branch points fall inside the
lanes, and the legalizer moved those buffers up to 1.1 mm. Register
latency at the slow corner spread from 5.91 to 9.07 ns, and lane 3's clock
pin arrived 1.9 ns later than its region's registers needed.

3 Region trunk (run top-13)
===========================

From commit 9465794 the clock tree stage splits the sinks into the north
strip, the south strip with its port band, and the west column, and puts
the lane clock pins on branches of their own. A trunk of sg13g2_buf_8
every 400 um runs from the clock pin to a hub at the corridor and from
there to each root (44 buffers). The builder makes one tree per root and
per clock gate, and the stage then evens out the branches at the slow
corner with buffers next to the hub::

   clock_trunk: round 0 west        mean latency 3.986 ns
   clock_trunk: round 0 north       mean latency 4.296 ns
   clock_trunk: round 0 south       mean latency 3.851 ns
   clock_trunk: round 0 lanes_north mean latency 5.711 ns
   clock_trunk: round 0 lanes_south mean latency 4.654 ns
   ...
   clock_trunk: round 2 west        mean latency 5.971 ns
   clock_trunk: round 2 north       mean latency 6.024 ns
   clock_trunk: round 2 south       mean latency 5.922 ns
   clock_trunk: round 2 lanes_north mean latency 5.908 ns
   clock_trunk: round 2 lanes_south mean latency 5.936 ns

The lanes' figures are the clock pin's arrival plus the 1.841 ns insertion
delay of the lane's slow view. On the same placed database:

=============================  ==============  ==============
Clock tree stage               top-12          top-13
=============================  ==============  ==============
Register latency, slow         5.91 to 9.07    5.46 to 7.12
Lane clock pins, slow          4.86 to 6.54    3.90 to 4.35
Setup after repair             -0.656 ns       -0.015 ns
Hold after repair (fast)       -1.868 ns       +0.061 ns
Hold buffers                   173 (stopped)   3,819
Probe overflow, ten rounds     11,579          8,675
=============================  ==============  ==============

Within a region the spread is still about 1.2 to 1.6 ns. The builder does
not balance a clock gate's tree against the ungated registers when it is
given its nets, and the collector's gated slot registers arrive last.

The probe's overflow lies at x = 2,000 to 3,000 um and y = 2,500 to
3,250 um, where the north strip meets the west column. 4,270 of it lies
on gcells over the lanes, which have no capacity, 3,784 of that over the
north-west lane: the north strip (about 200 um) is full, and the router's
last rounds cut its routes across the lane's top edge. The nets over that lane are the load bus to the lanes and
the north-west lane's link registers.

4 Strip registers and SAD fence (run top-14)
============================================

Synthesis had merged the two strips' load registers, which hold equal
values, into one register that drove all four lanes. A keep attribute on
the strip register kept both (128 flops each). The placer then put the
south strip's register next to the south lanes, 4.5 mm from the
dispatcher, whose load outputs are combinational, and placement read
-6.233 ns on that path (from ``u_dispatcher.u_load.credit[8]`` through
5.6 ns of logic and a 4.5 mm wire to ``g_strip[1].u_load_link``). The split
needs a register stage after the dispatcher, which changes the load
protocol's timing, so it was taken back and the run stopped.

The SAD takes the read data of the five reference macros, and the placer
had put it where the corridor meets the port band, so its 324 read wires
ran west into the most congested corner. A fence in the global placer
never spread its cells, because the placer counts every fixed cell of the
die against the fence (region utilization -2.4%, overflow stuck at
1.032). The trial then placed the SAD free, mapped its registers and the
logic of their fan-in cones (11,194 cells) into a fence of 2,500 um in the
port band above the middle of the reference band, and kept them there
through legalization.

5 SAD fence and a taller die (runs top-15 and top-16)
=====================================================

Run top-15 placed at +0.002 ns. The clock tree stage's repair ended at
setup +0.221 ns and hold +0.080 ns (3,625 hold buffers), but the stage's
report on the saved database reads -2.004 ns, on a path from the
estimator's gated registers to the reference band's address with slews
up to 1.3 ns. Its probe, however, left 105,068 overflow after ten rounds, against 8,675 for
run top-13, and the routing demand rose by 26% (1,886,018 against
1,498,743 units)::

    Metal3         1582561        677521           42.81%            12 /  1 / 42417
    Metal5         2207687        524727           23.77%            11 /  2 / 28284
    Total          6396825       1886018           29.48%            28 / 23 / 105068

The overflow lies over the south-west lane (y = 750 to 1,250 um) and
over the first logic band. The fan-in cones tie the SAD to the block
buffer and the estimator in the west column and to the band's wrappers,
and squeezing 11,194 cells into a band 127 um high pulled all of those
nets across the lane and the upper macro row. The fence was not
committed. The global route stage started on run top-15 was stopped
after 17 of its 30 rounds.

Run top-16 raised the north strip to 300 um and the port band to 265 um,
which gives a die of 5,544 x 3,465 um (keep-out 1,108.8 x 1,039.5 um).
With the SAD fence its placement read -1.887 ns (a 10 ns path from the
estimator to the vector store's access enables), its clock tree stage
-4.803 ns, and its probe left
95,289 overflow, 541 nets over the south-west lane. The larger die was
not committed either, since it came with the fence and its effect cannot
be told apart.

6 Taller die (run top-17)
========================

Run top-17 took the taller die of run top-16 without the fence. It placed
at +0.079 ns, and its clock tree stage reached -0.294 ns and hold
+0.072 ns. The probe on its clock tree database left 668 overflow after
ten rounds::

    Metal2          815437        199578           24.47%             0 /  1 / 644
    Metal3         1974916        507566           25.70%             1 /  0 / 5
    Metal5         2721359        348811           12.82%             1 /  0 / 19
    Total          7920612       1382631           17.46%             2 /  1 / 668

The Metal2 overflow is two nets that the resizer's long-wire buffers run
straight from the port band to the north strip over the lanes, a scan
link into ``g_link[1]`` and a result bit into ``g_link[3]``. The die of
5,544 x 3,465 um is the top's floorplan from commit 6861ea0. A global
route stage on run top-13's database was stopped after 23 of its 30
rounds to free the cores for run top-17's.

Run top-17's global route stage ran its first route for 30 rounds in
21 minutes and ended with 2 overflow on Metal5::

    Metal2          815437        207697           25.47%             0 /  0 /  0
    Metal3         1974916        533221           27.00%             0 /  0 /  0
    Metal5         2721359        389152           14.30%             1 /  0 /  2
    Total          7920612       1452913           18.34%             1 /  0 /  2

On its parasitics setup read -5.811 ns (TNS -248.7 ns) and hold -0.322 ns
before the stage's repair. The worst paths end in cells of the smallest
size that drive long wires, such as a ``sg13g2_nand2_1`` with 0.212 pF and
1.97 ns of slew on the estimator's path to the vector store.

The stage's electrical repair inserted 241 buffers, its timing repair
brought setup from -3.018 ns to +0.043 ns (one endpoint left below the
0.05 ns margin), and hold repair stopped at -0.057 ns, TNS -0.077 ns
(RSZ-0064, 3 hold buffers). The router then found 1,167 antenna
violations, inserted 1,366 jumpers and 326 diodes, and was still in its
antenna rounds when this record was written, so the stage's saved
database and its final report do not exist yet.

7 Not run
=========

Run top-14 stopped in its placement stage. Run top-17's global route
stage had not ended. Detailed routing, fill, GDS and the top's sign-off
run have not run on any of these databases.
