.. ----------------------------------------------------------------------------
.. interface.rst    Sampler ports, formats and registers
.. ----------------------------------------------------------------------------

==================
Sampler interface
==================

1 Conventions
=============

All core ports are sampled and driven on the rising edge of ``clk``. The
register slave is on ``hclk``, which is asynchronous to ``clk``, must not
run faster than ``clk`` and must run faster than half its frequency. A
valid/ready transfer takes place in a cycle in which both are high. A source
holds valid and its data stable from the cycle it raises valid until the
transfer, and the sampler does the same on the pixel port. A ready may rise and fall without a transfer. Numbers in
brackets are bit ranges, least significant bit 0. Signed fields are two's
complement.

Source frame coordinates are in luma samples (x, 0 to 1919) and frame lines
(y, 0 to 1079). Field parity p is y mod 2 and field line k is y div 2, so a
field has 540 lines. A 16x16 block is 16 luma samples by 16 field lines, and
a field has 120 x 34 blocks (the last row extends to field line 543).

Video timing is given in lines of the 1125-line 1080i raster, numbered 1 to
1125. Field 1 holds lines 1 to 562 with active lines 21 to 560, and field 2
holds lines 563 to 1125 with active lines 584 to 1123. One line lasts 3,080
cycles of ``clk``.

2 Top-level ports
=================

Every port belongs to one interface, and every interface lies on one die
edge. An input budget is the time after the clock edge at which the input
arrives at the pin. An output budget is the time before the next clock edge
that the receiver needs the output. Every input is driven by an
``sg13g2_buf_2`` and every output drives 20 fF. The ports are listed below.

==================  ===  ======  =====  ======  ======  ========================
Port                Dir  Width   Clock  Edge    Budget  Use
==================  ===  ======  =====  ======  ======  ========================
tile_tvalid         in   1       clk    north   4.8 ns  source tile stream
tile_tready         out  1       clk    north   4.8 ns
tile_tdata          in   128     clk    north   4.8 ns  section 3
tile_tuser          in   [0:0]   clk    north   4.8 ns  header beat
tile_tlast          in   1       clk    north   4.8 ns  last beat of a tile
ref_tvalid          in   1       clk    north   4.8 ns  reference luma stream
ref_tready          out  1       clk    north   4.8 ns
ref_tdata           in   64      clk    north   4.8 ns  section 7.2
ref_tuser           in   [0:0]   clk    north   4.8 ns  first beat of a field
ref_tlast           in   1       clk    north   4.8 ns  last beat of a line
luma_tvalid         in   1       clk    west    3.9 ns  input luma stream
luma_tready         out  1       clk    west    3.9 ns
luma_tdata          in   32      clk    west    3.9 ns  section 7.1
luma_tuser          in   [0:0]   clk    west    3.9 ns  first beat of a field
luma_tlast          in   1       clk    west    3.9 ns  last beat of a block
addr_valid          in   1       clk    west    3.9 ns  warped address stream
addr_ready          out  1       clk    west    3.9 ns
addr_x              in   18      clk    west    3.9 ns  section 4
addr_y              in   18      clk    west    3.9 ns  section 4
addr_last           in   1       clk    west    3.9 ns  last address of a tile
pix_valid           out  1       clk    east    4.3 ns  pixel stream
pix_ready           in   1       clk    east    4.3 ns
pix_y               out  10      clk    east    4.3 ns  luma
pix_c               out  10      clk    east    4.3 ns  Cb or Cr, section 4
pix_key             out  10      clk    east    4.3 ns  key
pix_last            out  1       clk    east    4.3 ns  last pixel of a tile
hsel                in   1       hclk   south   5.0 ns  AHB-Lite slave
haddr               in   12      hclk   south   5.0 ns  byte address
htrans              in   2       hclk   south   5.0 ns
hwrite              in   1       hclk   south   5.0 ns
hsize               in   3       hclk   south   5.0 ns
hwdata              in   32      hclk   south   5.0 ns
hready              in   1       hclk   south   5.0 ns
hreadyout           out  1       hclk   south   5.0 ns
hrdata              out  32      hclk   south   5.0 ns
hresp               out  1       hclk   south   5.0 ns  OKAY 0, ERROR 1
clk                 in   1       \      west            103.95 MHz core clock
hclk                in   1       \      south           100 MHz AHB clock
rst_n               in   1       \      south           core reset, active low
hresetn             in   1       \      south           AHB reset, active low
scan_en             in   1       \      south           scan shift enable
test_mode           in   1       \      south           test mode
scan_in             in   40      \      south           scan chain inputs
scan_out            out  40      \      south           scan chain outputs
==================  ===  ======  =====  ======  ======  ========================

