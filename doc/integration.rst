.. ----------------------------------------------------------------------------
.. integration.rst    Sampler notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Sampler integration notes
==============================

1 Block
=======

The sampler is delivered as one hard block, ``sampler``, with four placed
instances of the hardened partition ``sampler_lane`` inside it. It is a
1.6:1 rectangle of 5,544 x 3,465 um with a PLL keep-out in its southwest
corner. Its ports, formats and registers are defined in the
sampler interface, and its structure and budgets in the sampler
specification.

2 Clocks and resets
===================

The block has two clocks and two resets, listed below.

=========  =========  ==========================================================
Port       Edge       Requirement
=========  =========  ==========================================================
clk        west       103.95 MHz core clock from the PLL, 7/5 of the 74.25 MHz
                      video reference. It enters just above the keep-out.
hclk       south      100 MHz AHB clock, asynchronous to ``clk``.
rst_n      south      Core reset, active low, asynchronous assertion. The block
                      synchronizes the release on ``clk``.
hresetn    south      AHB reset, active low, asynchronous assertion. The block
                      synchronizes the release on ``hclk``.
=========  =========  ==========================================================

The two clocks need no fixed phase, and the only crossing between them is
inside the register slave. Either reset may be asserted alone at any time.
After a core reset the tile and address producers must restart at the first
tile of a field, and the luma and reference producers together, at the first
beats of an input field and of its reference field (the sampler interface,
section 9.4). The output field must keep the
phase window of the sampler interface, section 7.5, against the input field.

In scan test both clocks run at 25 MHz in phase, with ``hclk`` rising
together with ``clk``, and ``test_mode`` at 1. ``scan_en`` is 1 while the
chains shift and 0 for the capture edge. The chip's test controller must
change ``scan_en`` within 20 ns of a clock edge and not before the edge,
the budget that sign-off times in shift mode, for setup and hold, at the
flip-flops of both clocks. ``test_mode`` bypasses the reset synchronizers, so the chip's test
controller drives the resets directly in that mode. The block holds 44 scan
chains of at most 800 flip-flops on ``scan_in[43:0]`` and
``scan_out[43:0]``. The SRAMs are not in the chains.

3 Keep-out
==========

The southwest corner, 20% of the die width by 30% of its height (1,108.8
x 1,039.5 um), is reserved for the PLL. The block places no cells there and
routes no wiring below TopMetal2 over it. Only the block's TopMetal2 power
straps cross it. The chip's PLL and its wiring may use every layer up to
TopMetal1 in this area.

4 Pins
======

Every interface lies on one edge, as listed below. The external delays are
the budgets that the chip's timing must meet at the block's pins, with an
``sg13g2_buf_2`` driving each input and 20 fF on each output.

==========================  ======  ===============================================
Interface                   Edge    Budget
==========================  ======  ===============================================
Source tiles (``tile_*``)   north   inputs arrive 4.8 ns after the clock,
                                    ``tile_tready`` needed 4.8 ns before it
Reference luma (``ref_*``)  north   as the tiles
Input luma (``luma_*``)     west    inputs 3.9 ns, ``luma_tready`` 3.9 ns
Addresses (``addr_*``)      west    inputs 3.9 ns, ``addr_ready`` 3.9 ns
Pixels (``pix_*``)          east    outputs needed 4.3 ns before the clock,
                                    ``pix_ready`` arrives 4.3 ns after it
AHB-Lite (``h*``)           south   5.0 ns each way on ``hclk``
``clk``                     west    just above the keep-out
``hclk``, resets, scan      south   no budget, scan in shift mode only
==========================  ======  ===============================================

Every port enters or leaves a register, so no path runs combinationally
through the block.

5 Power
=======

The block has one core supply and ground, VDD and VSS. The SRAM macros'
array and periphery supplies are joined to them inside the block. The
grid layers are listed below.

============  ===============================================================
Level         Grid
============  ===============================================================
Lane          Metal5 horizontal and TopMetal1 vertical. The lane's power pins
              are its TopMetal1 stripes.
Top           TopMetal1 and TopMetal2. TopMetal2 carries power only and is
              where the chip grid connects. Metal5 stripes cover the supply
              pins of the top's macros.
============  ===============================================================

