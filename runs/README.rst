.. ----------------------------------------------------------------------------
.. README.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

===================
Sampler runs
===================

Every run that decided something has a record in this folder. The table
below gives the stage each reached and its figures at the slow corner (hold
at the fast corner after the clock tree, and at the slow corner before it,
with ideal clocks). Area is standard-cell area. The overflow of runs
top-05 and top-06 comes from a global route that was stopped after two and
ten rounds, and those of runs top-09 to top-17 from probes of ten rounds
that allow congestion, on the clock tree database where the stage says so.
Run top-08's row and run top-17's first-route row give the figures of
the global route stage's first route, before its repair,
and run top-14's setup is that of its placement before repair, where the
run was stopped. Run top-18's and run top-19's routed rows give the final stage's
figures on the flow's own extraction, and their sign-off rows those of a
sign-off run of the timing and layout checks, whose DRC column is the
router's (run top-19's hold is the slow corner's, its fast corner's is
-0.449 ns). Its ECO rows give each ECO round's end on the flow's own extraction
and on sign-off's (s-o, the timing, layout and frozen checks; hold there is
the fast corner's, and the DRC column is the router's violations, counted
as sign-off's routing check counts them). Runs top-20 to top-23 ran the
stage scripts of the working tree after commit a6e2611 on run top-19's
databases (runs/top_20_global.rst): run top-20's row is its detailed route
when it was stopped, and the global rows of runs top-21 and top-22 are
the stage's end on global-route parasitics (run top-23's global row ran
the stage as committed in dd2983c). Run top-19's global rows give its stage database timed again by
scripts/stage_slack.tcl on global-route estimates (the first, which was
routed, and the third, with hold repaired on placement parasitics).
Run top-19's ECO 3 whole row is the whole sign-off run of round 3's
result (SIGNOFF FAIL, 27 checks passed; its DRC column is sign-off's DRC).
Runs top-24 and top-25 take the global route stage with TopMetal1 tracks
at 3.28 um (runs/top_24_route.rst); their overflow column is the first
route's, and their sign-off rows' hold is the fast corner's. Run top-25's
ECO rows (runs/top_25_eco.rst) ran the ECO stage of the commit named, and
run top-26 the global route stage that takes out wire buffer detours, on
run top-25's clock tree; run top-27 ran the clock tree stage of its commit
on run top-25's placement. signoff.csv
holds the figures of the last recorded whole sign-off run of each level,
runs lane-13 and top-38.

Run top-32's shift row is sign-off's shift mode with ``scan_en`` timed
(the constraints of commit 7d8c4fe) on its 6_final, and run top-33's ECO
rows give hold at the slow corner for rounds 0 and 1, where it was worst,
and at the fast corner for round 2.

=======  =======  =======  ===========  ========  ========  =======  ========  =======  ==========
Run      Commit   Level    Stage        WNS (ns)  TNS (ns)  Hold     Overflow  DRC      Area (um2)
=======  =======  =======  ===========  ========  ========  =======  ========  =======  ==========
lane-01  ac7aff7  lane     placed       +0.012    0         -0.65    n/a       n/a      n/a
lane-02  fc380f9  lane     placed       +0.564    0         -0.654   n/a       n/a      613,765
lane-03  e36d5e9  lane     signed off   +0.411    0         +0.0055  0         0        671,018
lane-04  87ad7d1  lane     signed off   +0.411    0         +0.0055  0         0        671,018
lane-05  8122c31  lane     signed off   +0.411    0         +0.0055  0         0        671,018
lane-06  81b66af  lane     signed off   +0.411    0         +0.0055  0         0        671,018
lane-07  b687657  lane     signed off   +0.392    0         +0.053   0         0        670,606
lane-08  788ecdf  lane     signed off   +0.392    0         +0.053   0         0        670,606
lane-09  b6af689  lane     routed s-o   +0.392    0         +0.053   0         n/a      670,606
lane-10  c4d769e  lane     signed off   +0.392    0         +0.053   0         0        670,606
lane-11  9fff052  lane     signed off   +0.392    0         +0.053   0         0        670,606
lane-12  329d96d  lane     signed off   +0.392    0         +0.053   0         0        670,606
lane-13  b2cf444  lane     signed off   +0.351    0         +0.066   0         0        671,390
top-01   ac7aff7  top      placed       -0.278    -0.412    -0.87    n/a       n/a      886,000
top-02   2f4a9db  top      placed       -1.912    -16.375   -0.466   n/a       n/a      895,025
top-03   7bd1244  top      placed       -0.001    -0.001    -0.571   n/a       n/a      912,520
top-04   347e5f0  top      clock tree   -1.189    -5.437    +0.062   n/a       n/a      1,010,470
top-05   7bd1244  top      probe route  n/a       n/a       n/a      115,589   n/a      912,520
top-06   78f6b0c  top      placed       -1.589    -4.522    -0.481   12,822    n/a      911,671
top-07   9582873  top      first route  -0.439    -0.765    -0.028   0         107,600  n/a
top-08   825f158  top      global       -7.590    -1,929.1  -2.157   18,911    n/a      928,027
top-09   c5c8b28  top      probe route  +0.008    0         -0.477   2,961     n/a      946,542
top-10   c5c8b28  top      probe route  -0.137    -1.344    -0.475   6,052     n/a      948,361
top-11   cdc2ecd  top      clock tree   -0.138    -0.149    -1.068   7,591     n/a      946,542
top-12   e15fd31  top      probe route  +0.464    0         -0.460   1,748     n/a      943,014
top-12   e15fd31  top      clock tree   -0.656    -35.406   -1.868   11,579    n/a      n/a
top-13   9465794  top      clock tree   -0.015    -0.015    +0.061   8,675     n/a      n/a
top-14   9465794  top      placed       -6.233    n/a       n/a      n/a       n/a      n/a
top-15   9465794  top      clock tree   -2.004    -8.484    +0.040   105,068   n/a      n/a
top-16   9465794  top      clock tree   -4.803    -180.471  -0.034   95,289    n/a      n/a
top-17   6861ea0  top      placed       +0.079    0         -0.479   n/a       n/a      945,867
top-17   6861ea0  top      clock tree   -0.294    -1.104    +0.072   668       n/a      n/a
top-17   6861ea0  top      first route  -5.811    -248.700  -0.322   2         n/a      n/a
top-18   7af9a21  top      global       -0.001    -0.001    -0.450   2         n/a      n/a
top-18   7af9a21  top      routed       -1.122    -36.399   -0.377   0         0        1,091,100
top-18   7af9a21  top      sign-off     -1.787    -219.6    -0.336   0         0        1,091,100
top-19   05c768a  top      placed       -0.425    -0.425    -0.483   n/a       n/a      954,434
top-19   05c768a  top      clock tree   +0.224    0         +0.076   n/a       n/a      n/a
top-19   05c768a  top      global       -1.531    -7.004    -0.494   0         n/a      n/a
top-19   a6e2611  top      global       +0.020    0         -1.150   0         n/a      n/a
top-19   05c768a  top      routed       -0.156    -0.156    -0.573   0         16       n/a
top-19   05c768a  top      sign-off     -0.864    -3.385    -0.610   0         16       1,139,500
top-19   f04d70a  top      ECO 1        +0.578    0         -0.056   0         6        n/a
top-19   f04d70a  top      ECO 1 s-o    +0.083    0         -0.039   0         2        n/a
top-19   f04d70a  top      ECO 2        +0.582    0         -0.126   0         5        n/a
top-19   f04d70a  top      ECO 2 s-o    +0.111    0         -0.077   0         2        n/a
top-19   f04d70a  top      ECO 3        +0.582    0         -0.015   0         1        n/a
top-19   f04d70a  top      ECO 3 s-o    +0.111    0         +0.030   0         1        n/a
top-20   a6e2611  top      routing      n/a       n/a       n/a      0         195      n/a
top-21   a6e2611  top      global       -1.297    -11.932   +0.027   0         n/a      n/a
top-22   a6e2611  top      clock tree   +0.206    0         +0.073   n/a       n/a      n/a
top-22   a6e2611  top      global       -2.539    -47.433   +0.050   0         n/a      n/a
top-23   a6e2611  top      clock tree   +0.205    0         +0.075   n/a       n/a      n/a
top-23   dd2983c  top      global       +0.145    0         +0.011   0         n/a      n/a
top-19   f04d70a  top      ECO 3 whole  +0.111    0         +0.030   0         1        1,143,497
top-24   df6f5cf  top      global       -0.317    -1.074    -0.134   8         n/a      n/a
top-24   df6f5cf  top      routed       +0.121    0         -0.169   8         0        n/a
top-24   df6f5cf  top      sign-off     -0.510    -2.267    -0.152   8         0        n/a
top-24   02f542e  top      ECO 1 s-o    -0.346    -0.606    -0.022   8         0        n/a
top-25   ff59d83  top      clock tree   +0.153    0         +0.054   n/a       n/a      n/a
top-25   ff59d83  top      global       -0.318    -1.486    -0.031   26        n/a      n/a
top-25   ff59d83  top      sign-off     -0.453    -0.612    -0.053   26        0        n/a
top-25   4842ce8  top      ECO 1        +0.455    0         +0.005   26        0        n/a
top-25   4842ce8  top      ECO 1 s-o    +0.214    0         +0.011   26        0        n/a
top-25   54e54e3  top      ECO 2        +0.455    0         +0.040   26        0        n/a
top-25   54e54e3  top      ECO 2 s-o    +0.214    0         +0.050   26        0        n/a
top-25   54e54e3  top      ECO 3        +0.455    0         +0.040   26        0        n/a
top-25   54e54e3  top      ECO 3 s-o    +0.214    0         +0.051   26        0        n/a
top-26   4842ce8  top      global       -0.314    -1.068    -0.070   26        n/a      n/a
top-26   4842ce8  top      sign-off     +0.014    0         -0.066   26        0        n/a
top-27   9f5a601  top      clock tree   +0.153    0         +0.054   n/a       n/a      n/a
top-27   9f5a601  top      global       -0.390    -1.226    +0.049   32        n/a      n/a
top-27   9f5a601  top      sign-off     -0.132    -0.244    -0.061   32        0        n/a
top-28   b687657  top      clock tree   +0.227    0         +0.046   n/a       n/a      n/a
top-29   b687657  top      clock tree   +0.227    0         +0.046   n/a       n/a      n/a
top-30   b687657  top      clock tree   +0.233    0         +0.046   n/a       n/a      n/a
top-31   788ecdf  top      global       -0.177    n/a       +0.052   n/a       n/a      n/a
top-31   788ecdf  top      ECO 0 s-o    -0.207    -0.210    +0.021   n/a       0        n/a
top-31   788ecdf  top      ECO 1 s-o    +0.002    0         -0.011   n/a       0        n/a
top-31   788ecdf  top      ECO 2 s-o    +0.068    0         +0.016   n/a       0        n/a
top-31   788ecdf  top      signed off   +0.068    0         +0.016   n/a       0        1,108,992
top-32   b6af689  top      global       -0.177    -0.359    +0.052   n/a       n/a      n/a
top-32   b6af689  top      6_final s-o  -0.207    -0.210    +0.021   n/a       n/a      n/a
top-32   7d8c4fe  top      shift s-o    -54.850   n/a       +0.021   n/a       n/a      n/a
top-33   c4d769e  top      global       -0.294    -0.653    -0.293   n/a       n/a      n/a
top-33   c4d769e  top      ECO 0 s-o    -0.275    n/a       -0.219   n/a       0        n/a
top-33   6ffa34b  top      ECO 1 s-o    +0.038    0         -0.087   n/a       0        n/a
top-33   6ffa34b  top      ECO 2 s-o    +0.045    0         +0.045   n/a       0        n/a
top-33   6ffa34b  top      sign-off     +0.045    0         +0.045   n/a       0        1,122,811
top-34   9fff052  top      global       +0.011    0         +0.013   n/a       n/a      n/a
top-34   9fff052  top      ECO 0 s-o    -0.125    -0.349    -0.040   n/a       0        n/a
top-34   9fff052  top      ECO 1 s-o    +0.065    0         +0.064   n/a       0        n/a
top-34   9fff052  top      signed off   +0.065    0         +0.064   n/a       0        1,116,810
top-35   2657988  top      global       +0.069    0         +0.150   n/a       n/a      n/a
top-35   2657988  top      ECO 0 s-o    -0.122    n/a       -0.058   n/a       0        n/a
top-35   3284831  top      ECO 1 s-o    +0.007    0         +0.035   n/a       0        n/a
top-35   c4c6407  top      signed off   +0.007    0         +0.035   n/a       0        1,120,298
top-36   c535971  top      ECO 1 s-o    +0.043    0         +0.092   n/a       0        n/a
top-36   c535971  top      ECO 2 s-o    +0.043    0         +0.092   n/a       0        n/a
top-36   c535971  top      signed off   +0.043    0         +0.092   n/a       0        1,120,423
top-37   d2d8f81  top      ECO 1 s-o    +0.007    0         +0.093   n/a       0        n/a
top-37   d2d8f81  top      ECO 2 s-o    +0.007    0         +0.093   n/a       0        n/a
top-37   d2d8f81  top      signed off   +0.007    0         +0.093   n/a       0        1,120,460
top-38   b2cf444  top      global       -2.413    -12.117   +0.002   n/a       n/a      n/a
top-38   7982d11  top      ECO 0 s-o    -1.984    -10.51    -0.005   n/a       0        n/a
top-38   7982d11  top      ECO 1 s-o    -0.060    -0.115    +0.022   n/a       0        n/a
top-38   7982d11  top      ECO 2 s-o    +0.151    0         +0.025   n/a       0        n/a
top-38   7982d11  top      signed off   +0.151    0         +0.025   n/a       0        1,128,188
=======  =======  =======  ===========  ========  ========  =======  ========  =======  ==========

The probes below ran on copies of run top-33's databases ahead of the
release 1.1 rebuild (runs/release_11_fixes.rst). Runs top-eco-1 and
top-eco-2 are one ECO round on run top-33's round 3 with sign-off's
parasitics, with the timing, layout and frozen checks (hold at the fast
corner); run top-reset-1 is run top-33's placement stage with a balanced
reset tree, a change of the working tree on commit 41c5d5f that was not
kept (hold with ideal clocks); run lane-view-1 is run lane-10's timing
views built again.

===========  =======  =====  ===========  ========  ========  =======  ===================================
Run          Commit   Level  Stage        WNS (ns)  TNS (ns)  Hold     Result
===========  =======  =====  ===========  ========  ========  =======  ===================================
top-eco-1    d832373  top    ECO 4 s-o    +0.016    0         +0.028   slew 5.29 ns on a swapped long net
top-eco-2    9fff052  top    ECO 4 s-o    +0.031    0         +0.028   capacitance 281 fF, slew 2.494 ns
top-reset-1  41c5d5f  top    placed       -0.357    -0.436    -0.527   lane reset pins 0.5 to 3.2 ns later
lane-view-1  dee7755  lane   views        n/a       n/a       n/a      inputs pessimistic, outputs +0.033
===========  =======  =====  ===========  ========  ========  =======  ===================================

Records:

* lane_01_first_place.rst: the read tag to multiplier path, fixed by an
  earlier offset register
* lane_02_offset.rst: the placed lane after that fix
* lane_03_route.rst: the routed lane, its two sign-off passes and the
  recorded run
* lane_04_rebuild.rst: the lane rebuilt from an empty build folder, with
  the same figures
* lane_05_clean.rst: the lane from a clean checkout through ``make
  signoff``, signed off with the same figures
* lane_06_signoff.rst: a whole lane sign-off run in the project's build
  folder, which the top's levels check reads
* top_31_clean.rst: runs lane-08 and top-31, both levels from a clean
  checkout through ``make signoff``, both signed off (run lane-07 had the
  same lane figures from an earlier clean checkout)
* top_32_rebuild.rst: runs lane-09 and top-32, the flow of release 1.0
  rebuilt to the top's 6_final, with the same figures; the scan enable
  timed in shift mode (a chain of about 130 buffers, -54.85 ns), the top's
  RC table written again and the lane antenna data tried at the top
* top_33_clean.rst: runs lane-10 and top-33, the rebuild for release 1.1
  (scan enable timed with its tree, the top's new RC table, the lane's
  antenna areas), its ECO rounds and its sign-off (FAIL on one pin
  0.1 fF over its capacitance limit)
* lane_gr_window.rst: runs lane-gr-1 to lane-gr-3, the lane's global-route
  window on run lane-09's databases and its cause
* top_34_clean.rst: runs lane-11 and top-34, the release 1.1 rebuild in
  one make signoff, both levels signed off under the release bars, flat
  timing clean, and the view-error check's new miss on seven lane scan
  outputs
* top_35_crossing.rst: runs lane-12 and top-35, the rebuild with the
  mended register crossing, its three stopped starts and two flow fixes,
  both levels signed off, the scan enable's slack at the ``hclk`` chain,
  and the flat timing's new hold miss at two ``scan_in`` paths
* top_36_flat_hold.rst: run top-36, the ECO's hold margin raised by the
  gap between flat timing's and sign-off's port reference; both levels
  signed off and flat timing clean
* top_37_lane_clock.rst: run top-37, the lanes' registers balanced to
  the top's mean clock arrival by the ECO, which closes the view error on
  the lane scan outputs; both levels give SIGNOFF PASS
* top_38_antenna.rst: runs lane-13 and top-38, diodes beside the SRAM
  inputs, the strict antenna check on each level's GDS and the two
  planted faults, rebuilt from an empty build folder; both levels give
  SIGNOFF PASS, the lane view error and the global-route window fail
* release_11_fixes.rst: runs top-eco-1, top-eco-2, lane-view-1 and
  top-reset-1, the capacitance pin that the ECO did not see, the lane
  view's optimism and its causes, and a balanced reset tree that was not
  kept
* top_gr_window.rst: runs top-gr-1 to top-gr-5, the top's global-route
  window on run top-32's databases and two ECO rounds on a copy: the ECO's
  clock slew and upsizing steps, the clock trunk's estimated latency, the
  estimate's pin wires against long nets, and global-route detours
* top_01_place.rst: the first top placement, seven core chains too few
* top_02_place.rst: the collector's slot read across the die, fixed by a
  two-stage read
* top_03_place.rst: the top placement after the collector fix
* top_04_cts.rst: the first pass of the top's back end, through the clock
  tree
* top_05_congestion.rst: the congestion of the south strip, fixed by two
  macro rows, and the top's lighter routing derating (runs top-05, top-06)
* top_07_route.rst: the top's back end on the new floorplan
* top_08_route.rst: the top's global route with the lane's Metal2
  derating, the logic band trapped between the macro rows, a trial
  floorplan, TopMetal1 opened over the lanes and a lower placement
  density (runs top-08 to top-12)
* top_13_clock.rst: the top's clock tree by region with a trunk round the
  lanes, the merged strip registers, a fence for the SAD and the taller
  die (runs top-13 to top-17, and run top-12's clock tree stage)
* top_18_route.rst: the first routed top, its GDS and the first sign-off
  run of its timing and layout checks
* top_18_correlation.rst: run top-18's RC compare and stage margins, and the
  top's own table scaled to sign-off's corners
* top_18_eco.rst: the top ECO's fourth attempt on run top-18, stopped in
  its antenna reroute
* top_19_route.rst: the top rebuilt on its own wire RC, its global route
  stage's hold repair, and its sign-off
* top_19_eco.rst: three rounds of the top ECO stage on run top-19's routed
  database, and their sign-off
* top_20_global.rst: run top-19's third global route routed and stopped
  (run top-20), hold repaired on global-route parasitics, clock nets
  repaired and held out of the repairs, and drivers upsized after the
  antenna repair (runs top-21 to top-23)
* top_24_route.rst: TopMetal1 tracks at the layer's pitch, the first top
  routed with no router violation (run top-24) and its first ECO round,
  and the clock tree with port registers at the mean arrival (run top-25)
* top_25_eco.rst: wire buffer detours and clock pin slew, three ECO rounds
  on run top-25 to the first top that passes every timing, layout and
  frozen check, the global route without detours (run top-26) and port
  chain buffers at the clock tree (run top-27)