Every ready and valid leaves or enters a register, so no combinational path
runs through the block. The core clock enters on the west edge just above
the PLL keep-out.

The scan ports are used only in scan test (``test_mode`` 1, both clocks at
25 MHz, ``scan_en`` 1 while shifting and 0 for the capture edge, changed
within 20 ns of a ``clk`` edge). In functional mode ``scan_en`` and
``test_mode`` are 0. The chains are assigned as follows.

============  ==============================================
Bits          Chains
============  ==============================================
8L to 8L+7    lane L (``u_laneL``), L from 0 to 3
32 to 42      the top's own ``clk`` flip-flops
43            the top's own ``hclk`` flip-flops
============  ==============================================

3 Source tile stream
====================

3.1 Header beat
---------------

A tile starts with one header beat (``tile_tuser[0]`` = 1). Every other beat
of the tile has ``tile_tuser[0]`` = 0, and the last beat has ``tile_tlast``
= 1. The header fields are listed below.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
[10:0]     a_word          field A window origin, word index (signed)
[15:11]    a_width         field A window width in words, 2 to 16
[25:16]    a_pair          field A window origin, line pair (signed), so the
                           first field line of the window is 2 x a_pair
[30:26]    a_height        field A window height in line pairs, 1 to 16
[42:32]    b_word          field B window origin, word index (signed)
[47:43]    b_width         field B window width in words, 2 to 16
[57:48]    b_pair          field B window origin, line pair (signed)
[62:58]    b_height        field B window height in line pairs, 1 to 16
[64]       vector_buffer   vector store buffer that holds this tile's vectors
[65]       parity          parity of field A (the current field)
[73:66]    tile_width      output pixels per tile row, 1 to 255
[81:74]    base_vx         base vector of the tile, x (signed, section 6.2)
[89:82]    base_vy         base vector of the tile, y (signed, section 6.2)
others     reserved        zero
=========  ==============  ===================================================

Field A is the current field, of parity ``parity``. Field B is the opposite
field. A word index w covers luma samples 2w and 2w+1.

3.2 Footprint beats
-------------------

The header is followed by a_width x a_height beats of field A, then
b_width x b_height beats of field B. Within a field the order is line pair
major and word minor. Beat j of a field (line pair r = j div width, word
c = j mod width) carries word (origin word + c) of field lines
2 x (origin pair + r) and 2 x (origin pair + r) + 1, laid out as below.

===========  ==================================================
Bits         Content
===========  ==================================================
[59:0]       word of the even field line (bank 0)
[63:60]      zero
[123:64]     word of the odd field line (bank 1)
[127:124]    zero
===========  ==================================================

A 60-bit word holds one pixel pair with key, as follows.

=========  ======================================
Bits       Sample
=========  ======================================
[9:0]      Y0, luma of sample 2w
[19:10]    Cb, chroma of samples 2w and 2w+1
[29:20]    Y1, luma of sample 2w+1
[39:30]    Cr
[49:40]    K0, key of sample 2w
[59:50]    K1, key of sample 2w+1
=========  ======================================

The producer fills window positions outside the picture with the nearest
sample inside it (edge replication), so the sampler never tests picture
edges inside a window.

3.3 Tiles, slots and addresses
------------------------------

Tiles are numbered from 0 after a core reset. Tile n is held in lane slot
n mod 2. The address stream is divided into tiles by ``addr_last``, and
tile n of the tile stream serves tile n of the address stream. Tile 0 holds
the addresses up to and including the first ``addr_last``, and tile n the
addresses after the n-th ``addr_last`` up to and including the next one.
The producer must choose the windows so that every field A neighborhood
that the tile's in-picture addresses need lies inside window A. Window B
is the same footprint in field B, moved by the tile's base vector and
enlarged by the motion margin on every side (section 6.2).

