.. ----------------------------------------------------------------------------
.. specification.rst    Sampler block specification and floorplan
.. ----------------------------------------------------------------------------

======================
Sampler specification
======================

1 Design
========

The sampler is the motion-compensated interlaced source sampler of a
broadcast DVE processor, built on IHP SG13G2 at 103.95 MHz (9.62 ns). It
feeds the keyer 1080i59.94 fill and key, 4:2:2, 10 bit. For every output
pixel it takes a warped source address, reads a 2x2 neighborhood from the
current source field and from the opposite field shifted by a motion
vector, and returns Y, Cb or Cr, and key after horizontal linear and
four-tap vertical-temporal interpolation. A block-matching motion estimator
in the same block produces the vectors from decimated luma.

The block is one top level, ``sampler``, that places one hardened
partition, ``sampler_lane``, four times (``u_lane0`` to ``u_lane3``). It
holds 17 SRAM macros and, as implemented, about 201,000 placed cells (four
lanes of 36,700 and 54,700 of the top's own), against the requirements'
estimate of 78,000. Its ports, formats,
arithmetic and registers are defined in the sampler interface, which is the
reference for verification. This document gives the structure, the budgets
and the floorplan from which the implementation is built.

2 Structure and data flow
=========================

2.1 Units
---------

The top holds the units below, and each lane holds the footprints of the
current and the next output tile with its own interpolator.

======================  ===================================================
Unit                    Function
======================  ===================================================
Tile dispatcher         Parses the tile stream, broadcasts header, vectors
                        and footprint beats to all lanes under credit flow
                        control, pairs addresses and sends each request to
                        the next ready lane with a 5-bit tag.
Lane links              Pipeline registers between the dispatcher, the
                        collector and the four lanes, of equal depth for
                        every lane.
Reorder collector       32 pair slots, one per tag, reserved at dispatch.
                        Lanes return results without back-pressure, and
                        pixels leave in address order.
Motion estimator        Candidate block matching on 16x16 field blocks
                        (8x8 decimated samples) between same-parity fields,
                        at input rate.
Reference band          Twenty decimated lines of the reference field.
Vector store            Two buffers of 4,080 vectors of 16 bits.
Register slave          AHB-Lite front end on ``hclk``, with the register
                        file on ``clk`` behind a four-phase handshake.
Lane (four)             Two footprint banks, vector table, load queue, bank
                        scheduler, gather and interpolator.
======================  ===================================================

2.2 Data flow
-------------

Tiles arrive from the frame store on the north edge. The dispatcher reads
each tile's header, fetches the tile's 16 vectors from the vector store and
sends header, vectors and footprint beats to all four lanes, so every lane
holds every tile. One beat carries the same word of an even and an odd
field line and writes both banks of every lane in one cycle. Addresses
arrive on the west edge. The dispatcher pairs neighbouring addresses that
share a vector and lie within two words on every line, and sends each pair
or single pixel to the next lane that is ready. Each lane gathers the words
of both fields, interpolates and returns the result under its tag. The
collector releases pixels in address order to the east edge. Its slots lie
spread between the lanes' result ports, so it reads them in two stages (a
candidate registered in each group of four slots, then one of eight groups)
into a four-entry output queue, whose places are reserved when a slot is
read so that back-pressure on ``pix_ready`` never overflows it.

Input luma arrives on the west edge in 8x8 block order and reference luma
on the north edge in line order. The estimator scores each block against
the reference band and writes the chosen vector into the write buffer of
the vector store. When a field is complete the buffers swap, and the
dispatcher reads the completed field's vectors for the output field that
uses them.

A tile's header and beats are sent only after every lane has released the
slot's previous tile, and its requests only after every lane holds its
footprint and vectors (sampler design review, DR-7 and DR-12). The rules are stated
in the sampler interface, sections 3.3 and 11.

2.3 Top size
------------

The top's own logic was counted in its synthesized netlist of run top-31
(commit 788ecdf, build/topflow/sampler/1_synth.v, before scan and
buffering), as listed below. Area is standard-cell area from the kit's
typical Liberty (1.20 V, 25 C). The netlist is flat, so the cells were
grouped by the prefix of their instance names. Synthesis names only
registers and clock gates, so a unit's row counts those, and the 38,824
unnamed cells (the combinational logic of every unit) are given as one row.
The nine 512x64 macros are left out. Each lane is a macro at the top, and
its row gives the lane's own synthesized netlist of run lane-08 from the
same build.

