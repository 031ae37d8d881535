.. ----------------------------------------------------------------------------
.. lane_04_rebuild.rst    Lane rebuilt from an empty build folder
.. ----------------------------------------------------------------------------

==========================================
Run lane-04: lane rebuilt from a clean tree
==========================================

1 Run
=====

The build folder was empty, so ``make lane-gds lane-views NUM_CORES=8`` took
the lane from synthesis to GDS and its views (commit 87ad7d1, lane RTL
unchanged since commit fc380f9, lane stage scripts as in run lane-03). The
whole configuration was then run with ``signoff run
signoff/sampler_lane.toml -j 4``.

==========  ========
Stage       Run time
==========  ========
1_synth     52 s
3_1_global  143 s
3_3_place   45 s
4_1_cts     107 s
5_1_grt     314 s
5_2_route   2,191 s
6_final     70 s
==========  ========

The detailed router's first pass left 7,225 violations and the ninth pass
none, as in run lane-03.

2 Sign-off
==========

Every physical figure equals that of run lane-03, so the flow rebuilds the
lane exactly::

  figures: synth_cells=34249 cell_area_um2=6.7102e+05 wire_length_um=1.9506e+06
           setup_slack_ns=0.41107 hold_slack_ns=0.005469 timed_endpoints=22432
  SIGNOFF FAIL sampler_lane (not signed off): 28 passed; failed: record

Only the record check failed, on two figures that the lane testbench sets::

  fail bench_cycles: 7073, recorded as 3401 (within 68)
  fail power_mw: 36.42, recorded as 35.601 (within 0.712)

The lane cases were regenerated for the tile base vector and gained a
second tile in latency_90, which lengthens the bench and changes the
activity that power reads. Both figures were recorded again with ``--only
bench,power --record``.
