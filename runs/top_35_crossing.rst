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

ECO round 1 took 2,487 s: 4 clock drivers and 9 drivers upsized, 91 nets
rerouted, 22 start cells moved or removed. Its sign-off checks passed
slack, clocks, electrical, antenna, routing, parasitics and corners, and
failed the frozen clock tree item (152 changes, the renamed tree twins
counted as added buffers). Rounds 2 and 3 copied it. The last
``make signoff`` invocation, at c4c6407 (documents only after 3284831),
then ran both whole sign-offs and the own checks::

    SIGNOFF PASS sampler_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff sampler_lane.toml: 876 s
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff sampler.toml: 2939 s
    signoff: FAILED: stage-margins-lane stage-margins-top flat-timing view-error

``signoff run --release`` on the same databases, each with its own
output folder and the lock compared, then passed both levels::

    SIGNOFF PASS sampler_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sampler: 31 passed; not applicable: frozen, rebuilt, faults

The lane's figures are those of run lane-11 to the last digit. The top
against run top-34 (release 1.1, the RTL before the crossing mend):

====================================  ==============  ==============
Figure                                top-34          top-35
====================================  ==============  ==============
setup, func slow                      +0.065 ns       +0.007 ns
hold, func fast                       +0.064 ns       +0.035 ns
scan_en setup, shift slow             +7.12 ns        +5.51 ns
clock pin slew, typical               123.4 ps        118.0 ps
cell area                             1,116,810 um2   1,120,298 um2
synthesized cells                     47,137          47,432
power, simulated workload             194.5 mW        194.1 mW
static IR drop                        0.150%          0.123%
excepted endpoints                    2,670           19,254
====================================  ==============  ==============

The excepted endpoints grew because ``scan_en`` and ``test_mode`` are now
launched on ``hclk`` too, and that launch reaches every ``clk`` scan
flip-flop under the clock-to-clock exceptions. The ``clk`` launch times
those flip-flops in full.

5 Scan enable at the hclk chain
===============================

``make scan-enable-report`` (commit d7ceca5, run by hand on this
sign-off's facts) gives the shift-mode slack of the test controls at the
116 ``hclk`` scan flip-flops, against an input delay of zero for hold::

    corner             control    check  endpoints   worst ns  endpoint
    fast_1p32V_m40C    scan_en    setup        116     14.261  u_ahb_slave.access_data[25]$_DFFE_PP_/SCE
    fast_1p32V_m40C    scan_en    hold         116      1.763  u_ahb_slave.phase_address[3]$_DFFE_PP_/SCE
    slow_1p08V_125C    scan_en    setup        116      7.220  u_ahb_slave.access_data[25]$_DFFE_PP_/SCE
    slow_1p08V_125C    scan_en    hold         116      3.967  u_ahb_slave.phase_address[3]$_DFFE_PP_/SCE
    typ_1p20V_25C      scan_en    setup        116     11.687  u_ahb_slave.access_data[25]$_DFFE_PP_/SCE
    typ_1p20V_25C      scan_en    hold         116      2.564  u_ahb_slave.phase_address[3]$_DFFE_PP_/SCE
    (each corner)      test_mode  held at 1 by case analysis, not timed

``test_mode`` is held by case analysis in both signed-off modes, so no
path from it is timed in either, and its setup and hold are not measured.

6 Own checks
============

Every own check ran. These failed:

* flat_timing: fast hold -0.004 ns in both modes, at two top scan
  flip-flops fed from ``scan_in[38]`` and ``scan_in[32]``. Sign-off passes
  the same paths at +0.035 ns, the top's worst hold. The port budget
  counts from the register nearest the mean clock arrival, and in the flat
  session that mean includes the lanes' registers, which moves the
  reference to ``u_lane3/aligned[998]`` and 39 ps earlier. The ECO of run
  top-36 repairs hold 40 ps further for this reason.
* view_error: the lane view is optimistic in setup at the slow corner at
  all 32 lane ``scan_out`` pins, by 0.071 to 0.123 ns (0.05 ns allowed),
  against seven pins of ``u_lane0`` on run top-34. Every input group is
  pessimistic. The cause is not found.
* stage_margins: the lane's 91 endpoints as on run lane-11; the top's 16
  setup endpoints (largest +0.925 ns at
  ``u_motion.u_vectors.dispatcher_data[50]``) and no hold endpoint outside
  the 0.3 ns window.

The views (32 checks), scan shift (8 lane and 44 top chains), four-state
reset, floorplan, RC compare and their bad inputs passed.

7 Not checked
=============

The frozen item of ECO round 1 fails, and the whole sign-off has no
[frozen] table. The sign-off of scheme other on the three flip-flops that
``hresetn`` resets directly is taken on its written reason.
