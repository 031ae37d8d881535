.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings on the sampler plan
.. ----------------------------------------------------------------------------

=========================
Sampler design review
=========================

1 Findings
==========

The plan was reviewed before design work, against the sampler requirements
only, for ordinary operation, for limits, errors and mode changes, and for
its budgets. Every finding was shown with a concrete failing case, and the
plan was then fixed. The table below gives each finding of the design
review of the sampler plan (DR-1 to DR-15) with its failing case, severity,
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A motion margin of 2 around field B's window with 16x8 tiles raises
       one lane's bank demand at 0.7 pixels per cycle to 1.10 at 20 degrees.
     - serious
     - Margin limited to 2 pixels and 2 field lines, best tile shape per
       point, out-of-window pixels fall back and are counted.
     - Bank cycle model (model/bank_cycle_model.py), top bench workload
       (``FIGURE pixels_per_cycle``, FALLBACK), lane bench mixed
       (fallback flags).
   * - DR-2
     - A pair at 90 degrees and zoom 2.0 needs three opposite-field lines,
       five words from one bank and 19 to 20 cycles.
     - serious
     - Six gather cycles budgeted, current field read first, its horizontal
       products overlapped with the opposite field's reads.
     - Lane bench latency_90 and latency_20.
   * - DR-3
     - With 6 or 7 multipliers the first schedule took 20 or 19 cycles,
       over the 18-cycle bound.
     - serious
     - Overlapped schedule with four vertical-temporal cycles and the result
       at edge 18.
     - Lane bench latency_90 and latency_20 at ``MULTIPLIERS`` = 6, the
       lane's own value, and at 8 (``make lane-latency-8``).
   * - DR-4
     - With toggle handshakes a pulse on one reset alone makes the core
       access a reset-value address or repeat the last write.
     - serious
     - Four-phase request and acknowledge reset to 0, each side told of the
       other's reset, held registers without reset, wait states after an AHB
       reset, ERROR during a core reset.
     - Top bench handshake, core_reset and ahb_reset.
   * - DR-5
     - An output field that starts 270 lines after input field n ends finds
       field n's buffer under write halfway down.
     - serious
     - Phase-locked output with a window stated in lines, zero vectors and a
       status bit for a tile that names the buffer under write.
     - Top bench phase.
   * - DR-6
     - Eight lines per block row leave row 0 without its upper lines and make
       row 33 wait for reference lines that never come.
     - serious
     - Band centred on the row, lines 0 to 13 preloaded, loading stops after
       line 269, reads outside 0 to 269 take the nearest line.
     - Top bench motion (rows 0, 1, 32 and 33, 270 lines per field).
   * - DR-7
     - A slow address stream lets beats of tile T+2 overwrite slot 0 while
       tile T is still gathered there, or deadlock the queue.
     - serious
     - Header and beats of a tile sent only after every lane has released
       the slot's previous tile.
     - Top bench slow_address, with the lane's bank write assertion.
   * - DR-8
     - At 4,000 x 2,500 um only 73 um remain for the north strip and the
       corridor, which carry about 490 nets.
     - serious
     - Die of about 4,200 x 2,625 um with a 200 um north strip and a 90 um
       corridor.
     - Floorplan check (scripts/check_floorplan) and the top global route
       run (Metal3 and Metal5 overflow in the strip and corridor).
   * - DR-9
     - A core reset partway through a tile leaves the tile and address
       streams one tile out of step for every later tile.
     - minor
     - Producers restart at the first tile of a field after a core reset.
     - Top bench core_reset.
   * - DR-10
     - The ready outputs had no output budget and ``pix_ready`` no input
       budget.
     - minor
     - Budgets of 4.8, 3.9 and 4.3 ns added to the locked limits.
     - The sdc check of the top's early and full sign-off runs.
   * - DR-11
     - A 4-beat load queue against a credit loop of six or more cycles gives
       0.65 pixels per cycle at 0 degrees.
     - serious
     - Load queue of the loop length plus 4 entries (12 for a loop of at
       most 8 cycles).
     - Bank cycle model with the floorplan's loop length and with a queue of
       4, top bench workload.
   * - DR-12
     - A 4-beat tile after a 90-beat tile has its pairs sent to a lane that
       has not yet written its footprint.
     - serious
     - Pairs dispatched only after every lane reports the footprint and
       vector table complete.
     - Top bench mixed_tiles, with the lane's gather assertion.
   * - DR-13
     - Using the even pixel's vector for both pixels shifts 6% of odd pixels
       by the wrong vector, and some pairs need three words on one line.
     - moderate
     - Pairs only within one 16x16 block and two words on every line,
       otherwise single requests.
     - Top bench straddle.
   * - DR-14
     - The band refill leaves about 402 cycles per block, and a field's last
       vectors come several lines into the next input field.
     - minor
     - Block budget derived with the refill, phase window counted from the
       estimator's completion.
     - Top bench motion (``FIGURE cycles_per_block_row``).
   * - DR-15
     - A 30 degree spin at unity zoom needs 1.16 load beats per pixel and
       reaches about 0.57 pixels per cycle.
     - minor
     - None within the fixed memories. The specification states which moves
       run in real time.
     - Top bench spin30, reported as a measured limit.