A tile's header and footprint are sent to the lanes only after every lane
has finished gathering for the tile that held the same slot before it, and
the tile's addresses are sent to the lanes only after every lane holds the
tile's footprint and vectors. The tile and address streams are
back-pressured meanwhile.

4 Address and pixel streams
===========================

``addr_x`` and ``addr_y`` are signed, with 12 integer and 6 fraction bits
(x_q and y_q below, in 1/64 units). An address is inside the picture when
0 <= x_q < 1920 x 64 and 0 <= y_q < 1080 x 64. Any other address returns
black (Y 64, C 512, K 0).

Addresses of a tile come in rows of ``tile_width`` pixels. The column c of an
address counts from 0 at the start of each tile row. A pixel at an even
column (e) and the following pixel of the same row (o) travel as one pair
when all of the following hold, and otherwise each travels alone:

* both are inside the picture
* both lie in the same 16x16 block of field A (equal bx and by, section 6.1)
* 0 <= xi(o) - xi(e) <= 1, with xi = x_q >>> 6
* \|y_q(o) - y_q(e)\| < 64

``pix_c`` carries Cb for an even column and Cr for an odd column. For a
pair, both are interpolated at the even pixel's position. A pixel that
travels alone takes its chroma at its own position and with its own
block's vector. Where an even and an odd pixel of one row travel alone, as
across a block boundary, their Cb and Cr are therefore taken one output
pixel apart. This keeps the lane's result a function of its own request.

The pairing rule also bounds a pair's gathers. The two pixels lie less than
half a field line apart, so their lines span three lines in at most one of
the two fields, which are offset by half a line. A pair therefore reads at
most three lines of one field and two of the other, at most six words from
one bank. ``pix_last`` is set on
the pixel whose address had ``addr_last``. Pixels leave in address order,
one per transfer.

5 Interpolation
===============

5.1 Positions
-------------

The table below defines the positions of a pixel at (x_q, y_q), with field
A parity pa, pb = 1 - pa, and the vector (vx, vy) of section 6.

=============================  ===========================================
Quantity                       Definition
=============================  ===========================================
xi, fx                         x_q >>> 6, x_q[5:0]
m (word)                       x_q >>> 7
fc (chroma fraction)           x_q[6:1]
yA                             y_q - 64 pa, in 1/128 field line
kA, fA                         yA >>> 7, yA[6:1]
xB                             x_q + 64 vx
yB                             y_q + 128 vy - 64 pb
kB, fB                         yB >>> 7, yB[6:1]
xiB, fxB, mB, fcB              as above from xB
=============================  ===========================================

Every pixel needs words m and m+1 of lines k and k+1 in each field. For a
pair, the pair's own lines are the union of both pixels' lines (at most
three in one field and two in the other).

5.2 Horizontal step
-------------------

For each field and line, with samples Y[i], K[i] (luma index i) and chroma
C[j] (Cb or Cr of word j), taken from the words above:

* hY = 64 Y[xi] + fx (Y[xi+1] - Y[xi])
* hK = 64 K[xi] + fx (K[xi+1] - K[xi])
* hC = 64 C[m] + fc (C[m+1] - C[m])

All are exact (0 to 65472). Chroma of a pair uses the even pixel's xi, m
and fc in both fields.

5.3 Vertical-temporal step
--------------------------

out = (wA0 h(A, kA) + wA1 h(A, kA+1) + wB0 h(B, kB) + wB1 h(B, kB+1) + 4096) >> 13

with wA0 = 64 - fA, wA1 = fA, wB0 = 64 - fB and wB1 = fB. Under fallback
(section 6.3) wA0 = 128 - 2 fA, wA1 = 2 fA and wB0 = wB1 = 0. The result is
clipped to 0 to 1023. This is applied to Y, C and K. The products are exact
and only the final sum is rounded.

6 Motion vectors
================

6.1 Format and lookup
---------------------

A vector is 16 bits: vx in [7:0] and vy in [15:8], signed, in luma samples
and field lines per field. It points from the current field to where the
content was in field B, so field B is read at the current position plus the
vector.

