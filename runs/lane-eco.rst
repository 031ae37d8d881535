.. ----------------------------------------------------------------------------
.. lane-eco.rst    Hold ECO on the signed-off lane
.. ----------------------------------------------------------------------------

=============================================
Run lane-eco: hold ECO on the signed-off lane
=============================================

1 Run
=====

The ECO stage (``flow/sampler_lane/eco.tcl``) was run once on the signed-off
lane of run lane-03. It read that run's routed database and the sign-off
parasitics of each corner, repaired hold at the fast corner, routed the
changed nets, refilled the rows and wrote ``6_1_eco.odb`` and its DEF. The
DEF was streamed to GDS with ``stream.py``. A copy of the lane's sign-off
configuration, written by the ``lane-eco-signoff`` target, names the ECO's
database and GDS and adds a ``[frozen]`` table that holds the ECO to the
signed-off database (logic, pins, pin order, outline, clock tree and
placement). The lane's ``6_final`` files were left as they were.

2 Router markers
================

On the first trial of the stage, detailed routing did not converge. Its
first pass ended with 802 markers, and two more passes left 798 before the
run was stopped after 1,285 s:

::

  [INFO DRT-0199]   Number of violations = 802.
  Viol/Layer      Metal1 Metal2 Metal3
  Metal Spacing      745     53      0
  Short                0      1      3

The stage took every cell out with ``remove_fillers``, which also removes
the 1,547 decap cells, because the kit's LEF gives them CLASS CORE SPACER.
That loss is real, but it did not cause the markers. A route of the
unchanged database, with no repair and no refill, gave 804 markers (762 on
Metal1, 42 on Metal2) both with the decap cells removed and with them kept.

Every marker names a net of the clock tree, mostly beside the buffer that
the net connects:

::

  violation type: Metal Spacing
    srcs: inst:clkbuf_3_0_0_g_slot\[0\].g_half\[1\].u_vector_gate.gated_clk
          net:clknet_2_0_0_g_slot\[0\].g_half\[1\].u_vector_gate.gated_clk
    bbox = (193.6600, 609.7900) - (193.9200, 610.1150) on Layer Metal1

The 144 nets of the tree carry the clock tree's non-default rules, which
double the spacing (Metal1 0.36 um against the 0.18 um of M1.b). Read back
from the database, the routed pin landings of these nets are held to that
spacing against their own cells' shapes, as in the 0.26 um gap above, and
no reroute can move a pin. Sign-off's own routing check holds these nets to
the LEF's spacing, as its note says:

::

  note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The stage now lifts the non-default rules for the detailed route and puts
them back after it, and it removes only the plain filler masters, so the
decap cells stay where they were routed around. Refill uses the four
``sg13g2_fill`` masters only. With that change the route converged:

::

  [INFO DRT-0199]   Number of violations = 7.    (first pass, 3 Metal2 and 4 Metal3 shorts)
  [INFO DRT-0199]   Number of violations = 0.    (fourth pass)
  [INFO ANT-0002] Found 0 net violations.

3 Repair
========

Hold was repaired on sign-off's parasitics to 50 ps, 20 ps beyond the
stage's hold margin of 30 ps, because the new buffers' wires are only
estimated at that point. Six ``sg13g2_dlygate4sd3_1`` cells were inserted
and no cell was resized or moved:

::

  [INFO RSZ-0046] Found 6 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |   0.005 |   0.000 | g_bank[1].u_bank.u_macro/A_DIN[44]
      final |       0 |       6 |            0 |    +0.0% |   0.052 |   0.000 | g_queue[2].entry[86]$_DFF_P_/SCD

Compared with the signed-off DEF, six bank write data nets and one
neighbouring net have new wiring, and six nets are new. The tree's wires
keep their shapes, but are written as TAPER segments, since the router
wrote them while their rules were lifted.

4 Results
=========

The table below compares sign-off of the signed-off lane (run lane-03) with
sign-off of the ECO result. Slack is the worst over both modes.

==============================  =============  =============
Figure                          lane-03        lane-eco
==============================  =============  =============
Setup slack, slow corner        +0.411 ns      +0.411 ns
Hold slack, slow corner         +0.045 ns      +0.114 ns
Hold slack, typical corner      +0.022 ns      +0.090 ns
Hold slack, fast corner         +0.0055 ns     +0.052 ns
Cells added                     n/a            6
Router markers                  0              0
DRC                             clean          clean
LVS                             clean          clean
Verdict                         SIGNOFF PASS   SIGNOFF PASS
==============================  =============  =============

Sign-off passed 30 checks, ``frozen`` among them, and ended:

::

  PASS  frozen       6 of 6 items passed, 531 s
  PASS  slack        42 of 42 items passed, 556 s
  PASS  drc          3 of 3 items passed, 1335 s
  PASS  lvs          10 of 10 items passed, 1418 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... cell_area_um2=6.7112e+05 ... setup_slack_ns=0.41098 hold_slack_ns=0.052372 ...
  SIGNOFF PASS sampler_lane: 30 passed; not applicable: rebuilt, levels, goals, faults

The frozen check counts 6 cells added, none removed, resized or moved, and
157 nets rerouted. Of those, 144 are the tree's nets, counted because of
their TAPER segments. Cell area grew by about 100 um2, and IR drop stayed
at 0.06%.

A first sign-off run had ``except = ["FILLER_*"]`` in its frozen table,
because the filler cells are placed again. The check does not count filler
cells, and it failed on the entry itself (``fail listed: 1 frozen.except
names that match no change: FILLER_*``). The run was stopped, the entry was
dropped from the target that writes the configuration, and sign-off was run
again.

The run times were these: the ECO stage 911 s on 4 threads (its detailed
route about 12 minutes, mostly pin access and four passes over the whole
lane), the GDS 13 s, and sign-off 1,436 s at ``-j 4``.

5 Weaknesses
============

The ``lane-eco`` and ``lane-eco-signoff`` targets were not run through
make, because their prerequisites would have checked and could have rebuilt
the signed-off lane. The stage, the GDS and sign-off were run with the same
commands on a copy of ``6_final.odb`` in a separate folder. Only the target
that writes the sign-off configuration was run by make.

The extra 20 ps of hold margin is set in ``eco.tcl`` and not in the lane's
settings. Hold at the typical corner was not repaired, because the stage
loads only the slow and fast corners, and it rose with the fast corner's
repair. The stage's own report after the ECO (``6_1_eco.rpt``) uses the
flow's nominal extraction and reads setup +0.783 ns, so only sign-off's
figures are compared above.

While the non-default rules are lifted, any net that the router reroutes is
held to the default spacing, clock nets included. No clock wire moved in
this run, but a larger ECO next to the tree could route closer to it than
its rule asks. The lane's timing views and LEF were not written again from
the ECO result, and the run table and ``signoff.csv`` still hold the figures
of run lane-03. The kit's extra DRC rules and density were not checked, as
in run lane-03.
