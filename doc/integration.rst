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

In shift mode both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
at 1. ``test_mode`` bypasses the reset synchronizers, so the chip's test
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

The views below are handed to chip integration. The project Makefile builds
them under ``build/`` from a clean checkout and the installed tools.

==============================  ===================================  ==========
View                            Where                                State
==============================  ===================================  ==========
Constraints (SDC), by mode      constraints/, ``SIGNOFF_MODE`` func  written
                                or shift
Lane abstract (LEF)             build/flow/sampler_lane/views/       from the
                                sampler_lane.lef                     routed lane
Lane Liberty, slow, typical     build/flow/sampler_lane/views/       from the
and fast                        sampler_lane_slow.lib and others     routed lane
Lane netlists and GDS           build/flow/sampler_lane/             routed,
                                6_final.*                            signed off
Top LEF and Liberty per corner  not yet in the Makefile              open
Top routed netlist, SPEF, GDS   build/topflow/sampler/6_final.*      open
==============================  ===================================  ==========

The corners are the kit's slow corner (1.08 V, 125 C) and fast corner
(1.32 V, -40 C). Each of the lane's Liberty views is written in a session
of its own, because with several corners loaded the fast view takes the
slow corner's clock to output.

7 Open items
============

The block is not signed off. The items below are open.

* Detailed routing, extraction and sign-off of the top, and with them the
  top's GDS, SPEF, final netlist and its own LEF and Liberty views.
* The lane port budgets, to be confirmed by flat timing of the routed top.
* The static IR drop of the top.