=====================================  =======  ==========  ============
Unit (instance)                        Cells    Flip-flops  Area (um2)
=====================================  =======  ==========  ============
Motion estimator (u_motion)            3,487    3,476       170,624
Reorder collector (u_collector)        2,566    2,533       125,106
Tile dispatcher (u_dispatcher)         828      822         40,454
Tile port (u_tile_port)                261      261         12,786
Register file (u_registers)            229      229         11,218
Lane links (g_link[0] to g_link[3])    4 x 156  4 x 155     4 x 7,624
Load strip (g_strip[1])                142      142         6,956
AHB slave (u_ahb_slave)                95       95          4,654
Address port (u_addr_port)             77       77          3,772
Reset synchronizers                    4        4           196
Unnamed combinational cells            38,824   3           334,663
Top total                              47,137   8,262       740,927
Lane (u_lane0 to u_lane3)              4 x      4 x 5,394   4 x 522,984
                                       34,249
=====================================  =======  ==========  ============

The top total agrees with the 47,137 synthesized cells that sign-off
records for run top-31. Registers make up 17.5% of the top's cells, and
the unnamed logic cannot be shared out between the units from this
netlist. The instance ``g_strip[0]`` carries no named cell in it.

3 Memories
==========

All 17 macros are kit macros behind wrapper modules, with the BIST ports
tied inactive and ``A_DLY`` tied to 1. They are listed below.

==================================  =====  ==============  ===============================
Macro                               Count  Use             Organization
==================================  =====  ==============  ===============================
RM_IHPSG13_1P_1024x64_c2_bm_bist    8      lane banks      bank 0 even, bank 1 odd field
                                                           lines, two per lane
RM_IHPSG13_1P_512x64_c2_bm_bist     5      reference band  line L in macro L mod 5, four
                                                           lines of 120 words per macro
RM_IHPSG13_1P_512x64_c2_bm_bist     4      vector store    buffer b in macros 2b and 2b+1,
                                                           1,020 words of four vectors
==================================  =====  ==============  ===============================

A lane bank address is {slot, field, line pair, word}, 1 + 1 + 4 + 4 bits,
so each bank is exactly full with two slots of a 16-word by 16-line-pair
window for each field. One bank word holds one pixel pair with key (Y0, Cb,
Y1, Cr, K0, K1, 60 bits). A vector buffer holds 4,080 vectors of 16 bits in
1,020 words, which fills two 512x64 macros to within four words.

At the slow corner the 1024x64 read takes 7.3 ns and the 512x64 read 6.5 ns
of the 9.62 ns period. Every read data bus therefore goes straight into a
register placed along the macro's pin edge, with no logic before it, which
leaves about 2 ns of the period, less uncertainty and setup, for the wire
from the macro pins to that register.

4 Lane
======

4.1 Requests and gathers
------------------------

A lane takes a pair of adjacent output pixels, a single pixel, a black
single for an address outside the picture, or a slot release. For a pair or
single it looks up the vector of the block under the source point in its
vector table (two slots of 16 entries), shifts the opposite field by that
vector, gathers the words that cover the 2x2 neighborhoods in both fields,
and interpolates.

A pair needs two words from each line it touches. Under rotation the two
pixels of a pair can fall on three lines of one field, so a pair needs four
to six gather cycles, each reading both banks. The current field's reads do
not depend on the vector and are issued first. Where the vector moves a
pixel's opposite-field neighborhood outside field B's window, the pixel
falls back to intra-field interpolation (section 6.2).

4.2 Interpolator
----------------

Horizontal linear interpolation and the four-tap vertical-temporal filter
(two lines from each field) are applied to Y, C and key, which is 48
products per pair: 12 horizontal products per field and 24 vertical-temporal
products. The products are time-shared over ``MULTIPLIERS`` multipliers
(accepted 6 to 10). Each multiplier works through couplets of a horizontal
product and the vertical-temporal product that uses it, 24 couplets per
pair, so a pair takes 2 x ceil(24 / ``MULTIPLIERS``) product cycles: 8 at 6
and 7, and 6 at 8 to 10. At 7 and 10 that is one cycle more than
ceil(48 / ``MULTIPLIERS``). The
arithmetic is exact, with one final round. No clip is needed, because the
weights are non-negative and sum to 128, so the result always lies in 0 to
1023.

``MULTIPLIERS`` is 6, the accepted value whose lane comes nearest the
16,000-cell estimate of the requirements. The first synthesis gave the
counts below (Yosys with ABC, slow Liberty, macros as black boxes, before
scan and buffering).

===========  ======  =====  ===========
Multipliers  Cells   Flops  Clock gates
===========  ======  =====  ===========
6            23,130  5,392  18
8            24,912  5,454  18
10           26,474  5,515  18
===========  ======  =====  ===========

Every value lies well above the estimate. The flip-flops set most of the
area: the load queue holds 1,692, the aligned operands of two contexts
1,008, the multiplier pipelines about 800 and the vector table and windows
592. None of them can be cut without cutting function, so the estimate is
not met, and the floorplan follows the synthesized size (section 7).

4.3 Latency
-----------

A lane takes at most 18 cycles from a request accepted to its result, SRAM
read included, with no bank conflict, because the collector's depth is
sized on that figure. The plan's schedule below meets it at every accepted
value of ``MULTIPLIERS``. Edges count from the cycle in which the request
is accepted. At 9 and 10 multipliers the schedule of 8 applies.