Signals use Metal1 to Metal5 inside the lanes and Metal2 to TopMetal1 in
the top, so the chip must route nothing but power over the block on
TopMetal2. The top's TopMetal1 signal tracks are 3.28 um apart (least
width plus least spacing), not on the kit's 2.28 um track table, which
breaks TopMetal1.b between neighbouring wires. The static IR drop limit of 3% per rail is shared as 1.5% in the
lanes and 1.5% in the top. The chip grid's own drop to the block's
TopMetal2 is not part of that figure.

6 Hand-off views
================

``make views`` (and ``make signoff``) builds the views below into
build/views from the signed-off databases of both levels, the lane's
6_final and the top's 6_eco, and ``make views-check`` reads each back: the
LEF size and pins against the database, the Liberty's pins against the
netlist, the SPEF's nets against the netlist, and no view missing or
empty. On runs lane-08 and top-31 it passed 31 checks, and
``make views-check-bad`` failed as it should on a Liberty view with a pin
taken out and on an empty SDC.

==============================  ===========================================
View                            Files in build/views
==============================  ===========================================
GDS                             sampler_lane.gds; sampler.gds with its four
                                lane instances and the lane's GDS merged
LEF abstracts                   sampler_lane.lef, sampler.lef
Liberty, slow, typical, fast    sampler_lane_{slow,typ,fast}.lib,
                                sampler_{slow,typ,fast}.lib
Verilog netlists                sampler_lane.v; sampler.v with the lane as
                                a module and with power pins
SPEF from OpenRCX, per corner   sampler_lane_{slow,typ,fast}.spef,
                                sampler_{slow,typ,fast}.spef
SDC by mode                     sampler_lane_{func,shift}.sdc,
                                sampler_{func,shift}.sdc, as sign-off reads
                                them
==============================  ===========================================

The lane's LEF states antenna areas for each signal pin, which
flow/sampler_lane/antenna.py adds to the abstract from the routed lane:
``ANTENNAGATEAREA`` behind each input (the gate areas of the lane cells on
the pin's net, from the kit's LEF) and ``ANTENNADIFFAREA`` behind each
output (the driver's diffusion), both on Metal4. The three inputs that the
lane leaves unread carry a comment instead. A top that places the lane
must still put an antenna diode beside each lane input, because its check
cannot add the lane's own wiring on that net, which alone reaches a
cumulative ratio of up to 125 (``clk``).

The corners are the kit's slow corner (1.08 V, 125 C), typical corner
(1.20 V, 25 C) and fast corner (1.32 V, -40 C). Each Liberty view is
written in a session of its own, because with several corners loaded the
fast view takes the slow corner's delays and hides hold misses.

Open points of the views: the supply pins appear in the timing models as
ordinary pins; the top's LEF blocks every layer over the whole outline;
the top's timing models are written in the flow's timing mode, not from
sign-off's own session, at zero input slew and without the derates.

6.1 Accuracy of the lane's timing view
--------------------------------------

The top's sign-off times each lane through its Liberty view, whose input
checks are scalars. ``make view-error`` compares, at every lane pin, the
worst slack of the hierarchical session (the lane's view) with that of a
flat session over the lane's own netlist and parasitics (func mode, slow
and fast corners). The error is the view's slack less the flat slack, so a
positive error means the view is optimistic, and the check fails above
0.05 ns, the clock's hold uncertainty. The table gives the largest
optimism of each pin group on run top-33's top, first with the views of
run lane-10 and then with the views built as below on the same lane
(run lane-view-1). The lane has no vector pins, because vectors arrive as
``load_data`` beats.

===========  ======  ==============================  ==============================
Group        Corner  Run lane-10 view, setup / hold  Run lane-view-1, setup / hold
===========  ======  ==============================  ==============================
Reset        slow    +0.435 / +0.108 ns              -0.298 / -0.134 ns
Request      slow    +0.549 / +0.161 ns              -0.266 / -0.045 ns
Load         slow    +0.688 / +0.126 ns              -0.179 / -0.066 ns
Link out     slow    +0.017 / +0.029 ns              +0.017 / +0.029 ns
Scan         slow    +0.777 / +0.106 ns              -0.002 / +0.033 ns
Reset        fast    +0.146 / +0.061 ns              -0.215 / -0.037 ns
Request      fast    +0.168 / +0.075 ns              -0.282 / -0.012 ns
Load         fast    +0.322 / +0.054 ns              -0.127 / -0.025 ns
Link out     fast    +0.007 / +0.011 ns              +0.007 / +0.011 ns
Scan         fast    +0.342 / +0.052 ns              +0.007 / +0.006 ns
===========  ======  ==============================  ==============================

Two causes made the run lane-10 view optimistic. It was characterised at
zero input slew, where the top drives some lane inputs at up to 2.4 ns
(the error rose 0.215 ns for each ns of pin slew), and
``write_timing_model`` sets the SDC derates aside, which left 5% of the
lane's internal data delay and clock latency out of each check (0.22 ns of
the 0.287 ns on ``u_lane0/rst_n``). flow/sampler_lane/views.tcl now takes
each setup check at the kit's max transition of 2.5074 ns, writes that
limit into the view as the input pins' ``max_transition``, so that the
top's sign-off holds every lane input to it, takes hold at zero slew, and
adds to each input check the difference of its slack with and without the
derates. On run lane-view-1 the outputs kept a residual optimism of up to
0.033 ns, from the derates on the clock-to-output paths, which the output
tables do not carry.