2 Coverage
==========

Every serious finding has a bench run or a flow run. The bench runs are
those of the top-level testbench (tb/sampler_tb.sv) and the lane testbench
(tb/sampler_lane_tb.sv). Their results, and those of the cycle model and the
floorplan runs, are kept with the runs and are not repeated here.

3 Changes after the review
==========================

The implementation changed the plan in eight ways, which the sampler
specification (sections 4.2 to 4.4, 6.1, 7.1 to 7.3, 8.4 and 9) and the
sampler interface (sections 2, 6.2 and 10) now state. Each change was reviewed as the plan
was, against the requirements and the plan, with its cases worked through
the RTL, the bank cycle model and the first top placement. The table below
gives each change with the failing case found, or none, its severity, the
fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 32 8 20 18

   * - No.
     - Change
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - CR-1
     - Loads and gathers take turns once the load queue is half full.
     - None found in the function. A gather loses at most every other bank
       cycle, so a six-read pair ends by edge 24 and the 32 tags still
       cover it. The sampler interface, section 11, still says that the load
       goes first once the queue is half full.
     - minor
     - Interface row to state the turns.
     - Lane bench mixed, bank cycle model, top bench workload
       (``FIGURE pixels_per_cycle`` 0.753).
   * - CR-2
     - ``MULTIPLIERS`` is 6, so a pair takes 8 product cycles.
     - None found. The longest measured latency is 18 cycles, at the bound
       with no margin. The bank cycle model still charges 6 product cycles,
       the figure for 8 multipliers. Rerun with 8 cycles and a loop of 6 at
       15 degree steps, turns give 0.786 pixels per cycle over the sequence
       (0.795 before) and 0.759 on the workload case (0.762).
     - minor
     - Model to take its product cycles from ``MULTIPLIERS``, as it now
       does (SR-4). No stage may be added to the lane's latency path.
     - Lane bench latency_90 and latency_20 at ``MULTIPLIERS`` = 6, bank
       cycle model.
   * - CR-3
     - Lane of 1,613.76 x 1,156.68 um and die of 5,256 x 3,285 um.
     - The flow mode times ``scan_en`` over one core period from the south
       pins, and the north lanes' scan ports now lie about 3.1 mm away. The
       top placement gives -0.278 ns to ``u_lane0`` (arrival 3.447 ns,
       required 3.170 ns after the lane's 2.108 ns clock tree and 4.053 ns
       setup) and -0.115 ns from ``u_lane0`` to ``scan_out[4]``. Sign-off
       holds these paths constant or at 40 ns, so at global route they
       would break the 0.3 ns correlation of the 200 worst endpoints. The specification still
       gives a 90 um corridor (section 7.3, 929.76 um placed) and 78,000
       placed cells (section 1, about 201,000 placed).
     - moderate
     - Time the test controls in the flow mode as in shift mode, with a
       written reason, and correct both figures. The functional lane ports
       have no failing case (setup at the pins below zero, clock to output
       2.0 to 3.4 ns).
     - Top global route correlation run, CI floorplan check.
   * - CR-4
     - 44 scan chains for 7,332 core flops.
     - The top's synthesized netlist holds 44,835 cells, 1.60 times the
       28,000 cells of the top's limits, and the size check allows 1.5
       (42,000). Of these, 8,473 are ``sg13g2_buf_1``. The sampler
       interface, section 2, and the specification, section 9, still give
       40 scan ports (seven core chains), against 44 in the RTL. Eleven
       chains of at most 800 flops are legal, because ten are the least.
     - serious
     - Synthesize the top without the buffers (36,362 cells, 1.30) or cut
       its flops, and correct both port counts.
     - Top sign-off size check, scan shift simulation through all 44
       chains.
   * - CR-5
     - Credit loop of 6 cycles with a queue of 12.
     - None found. The queue covers the loop plus 4 up to a loop of 8.
       Every hop of the loop is one register stage, the longest about 4 mm
       from the dispatcher to the link registers of ``u_lane1``, and the
       top placement shows no functional path below zero slack. The
       specification, section 11, still lists a loop of 8 cycles.
     - minor
     - Section 11 to state the loop of 6.
     - Bank cycle model at a loop of 6, top bench workload, flat timing of
       the routed top (not yet run).
   * - CR-6
     - The AHB slave takes a transfer started in the first ``hclk`` cycle
       after ``hresetn`` rises.
     - None found. The address phase is sampled while the synchronized
       reset is still low. The slave holds the address, drives
       ``hreadyout`` low and enters WAIT after the release, also when the
       synchronizer resolves one edge late. In RTL simulation only the
       two-edge release is reached.
     - none
     - The transfer is held in wait states and performed only after the
       slave leaves reset.
     - Top bench ahb_reset with a transfer in the first cycle after
       ``hresetn``, and a run that forces the late release.
   * - CR-7
     - The SAD registers each reference macro's read data and its read
       token again on arrival, because the macros span 4 mm and run
       top-07's worst path ran from their read registers through the
       selects to the SAD.
     - None found. The estimator's sequencing waits on the SAD's results,
       and its per-candidate selects now load one phase later, so they
       change only after the delayed last token. The block's rows change
       at least four cycles after their last use. A block takes 71 cycles,
       against about 402 at input rate.
     - none
     - None needed.
     - Top bench motion, phase, vectors and core_reset, which check every
       vector (``FIGURE cycles_per_block_row`` 284).
   * - CR-8
     - The dispatcher takes MARGIN with each tile's header and registers
       base - margin and base + margin, to shorten its vector path.
     - None found. MARGIN is changed only between fields (sampler
       interface, section 11), so every vector of a tile meets the same
       bounds as before. A random comparison of the old and new
       dispatcher over 36,000 tiles with legal MARGIN writes differed in
       no cycle.
     - none
     - None needed.
     - Top bench motion (case pan), straddle and phase.