===============================================  ========  ========
Step                                             8 to 10   6 or 7
===============================================  ========  ========
Request register                                 0         0
Current-field bank addresses, vector lookup      1         1
Scheduler grants for up to six reads             2 to 7    2 to 7
Read data registered at the macro pin edge       4 to 9    4 to 9
Horizontal products of the current field (12)    7 to 8    7 to 8
Word select and alignment of the opposite field  10        10
Horizontal products of the opposite field (12)   11 to 12  11 to 12
Vertical-temporal products (24)                  13 to 15  13 to 16
Sum, round, clip and result register             16 to 17  17 to 18
===============================================  ========  ========

Each grant reaches the SRAM address pins in one cycle, and the
opposite-field addresses are ready at edge 2. The collector's 32 slots
cover 18 cycles plus the top's link stages at one pair per cycle.

The RTL overlaps the steps more finely than the table. The first product of
a field starts on the edge after that field's last word arrives, because
the aligned operands are forwarded into the multiplier input registers, and
the result register is loaded two edges after the last product cycle. The
lane testbench measures the latency of every request in the latency_90 and
latency_20 runs: the longest is 18 cycles at 6 multipliers and 16 at 8.

4.4 Bank scheduler and load queue
---------------------------------

Each gather cycle and each load beat occupies both banks of a lane for one
cycle. The scheduler gives gathers priority until the load queue is half
full. From then on loads and gathers take turns, a load in every other
cycle. Plain load priority at half full, as first planned, lets the
credits keep the queue half full for a whole tile, so that gathers wait for
all of its beats and loading and gathering no longer overlap. The bank cycle
model gives 0.655 pixels per cycle over the sequence with load priority and
0.775 with turns (section 6.1). A gather that loses a cycle to a load
lengthens its pair's latency, which the collector absorbs.

The load queue has no ready. The dispatcher keeps one credit counter per
lane and sends an entry only when every lane has a credit. The credit loop
runs from the dispatcher's output register through the lane links to the
lane's port register and queue, and back through the lane's credit register
and the links to the counter. With one link stage in the north strip and
one in the south strip for every lane, the loop is at most 8 cycles. The
queue holds the loop length plus 4 entries, so ``LOAD_QUEUE_DEPTH`` is 12
(sampler design review, DR-11). The RTL's loop is 6 cycles: 4 in the top's
links and dispatcher and 2 in the lane from its port register to its credit
register, which leaves 6 entries to spare.

5 Motion estimator
==================

5.1 Block budget
----------------

Input luma arrives decimated 2:1 both ways, in 8x8 block order (16 beats of
four samples per block, 120 x 34 blocks per field), and reference luma in
line order (120 beats per line). At input rate a block row lasts 16 field
lines of 3,080 cycles, which is 49,280 cycles. The band load for the next
row takes up to 960 of them (eight lines of 120 beats) and cannot overlap
the scoring, so each of the 120 blocks has about 402 cycles. Each block
scores about eight candidates (zero, left, above-right, two temporal from
the other buffer, three updates) by the sum of absolute differences over 64
samples. The candidates, clamps and tie break are given in the sampler
interface, section 7.3.

5.2 Reference band
------------------

The band holds twenty lines and is centred on the block row (lines 8r-6 to
8r+13 for row r, a vertical search of plus or minus 6 lines). At the start
of a reference field the estimator preloads lines 0 to 13, and before each
of rows 1 to 32 it loads the eight new lines. It loads nothing before row 33
and stops after line 269, so each reference field consumes exactly 270
lines, 14 + 8 x 32. Lines outside 0 to 269 are read as the nearest line
inside (sampler design review, DR-6).

5.3 Vector buffers
------------------

A vector is 16 bits, vx and vy as signed 8-bit numbers in decimated samples
per two fields, which equals full-resolution pixels and field lines per
field. The estimator writes one buffer while the dispatcher reads the
other. The buffers swap when the estimator writes the last block of row 33.
A tile whose header names the buffer under write, or a buffer that holds no
field, uses zero vectors and sets a status bit.

5.4 Output field phase
----------------------

Because there are only two buffers, output fields are phase-locked to
input fields. The output field that uses input field n's vectors must fetch
all its tiles after field n's estimation completes and before field n+1's
does, because the swap at that point makes field n's buffer the write
buffer (sampler design review, DR-5).

The completion time follows from the block budget. Block row 33 holds field
lines 528 to 543, of which the producer repeats line 539 four times, so its
luma is complete at the field's last active line. The producer sends the
row's blocks over the next row time, and the estimator scores them as they
arrive, so the last vector is written about one block row, 16 lines, after
the last active line. One more line is allowed for the producer's
decimation and block assembly and the estimator's pipeline. The estimator
completes a field within one line (3,080 cycles) of the last luma beat of
block row 33, when the reference stream keeps up. The estimator therefore
completes field n about 17 lines after its last active line, which is
several lines into input field n+1.

