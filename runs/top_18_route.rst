.. ----------------------------------------------------------------------------
.. top_18_route.rst    First routed top
.. ----------------------------------------------------------------------------

==============================
Run top-18: first routed top
==============================

1 Run
=====

Run top-18 starts from run top-17's clock tree database (die of 5,544 x
3,465 um, clock tree by region, commit 6861ea0) and runs the global route
stage of commit 7af9a21, then the detailed route, fill and final stages and
the GDS of the same commit, on 8 threads. The stage scripts were run one
after another from that database, outside make's stamps, because make
would have rebuilt the top from its synthesis.

2 Global route
==============

Run top-17's global route stage was stopped in its antenna repair. After
the first diodes, the router rerouted their nets single-threaded for over
half an hour, trying to clear the overflow that the first route was
allowed to leave, and wrote nothing in that time. The repair now runs with
``-allow_congestion`` (commit 7af9a21), and the stage ended in 4,589 s.

The first route and the repair gave the figures of run top-17 again: 2
overflow on Metal5 after 30 rounds, 241 buffers from the electrical
repair, setup +0.043 ns after timing repair, and hold -0.057 ns
(RSZ-0064, 3 hold buffers). The antenna repair then ran five rounds::

    [INFO GRT-0012] Found 1167 antenna violations.
    [INFO GRT-0302] Inserted 1366 jumpers for 1004 nets.
    [INFO GRT-0015] Inserted 326 diodes.
    [INFO GRT-0015] Inserted 31 diodes.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 1 net violations.

The stage's own report, on the routed parasitics of the flow's table,
reads setup -0.001 ns and hold -0.450 ns (TNS -13.346 ns). The hold misses
are 31 write-data and address pins of the reference band and vector store
macros at the fast corner. The worst goes to ``u_band.g_macro[1]``, whose
clock leaf buffer takes 0.750 ns to reach the macro, against 0.072 ns at
the leaf of its data register.

The report also lists three kinds of electrical miss that the stage left:

* 40 pins over their slew limit, mostly small gates whose nets gained
  diodes and jumpers after the repair (up to 4.22 ns against 2.51 ns);
* ten clock tree root buffers with 16 loads (the root of ``hclk``, three
  dispatcher load gates, three reference skid entries, two link request
  gates and the low-word gate), against Liberty's fanout of 8;
* the reference band's read data pins beyond the SDC's 1 ns slew.

The scripted ECO stage (flow/sampler/eco.tcl) now splits such clock
buffers and repairs slew before its timing repair. The clock tree stage
splits them as well from commit 7dfa620, which this run predates.

3 Detailed route
================

The detailed route took 40 minutes to reach no violation::

    [INFO DRT-0199]   Number of violations = 33870.
    [INFO DRT-0199]   Number of violations = 8145.
    [INFO DRT-0199]   Number of violations = 6642.
    [INFO DRT-0199]   Number of violations = 224.
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 0.

Total wire length is 10,553,472 um (Metal2 1.58 m, Metal3 3.87 m, Metal4
2.25 m, Metal5 2.76 m, TopMetal1 0.10 m) with 496,342 vias. The antenna
check on the routed wires then found 141 nets, and its rounds inserted 264
and 74 diodes, each followed by a detailed route.

The stage ended with no router violation and no antenna violation on the
routed wires, in 5,043 s. Fill took 39 s and the final stage, with its
extraction, 93 s. The GDS was streamed with the lane's routed GDS in 31 s.
The final stage's report, on the flow's own extraction, reads setup
-1.122 ns (TNS -36.399 ns) and hold -0.377 ns. Its worst setup path is
the core reset's recovery at the dispatcher's credit registers, through a
chain of ten placement buffers that ends in four ``sg13g2_buf_1`` with 0.5
to 1 ns of slew each. At global route that path met.

.. figure:: top_18_route.png

   Routed top before fill (run top-18): the top's cells west of and south
   of the lane cluster, the two macro rows in the port band and the
   keep-out in the south-west corner.

4 Sign-off
==========

``signoff run signoff/sampler.toml`` was run on the routed top twice, each
with its own output folder: once with the timing and layout checks
(placement, macros, grid, routing, antenna, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions) and once with the logic
checks and LVS (size, equiv, structure, crossings, lvs). DRC, power, IR
drop and the function checks were not run on this database. The timing
and layout run ended::

  figures: die_area_um2=1.921e+07 core_area_um2=1.8886e+07 cell_area_um2=1.0911e+06
           wire_length_um=1.0526e+07 period_ns=9.62 setup_slack_ns=-1.7872
           hold_slack_ns=-0.33597 timed_endpoints=38584 exceptions=11
  SIGNOFF FAIL sampler (not signed off): 10 passed; failed: slack, clocks, electrical

Placement, macros, grid, routing, antenna, parasitics, corners, sdc,
constrained and exceptions passed. The misses are listed below.

=============  ==========================================================
Check          Miss
=============  ==========================================================
slack          setup -1.787 ns at the slow corner, 414 of 18,475 endpoints
               (TNS -219.6 ns), worst from the ME_COLUMNS register to the
               vector store's access enables; hold -0.336 ns at the fast
               corner, 108 endpoints, worst at the reference band macro's
               write data (``u_band.g_macro[1]``), whose clock leaf is late
