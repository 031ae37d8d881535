.. ----------------------------------------------------------------------------
.. lane_06_signoff.rst    Whole lane sign-off run in the project's build folder
.. ----------------------------------------------------------------------------

==================================================
Run lane-06: whole lane sign-off in the build folder
==================================================

1 Run
=====

``signoff run signoff/sampler_lane.toml -j 4`` ran whole, in the
project's own build folder, on the routed lane that this folder holds (its
views are byte for byte those of run lane-05), with the configuration of
commit 81b66af. The top's levels check reads this report: before this run
the folder held an older lane report that failed record. It took 1,106 s
beside the top's detailed route.

2 Result
========

The tool's own lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 294 s
  PASS  lvs          10 of 10 items passed, 597 s
  PASS  drc          3 of 3 items passed, 934 s
          note: the kit's extra rules were not run: decks.extra_rules is
          false in a design of over 10,000 cells
          note: density was not checked
  PASS  ir           2 of 2 items passed, 1106 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  figures: ... cell_area_um2=6.7102e+05 wire_length_um=1.9506e+06
           power_mw=36.42 period_ns=9.62 setup_slack_ns=0.41107
           hold_slack_ns=0.005469 timed_endpoints=22432 ...
  SIGNOFF PASS sampler_lane: 29 passed; not applicable: frozen, rebuilt,
           levels, goals, faults

Every figure equals those of runs lane-03 to lane-05. Unlike run lane-05,
which ran in a fresh clone, the lock check had the locked limits to compare
and passed.
