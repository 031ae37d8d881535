.. ----------------------------------------------------------------------------
.. top_18_correlation.rst    RC compare and stage margins of run top-18
.. ----------------------------------------------------------------------------

==========================================================
Run top-18: RC compare and stage margins of the routed top
==========================================================

1 Inputs
========

Run top-18's final database (6_final.odb) was extracted by
scripts/rc_extract.tcl (``make rc-extract-top``) with the kit's nominal
OpenRCX rules, and its placement, clock tree and global route databases
were timed again by scripts/stage_slack.tcl and compared endpoint by
endpoint with the sign-off run of its timing checks (scripts/stage_margins.py,
margins of the specification: placement 0, clock tree 0.2 ns setup and
0.08 ns hold, global route 0.05 ns).

2 RC compare
============

The table that run top-18's stages read (flow/kit/layer_rc.tcl of commit
7af9a21, written from run lane-04's extraction) against the top's own
extraction (scripts/rc_compare.py)::

    item                flow  extracted    error  held
    Metal2     C       0.142     0.1394    +1.8%  yes  fF/um
    Metal3     C       0.164     0.1838   -10.8%  yes  fF/um
    Metal4     C       0.123     0.1632   -24.6%  yes  fF/um
    Metal5     C       0.145     0.2063   -29.7%  yes  fF/um
    TopMetal1  C       0.111      0.147   -24.5%  yes  fF/um
    TopVia1    R         0.4          4   -90.0%  yes  ohm
    signal     R        3.19      1.372  +132.6%  yes  ohm/um
    signal     C      0.1492     0.1789   -16.6%  yes  fF/um
    clock      R       2.446      1.554   +57.4%  yes  ohm/um
    clock      C      0.1485     0.1689   -12.1%  yes  fF/um

Ten items fail the 5% bar. The top's long buses on Metal4 and Metal5 carry
a quarter to a third more capacitance a micron than the lane's wires, and
TopMetal1 and TopVia1 kept the platform's figures, since the lane has no
signal wire there. Metal2 to Metal5 resistance agree within 2.1%.

3 Stage margins
===============

The stage databases were timed three ways: as run top-18's stages timed
them (the lane's table, one figure for both corners), with the same table
scaled to sign-off's corners (capacitance times 1.12 at the slow corner
and 0.88 at the fast one, flow/kit/corner_rc.tcl), and with a table
written from the top's own extraction, scaled the same way.

Endpoints that met the stage margin and fail at sign-off, and the 200
worst setup endpoints (global route less sign-off slack)::

                          flow of top-18   scaled   top table, scaled
    placement   max             414          414          361
    clock tree  max             414          411          166
    global rte  max             412          345           32
    global rte  min              50           42           24
    200 worst: mean          +1.612 ns    +1.074 ns    +0.124 ns
    200 worst: outside 0.3        200          198           45
    global route worst        -0.001 ns    -0.693 ns    -2.335 ns

Sign-off's worst setup is -1.787 ns. With the flow of run top-18, the global
route stage read -0.001 ns and every one of the 200 worst endpoints was
more than 0.3 ns better there than at sign-off (by 1.612 ns on average),
so its repair stopped while 412 endpoints still failed. With the top's own
table and the corner scaling, the mean error falls to 0.124 ns, and the
stage now reads the failing endpoints as failing: 32 endpoints still meet
the margin at global route and fail at sign-off, the worst of them by
-0.304 ns. The estimate is now pessimistic on the register file's fallback
inputs (-2.335 ns against -1.360 ns).

The clock tree stage's hold misses (107, all at the band macros' write
data, 0.165 ns at the stage and -0.336 ns at sign-off) are the same in all
three, so they do not come from wire capacitance.

4 Decision
==========

The table in flow/kit/layer_rc.tcl is now written from the top's own
extraction (``make rc-table``, RC_TABLE_LEVELS = sampler), since only the
top's stages read it, and the top's stages scale it to each corner
(flow/kit/corner_rc.tcl). Both enter run top-19.