A lane output whose path ends at a top port (the ``scan_out`` pins) is
also timed against the port's reference, the register nearest the mean
clock arrival. The top's sign-off takes that mean over the top's own
registers, and flat timing over the lanes' registers too, so the error
there grows by the gap between the two means, about 0.7 times the lead
of the lanes' registers over the top's. The top's ECO sizes a buffer at
the root of each lane branch to close that lead, from the lanes' mean
register latency at their clock pin's slew, which ``make lane-views``
writes beside the lane's timing views (sampler_lane_slow_latency.txt and
sampler_lane_fast_latency.txt). A top that places the lane must balance
it the same way. On run top-37 the lanes' registers came 12.5 ps (slow)
and 3.0 ps (fast) ahead of the top's, and the largest errors of the
``scan_out`` pins were +0.022 ns in setup and +0.013 ns in hold at the
slow corner. On run top-38 no buffer of the list brought a branch within
its 0.02 ns: the north lanes' registers stand 0.140 ns (slow) ahead of the
top's mean and the south lanes' 0.071 ns after it. Four ``scan_out`` pins
of ``u_lane2`` then exceed the limit in setup at the slow corner, by up
to 0.003 ns (+0.053 ns), which is open.

7 Flow defaults for the next SG13G2 block
=========================================

The kit set-up, cell lists, wire RC tables and stage margins under
flow/kit/ are the flow's defaults for the next SG13G2 block. Each of them
only narrows the installed kit. ``make kit`` runs flow/kit/make_platform.tcl,
which checks that every listed cell exists in the kit's slow Liberty and
writes a platform copy under the build folder (its ``config.mk``,
``make_tracks.tcl`` and ``fastroute.tcl``), with links to the kit's own
views for everything else.

7.1 Routing layers and tracks
-----------------------------

The routing layers, track table and global-route derating are set in
flow/kit/cells.tcl, as listed below. The platform copy applies the lane
entries when ``DESIGN_NAME`` is ``sampler_lane`` and the top entries
otherwise, and every stage sets them again through ``routing_layers``
(flow/common/load.tcl).

====================  ===================  ====================================
Setting               Default              Note
====================  ===================  ====================================
Lane signal layers    Metal2 to Metal5
Lane supply layers    Metal5, TopMetal1    the lane's power grid
Top signal layers     Metal2 to TopMetal1
Top supply layers     TopMetal1,           TopMetal2 carries power only
                      TopMetal2
Metal1 to Metal5      0.48 x 0.42 um       the cell grid, no offset
tracks
TopMetal1 tracks      2.28 um, offset      the kit's track table
                      1.46 um
TopMetal2 tracks      4.0 um, offset 2.0   the kit's track table
                      um
Derating              Metal2 0.65, Metal3  capacity taken off each layer by
                      0.5, Metal4 to       the global router, as the lane
                      TopMetal1 0.15       routes
====================  ===================  ====================================

These entries were committed with the kit set-up (commit 9b64bad) and
have not changed since, so every lane run and the top's floorplan read
them as listed.