In the 1125-line raster field 1 is active on lines 21 to 560 and field 2 on
lines 584 to 1123. The window follows below.

* Field 1 of frame f completes on line 560 + 17 = 577, and field 2 on line
  1123 + 17 = 1140, which is line 15 of frame f+1.
* Field n's buffer is therefore readable for one field period, 562 or 563
  lines.
* The output field's tiles are fetched over its 540 active lines, a tile
  at most a fraction of a line ahead of its pixels.
* Its first tile must come within 562 - 540 = 22 lines after the
  completion: lines 577 to 599 of frame f for input field 1, and lines 15
  to 37 of frame f+1 for input field 2.

Measured from the end of input field n's active lines, the first tile of
the output field comes 17 to 39 lines later. An output raster that lags the
input raster by one field (output field 2 of frame f uses input field 1 of
frame f) fetches its first tile just before line 584 and lies inside the
window, with a tolerance of -5 to +15 lines on the output raster's offset.
The window narrows by any variation of the completion time from one field to
the next. The completion time rests on the plan's input-rate estimate, and
the motion run of the top-level testbench reports the cycles per block row
that confirm it.

6 Throughput
============

6.1 Bank demand
---------------

The four lanes together must sustain 0.7 output pixels per cycle (72.8
Mpix/s against 62.1 Mpix/s active) on a sequence that rotates through 0 to
90 degrees while the zoom rises from 1.0 to 2.0, with a motion margin of 2.
At a total rate of P pixels per cycle a lane receives P/8 pairs per cycle,
so gathers take P x G / 8 of its bank cycles, where G is four to six gather
cycles per pair. Loads are broadcast, so every lane also spends P x b bank
cycles on them, where b is the load beats per output pixel. The bank demand
is P (G / 8 + b), and a value above 1 means that the banks cannot carry P.

The table below gives the demand at P = 0.7. The columns b, G and bank
demand are the plan's geometric estimate (random sub-pixel offsets, one
extra word for chroma and alignment, even-aligned line pairs, best tile
shape at each point). The last two columns come from the bank cycle model
(model/bank_cycle_model.py) at ``MULTIPLIERS`` = 6, with plain load
priority at half full and with turns (section 4.4). The model follows the
RTL cycle by cycle: four lanes, a queue of 12, a credit loop of 8 cycles,
two request contexts per lane, 8 product cycles for a pair or a single, a
source and an address stream that are always valid, and the geometry of
each pair from the model's own tile planner.

========  =====  =========  ====  ===  ======  ==============  ==========
Rotation  Zoom   Best tile  b     G    Demand  Load priority   Turns
========  =====  =========  ====  ===  ======  ==============  ==========
0         1.00   24x19      0.73  4.0  0.86    0.667           0.853
20        1.22   22x14      0.87  4.4  1.00    0.572           0.686
30        1.33   24x13      0.83  4.6  0.98    0.580           0.689
45        1.50   28x13      0.71  4.7  0.91    0.612           0.738
60        1.67   32x15      0.54  4.7  0.79    0.673           0.812
90        2.00   32x19      0.25  4.7  0.59    0.849           0.885
========  =====  =========  ====  ===  ======  ==============  ==========