The block of a pixel is bx = x_q >>> 10 and by = kA >>> 4. A lane holds, for
each slot, the 16 vectors of blocks (tbx + i, tby + j), i and j from 0 to 3,
with tbx = a_word >>> 3 and tby = a_pair >>> 3, at entry 4 j + i. A pair uses
the vector of its even pixel's block. Blocks outside 0 to 119 by 0 to 33 have
the zero vector.

6.2 Motion margin
-----------------

Each tile carries a base vector (base_vx, base_vy) in its header, and
window B is moved by it. The producer reads the finished vectors of the
buffer that the tile names through VECTOR_DATA and chooses the base from
the vectors of the blocks that the tile's in-picture addresses fall in.
The reference model takes the median of vx and of vy over those blocks.
The base must lie in the estimator's range (vx -32 to 31, vy -6 to 6,
section 7.3).
The MARGIN register holds the motion margin that the producer adds around
the moved window (reset value 2).

When the dispatcher loads a vector with \|vx - base_vx\| or \|vy -
base_vy\| above the margin, it loads vx = vy = -128 instead. It takes the
margin from MARGIN when it accepts the tile's header. Because the
base lies in the estimator's range, that vector lies outside every window,
so every pixel of that block falls back. This applies
to every vector that it loads, including the zero vectors of blocks outside
the picture and of a tile under section 7.4. A tile whose blocks move by up
to the margin about a common vector is therefore rendered with motion
compensation at any speed within the vector range. A margin above 2 is
rendered correctly, but the banks then no longer carry the rate of the
specification. With a zero base vector, only vectors of up to the margin
are used.

6.3 Fallback
------------

A pixel falls back to intra-field interpolation when words mB and mB+1 of
field lines kB and kB+1 are not all inside window B. The lane counts each
pixel that falls back, and the FALLBACK register accumulates the count.
FALLBACK counts a pixel when its lane's result reaches the collector, before
the pixel leaves the pixel port. The current-field window is not checked, so
a pixel whose field A neighborhood lies outside window A gives an
unspecified value.

7 Motion estimator
==================

7.1 Input luma
--------------

Luma is decimated 2:1 both ways (960 samples by 270 lines per field, 8 bits).
Blocks are 8x8 decimated samples, sent in raster order, row 0 to 33 and column
0 to COLUMNS-1 (register ME_COLUMNS, reset value 120), each as 16 beats. Beat b
holds samples 4 (b mod 2) to 4 (b mod 2) + 3 of row b div 2, sample j in bits
[8j+7:8j]. ``luma_tuser[0]`` marks the first beat of a field and ``luma_tlast``
the last beat of each block. The producer repeats the last line of the
field to fill block row 33.

7.2 Reference luma
------------------

The reference field is the previous field of the same parity, decimated
alike. Lines 0 to 269 come in order, each as ME_COLUMNS beats of eight
samples (sample 8t + j in bits [8j+7:8j] of beat t). ``ref_tuser[0]`` marks
the first beat of a field and ``ref_tlast`` the last beat of each line.

The band for block row r holds lines 8r-6 to 8r+13. Lines 0 to 13 are loaded
at the start of a reference field. Before row r (r from 1 to 32) the eight
lines 8r+6 to 8r+13 are loaded, which replaces lines 8r-14 to 8r-7. No line
is loaded before row 33. Each reference field therefore consumes exactly 270
lines (14 + 32 x 8). The reference stream is back-pressured while a row is
scored, because the band cannot be refilled then.

A read of a line outside 0 to 269 reads the nearest line inside it, and a
read of a column outside 0 to 8 x ME_COLUMNS - 1 reads the nearest column
inside it. Line L is kept in macro L mod 5 at word
120 x ((L mod 20) div 5) + (column div 8).

7.3 Search
----------

For block (c, r) with samples cur[y][x], the cost of a vector (vx, vy) is

SAD = sum over y, x of \|cur[y][x] - ref(8r + y + vy, 8c + x + vx)\|

Every candidate is first clamped to vx in -32 to 31 and vy in -6 to 6. The
candidates, in order, are listed below.

