.. ----------------------------------------------------------------------------
.. verification.rst    Testbench runs, own checks and open survivors
.. ----------------------------------------------------------------------------

==========================
Sampler verification
==========================

1 Testbenches
=============

Both testbenches were written from the sampler interface by an engineer who
did not write the RTL, and every expected value comes from the reference
model's cases in tests/cases. The top-level bench runs the runs below.

===============  ===========================================================
Run              Checks
===============  ===========================================================
workload         rotating, zooming sequence, every pixel; prints
                 ``FIGURE pixels_per_cycle``
spin30           30 degree spin at unity zoom, a measured limit (DR-15)
core_reset       ``rst_n`` alone in mid-traffic, restart at a field (DR-9),
                 a read and a write in the first ``hclk`` cycles after
                 the release, ``rst_n`` between the first reference
                 beat and the first luma beat, with both streams restarted
                 at a matching pair of fields and every vector read back
                 (SR-2), ``rst_n`` while a whole luma block waits for its
                 reference band, with the field rerun and every vector read
                 back, then both resets and the mixed_tiles case in test
                 mode
ahb_reset        ``hresetn`` alone in mid-traffic and during a transfer, and
                 a write and a read whose address phase ends at the first
                 ``hclk`` edge after the release (SR-3), then from a
                 power-on reset at 25 clock phases a VECTOR_DATA read cut
                 off by ``hresetn`` with five transfers after it, a cut-off
                 write followed by a second short reset, and ``hreadyout``
                 and ``hresp`` watched continuously while ``hresetn`` is
                 low (RR-9, RR-10)
handshake        register crossing after resets of one domain (DR-4), a
                 read and a write starting one ``hclk`` cycle before and
                 0 to 3 cycles after ``rst_n`` rises, ``rst_n`` pulses of
                 0.3 to 1.2 ns during a held read at 25 clock phases, and
                 1500 random transfers against random pulses on either
                 reset, checked against the outcomes and the core reset
                 windows of interface sections 9.4 to 9.6 (RR-9)
phase            output phase inside and outside the window (DR-5)
motion           estimator on 270-line reference fields (DR-6, DR-14), then
                 a pan of 8 samples per field over three fields, with tiles
                 moved by their base vectors and one tile naming the buffer
                 under write (SR-1)
slow_address     tiles always valid against a slow address stream (DR-7)
mixed_tiles      tiles of very different sizes back to back (DR-12), then
                 the mixed_vectors case, in which each one-pixel tile with
                 estimated vectors is followed at once by a large tile
straddle         pairs across block boundaries and zoom 0.5 (DR-13), lone
                 pixels on both sides of a block edge (SR-5), and 90 degrees
                 at zoom 0.8, where no address pairs (SR-6)
backpressure     ``pix_ready`` held low in stretches, every register
vectors          random reference luma, vector read-back during dispatch,
                 every VECTOR_DATA read within 4 wait states of the
                 quickest (interface section 11)
===============  ===========================================================

Each pixel entry of a case carries the pixel's fallback flag. A run that
reads FALLBACK with the pixel port quiet compares it with the flags of the
pixels delivered since the counter was cleared, and phase and motion do so
after every group. The bench's AHB master sees ``hready`` as a fabric
multiplexer gives it: the sampler's ``hreadyout`` during the data phase of a
transfer to the sampler, and otherwise, in reset too, the default slave's
high level.

Every run holds ``scan_en`` and ``test_mode`` at 0 except the end of
core_reset, which sets ``test_mode`` to 1 with ``scan_en`` at 0. It counts
the ``clk`` edges from a release of ``rst_n`` to the rise of each stream
ready, once in functional mode and once in test mode. Because test mode
bypasses the two-flop reset synchronizer, every ready must rise two edges
sooner in test mode. The phase also checks the stream readies, ``pix_valid``,
``hreadyout`` and ``hresp`` while both resets are low, the register reset
values, a read in the first ``hclk`` cycle after ``rst_n`` rises, the first
write and read after ``hresetn``, and every pixel of the mixed_tiles case.