The model's planner finds slightly different tiles and figures (at 0
degrees a 26x26 tile with b = 0.67 and G = 4.0, at 90 degrees G = 6.0,
because a step of exactly a quarter field line makes every pair span three
lines or none). Between 15 and 30 degrees the banks are full and the lanes
run at 0.68 to 0.70 pixels per cycle. Over the whole sequence (0 to 90
degrees in steps of 5, combined harmonically) the model gives 0.655 with
load priority and 0.775 with turns, and 0.643 with turns and a queue of
only 4 entries (DR-11's failing case). With the RTL's credit loop of 6
cycles, turns give 0.776. On the workload case of the testbench, whose
sequence stops at 75 degrees because one 90-degree tile alone holds 2,600
pixels, the model predicts 0.752 and the workload run measures 0.752
pixels per cycle.

Up to 45 degrees the banks are busy in every cycle and 8 multipliers gain
nothing. From 60 degrees the multipliers and the lane's request port are
busy in 87 to 91% of cycles at 6 multipliers, which costs 2 to 3% against
8 (0.812 against 0.838 at 60 degrees), where the rate is already above
0.8. The workload run of the top-level testbench prints ``FIGURE
pixels_per_cycle``, which sign-off holds to at least 0.7.

6.2 Motion margin and fallback
------------------------------

The producer moves field B's window by a base vector for each tile, the
median of the finished vectors of the tile's blocks, which it reads
through the register slave and sends in the tile header. It adds a motion
margin of at most 2 pixels and 2 field lines around the moved window, and
writes the margin it uses to the MARGIN register. The dispatcher replaces a
vector that differs from the base by more than the margin by one that lies
outside every window. A pixel whose shifted neighborhood leaves field B's
window falls back to intra-field interpolation from the current field's
lines and is counted in the FALLBACK register. A margin of 2 is the
largest that the banks carry at the stated rate (sampler design review,
DR-1). The margin covers the spread of the vectors within a tile, and the
base covers their common part, so a pan at any speed within the
estimator's range keeps motion compensation once the estimator's vectors
have locked onto the pan, which for fast pans on fine texture can take more
than ten fields (SR-1). Where the vectors of one tile spread by more than
the margin, as at the edge of a moving object, the blocks that differ most
fall back.

6.3 Moves below the rate
------------------------

Moves other than the stated sequence are rendered correctly, some at a
lower rate. Zoom below unity and margins above 2 enlarge the footprints. A
30 degree spin at unity zoom needs about 1.16 load beats per pixel, and its
best rate with every bank cycle used is about 0.57 pixels per cycle (sampler design
review, DR-15). The bank cycle model gives 0.49, and the spin30 run of the
top-level testbench measures 0.487 pixels per cycle, a stated limit and not
a pass.

7 Floorplan
===========

7.1 Lane outline
----------------

The lane's two 1024x64 macros (784.48 x 336.46 um each, from the kit's LEF)
sit along one long edge, 20 um apart, with their pins facing the logic band.
The lane's ports lie on the band's outer long edge. The outline is derived
below for the lane utilization of 52%, measured as standard-cell area over
the lane core less the macros and their halos.

===============================  ==========  ================================
Item                             Value       Derivation
===============================  ==========  ================================
Macro row                        1,589 um    2 x 784.48 + 20
Lane width                       1,610 um    macro row plus about 10 um at
                                             each end
Macro band                       346.5 um    336.46 plus a 10 um halo
Logic area (estimate)            380,000     16,000 cells at a mean of about
                                 um2         24 um2, a fifth of them scan
                                             flip-flops
Logic band                       454 um      380,000 / (0.52 x 1,610)
Lane height                      815 um      346.5 + 454 + about 15 um at
                                             the port edge
===============================  ==========  ================================

The logic area above was the plan's estimate. The first synthesis and
placement of the lane (run lane-01) set it instead: the lane holds about
27,200 cells before buffering and 36,700 after placement, and the same rule
gives the outline below. The target for the placed lane is 45.2%, because
the clock tree, hold repair and routing add about 15% of cell area on the
way to the routed 52%.

===============================  ==============  ==============================
Item                             Plan            Implemented (run lane-02)
===============================  ==============  ==============================
Lane outline                     1,610 x 815 um  1,613.76 x 1,156.68 um
Logic band                       1,610 x 454 um  1,608.96 x 805.14 um
Placed utilization               52%             47.3%
===============================  ==============  ==============================

7.2 Die
-------

The die is a 1.6:1 rectangle with the PLL keep-out of 20% of its width by
30% of its height in the southwest corner. The lanes stand 2 x 2 in the
north-east, east of the keep-out, with 30 um channels. No layer can carry a
horizontal bus across a lane, so the die must leave a north strip above the
cluster and a corridor between the keep-out and the south lanes (sampler
design review, DR-8).

Two rules size the die, and the larger decides. The width rule gives the
keep-out 0.2 W and the corridor (90 um), both lane columns, their channel
and the margin the rest, so W = (2 x lane width + 30 + 90 + margin) / 0.8.
The height rule stacks the margins, the north strip (300 um), both lane
rows, their channel and a south strip, and W = 1.6 H. The south strip holds
two rows of 512x64 macros (784.48 x 191.34 um) that face each other across
a logic band of 130 um, and a port band of 265 um between the upper row
and the south lanes' ports. At the plan's lane
of 1,610 x 815 um the width rule decides and gives 4,200 x 2,625 um. At the
implemented lane of 1,613.76 x 1,156.68 um the height rule decides, so the
die is 5,544 x 3,465 um and the keep-out 1,108.8 x 1,039.5 um. The corridor
between the keep-out and the south lanes then grows to about 1,160 um,
which holds the west column's logic.

The north strip and the port band are the only channels in which the top's
buses can run east to west round the lane cluster. With a 200 um north
strip and a 185 um port band (die 5,256 x 3,285 um) a ten-round global
route probe after the clock tree left 8,675 overflow, most of it where the
north strip meets the west column. With 300 um and 265 um it left 668
(runs top-13 and top-17).

The larger die is a change of the plan's floorplan, caused by the lane's
size. The requirements fix only the outline's aspect ratio and the
keep-out's proportions, which the rule keeps.

7.3 Regions
-----------

The regions of the die are listed below.