===  ====================================================================
No.  Candidate
===  ====================================================================
0    zero
1    the vector chosen for (c-1, r), zero at c = 0
2    the vector chosen for (min(c+1, COLUMNS-1), r-1), zero at r = 0
3    the other buffer's vector of (c, r), zero when that buffer holds no
     field
4    the other buffer's vector of (c, min(r+1, 33)), zero likewise
5-7  B + D[(3n + i) mod 8], i = 0, 1, 2
===  ====================================================================

B is the best of candidates 0 to 4, n = 120 r + c, and D is (1,0), (-1,0),
(0,1), (0,-1), (2,0), (-2,0), (0,2), (0,-2). The best candidate has the
lowest SAD, and on a tie the earlier candidate wins. The chosen vector of
block (c, r) is written as vector i = 120 r + c of the write buffer, in word
i div 4 at bits [16 (i mod 4) + 15 : 16 (i mod 4)], by a masked write. Word w
of buffer b lies in macro 2b at w for w < 512, else in macro 2b + 1 at
w - 512.

When the last block of row 33 is written, the estimator has completed the
field: the buffers swap, the other buffer is marked as holding a field, and
FIELD_COUNT is incremented. After a core reset the write buffer is 0 and
neither buffer holds a field.

7.4 Vector buffer under write
-----------------------------

A tile whose header names the write buffer uses zero vectors for all its
blocks, sets STATUS.zero_vectors and increments ZERO_TILES. A tile that
names a buffer that holds no field (after a core reset, before the
estimator has completed the fields that fill it) is treated the same way.
The buffer is compared when the dispatcher takes the header from the tile
port's two-beat buffer, after it has sent the previous tile's last footprint
beat. It starts to fetch the tile's vectors at the same time, which can be
before the slot's previous tile has been released (section 3.3). ZERO_TILES
and STATUS.zero_vectors count a tile when the dispatcher takes its header.

7.5 Output field phase
----------------------

Because there are only two vector buffers, the output is phase-locked to
the input. Every tile of the output field that uses input field n's vectors
must be fetched by the dispatcher after field n's estimation completes
(FIELD_COUNT reaches n) and before field n+1's completes. A tile outside
this window gets zero vectors by section 7.4.

The estimator completes a field within one line (3,080 cycles) of the last
luma beat of block row 33, when the reference stream keeps up. With the luma
stream at input rate, the estimator completes a field about 17 lines after
the field's last active input line. The table below gives the resulting
window in lines of the 1125-line raster, where f is the frame of the input
raster.

============  ===============  ========================  ===================
Input field   Completion       First tile of the output  Last tile before
============  ===============  ========================  ===================
1 of frame f  line 577 of f    lines 577 to 599 of f     line 15 of f+1
2 of frame f  line 15 of f+1   lines 15 to 37 of f+1     line 577 of f+1
============  ===============  ========================  ===================

The output field's tiles are taken to be fetched over its 540 active lines.
The window for the first tile is therefore one field period less the active
output time, about 22 lines, and an output raster aligned with the input
raster (output field 2 of frame f using input field 1 of frame f) lies
inside it. The derivation is in the sampler specification, section 5.4.

8 Registers
===========

Registers are 32 bits wide at word addresses (``haddr[1:0]`` is ignored).
Only word accesses are defined, and a narrower write writes the whole word
from ``hwdata``. Unlisted addresses read as zero and ignore writes, with an
OKAY response. Writes to read-only registers and fields are ignored. The
registers are listed below.

=======  ============  ======  ==========  ==============================================
Offset   Name          Access  Reset       Fields
=======  ============  ======  ==========  ==============================================
0x000    ID            RO      0x53500100  [31:0] block identifier
0x004    MARGIN        RW      2           [2:0] motion margin
0x008    ME_COLUMNS    RW      120         [6:0] blocks per row, 1 to 120
0x00C    STATUS        RW1C    0           [0] zero_vectors (sticky);
                                           [1] write buffer (RO);
                                           [2] other buffer holds a field (RO)