The top sets two of these again in flow/sampler/backend_settings.tcl, and
flow/sampler/global_route.tcl applies them where the routers first read
them. Its TopMetal1 tracks are 3.28 um apart with an offset of 1.64 um
(``top_metal1_tracks``), the layer's least width plus least spacing.
The kit's 2.28 um pitch breaks TopMetal1.b between wires on neighbouring
tracks, and the global router then counts 1.44 times the tracks that the
detailed router can use. Runs top-24 and top-25 were the first to route on
the wider pitch (runs/top_24_route.rst), and run top-24 was the first top
routed with no router violation. The top's derating
(``grt_adjustments``) is Metal2 0.65, Metal3 0.3, Metal4 0.15, Metal5 0.1
and TopMetal1 0.1, because its buses turn round the lane cluster into the
north strip and the port band (runs/top_05_congestion.rst and
runs/top_08_route.rst). The kit's TopMetal1 entry of 2.28 um is still the
kit's table and not the pitch that closed. A next block that routes
signals on TopMetal1 should start from 3.28 um.

7.2 Cell lists
--------------

The three cell lists are in flow/kit/cells.tcl, each entry with its
reason. ``open_stage`` (flow/common/load.tcl) marks the don't-use cells at
every stage, the clock tree stage of each level reads the clock cell list,
and the platform copy passes all three to synthesis and the flow
platform's ``DONT_USE_CELLS``, ``CTS_BUF_LIST`` and ``HOLD_BUF_CELLS``.
The lists have not changed since the kit set-up was first committed
(commit 9b64bad).

==============  ===========================================================
List            Contents
==============  ===========================================================
Don't-use       clock gates other than the RTL wrapper's, the bus keeper,
                tri-state drivers and inverters, latches (one kept for scan
                lockups), ``sg13g2_dfrbp_2`` and the set-and-reset scan
                flip-flop (16 cells)
Clock tree      ``sg13g2_buf_8``, ``sg13g2_buf_4``, ``sg13g2_buf_2``,
                ``sg13g2_inv_8`` and the clock gate ``sg13g2_slgcp_1``
Hold repair     ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
                ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1``
==============  ===========================================================

7.3 Wire RC
-----------

The unit R and C per layer, the via resistance and the placement wire RC
that the stages read before routing are written by scripts/rc_table.py
(``make rc-table``) from the OpenRCX extraction of a routed level. Each
level reads its own table, as listed below.

=========  ============================  ======================================
Level      Table                         Written from
=========  ============================  ======================================
Lane       flow/kit/layer_rc_lane.tcl    the routed lane's extraction, at
                                         commit df6e317, read by runs lane-07
                                         to lane-10
Top        flow/kit/layer_rc.tcl         run top-32's extraction of the routed
                                         top, written at commit c4d769e, read by run
                                         top-33 (runs/top_32_rebuild.rst)
=========  ============================  ======================================

The tables hold nominal figures. flow/kit/corner_rc.tcl sets every
capacitance again for the slow corner at 1.12 times nominal and for the
fast corner at 0.88 times, as sign-off extracts them, and keeps resistance.

On run lane-10 every layer and via of the lane's table lies within 1.9% of
that run's extraction, and on run top-33 (ECO round 2's database) every
layer and via of the top's table within 2.2% (TopMetal1 capacitance
+2.2%). The top's earlier table, from run top-18, read TopMetal1 5.8% low,
because it was written before the TopMetal1 pitch changed.

7.4 Stage margins
-----------------

The repair margins of the placement, clock tree and global route stages
are in flow/kit/margins.tcl, as listed below. The reasons in the file cite
run lane-07, on which no endpoint that met these margins failed at
sign-off.

====================  ========  ===============================================
Margin                Default   Use
====================  ========  ===============================================
Slew, capacitance     20%       electrical repair at every stage, because
                                sign-off extracts the slow corner at 1.12 times
                                nominal capacitance
Clock tree setup      0.20 ns   setup reads up to 0.6 ns worse at global route
                                than after the tree
Clock tree hold       0.08 ns
Global route setup    0.05 ns
Global route hold     0.05 ns   0.15 ns at the top
====================  ========  ===============================================