The reset cases of the register crossing run at the nominal clocks, and
the reset sweep passes as well with ``clk`` periods from 5 to 10 ns. Its
transfers answered OKAY end at most 2.99 ``hclk`` cycles after the fall of
``rst_n``, or see ``rst_n`` rise at most 4.23 cycles after their address
phase. The crossing's handling of resets was not proved formally. The
windows need an ``hclk`` cycle shorter than two ``clk`` cycles, the lower
limit of interface section 1, because ``core_active`` stays low for only
two to three ``clk`` cycles after ``rst_n`` rises.

The lane bench runs latency_90 and latency_20 (DR-2 and DR-3, every
request's latency at most 18 cycles), mixed and mixed_fast (loads against
gathers), reset, and noise and noise_fast (random words, tall windows and
sums beside a rounding step). The mixed run then runs the lane_blacks case,
in which six black singles are queued between two pairs while a burst of 24
slot 1 beats, sent once the first request is accepted, takes every other
bank cycle from the slot 0 gathers. In every run the bench also checks the
result times of black singles, as section 3 describes. The latency_90 case holds a second tile at
90 degrees and zoom 0.8, whose addresses all travel alone (SR-6).
``make lane-latency-8`` repeats the latency runs on a lane copy with 8
multipliers.

2 Own checks
============

The sign-off tool does not make the checks below. Each is seen to fail on
a committed bad input.

=====================  ====================================  ======================
Check                  What it holds                         Bad input
=====================  ====================================  ======================
scripts/xcheck.sh      no control output unknown after       tests/cases/xcheck_bad
                       reset, Icarus, both levels' netlists
scripts/scan_shift.sh  every chain shifts, length at most    tests/cases/scan_bad
                       800, one clock domain
check_floorplan.tcl    utilization, pin sides, macro         tests/cases/
                       orientation, chains, layers           floorplan_bad.tcl
rc_compare.py          pre-route R and C within 5%           make rc-compare-bad
stage_margins.py       stage margins against sign-off        make stage-margins-bad
flat_timing.tcl        flat timing of both levels            make flat-timing-bad
=====================  ====================================  ======================

The four-state check runs on the synthesized netlists, because Icarus 13
cannot elaborate members of unpacked struct arrays and indexed packed arrays
followed by another select, which the RTL uses.

3 Surviving mutants
===================

The sign-off tool's mutant check passes its bars at both levels. Each
survivor of the current draw was repeated with its own run. For none of
them was an input sequence found that changes a value or an order that
the interface fixes, and the table below gives the reason for each.

======  ======  ==============================  ============================================
Level   No.     Change                          Why no run fails
======  ======  ==============================  ============================================
lane    8       vertical rounds 0 and 1 (and    Equivalent at the lane's 6 multipliers. The
                2 and 3) stored swapped         four vertical products of a worker, the
                                                rounding constant among them, are added into
                                                one 23-bit sum before the shift, and all four
                                                are stored for every pair and single before
                                                the sum is read. The swap only reorders the
                                                terms. At 8 multipliers it would mix
                                                components, but a bench may not override the
                                                parameter.
lane    90, 92  one field A, line 0 operand of  Not reached. The extra write changes a result
                context 0 (90) or 1 (92) also   only when it lands between the context's last
                written on word-0 reads and     field A read and its first product. It comes
                idle cycles                     at least 7 cycles after the next pair or
                                                single is accepted and 3 cycles after the
                                                pair or single before leaves the lane, so
                                                only black singles queued between those two
                                                can hold the first product back. The last of
                                                them would then leave the lane at least 9
                                                cycles after that acceptance and 5 after that
                                                earlier result, and every lane run fails if
                                                one does. The closest run is lane_blacks, 2
                                                cycles short, then lane_mixed, 3 cycles short.
top     3       ``diag_request`` inverted in    The core then also reads vectors in idle
                the idle cycles of the          cycles of the register file. Each such read
                register file                   uses the current VECTOR_INDEX, which only a
                                                register access can change, so a VECTOR_DATA
                                                read that takes one of them returns the same
                                                vector, and the others go unused. Only the
                                                activity of the vector store and the timing
                                                of the dispatcher's and estimator's accesses
                                                change, and the interface leaves both free.