0x010    FALLBACK      RC      0           pixels that fell back since the last write
0x014    ZERO_TILES    RC      0           tiles that used zero vectors
0x018    PIXELS        RC      0           pixels sent on the pixel port
0x01C    FIELD_COUNT   RC      0           fields completed by the estimator
0x020    SCRATCH       RW      0           [31:0]
0x024    VECTOR_INDEX  RW      0           [11:0] vector index, [12] buffer
0x028    VECTOR_DATA   RO      \           [15:0] the vector at VECTOR_INDEX
=======  ============  ======  ==========  ==============================================

Access RC marks a 32-bit counter that counts up and wraps, reads without
side effects, and is cleared by a write of any value. Unused bits of every
register read as zero. MARGIN and ME_COLUMNS are changed only between
fields, while the tile and luma streams are idle, and a change while they
run gives unspecified pixels or vectors for the field in progress.
ME_COLUMNS values outside 1 to 120 are stored but give unspecified vectors.

A read of VECTOR_DATA returns the vector that VECTOR_INDEX selects when the
read reaches the core. A vector index above 4079 returns an unspecified value.

9 Resets and the register slave
===============================

9.1 Reset inputs
----------------

``rst_n`` resets the core domain (``clk``) and ``hresetn`` the AHB slave
(``hclk``). Both are active low, asserted asynchronously and released
through a two-flop synchronizer in their own domain. In test mode
(``test_mode`` = 1) the synchronizers are bypassed and the reset inputs act
directly. Either reset may be asserted alone, at any time and for any length
that the reset synchronizers' flip-flops accept (the kit's minimum pulse width
on their reset pin), in mid-traffic. No clock edge is needed for a full reset.

9.2 AHB-Lite transfers
----------------------

The slave takes a transfer when ``hsel``, ``htrans[1]`` and ``hready`` are
high at the end of an address phase. IDLE and BUSY transfers get an OKAY
response with no wait states. The register file lives on ``clk``, so every
register access crosses to the core and back and is answered after wait
states (``hreadyout`` low). The number of wait states depends on the clock
phase and on core-side arbitration (a VECTOR_DATA read waits for the vector
store), and software must not depend on it. An ERROR response takes the two
cycles that AHB-Lite prescribes.

9.3 Crossing
------------

The only crossing between ``hclk`` and ``clk`` is in the register slave. A
request (``hclk`` to ``clk``) and an acknowledge (``clk`` to ``hclk``) are
four-phase levels, both reset to 0 and each received through a two-flop
synchronizer. The address, write flag and write data registers (on
``hclk``) are loaded as the request rises, and the read data register (on
``clk``) as the core performs the access. They are held stable while a
request is open and have no reset. The core acts on a request only when it
has seen the request low since its own reset ended, and it performs each
request exactly once.

A transfer proceeds in four phases: the slave raises the request, the core
performs the access and raises the acknowledge, the slave completes the AHB
transfer and lowers the request, and the core lowers the acknowledge. The
slave starts the next register access only when it has seen the acknowledge
low.

Each side also passes its reset state to the other through a two-flop
synchronizer, and the two sides link up again after a reset of either one
as follows. The slave holds its active level low during its own reset, for
five ``hclk`` edges after the release and after it sees a core reset. The
core disarms while it sees active low, and reports once it has seen active
low since its own reset. The slave raises active only after that report,
and the core arms again once it is idle and sees active high and the
request low. The slave raises a request only while it sees the core armed.
So after a reset of either side no request is raised, and none is acted
on, until both sides have seen the other's handshake idle, and an access
that the core still completes after an AHB reset is never taken for the
next transfer's. A request that a core reset withdraws before the slave's
ERROR point (section 9.6) is raised again once the core is armed.

9.4 Core reset alone
--------------------

The effect of ``rst_n`` asserted while ``hresetn`` stays high is given
below.

=========================  =====================================================
Item                       While ``rst_n`` is low, and after its release
=========================  =====================================================
Datapath                   The dispatcher, lanes, collector and estimator return
                           to their reset state, and every tile, address and
                           pixel in flight is discarded.
Register file              Every register returns to its reset value.
Vector store               Write buffer 0 and neither buffer holds a field (the
                           contents are kept but not used, section 7.4).
Stream ports               ``tile_tready``, ``ref_tready``, ``luma_tready`` and
                           ``addr_ready`` are low, and ``pix_valid`` is low.