4 Second review of the plan
===========================

A second review read the plan against the requirements and worked six
cases through it. Every case held for the plan as written. The table below
gives each case, what it showed, its severity, the outcome for the design
and the test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Test or run
   * - SR-1
     - An unrotated pan of 8 pixels per field gives vx = 8. Field B's
       window surrounds the unmoved footprint with a margin of 2, so the
       shifted neighborhoods leave it and motion compensation is lost for
       any motion above the margin.
     - serious
     - Fixed. Each tile header carries a base vector, the median of its
       blocks' vectors, which the producer reads through VECTOR_DATA.
       Window B moves by the base, and the dispatcher's margin test
       compares each vector with the base. The lanes are unchanged.
     - Top bench motion (case pan): no fallback once the pan has settled.
       It fails on the dispatcher without the base.
   * - SR-2
     - A core reset after the estimator has taken the first reference
       beat, while the first luma beat still waits. If the two producers
       then restart at different fields, every later field is compared
       with one of the opposite parity, and no field number shows it.
     - moderate
     - Specified. Both producers restart together at a matching pair of
       fields (sampler interface, section 9.4). The RTL needed no change.
     - Top bench core_reset, with the reset between the two first beats
       and every vector read back.
   * - SR-3
     - ``hresetn`` rises just after an ``hclk`` edge and a master's first
       write ends its address phase at the next edge, with ``hready``
       high from the fabric's default slave, while the slave's
       synchronized reset is still low.
     - none
     - Already handled (CR-6). The slave samples the address phase while
       its synchronized reset is low and holds the transfer in wait
       states.
     - Top bench ahb_reset, with ``hready`` driven as a fabric
       multiplexer drives it: OKAY after 9 wait states, data read back.
   * - SR-4
     - With load priority at half full, loads hold the banks for a whole
       tile, after which the multipliers alone pace the gathers: 0.57
       pixels per cycle at 20 degrees. The plan's model covered only the
       bank scheduler.
     - serious
     - Already handled by the turns of CR-1. The bank cycle model now
       follows the lane RTL with its two contexts, 8 product cycles and
       request port, and an always-valid source. It gives 0.572 at 20
       degrees with load priority, and with turns 0.686 there and 0.775
       over the sequence. Between 15 and 30 degrees single points lie at
       0.68 to 0.70.
     - Bank cycle model, top bench workload (0.752, model 0.752).
   * - SR-5
     - At zoom 1 with a source offset of 1.5 pixels, output pixels 14 and
       15 lie in different blocks and travel alone, so pixel 15 cannot
       compute its Cr at pixel 14's position, as the plan requires.
     - moderate
     - Already handled. The sampler interface, section 4, has a lone pixel
       take its chroma at its own position with its own block's vector,
       so the lane's result depends on its own request only. The Cb and
       Cr of such a pixel pair are then taken one output pixel apart.
     - Top bench straddle, two tiles with lone pixels on both sides of a
       block edge, with equal and with different vectors.
   * - SR-6
     - At 90 degrees and zoom 0.8, two adjacent pixels 1.25 frame lines
       apart need three lines in both fields, eight reads from one bank,
       and a result at edge 19 or 20.
     - serious
     - Already handled. The pairing rule sends two pixels as a pair only
       when they lie less than one frame line apart, so a pair spans three
       lines in at most one field and needs at most six gather cycles.
     - Top bench straddle and lane bench latency_90, each with a tile at
       90 degrees and zoom 0.8 (latency at most 18 cycles).