top     11      register reads always beat the  Neither access writes, so both orders return
                dispatcher at the vector store  the same words. Only the wait states of the
                                                AHB read and the timing of the tile's vector
                                                fetch change, and the interface leaves both
                                                free.
top     106     lane 3's field B rounds also    Redundant. Rounds 0 and 1 of a context
                wait for its field A data       already wait for its field A data, and that
                                                flag stays set until the context is freed
                                                after its last round, so the added condition
                                                always holds where it is tested.
======  ======  ==============================  ============================================

Top mutant 7 (the held transfer registers loaded on every edge) survived
the draw of the register crossing change in CI, because it only matters
when the core completes a cut-off write after an AHB reset. The ahb_reset
run now drives other data on ``hwdata`` at the reset and catches it in 61
of 75 cases. The draw numbers follow the RTL, so the survivors of the
earlier draw (10 and 107) are 11 and 106 in this one.

The run ``signoff run signoff/sampler_lane.toml --only bench,mutants``
passes every lane run and both mutant bars (29 of 30 and 18 of 20 caught),
with 8, 90 and 92 surviving as listed. Each of the two result checks was
seen to fail on a bad expectation. With the 9-cycle bound lowered to 7, the
mixed run fails on lane_blacks (a black single 7 cycles after the next
acceptance and 6 after the earlier result). With the VECTOR_DATA spread set
to 0, the vectors run fails on the reads that took 14 wait states.

The vector store serves the least recently granted reader first, as the
concurrency table of the interface states. A VECTOR_DATA read therefore
waits for at most two other grants, which the vectors run checks. Its 408
reads took 13 to 14 wait states. A build with the arbiter changed to the
fixed order (dispatcher, estimator, register read) gave the same 13 to 14,
because the run never has all three readers waiting at once, so the check
bounds the rule but does not tell the two orders apart.

Mutant 22 (reset synchronizer not bypassed in test mode) survived while no
run set ``test_mode``, and the core_reset run now catches it. The tool names
the AHB instance, but the mutated select is the one fed by ``rst_n``, which
shares the source line. In test mode the core then leaves reset two ``clk``
edges after ``rst_n`` rises, and every stream ready rises as late as in
functional mode. Tracing the survivor showed a miss that no mutant stands
for. A register transfer offered in the first ``hclk`` cycle after ``rst_n``
rises was answered with ERROR, whereas section 9.6 of the sampler interface
gives OKAY after wait states. The core_reset and handshake runs used to retry
such transfers. They now offer reads and writes one ``hclk`` cycle before
and 0 to 3 cycles after the release and fail on ERROR or a wrong value, and
with the RTL of that time both runs failed. The register slave now waits
eight ``hclk`` edges before it answers ERROR, long enough for a release of
``rst_n`` by the end of the address phase to reach its view of the core's
reset state, and both runs pass.

4 One-line RTL faults
=====================

Two one-line faults passed every top run until the steps below were added.
Each is a patch in tests/faults/, listed as a planted fault in the top's
sign-off configuration with the run that must fail on it, and the sign-off
tool's faults check plants it in a copy of the project. With the bench
before these steps both faults pass their runs and the check fails.

With the dispatcher's last footprint beat waiting for either vector entry
instead of both (sampler_dispatcher_load.sv), a tile of a few beats sends
its last beat right after the low entry, 14 cycles after its header. Two of
its eight vector reads are then still in flight and the last has not been
granted, so its high entry is never sent. The next tile's header, taken in
the following cycle, restarts the read and response counts, and the two late
responses fill that tile's first table row, which moves its vector rows by
one. No earlier case had a short tile with estimated
vectors, because the short tiles of mixed_tiles use zero vectors and fetch
none. In the mixed_vectors case the first large tile mismatches from its
first pixel, and 788 pixels differ.

With the asynchronous reset of the estimator's ``block_loaded`` removed
(sampler_motion_estimator.sv), a block taken before ``rst_n`` is searched
again as block (0, 0) after the release, and every later block is scored
one position late. The core_reset run now asserts ``rst_n`` with the
reference stream held, once the 16 beats of block (0, 0) and three more
have been taken, and reruns the field. With the fault the run reports 2,009
mismatches in pixels, FALLBACK and vectors, and FALLBACK reads 1,262
instead of 18.
