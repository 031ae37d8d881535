.. ----------------------------------------------------------------------------
.. lane_05_clean.rst    Lane from a clean checkout through make signoff
.. ----------------------------------------------------------------------------

=====================================================
Run lane-05: lane from a clean checkout, make signoff
=====================================================

1 Run
=====

A fresh clone of commit 8122c31, with an empty build folder, ran ``make
signoff NUM_CORES=4 TOP_THREADS=4``. The target first builds the lane to
GDS and its views, then runs ``signoff run signoff/sampler_lane.toml``
whole. Its top part was still running when this record was written (see
run top-18), so only the lane part is recorded here.

==========  ========
Stage       Run time
==========  ========
1_synth     62 s
3_1_global  234 s
3_3_place   60 s
4_1_cts     126 s
5_1_grt     491 s
5_2_route   3,910 s
6_final     56 s
==========  ========

The stages took longer than in run lane-04 because they ran on 4 threads
beside the top's global and detailed route.

2 Sign-off
==========

The lane passed, with every figure equal to those of runs lane-03 and
lane-04::

  figures: bench_max_latency=18 bench_cycles=7073 synth_cells=34249 ...
           cell_area_um2=6.7102e+05 wire_length_um=1.9506e+06 power_mw=36.42
           period_ns=9.62 setup_slack_ns=0.41107 hold_slack_ns=0.005469
  SIGNOFF PASS sampler_lane: 28 passed; not applicable: lock, frozen,
           rebuilt, levels, goals, faults

The lock check had nothing to compare in the clone and was not
applicable. The lock is
compared in the project's own checkout by ``make test``, which passed in
CI.