AHB slave                  Answers with ERROR every register transfer that
                           starts while ``rst_n`` is low and every transfer in
                           progress when it falls. A transfer in progress may
                           instead be answered OKAY, and is then performed
                           once, when it ends less than five ``hclk`` cycles
                           after ``rst_n`` falls or when ``rst_n`` rises again
                           less than six ``hclk`` cycles after the transfer
                           started. Its own state is kept.
After release              The stream ready outputs rise within four ``clk``
                           cycles after ``rst_n`` rises. Tile numbering
                           restarts at 0.
=========================  =====================================================

After a core reset the tile and address producers restart at the first tile
of a field. The luma and reference producers restart together, at the first
beats of a matching pair of fields (``luma_tuser`` and ``ref_tuser``): input
field m with reference field m-2, the previous field of the same parity.
Beats that either stream offered before or during the reset are dropped,
even where the estimator had already taken the other stream's first beat.
Neither stream carries a field number, so the estimator cannot detect a
producer that restarts at an unmatched pair, and would then compare every
later field with one of the opposite parity. A producer that resumes in the
middle of a tile leaves the tile and address streams out of step for every
later tile.

9.5 AHB reset alone
-------------------

The effect of ``hresetn`` asserted while ``rst_n`` stays high is given
below.

=========================  =====================================================
Item                       While ``hresetn`` is low, and after its release
=========================  =====================================================
AHB slave                  Returns to its reset state, with the request low.
                           ``hreadyout`` is high and ``hresp`` is OKAY while
                           ``hresetn`` is low, as AHB-Lite requires.
Transfer cut off           A register transfer in progress is performed once or
                           not at all. A cut-off write may or may not change the
                           register, and never changes it twice.
Core domain                Keeps running. The register file keeps its values,
                           and every stream and the estimator continue unharmed.
After release              The slave inserts wait states on the first transfer
                           until the core has seen the reset and is idle, then
                           performs it normally.
=========================  =====================================================

9.6 First access after a reset
------------------------------

A transfer offered in the first cycle after a reset ends is accepted, and
the outcome of every case is given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - Stream transfer in the first ``clk`` cycle after ``rst_n`` rises
     - Accepted once the port's ready rises. Nothing is lost.
   * - AHB transfer in the first ``hclk`` cycle after ``rst_n`` rises
     - OKAY, after wait states while the slave sees the core's reset end. A
       read returns the reset value.
   * - AHB transfer whose address phase is driven from the ``hclk`` cycle
       in which ``hresetn`` rises on
     - Performed, after wait states until the core has seen the reset and
       is idle.
   * - AHB transfer while ``rst_n`` is low
     - ERROR, possibly after wait states.

A transfer that starts while ``rst_n`` is low but less than six ``hclk``
cycles before its release may be answered either way. The slave holds such a
transfer in wait states until its view of the core's reset state is
settled, so a transfer that starts after ``rst_n`` has risen is never
answered with ERROR.

10 Lane partition ports
=======================

The lane's inputs are registered at its edge and its outputs leave
registers. Its parameters are ``MULTIPLIERS`` (6 to 10, default 6) and
``LOAD_QUEUE_DEPTH`` (default 12). The ports are listed below.

==================  =====  ======================================================
Port                Dir    Use
==================  =====  ======================================================
clk, rst_n          in     core clock, reset (already synchronized by the top)
scan_en, test_mode  in     test controls
scan_in[7:0]        in     scan chain inputs
scan_out[7:0]       out    scan chain outputs
load_valid          in     one load queue entry, no ready, credit controlled
load_kind[1:0]      in     0 window header, 1 vectors 0-7, 2 vectors 8-15,
                           3 footprint beat
load_slot           in     slot of the entry
load_address[8:0]   in     footprint beat: {field, line pair[3:0], word[3:0]}
load_last           in     last footprint beat of the slot's tile
load_data[127:0]    in     header beat, eight vectors (entry 8h + e in
                           [16e+15:16e]) or footprint beat