===============  ==================================================================
Region           Content
===============  ==================================================================
Lane cluster     2 x 2 lanes in the north-east, 30 um channels. The north lanes
                 (``u_lane0``, ``u_lane1``) are flipped so that their macros meet
                 the south lanes' macros back to back on the centre line. Their
                 ports face north, and the south lanes' ports face south.
North strip      About 300 um: tile and reference ingress, tile broadcast, link
                 registers for the north lanes and the east-west buses.
West column      Above the keep-out: clock entry, reset synchronizers, address and
                 luma ingress and the tile dispatcher.
Corridor         Between the keep-out and the south lanes, for the buses from
                 the west column to the south strip: planned 90 um, about 1,160 um
                 on the implemented die, where it also holds the west column's
                 logic.
South strip      East of the corridor: the vector store's four 512x64 macros
                 along the south edge facing north and the reference band's
                 five facing south, with the motion estimator in the band
                 between them. The band above the reference band carries the
                 south lanes' ports and their link registers. The register
                 slave and the south pins lie east of the vector store, and the
                 collector at the east end next to the pixel pins.
PLL keep-out     Southwest corner, 1,108.8 x 1,039.5 um: placement blockage and routing
                 blockage on Metal1 to TopMetal1. Only TopMetal2 power straps
                 cross it.
===============  ==================================================================

7.4 Layers and power
--------------------