5 Review of release 1.0
=======================

Release 1.0 (runs lane-08 and top-31) was read again against the
requirements' exit criteria, and its rebuild from a clean checkout was
repeated (runs lane-09 and top-32, the flow of release 1.0 at commit
b6af689). The table below gives each finding with its failing case, its
severity, the fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RR-1
     - ``make signoff`` in an empty build folder stopped in the top's ECO
       stage, because the rule for the empty list of ECO-changed cells
       wrote its file before the folder existed, and its own checks
       stopped at the first failing one.
     - moderate
     - The rule makes its folder. ``make signoff`` runs every own check
       and fails at the end with the list of those that failed.
     - The clean rebuild of release 1.1 (runs lane-10 and top-33).
   * - RR-2
     - The top's wire RC table came from run top-18, before the TopMetal1
       tracks moved to 3.28 um, and read TopMetal1 capacitance 5.8% below
       OpenRCX on run top-31.
     - moderate
     - Table written again from run top-32's extraction (TopMetal1
       0.1557 fF/um) and the top rebuilt on it.
     - ``make rc-compare rc-compare-bad`` on run top-33.
   * - RR-3
     - On the lane's 200 worst setup endpoints the global-route slack
       lies up to 0.79 ns below sign-off's (91 outside 0.3 ns). The global
       route is as long as the routed wire, but the estimate adds a Metal2
       wire from each of 126,645 pins to the centre of its 7.2 um gcell,
       22% more net capacitance than extracted.
     - minor
     - None in the flow. No global-route setting reaches the estimate's
       pin wires, and lowering the table would hide the error. The window
       stays open with this cause.
     - Runs lane-gr-1 to lane-gr-3 (runs/lane_gr_window.rst),
       ``make stage-margins-lane``.
   * - RR-4
     - ``scan_en`` was held by case analysis in every signed-off mode, so
       its tree was timed nowhere. Timed in shift mode on run top-32, it
       reached the north lanes 94 ns after the edge (setup -54.85 ns at
       ``u_lane1/scan_en``), because placement's fanout repair had strung
       it into a chain of about 130 buffers. A tester at 25 MHz would
       capture with the enable still high in most of the die.
     - serious
     - ``scan_en`` timed in shift mode with 20 ns for the tester at both
       levels, and a balanced buffer tree built for it at the top's
       placement (flow/sampler/scan_enable.tcl).
     - Slack check of shift mode in the sign-off of runs lane-10 and
       top-33.
   * - RR-5
     - The scan shift check's bad input followed the chain through
       buffers only, so it lost lane chain 3 at the first hold delay cell
       after 49 of 675 flops and was never built.
     - minor
     - The generator follows buffers and delay cells, and cuts the middle
       flop of the chain as built.
     - ``make scan-shift-bad`` in every clean run.
   * - RR-6
     - The lane's abstract carried no antenna areas, so neither the top's
       flow nor sign-off checked the top's nets into the lanes' inputs.
     - moderate
     - flow/sampler_lane/antenna.py adds the gate area behind each input
       and the driver's diffusion behind each output. The diode beside
       each lane input stays, because the top's check cannot add the
       lane's own wiring on that net.
     - Antenna check of the top's sign-off on run top-33,
       ``make views-check views-check-bad``.
   * - RR-7
     - Run top-33's last ECO round left ``place41788/X``, a sg13g2_buf_1
       driving 964 um of wire into ``u_lane1/load_data[118]``, at 300.1 fF
       against 300, and the top failed sign-off's electrical check on it.
       The ECO took its pins from ``report_check_types -violators``,
       whose fuzzy comparison drops a capacitance slack under 1 fF.
     - moderate
     - flow/sampler/upsize.tcl reads the worst pins of each check and
       takes every pin within 5% of its limit (flow/sampler/eco.tcl), as
       placement repairs to a margin.
     - Test ECO round on run top-33's database (run top-eco-1), and the
       electrical check of the release rebuild.
   * - RR-8
     - The lane's timing view was optimistic by up to 0.777 ns at a lane
       input (setup, slow corner), because it was characterised at zero
       input slew and without the derates. Flat timing of run top-33
       found the reset release into ``u_lane0`` 0.036 ns short where the
       hierarchical sign-off passed it by 0.251 ns.
     - serious
     - flow/sampler_lane/views.tcl characterises setup at the kit's max
       transition, writes that limit into the view, and adds each check's
       derate share. The top's flow then repairs the reset release on an
       honest view. A balanced reset tree as for ``scan_en`` was tried at
       placement and was slower into the lanes (run top-reset-1).
     - ``make view-error view-error-bad`` and flat timing of the release
       rebuild.
   * - RR-9
     - After a reset of one side the register crossing took an old level
       for a new one. An AHB reset during a VECTOR_DATA read let the core
       finish the read after the slave had raised the next request, so
       every later transfer completed with the acknowledge and data of the
       one before. A short AHB reset let the core write a cut-off write's
       data to the next transfer's address, which the slave had loaded
       while still in reset. A core reset of one ``clk`` cycle let the core
       act on a request that the slave had already answered with ERROR.
     - serious
     - The two sides link up again after either reset (sampler interface,
       section 9.3). The slave holds active low for five edges and until
       the core reports that it has seen it low, and the core arms only
       when idle. The address phase is kept aside and the held registers
       load only as the request rises. A request withdrawn by a core reset
       before the ERROR point is raised again.
     - Top bench ahb_reset and handshake, which fail on the RTL before the
       change (the sweep in 279 of 500 trials).
   * - RR-10
     - ``hreadyout`` stayed low until the next ``hclk`` edge after
       ``hresetn`` fell, and kept its power-up value when no edge came.
     - minor
     - ``hreadyout`` and the two flags of a transfer offered during the
       release are reset by the ``hresetn`` pin. Their release is not
       synchronized, which is safe because each takes its reset value
       again at that edge. Sign-off lists this crossing as scheme other,
       taken on its reason.
     - Top bench ahb_reset, continuous check while ``hresetn`` is low.
   * - RR-11
     - ``scan_en`` had an input delay on ``clk`` only, so its path to the
       95 flip-flops of the ``hclk`` chain was a clock-to-clock path whose
       hold the crossing exceptions removed, in shift mode and in the flow.
     - minor
     - ``scan_en`` and ``test_mode`` are launched on ``hclk`` as well, with
       the tester's ``hclk`` in phase with ``clk`` (sampler integration
       notes, section 2).
     - Top sign-off, shift mode.
   * - RR-12
     - The GDS of commit 1d74bca, measured with a copy of the kit's
       antenna deck that counts a diode only from the metal that joins it,
       had a net into an SRAM input (``A_ADDR[7]`` of
       ``u_motion.u_band.g_macro[2]``) at a cumulative Metal4 ratio of 223
       against 200. check_antennas and sign-off see the SRAM input as its
       LEF gate area alone, and the kit's deck counts a driver that only a
       higher metal joins.
     - moderate
     - A diode beside every SRAM input that a logic cell drives, at both
       levels, before the first route (sampler integration notes, section
       7.5).
     - ``make antenna-gds-lane antenna-gds-top`` on runs lane-13 and
       top-38, ``make antenna-gds-bad``.
   * - RR-13
     - Two one-line faults passed every top run: the dispatcher's last
       footprint beat waiting for either vector entry instead of both, and
       the estimator's ``block_loaded`` left without its reset. No case had
       a short tile with estimated vectors, and no core reset fell while a
       luma block waited for its band.
     - moderate
     - Top bench mixed_tiles plays the mixed_vectors case, and core_reset
       asserts ``rst_n`` with a block loaded (verification notes,
       section 4).
     - Planted faults of the top's sign-off configuration, faults check.
