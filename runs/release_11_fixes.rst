.. ----------------------------------------------------------------------------
.. release_11_fixes.rst    Runs on run top-33: capacitance pin and lane view
.. ----------------------------------------------------------------------------

=========================================================================
Runs top-eco-1, top-eco-2, lane-view-1 and top-reset-1 on run top-33
=========================================================================

Run top-33 failed sign-off on one capacitance pin, and flat timing found a
reset release into ``u_lane0`` 0.036 ns short where the hierarchical
sign-off passed. The runs below took both to their cause on copies of run
top-33's databases, ahead of the release rebuild (runs lane-11 and
top-34).

1 The capacitance pin
=====================

``place41788`` is a sg13g2_buf_1 that placement put at 3,777 um east,
3,162 um north, driving ``net41788`` along the north lanes' port edge to
``u_lane1/load_data[118]`` and its diode 964 um away: 0.29 pF of wire and
0.01 pF of pins. Sign-off read 300.127 fF against the cell's 300 fF limit.
The ECO's own session, on sign-off's parasitics, reads the same value
(-0.0001 pF slack in ``report_check_types -max_count``), but its
``-violators`` list leaves the pin out: OpenSTA compares with a fuzzy test
that takes any slack under 1e-15 (1 fF in farads) for zero. The ECO took
its pins from that list, so no round saw the pin.

Run top-eco-1 ran one ECO round (commit d832373) on run top-33's round 3
with sign-off's parasitics, taking every slew and capacitance pin within
5% of its limit from the worst 3,000 of each check. Its timing, layout
and frozen checks::

    capacitance  worst place41808/X 281 fF (at most 300)        pass
    slew         lane_diode_625/A 5.29 ns (at most 2.507)       FAIL
    setup        +0.016 ns (slow), hold +0.028 ns (fast)        pass
    frozen       clock_tree: 16 sinks on the clock fanout twins FAIL

``place41788`` went to sg13g2_buf_16 and its pin passed. The slew margin
also took ``wire18242``, a sg13g2_buf_8 that drives ``net18242`` 3.1 mm
north to ``u_lane1/scan_in[6]`` at 2.39 ns. Swapped to sg13g2_buf_16, its
net was routed again in 1,561 Metal4 and Metal5 segments in place of 41,
with 6.94 kOhm in place of 2.04 kOhm at the same 0.86 pF, and the pin's
slew rose to 5.29 ns. Slew takes no margin since commit 9fff052: its
reading has no fuzzy tolerance, and the swap is not a safe repair for a
long net. The frozen check's clock tree item fails in every ECO round
since run top-33, because the clock fanout split moves sinks to new
twins; the whole sign-off has no [frozen] table, so it is not part of
the signed-off result.

Run top-eco-2 repeated the round with commit 9fff052 (1 thread). It
swapped the nine drivers of the capacitance pins and no slew driver, and
its timing, layout and frozen checks passed but for the frozen check's
clock tree item. Hold at the fast corner fell from +0.045 to +0.028 ns,
because ``hold47125``, a hold buffer at its capacitance limit, went from
sg13g2_buf_2 to sg13g2_buf_16.

.. list-table::
   :header-rows: 1

   * - Run
     - Drivers swapped
     - Capacitance
     - Slew
     - Setup (slow)
     - Hold (fast)
   * - top-33, round 3
     - 0
     - 300.1 fF, FAIL
     - pass
     - +0.045 ns
     - +0.045 ns
   * - top-eco-1
     - 15
     - 281 fF
     - 5.29 ns, FAIL
     - +0.016 ns
     - +0.028 ns
   * - top-eco-2
     - 9
     - 281 fF
     - 2.494 ns
     - +0.031 ns
     - +0.028 ns

2 The lane's timing view
========================

``make view-error`` (scripts/view_error.tcl) takes the worst setup and
hold slack at every lane pin in a hierarchical session on the lane's
Liberty view and in a flat session on the lane's own netlist and
parasitics, and reports the difference by pin group. On run top-33 the
view of run lane-10 was optimistic at every load input and by up to
0.777 ns (``u_lane1/scan_in[6]``, setup, slow). At ``u_lane0/rst_n`` the
view gave +0.251 ns where flat timing gave -0.036 ns. Two causes:

* The view's input checks are scalars characterised at zero input slew,
  while the top drives 409 of 924 lane inputs at over 1 ns (up to
  2.4 ns). The error rose 0.215 ns for each ns of pin slew (r = 0.91). At
  ``scan_in[6]`` the first lane cell takes 0.617 ns at zero slew and
  1.336 ns at 2.33 ns.
* ``write_timing_model`` sets the SDC derates aside, so each check lacks
  5% of the lane's internal data delay and clock latency: 0.22 ns of the
  0.287 ns at ``u_lane0/rst_n`` (2.615 - 1.633 + 0.332 = 1.314 ns, the
  view's 1.3146 ns).

Pin capacitance against the lane's internal wire (0.724 against 0.723 ns
at the top's driver) and the corner capacitance scaling (1 ps) were ruled
out. Run lane-view-1 built the views of run lane-10's database with
flow/sampler_lane/views.tcl of commit dee7755: setup taken at the kit's
max transition of 2.5074 ns, which the view states as each input's
``max_transition``, hold at zero slew, and each input check raised by its
slack difference with and without the derates (largest 0.433 ns setup,
0.242 ns hold at the slow corner). On run top-33's top the inputs are then
pessimistic in every group; the table is in the integration notes,
section 6.1. The outputs keep up to +0.033 ns, under the check's 0.05 ns.
``make view-error`` failed on run lane-10's views (every load input) and
``make view-error-bad`` failed as it should on a missing pin group, a
missing SPEF and a tolerance below every error.

On run top-33's top, the new slow view leaves ``u_lane0/rst_n`` about
0.17 ns short from the slew share alone and about 0.38 ns with the derate
share, and every other lane input at least 2.0 ns clear, so the top's
repairs must close the reset release on the rebuild.

3 A balanced reset tree
=======================

Run top-reset-1 replaced the reset release net's buffers at the top's
placement (run top-33's 3_2_stitch) by a balanced tree as for the scan
enable: 647 sinks, 110 buffers removed, 146 placed in three levels. The
four lane pins lie on the far edges of the two lane pairs, 2.9 mm apart,
so a tree shared with the top's 643 reset pins gave each lane pin the
whole depth and more repair buffers. Placement-stage arrivals at the lane
pins, slow corner, ideal clocks, run lane-10's view::

    pin             top-33   top-reset-1
    u_lane0/rst_n   3.748    4.272 ns
    u_lane1/rst_n   3.715    6.897 ns (-0.357 ns slack)
    u_lane2/rst_n   2.971    5.623 ns
    u_lane3/rst_n   3.342    6.313 ns

The tree was not kept. The reset release is repaired by the top's timing
repair on the view of section 2, which states its true requirement.

4 Checks ahead of the rebuild
=============================

On run top-33's databases, ``make rc-compare-bad`` found the planted
Metal3 fault (6.4% above, the widened pattern) and ``make views-check``
passed 32 checks. The make rule that streamed run top-eco-1's GDS also
rebuilt run top-33's lane from its stamps, since the Makefile had
changed; the rebuilt lane's DEF is byte for byte that of its sign-off.

5 Not checked
=============

Shift mode and the typical corner were not measured by ``make view-error``,
and ``scan_en``, ``test_mode`` and ``clk`` are not among its pins. The
residual -0.169 ns at ``scan_in[6]`` after both shares was not explained.
The top's own hand-off model is still written at zero input slew and
without the derates.