The lanes route signals on Metal1 to Metal5. Their grid is Metal5
(horizontal, crossing the macros' Metal4 supply pins) and TopMetal1
(vertical, the lane's power pins). The top routes signals on Metal2 to
TopMetal1, and its grid is TopMetal1 and TopMetal2, with TopMetal2 for power
only. Because TopMetal1 is vertical, the top can cross a lane north to
south but cannot run a horizontal bus over it. The lane's abstract
obstructs Metal1 to Metal5 over the whole lane and TopMetal1 only at the
lane's supply straps, which leave about 14 signal tracks between two
straps. The top's grid is built behind temporary obstructions over the
lanes, so that its own TopMetal1 straps stay off them. The 512x64 macros of the top get
Metal5 stripes over their Metal4 supply pins. The static IR drop of 3% per
rail is shared out as 1.5% in the lane and 1.5% in the top, since their
drops add.

7.5 Implemented die
-------------------

The routed top of run top-33 (ECO round 2, commit 6ffa34b) is shown below,
with the top's cells coloured by unit, the lanes and macros outlined, and
neither the power grid nor the signal wires drawn (``make pictures``).

.. image:: ../runs/top_33_routed.png
   :width: 100%

The table below gives each region of that die with its area, macro area,
row area, placed standard cells (fill and decap cells left out) and
utilization as cell area over row area. The lane rows come from the
lane's own routed database (run lane-10), which each instance repeats.

===============================  ==========  ============  ==========  =======  ===============  ===========
Region                           Area (um2)  Macros (um2)  Rows (um2)    Cells  Cell area (um2)  Utilization
===============================  ==========  ============  ==========  =======  ===============  ===========
Lane u_lane0                      1,866,604       527,892   1,295,438   39,806          670,606        51.8%
Lane u_lane1                      1,866,604       527,892   1,295,438   39,806          670,606        51.8%
Lane u_lane2                      1,866,604       527,892   1,295,438   39,806          670,606        51.8%
Lane u_lane3                      1,866,604       527,892   1,295,438   39,806          670,606        51.8%
Lane channels and east edge         207,593             0      61,563        0                0         0.0%
North strip                       1,408,265             0   1,308,263   13,461          239,071        18.3%
West column                       2,689,394             0   2,627,072    1,712           37,623         1.4%
Corridor                          2,718,464             0   2,708,423   29,757          502,529        18.6%
South strip, port band            1,209,745             0   1,162,046   14,350          208,620        18.0%
South strip, reference band row     848,631       750,512      77,791      290            4,785         6.2%
South strip, motion band            576,399             0     527,031    7,380          129,071        24.5%
South strip, vector store row       932,456       600,410     231,720       85            1,096         0.5%
PLL keep-out                      1,152,598             0           0        0                0            -
-------------------------------  ----------  ------------  ----------  -------  ---------------  -----------
Top without the lanes            11,743,544     1,350,922   8,703,909   67,035        1,122,794        12.9%
Die                              19,209,960     3,462,491  13,885,661  226,259        3,805,218        27.4%
===============================  ==========  ============  ==========  =======  ===============  ===========

The top's own cells fill only 12.9% of its rows, because the die is sized
by the lanes and the strips round them (section 7.2), not by the top's
logic. The west column above the keep-out holds the clock entry and little
else, and the corridor and north strip take most of the top's logic.

8 Clocks and timing budgets
===========================

8.1 Clocks
----------

The core clock ``clk`` runs at 103.95 MHz (7/5 of the 74.25 MHz video
reference, from the PLL), so one line of the video raster is 3,080 cycles.
It enters on the west edge just above the keep-out. The top's sinks lie
in three regions round the lane cluster: the north strip, the south strip
with its port band, and the west column. A buffered trunk runs from the
entry east along the keep-out's top edge to a hub at the corridor, and from
the hub through the west column and the corridor to a root in each region
and to the clock pins of the north and of the south lanes. The tree
builder makes one tree under each region root and under each clock gate.
The trunk's branches are then evened out with buffers next to the hub, so
that the mean slow-corner arrival at each region's registers, and at the
lanes' registers (lane clock pin plus the insertion delay of the lane's
timing view), is the same within one buffer step (about 0.1 ns). One tree
over the whole die put branch points inside the lanes and gave 3 ns of
spread. The port budgets count from the mean arrival at the registers,
which sign-off takes over the top's own registers and a flat reading over
the lanes' registers as well. On the routed top, the ECO therefore sizes a
buffer at the root of each lane branch, so that the mean arrival at its
lanes' registers (lane clock pin plus the lanes' mean register latency at
the pin's slew) meets the top's mean at the slow corner with sign-off's
parasitics. The AHB clock ``hclk`` runs
at 100 MHz, asynchronous to ``clk``, and enters on the south edge. Both
modes are timed at the slow corner (1.08 V, 125 C) and at the fast corner,
with 5% OCV, 0.29 ns setup uncertainty and 50 ps hold uncertainty. In shift
mode both clocks run at 25 MHz.

8.2 Top port budgets
--------------------

The top's port budgets are the external delays of the requirements in
functional mode, as listed below. Every input is driven by an
``sg13g2_buf_2`` and every output drives 20 fF. Each port goes straight
into or out of a register.

========================================  ======  ===============================
Ports                                     Edge    Budget
========================================  ======  ===============================
Tile and reference inputs                 north   4.8 ns input
``tile_tready``, ``ref_tready``           north   4.8 ns output
Luma and address inputs                   west    3.9 ns input
``luma_tready``, ``addr_ready``           west    3.9 ns output
Pixel outputs                             east    4.3 ns output
``pix_ready``                             east    4.3 ns input
AHB-Lite                                  south   5.0 ns each way
``scan_in``, ``scan_out``                 south   1.0 ns in func, 20 ns in shift
========================================  ======  ===============================

8.3 Lane port budgets
---------------------

Every lane port meets a register of the top in the lane links, so each lane
path is half of a flop-to-flop path of the top. That path has 9.62 ns less
the 0.29 ns setup uncertainty, 9.33 ns, and the 5% late derate reduces the
delay it can hold to about 8.9 ns, including clock-to-output and setup. The
split gives the top the first half of the period on the lane's inputs and
the last half on its outputs. The top's half covers clock-to-output or
setup of the link register and the wire along the lane's port edge, up to
about 1.6 mm. The lane's half covers only the path between its pins and its
port registers, which sit next to the pins.

The lane constraints use the figures below. They are to be confirmed when
the top is timed flat across the hierarchy.

==========================================  ==============  ================
Lane ports                                  Budget          Lane's share
==========================================  ==============  ================
Load, request, reset and scan inputs        4.8 ns input    4.53 ns
Result, credit, status and scan outputs     4.8 ns output   4.53 ns
==========================================  ==============  ================

The lane's share is 9.33 - 4.8 ns, before the derate.

The lane's timing view, by which the top is signed off, takes each input's
setup check at the kit's max transition of 2.5074 ns and states that limit
as the pin's ``max_transition``, so the top must deliver every lane input
within it. Hold is taken at zero slew. Each check carries the lane's
derates, which the model writer leaves out (Sampler integration notes, section
6.1).

8.4 Memory paths and hold
-------------------------

The lane's bank scheduler drives the SRAM address from its grant register
with no logic between, because the grant must reach the macro in one cycle.
Hold at the SRAM inputs is largest at the slow corner (up to 1.05 ns on
``A_DIN``), so hold is repaired at both corners.

Every SRAM's read data is registered beside its macro by the wrapper,
because the macro's clock to output takes 6.4 to 6.6 ns of the 9.62 ns
period at the slow corner. The reference band's five macros span 4 mm of
the south strip, and no place for the SAD lies near all of them. The SAD
therefore registers each macro's data again on arrival and delays its read
token to match, so that the wire and the macro and byte selects each get a
cycle. This adds two cycles to each block's search (284 cycles per block
row of four blocks in the motion run, against 276 before).

8.5 Stage margins and wire RC
-----------------------------

Each repair step of the flow works to a margin above the sign-off limits,
so that the losses of the later stages are paid for in advance. The
margins below are those of both levels (flow/sampler_lane and flow/sampler,
backend_settings.tcl and settings.tcl).

=======================  =============  ============  ==========================
Stage                    Setup margin   Hold margin   Reason
=======================  =============  ============  ==========================
Placement                0.0 ns         none          hold waits for the tree
Clock tree               0.20 ns        0.08 ns       setup reads up to 0.6 ns
                                                      worse at global route