The top raises its global-route hold margin to 0.15 ns, because on run
top-27 global-route hold slack read up to 0.148 ns above sign-off's where
the clock trunks run millimetres. On runs lane-08 and top-31 every margin
held, so no endpoint that met its stage margin failed at sign-off. The
global-route window of the specification (200 worst endpoints within
0.3 ns of sign-off) was not met on those runs (lane 91 and top 41 setup
endpoints outside it, runs/top_31_clean.rst), and is open in
signoff/pending.

The ECO's driver upsizing reads every pin whose slew or capacitance slack
is below 5% of its limit from ``report_check_types -max_count``, never
from its ``-violators`` list. That list compares with OpenSTA's fuzzy
test, which takes any capacitance slack under 1 fF for zero, so a pin
0.127 fF over its limit is not listed while sign-off fails it
(``place41788/X`` on run top-33). A driver that is its family's strongest
cell gets a repeater only where its pin is over the limit.

7.5 Antennas
------------

The kit's SRAM LEFs give each input its gate area and only part of the
wire inside the macro, and OpenROAD's abstract of the lane gives no antenna
figures at all. check_antennas and sign-off therefore judge a net into a
macro without the macro's own metal and gates, which on the GDS take up to
41% of the ratio limit. The global route stage of each level places an
sg13g2_antennanp beside every SRAM input that a logic cell drives
(flow/common/macro_diodes.tcl), before the first route, so that the diode
joins the net on the lowest metal. Inputs held by a tie cell get none,
because the tie stands beside its pin. The top also places a diode beside
each lane input and beside each top gate that a lane output drives
(section 6). The table gives the diodes of run top-38 and its lanes.

=============================  ==========  ==========
Diodes                         Lane        Top
=============================  ==========  ==========
Beside SRAM inputs             148         949
Tied SRAM inputs, no diode     424         1,607
At the lane edges                          1,272
=============================  ==========  ==========

``make antenna-gds-lane`` and ``make antenna-gds-top`` run the kit's
antenna deck on the GDS that each level's sign-off reads, macros included,
in a copy written at run time (scripts/antenna_gds.py, flow/antenna.mk).
The kit's deck takes any diffusion on a net as protection on every layer,
a driver joined only through a higher metal included. The copy counts a
diode only on the layers at and above the metal that joins it. A
cumulative ratio up to 10% over its rule's limit (220 against 200 on the
metal rules) stands and is listed, and any other item fails the check.
``make antenna-gds-bad`` runs it on generated test layouts.

7.6 Overriding a default
------------------------

A block keeps its own values in its settings files and reads the kit's
first. flow/sampler/backend_settings.tcl sources flow/kit/margins.tcl in
its margin section and then sets ``grt_hold_margin`` again, so the kit's
other margins stand and the top's value wins. A next block does the same
for any margin that its own correlation calls for, and gives the run that
set it. The lane's flow/sampler_lane/backend_settings.tcl predates the kit
file and sets the same values itself, with its ECO margins beside them.

Layers, tracks and derating are overridden in the block's settings the
same way and applied after ``routing_layers``. The top's global route
stage removes the TopMetal1 track grid that the floorplan made from the
kit's table, builds it again from ``top_metal1_tracks``, and then sets each
layer's adjustment from ``grt_adjustments``. A block with its own wire RC
writes its table with ``make rc-table`` from its own routed extraction and
sources it, with flow/kit/corner_rc.tcl, in each stage from placement on.
The cell lists are changed only in flow/kit/cells.tcl, with a reason for
each entry, because synthesis reads them through the platform copy.

8 What is signed off and what is open
=====================================

Both levels give SIGNOFF PASS (release bars included, the locked limits
compared) on runs lane-13 and top-38: the top with its
four lane copies, DRC and LVS clean, setup +0.151 ns and hold +0.025 ns,
static IR drop 0.121% of the top's share and 0.065% of the lane's, and
flat timing over every lane copy clean in every mode and corner (func slow
setup +0.151 ns, fast hold +0.010 ns). The strict antenna check of
section 7.5 finds no net above its margin at either level. The items
below are open.

* The lane view exceeds flat timing by up to 0.053 ns at four ``scan_out``
  pins of ``u_lane2`` (section 6.1).
* The global-route window of the stage margins, as section 7 says.
* The views' open points of section 6.