clocks         port registers 0.760 ns from the mean clock arrival at the
               slow corner (120 of 493, at most 0.5 ns), and clock pin slew
               up to 338 ps at the typical corner (66 of 8,262 pins, at
               most 150 ps), at the collector's group registers
electrical     slew on 219 pins at the slow corner (worst 5.256 ns on a
               gate whose net gained diodes), 209 macro read data pins
               over the SDC's 64 fF (up to 631 fF), and the ten clock tree
               roots with 16 loads
=============  ==========================================================

The read data nets of the macros are held (dont_touch) from the scan
stage until the antenna repair, so no repair stage buffered them, and the
flow reads the macro Liberty's own limit of 6.4e-14 pF, which no buffer
can meet. The port-skew miss is the latency spread inside a clock region
that the clock tree by region left (1.2 to 1.6 ns), now measured.

The logic run passed size, equiv, crossings and LVS, the last in 1,767 s
with each lane taken as a black box that passed at its own level::

  PASS  lvs          11 of 11 items passed, 1767 s
          note: black boxes, not checked inside: sampler_lane (passed in .../sampler_lane/report.json)

Its structure check first failed on nine unread inputs.
They are by design (byte offset, transfer size, ``htrans[0]``,
``tile_tlast`` and the two field markers) and are now listed under
``[[allow]]`` with their reasons, in the commit after this run's flow.
Structure then passed in a run of its own on the same netlist.

5 Flat timing
=============

scripts/flat_timing.sh read the top's final netlist and sign-off
parasitics with every lane copy's netlist and parasitics, from the lane
sign-off folder of run lane-05, whose netlist and DEF are byte for byte
those of the lane that the top places. Every net was annotated, and all
four mode and corner runs failed, with the figures of the sign-off run::

  flat_timing: func/slow_1p08V_125C   setup  -1.787 ns  hold  -0.142 ns  unannotated 0
  flat_timing: func/fast_1p32V_m40C   setup   3.222 ns  hold  -0.336 ns  unannotated 0
  flat_timing: shift/slow_1p08V_125C  setup  13.036 ns  hold  -0.142 ns  unannotated 0
  flat_timing: shift/fast_1p32V_m40C  setup  16.875 ns  hold  -0.336 ns  unannotated 0
  flat_timing: FAIL top, 4 of 4 mode and corner runs

The worst paths lie in the top, so the lanes' views and their flat
netlists give the same worst slack here.

6 ECO
=====

The first ECO attempt on this database stopped in its electrical repair
(RSZ-0169) on the macro read data pins, whose Liberty limit of 6.4e-14 pF
the resizer refuses once the nets are no longer held. The stage now
buffers read data nets whose loads lie over 150 um from the pin and holds
every read data net during its repairs. The second attempt buffered 205
read data nets, and its repairs, on sign-off's slow and fast parasitics
and the resizer's estimates for new nets, read::

    [INFO RSZ-0038] Inserted 449 buffers in 646 nets.
        final |  0 |  101 |  0 |  0 |  0 |  +0.0% |  -1.275 |  -74.0 |  -2.9 |  8 | u_motion.u_vectors.access_enable\[3\]$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 163 hold buffers.

Setup went from -1.787 ns to -1.275 ns with 8 endpoints left, all on the
ME_COLUMNS register's fan-out into the vector store's access enables
(RSZ-0075 on that register and two gates behind it), and hold to the
stage's margin. Legalisation then failed on one wire buffer (DPL-0036),
because the stage searched only the default distance while the unchanged
cells were locked. It now searches as far as the placement stages. The
third attempt had not ended when this record was written, so no ECO
database has been routed or judged.

7 DRC, power and IR drop
========================

In the next session the remaining layout checks ran on the same files, in
runs of their own (``--only drc`` on 4 jobs, ``--only power,ir`` on 3)::

    PASS  power        4 of 4 items passed, 237 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each sampler_lane counts with the 36.42 mW of its own run
    PASS  ir           2 of 2 items passed, 570 s
            note: static, with ideal supplies: VSS over its 48 pin shapes on TopMetal2; VDD over its 47 pin shapes on TopMetal2
    figures: power_mw=194.81
    PASS  drc          3 of 3 items passed, 17028 s
            note: black boxes, not checked inside: sampler_lane (passed in ...signoff/sampler_lane/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Power is 194.8 mW, of which 146.0 mW is counted in macros (the four lanes
at 36.42 mW each and the SRAMs), 19.2 mW in the clock and 0.019 mW
leakage. The static drop is 0.134% (1.6 mV) against the top's share of
1.5%, with the supply taken as ideal at the top's own TopMetal2 pins; the
chip's bumps or pads are not modelled. DRC ran the kit's main decks and
its extra rules (six decks of the maximum rule set, the longest 12,180 s)
and found nothing.

The RC compare and the stage margins of this run are in
runs/top_18_correlation.rst, and the ECO's fourth attempt in
runs/top_18_eco.rst.