Global route             0.05 ns        0.05 ns       extraction differs little
                                                      from global-route
                                                      estimates
ECO, lane                0.02 ns        0.05 ns       the last round, on
                                                      sign-off parasitics
=======================  =============  ============  ==========================

Slew and capacitance are repaired 20% short of their limits, because
sign-off extracts the slow corner at 1.12 times nominal capacitance. An
endpoint that meets its stage's margin must not fail at sign-off, and on
each level's 200 worst endpoints the global-route slack must lie within
0.3 ns of sign-off's (scripts/stage_margins.py).

Before routing, each level's stages take per-layer wire R and C from a
table that scripts/rc_table.py derives from the OpenRCX extraction of that
level's own routed database: flow/kit/layer_rc_lane.tcl for the lane and
flow/kit/layer_rc.tcl for the top, because the lane's wires carry a
quarter to a third less capacitance a micron on Metal4 and Metal5 than the
top's long buses. The top's table comes from run top-32, the first routed
top with TopMetal1 tracks at 3.28 um. The stages set the nominal table
again for each corner with its capacitance scaled as sign-off scales it,
1.12 times at the slow corner and 0.88 times at the fast one
(flow/kit/corner_rc.tcl). The pre-route values must lie within 5% of the
extracted ones (scripts/rc_compare.py).

The global-route estimate of the lane reads its worst endpoints up to
0.79 ns worse than sign-off, although the global route is as long as the
routed wire and every unit R and C lies within 2% of extraction. The
estimate adds a Metal2 wire from every pin to the centre of its 7.2 um
gcell, 22% more net capacitance than extracted, which weighs most on paths
of many short nets (runs lane-gr-1 to lane-gr-3). No flow setting reaches
it, so the 0.3 ns window is not met at the lane.

Hold at the top's global route is repaired on placement parasitics,
inside an incremental route, because on global-route parasitics each
hold buffer reroutes the whole die.

9 Test
======

Full scan uses chains of at most 800 flip-flops, each in one clock domain,
with no chain ending on a synchronizer's first stage. Each lane has eight
chains on its own scan ports, wired straight to top ports, and the top has
eleven ``clk`` chains and one ``hclk`` chain (the sampler interface, section
2), because it holds 7,332 core-clock flip-flops and ten chains of 800 are
the least that take them. Shift mode runs both clocks at 25 MHz with
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers. The
SRAMs are not in the chains.

The tester changes ``scan_en`` between the last shift edge and the capture
edge, so sign-off times it in shift mode as an input of ``clk`` and of
``hclk``. It takes half of the 40 ns period, as every other pin does in
that mode, and the enable tree to each scan flip-flop and clock gate, the
lanes' ``scan_en`` pins included, has the other half less the 0.29 ns setup
uncertainty. Its hold is checked against an input delay of zero. Functional mode holds
``scan_en`` and ``test_mode`` at 0, and shift mode holds ``test_mode`` at 1
only, so the shift and the slow-speed capture paths are both timed in shift
mode. The lane's timing views are written in the flow's own mode, where
``scan_en`` is free, so they carry its setup and hold arcs for the top.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, enabled by register-bank
enables, with ``scan_en`` on the test input. They gate register banks that
load rarely, such as the load queue entries, the vector tables, the window
registers and the collector's slots.

10 Resets and crossings
=======================

``rst_n`` and ``hresetn`` are active low, asserted asynchronously and
released through a synchronizer in their own domain. The only crossings are
between ``hclk`` and ``clk`` in the register slave, through a four-phase
request and acknowledge, each received through a two-flop synchronizer. Each
side also receives the other's reset state. This makes a reset of one domain
alone safe in mid-traffic (sampler design review, DR-4).

A core reset returns the datapath and the register file to their reset
values, holds every stream port not ready and ``pix_valid`` low, and makes
the slave answer with ERROR. An AHB reset returns only the slave to its
reset state, and the core keeps running. After a core reset the tile and
address producers restart at the first tile of a field (sampler design review, DR-9),
and the luma and reference producers at a matching pair of fields (SR-2).
The full rules are stated in the sampler interface, section 9.

11 Estimates to be confirmed
============================

The figures below rest on a plan estimate and are confirmed by the named
run.

==================================  ==============================================
Figure                              Confirmed by
==================================  ==============================================
Lane logic area and outline         run lane-02: 1,613.76 x 1,156.68 um
Die size and strip widths           floorplan check and the top global route run
Credit loop of 8 cycles             top RTL: 6 cycles
Bank demand and throughput table    bank cycle model, workload run
Estimator completion, 17 lines      motion run (cycles per block row)
Output phase window                 phase run, from the completion time
Lane port budgets                   flat timing of the top across the hierarchy
==================================  ==============================================