load_credit         out    one pulse per queue entry freed
request_valid       in     request
request_ready       out    lane can take a request this cycle
request_kind[1:0]   in     0 pair, 1 single, 2 black single, 3 slot release
request_odd         in     a single pixel at an odd column (chroma Cr)
request_slot        in     tile slot
request_tag[4:0]    in     collector slot
request_x0, _y0     in     [17:0] first (or only) pixel position
request_x1, _y1     in     [17:0] second pixel of a pair
result_valid        out    one result per pair or single, none for a release
result_tag[4:0]     out    tag of the request
result_pixel0       out    [29:0] {K, C, Y} of the first pixel
result_pixel1       out    [29:0] {K, C, Y} of the second pixel
result_fallback     out    [1:0] fallback flag of each pixel, [0] for
                           ``result_pixel0`` and [1] for ``result_pixel1``.
                           A black single returns zero here and in
                           ``result_pixel1``.
loaded_valid        out    pulse when the last footprint beat of a slot has
                           been written to the banks
loaded_slot         out    slot of the loaded pulse
released_valid      out    pulse when a release request has passed the
                           gather stage (all earlier gathers issued)
released_slot       out    slot of the released pulse
==================  =====  ======================================================

A footprint beat with load_address {f, r, w} in slot s writes word [59:0] to
bank 0 and [123:64] to bank 1, both at address {s, f, r, w}. Field 0 is A and
field 1 is B. A single pixel (kind 1) takes Cb when ``request_odd`` is 0 and
Cr when it is 1, at its own position, and ``result_pixel1`` is zero. A black
single (kind 2) reads no bank and returns Y 64, C 512, K 0.

From the cycle in which a request is accepted (``request_valid`` and
``request_ready`` high at the lane's port) to the cycle with
``result_valid``, at most 18 cycles pass when no load takes a bank cycle
from it or from a request accepted before it that is still in the lane. This
holds for every value of ``MULTIPLIERS``.

A lane takes a pair or a single no more often than once in
max(2 x ceil(24 / ``MULTIPLIERS``), 6) cycles, so a stream of singles runs
at half the pixel rate of a stream of pairs, and at 6 multipliers the
product cycles, not the banks, set the rate of a stream of pairs (one pixel
per 4.01 cycles).

11 Concurrency
==============

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Load and gather on a lane bank
     - The gather goes first. Once the load queue is half full, loads and
       gathers take turns, one cycle each. A gather that loses a cycle
       lengthens its request's latency beyond 18 cycles, and its result is
       unchanged.
   * - Gather and load of one slot
     - Cannot occur. A slot is loaded only after every lane has released its
       previous tile, and gathered only after every lane has reported it
       loaded (section 3.3).
   * - Lanes returning results in the same cycle
     - All results are taken in that cycle. The collector restores address
       order by tag.
   * - Tile naming the buffer under write
     - Zero vectors for the whole tile, STATUS.zero_vectors set, ZERO_TILES
       incremented (section 7.4).
   * - Buffer swap during a tile's vector fetch
     - The buffer is compared once, when the fetch starts, and all 16
       vectors of the tile follow that decision. The estimator writes the
       new write buffer only after it has received and scored a block of the
       next field, so a fetch that started first reads whole vectors.
   * - Dispatcher, estimator and VECTOR_DATA reads of one vector buffer
     - The reader granted least recently goes first, and after reset the
       dispatcher, then the estimator, then the register read. None waits
       for more than two other grants. The AHB slave inserts wait states
       meanwhile.
   * - VECTOR_DATA read of the buffer under write
     - The order is free, so the read returns the old or the new vector of
       that index.
   * - Counter event and clearing write in the same core cycle
     - The order is free, so the event may or may not be counted.
   * - STATUS.zero_vectors set and cleared in the same cycle
     - The set wins and the bit stays 1.
   * - MARGIN written while a tile's vectors are loaded
     - The order is free for tiles in flight, so the register is changed
       only between fields.
   * - AHB access during a core reset
     - ERROR (section 9.4).
   * - Core reset alone
     - Datapath and register file to reset values, streams not ready, AHB
       ERROR (section 9.4).
   * - AHB reset alone
     - Slave to reset, a cut-off transfer performed once or not at all, core
       keeps running (section 9.5).
   * - First access after either reset
     - Accepted, with wait states on AHB (section 9.6).
