.. ----------------------------------------------------------------------------
.. top_05_congestion.rst    Global-route congestion of the top and the south strip
.. ----------------------------------------------------------------------------

========================================================
Runs top-05 and top-06: congestion of the south strip
========================================================

1 Cause
=======

Global routing of run top-04 had not ended after 25 rounds of overflow
removal. To read the congestion map, global routing was run with
``-allow_congestion`` and two rounds on the placement of run top-03 (commit
7bd1244), which took 70 s.

::

    Metal2    655808   181395   27.66%   1 /  7 / 27174
    Metal3   1155185   344050   29.78%   7 /  1 / 20533
    Metal4   1630940   265057   16.25%   1 /  8 / 19402
    Metal5   2060201   407001   19.76%   9 /  1 / 45878
    TopMetal1 315823    38238   12.11%   2 /  3 /  2602
    Total    5817957  1235741   21.24%  20 / 20 / 115589

The design used a fifth of its routing, so the overflow was local. Binned
by place, 15,125 of it lay in the south strip on gcells with capacity,
peaking between y = 400 and 650 um, the 63 um band between the upper macro
row and the south lanes. That band carried the pins of three macros facing
up and the ports of both south lanes facing down (318 each). Another 15,240
lay over the lanes on gcells without capacity, on 266 nets that cross the
lane cluster between the north strip and the south strip.

Removing the lane abstract's TopMetal1 obstruction was tried and dropped.
The top's core straps on TopMetal1 then ran over the lanes (84 shapes on
the lanes' own straps), and global routing still routed the crossing nets
on Metal2 through the lane rather than on TopMetal1.

2 Fix
=====

The south strip now holds two macro rows that face each other across one
130 um band: the vector store's four macros along the south edge and the
reference band's five above them. The upper row turns its back to a 191 um
band that carries only the south lanes' ports. The die is unchanged, since
the height rule gives the same 5,256 x 3,285 um. The bus, reset and test
pins move east of the vector store's row. At the same time the top's
stages read the extracted wire RC (flow/kit/layer_rc.tcl).

3 Result
========

The new floorplan was placed twice (run top-06, timing-driven as committed,
and a trial with routability-driven placement added). The same probe, with
ten rounds, gave the figures below.

=======================  ===========  ===========  ===========
Figure                   top-03       top-06       top-06 with
                                                   routability
=======================  ===========  ===========  ===========
Overflow                 115,589 (2)  12,822 (10)  20,343 (10)
Setup WNS, placed        -0.001 ns    -1.589 ns    -1.500 ns
Setup TNS, placed        -0.001 ns    -4.522 ns    -8.794 ns
Hold WNS, placed         -0.571 ns    -0.481 ns    -0.469 ns
Cell area                912,520      911,671      912,297
=======================  ===========  ===========  ===========

Routability-driven placement was worse and is not used. The overflow left
in run top-06 lies where the corridor's buses enter the south strip beside
the south-west lane (x = 1,900 to 2,300 um). With the top's routing layers
derated lightly (0.4 on Metal2, 0.3 on Metal3, 0.1 above) in place of the
lane's 0.65 and 0.5, the same probe ended at 2,902, and the top's global
route stage now uses those values.

The worst setup path of run top-06 was the chain output ``scan_out[6]``,
timed at 4.8 ns in the functional mode. The chain ports are used only in
shift mode, so their functional budget was set to zero external delay and
the placement was repeated (run top-07).

4 Not checked
=============

The probes allowed congestion and stopped after ten rounds, so they give
no final overflow. Timing figures rest on the lane's timing view.
