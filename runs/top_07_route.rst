.. ----------------------------------------------------------------------------
.. top_07_route.rst    Top back end on the two-row south strip
.. ----------------------------------------------------------------------------

==================================================
Run top-07: the top's back end on the new floorplan
==================================================

1 Run
=====

The top was synthesized, floorplanned and placed from commit 78f6b0c with
the chain ports timed in shift mode only (commit 9582873 holds the same
RTL, constraints and placement scripts). Its stages ran on 4 threads
through placement and 8 from the clock tree on, against the routed lane's
views of run lane-03. The register slave changed afterwards (commit
778abe6), so this database does not hold the current RTL.

=======================  ==========  ==========  ==========
Figure                   placed      clock tree  global
                                                 route
=======================  ==========  ==========  ==========
Setup WNS (slow)         -0.061 ns   -0.106 ns   -0.439 ns
Setup TNS (slow)         -0.514 ns   -0.282 ns   -0.765 ns
Hold WNS                 -0.467 ns   +0.044 ns   -0.028 ns
Cells                    56,186      n/a         n/a
Run time                 1,447 s     669 s       3,494 s
                         + 614 s
=======================  ==========  ==========  ==========

Placement met the target of -0.48 ns. The floorplan check passed on the
placed database (die aspect 1.600, lane channels 29.76 and 29.82 um,
keep-out empty, every macro facing its logic), and all 44 scan chains
shifted (at most 703 flops, scripts/scan_shift.sh).

2 Clock tree
============

The clock tree step inserted 343 input and 114 output port buffers, built
the register tree (3,427 sinks) and the macro tree (99 sinks), and repaired
setup from -1.098 ns to -0.106 ns and hold from -1.743 ns to +0.044 ns with
1,125 hold buffers. The register tree carries chains of delay buffers that
hold the top's registers back to the lane clock pins' insertion delay, so
the top's registers see 6.8 to 8.8 ns of latency at the slow corner.

3 Global route
==============

Four attempts were made on the same clock-tree database.

==========================  =====================  ==============================
Derating (Metal2, 3, above)  Clock-tree rules      Outcome
==========================  =====================  ==============================
0.4, 0.3, 0.1               kept                   17 of 50 rounds in 34 min,
                                                   stopped
0.4, 0.3, 0.1, 12 rounds,   kept                   the router took the rule off
congestion allowed                                 one clock net and restarted
                                                   its rounds, twice, stopped
0.4, 0.3, 0.1               taken off (276 nets)   17 of 50 rounds in 33 min,
                                                   stopped
0, 0, 0                     taken off (276 nets)   no overflow after 29 rounds
                                                   (21 min 36 s)
==========================  =====================  ==============================

The last attempt routed every net, with 14.5% of the routing used::

    Metal2   2027558   345264   17.03%   0 / 0 / 0
    Metal3   2415361   563635   23.34%   0 / 0 / 0
    Metal4   2037339   140977    6.92%   0 / 0 / 0
    Metal5   2522018   302086   11.98%   0 / 0 / 0
    TopMetal1 484025    24389    5.04%   0 / 0 / 0

Its settings are now the top's global route stage. On global-route
parasitics, setup fell to -5.802 ns (a reset recovery path through the
delay chains) and many nets driven by small placement buffers over the
long top-level wires broke the slew limit (a buf_1 with 1.45 ns of slew on
0.23 pF). The stage's electrical repair brought setup to -2.864 ns and its
timing repair to -1.790 ns (TNS -78.5 ns, 64 endpoints), all on paths from
the reference band's read registers to the SAD's reference registers.
Hold repair then started from -0.983 ns on 467 endpoints. The stage
stopped in diode repair with ODB-0373, because the scan stage holds the
macros' read data nets (dont_touch) and a diode cannot join a held net.
The stage now lifts that hold before the diode repair and was run again
on 8 threads, which took 3,494 s and ended as below.

=======================  ============  ============
Figure                   first route   stage end
=======================  ============  ============
Overflow                 0             0
Setup WNS (slow)         -5.802 ns     -0.439 ns
Setup TNS (slow)         -151.8 ns     -0.765 ns
Hold WNS                 -0.966 ns     -0.028 ns
Hold TNS                 -29.270 ns    -0.136 ns
Antenna violations       1,317         0
=======================  ============  ============

Repair on 8 threads ended better than the stopped run on 4 (-1.790 ns),
since the resizer's choices follow the thread count. The stage's report
still lists 22 slew and 18 fanout violations on the flow's limits, among
them gated clock roots with 16 sinks, which the clock tree's leaf clusters
should have kept to 8. The 576 read data pins of the macros are listed
against the Liberty's unit slip, which sign-off replaces by the SDC's
64 fF.

The worst path shows the cause. The SAD's reference registers were placed
at the west end of the south strip (x = 1,309 um), and the read data of
the easternmost reference macro (x = 4,842 um) crosses 3.5 mm through
three placement buffers and the selection logic. On placement parasitics
this path had +1.49 ns after the clock tree. A region that holds the SAD
between the reference band's macros is the next placement change.

4 Detailed route
================

Detailed routing started from the global route stage's database on 8
threads. Its first pass took 35 min and left 107,600 violations, against
7,225 on the lane, mostly shorts on Metal2 and Metal3::

    Viol/Layer     Metal2  Metal3  Metal4  Metal5  TopMetal1
    Metal Spacing    8954     479    1243    1115        776
    Recheck          6994    5067    1186    2426          4
    Short           36010   22039    1384   17712       1350

Without derating, global routing put 2.55 mm of every 10 mm of wire on
Metal2, the layer that the cells' pins also need. The zero derating that
let global routing converge therefore leaves too little room for the
detailed router. The placement must make the congestion go away instead:
the SAD near the middle of the reference band, and less logic where the
corridor's buses enter the south strip, so that global routing converges
with the lane's derating.

5 Not run
=========

Detailed routing did not finish in this pass, so fill, the final
database, the GDS, the top's sign-off run, flat timing and the top's RC
compare have not run. The fill and final stages and the GDS stream were
run once on the global-route database to check the scripts (fill placed
437,412 filler cells, the stream took 32 s), which found and fixed two
errors in them. Nothing of that trial is a result.
