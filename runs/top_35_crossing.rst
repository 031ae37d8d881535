.. ----------------------------------------------------------------------------
.. top_35_crossing.rst    Runs lane-12 and top-35: register crossing rebuild
.. ----------------------------------------------------------------------------

==============================================================
Runs lane-12 and top-35: the rebuild with the mended crossing
==============================================================

1 What ran
==========

Both levels were built in an empty build folder of a fresh clone, with
the default thread counts, first at commit 329d96d (the crossing change,
design review RR-9 to RR-11). The lane's stages, GDS and views ran as
``make lane-final lane-gds lane-views`` while the bench was still being
extended, and the clone was then brought forward to each later commit.
None of those commits touches a lane input, so each later ``make
signoff`` found the lane's stages up to date. The starts of the top were:

* ``make signoff SIGNOFF_RECORD="--record --release"`` at 1949cfb, stopped
  after 5 minutes. Sign-off refuses to record in a release run ("CI and
  releases compare figures with the record; write it in a run of your
  own"), so the lane's sign-off stopped at once.
* ``make signoff`` at 1949cfb, stopped in the top's clock tree stage after
  48 minutes, when the reset sweep's new window check found that the
  slave's ERROR point stopped counting once the request was raised
  (commit 742da31).
* ``make signoff`` at c8b8460 (bench only after 742da31), which stopped in
  the top's detailed placement: with ``scan_en`` launched on ``hclk`` as
  well, the fanout repair of global placement left the port driving two
  buffers, and the enable tree builder wanted one (commit 2657988).
* ``make signoff`` at 2657988, the run recorded here. It rebuilt the top
  from its floorplan, because the enable tree script is read there.

2 Stage wall times
==================

CI ran beside the top's global route on 3 threads::

    lane 3_1_global: 147 s
    lane 5_1_grt: 301 s
    lane 5_2_route: 1763 s
    signoff sampler_lane.toml: 742 s (beside the top's build)
    top 1_synth: 83 s
    top 3_1_global: 1337 s
    top 3_3_place: 294 s
    top 4_1_cts: 539 s
    top 5_1_grt: 3853 s
    top 5_2_route: 3225 s
    top 6_final: 107 s

The top's global route ended with 35 overflows (Metal4 14, Metal5 14,
Metal3 5, TopMetal1 2), a setup slack of +0.069 ns and a hold slack of
+0.150 ns on global-route parasitics. Detailed routing took twice as long
as on run top-34 and ended with no violation.

3 ECO
=====

The first ECO round stopped at once with "invalid command name NULL". The
clock tree stage had already split three clock gate buffers, whose twins
held the names that the ECO's second split of the same buffers asked for
(commit 3284831 renames them first). The ``make signoff`` was started
again at that commit and took up the ECO stage, after the lane's sign-off
had run a fourth time beside it.

Round 0, the routed top before the ECO, failed these sign-off checks::

    setup/func/slow  -0.122 ns, 2 endpoints (u_motion.u_vectors.dispatcher_data[1])
    hold             -0.058 ns, the SRAM A_DIN[17] of u_band (slow -0.014, typ -0.037)
    slew             15 pins, worst 3.739 ns at output44354/A
    capacitance      4 pins, worst 545.3 fF at hold46008/X
    fanout           2 clock buffers at 16 loads
    clock slew       192.1 ps (typical) at 4 pins
    antenna          2 nets, ratios 244.7 and 225.3

4 Results
=========

ECO round 1 ended at 05:10. Its sign-off checks passed slack (39 of 39
items), electrical (19 of 19), antenna, routing, parasitics and corners,
and failed the frozen clock tree item, now with 152 changes, because the
renamed tree twins count as added buffers. Its clock check had not
reported, and the top's whole sign-off of run top-35 had not started,
when this record was written. The
lane's sign-off passed four times on the same databases (SIGNOFF PASS, 29
checks, lock compared), with the figures of run lane-11 to the last digit
(cell area 670,605.9 um2, 36.25 mW, IR drop 0.065%): the lane's inputs did
not change.

5 Not checked
=============

The clock check of ECO round 1, rounds 2 and 3, the top's whole sign-off,
its release run, flat timing, the view error and the other own checks of
the top were not reached. The shift-mode hold of
``scan_en`` at the ``hclk`` chain (RR-11) is therefore not yet measured on
a layout.
