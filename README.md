# Sampler

The sampler is the motion-compensated interlaced source sampler of a
broadcast DVE processor, on IHP SG13G2 at 103.95 MHz. For every output pixel
of a 1080i59.94 picture it takes a warped source address, gathers a 2x2
neighbourhood from the current field and from the opposite field shifted by
a motion vector, and returns fill (Y, Cb/Cr 4:2:2, 10 bit) and key. A
block-matching motion estimator on decimated luma produces the vectors. The
top level `sampler` places one hardened partition, `sampler_lane`, four
times, and holds 17 SRAM macros.

![Routed top by unit: four lanes in the north-east, the PLL keep-out in the south-west, two SRAM rows in the south (run top-38, ECO round 2)](runs/top_38_routed.png)

![Routed lane by unit, two 1024x64 banks along its north edge with their pins facing the logic (run lane-10)](runs/lane_10_routed.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the integration notes (views, pins, clocks, supplies,
scan, flow defaults) in doc/integration.rst, the verification notes in
doc/verification.rst and the review table in doc/design_review.rst.

## Status

**The design is not signed off**, because two of its own checks fail: the
lane view error (`make view-error`, optimistic by up to 0.053 ns against
0.05 ns at four `scan_out` pins of `u_lane2`) and the global-route window
of the stage margins, both in the pending list. Both levels give SIGNOFF
PASS on runs lane-13 and top-38, one `make signoff` in an empty build
folder started at commit b2cf444 and brought forward to 7982d11 before
the top's sign-off. `sampler_lane` gives SIGNOFF PASS with 28 checks and
`sampler`, with the lane placed four times and its two planted faults,
SIGNOFF PASS with 30 checks (the lock is not applicable in that clone).
`signoff run --release` on the same databases, the locked limits
compared, passes both (lane 30 checks, top 32).
The strict antenna check on the GDS, macros included, finds no net above
its margin at either level.

Figures below come from runs lane-13 and top-38 unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (30 with the release bars and the lock compared) | lane-13 |
| Top sign-off, lane placed four times | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the two planted faults (32 with the release bars, the lock and the record compared); DRC and LVS clean | top-38 |
| Core clock, OCV, slow corner | 9.62 ns | top setup +0.151 ns, hold +0.025 ns (fast); lane +0.351 ns, +0.066 ns | top-38, lane-13 |
| Scan enable, shift mode | 20 ns budget in the 40 ns period, hold against an input delay of zero | lane +13.72 ns; top +7.60 ns at `u_lane2/scan_en`; at the 116 `hclk` scan flip-flops setup +9.08 ns (slow) and hold +1.05 ns (fast) | lane-11, top-38 |
| Flat timing, four lane copies | clean in every mode and corner | clean (func slow setup +0.151 ns, fast hold +0.010 ns) | top-38 |
| Lane timing view against flat timing | optimistic by 0.05 ns at most at every lane pin | **missed**: +0.053 ns at most (four `scan_out` pins of `u_lane2`, slow setup) | top-38 |
| Port skew, clock pin slew (typical) | 0.5 ns, 150 ps | 0.295 ns (func, slow), 118.9 ps | top-38 |
| Static IR drop share | 1.5% top, 1.5% lane | 0.121% top, 0.065% lane | top-38, lane-13 |
| Power, simulated workload | | 194.4 mW, lane 36.26 mW | top-38, lane-13 |
| Throughput, rotating and zooming sequence | at least 0.7 pixels per cycle | 0.753 | top bench |
| Lane latency, no conflicts | at most 18 cycles | 18 | lane bench |
| Lane utilisation | 52% | 51.8% | lane-10 |
| Die | 1.6:1, keep-out 20% x 30% | 5,544 x 3,465 um, keep-out 1,108.8 x 1,039.5 um | top-38 |
| Size, lane | requirements about 16,000 cells; planned 32,000 logic cells | 27,142 logic cells as the size check counts them (buffers and ties aside), 34,249 synthesized, 39,806 placed | lane-10 |
| Size, top's own logic | requirements about 14,000 cells; planned 28,000 logic cells | 37,941 logic cells as the size check counts them, 47,432 synthesized, 68,489 placed outside the lanes (sign-off's count) | top-38 |
| Scan chains | at most 800 flops | 8 lane chains, 44 top chains, all shifted; bad input (cut chain) caught | top-38, lane-13 |
| Antennas on the GDS, macros included (strict deck) | no ratio over 220 (limit 200) | none over 220; lane no item, top four nets from 200.2 to 211.7 | lane-13, top-38 |
| One-line RTL faults planted | each fails its top run | 2 of 2 caught | top-38 |
| Mutants (lane, top) | 26 of 30, 14 of 20 | lane 29/30 and 18/20, top 28/30 and 19/20 | lane-13, top-38 |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.3% and 99.1% | lane-13, top-38 |
| Pre-route unit R and C | within 5% of OpenRCX | lane within 1.9%, top within 2.2% (TopMetal1 C +2.2%) | lane-10, top-33 |
| Stage margins | no endpoint that meets its margin fails at sign-off | held at placement, clock tree and global route at both levels | lane-13, top-38 |
| Global-route slack, 200 worst | within 0.3 ns of sign-off | **missed**: lane 59 outside; top 34 setup, 1 hold | lane-13, top-38 |

## Closed and open

Closed: sign-off of both levels with the register crossing's reset
handling (design review RR-9 to RR-11), `hreadyout` reset by the
`hresetn` pin and `scan_en` timed at the `hclk` chain in shift mode for
setup and hold; flat timing over the four lane copies in every mode and
corner; antenna diodes beside every SRAM input that a logic cell drives,
with the strict antenna check on each level's GDS and its test layouts
(design review RR-12); the two one-line faults of design review RR-13,
each caught by its top run and planted by sign-off's faults check; the
floorplan, four-state reset, scan shift, RC compare and hand-off view
checks (32 checks) and their bad inputs. Earlier layouts (runs top-31 and
top-34) were signed off on the RTL before the crossing mend and carry its
faults, and every layout before run top-38 lacks the SRAM input diodes.

Open, the items named in code font each a row of signoff/pending with its
figure and run:

- `test_mode` is held by case analysis in both signed-off modes, so no
  path from it is timed and its setup and hold are not measured.
- Sign-off takes the three flip-flops that the `hresetn` pin resets
  directly (`hreadyout` and the two flags of a transfer offered during the
  release) under a crossing of scheme other, on its written reason, and
  does not verify it. The bench watches `hreadyout` and `hresp` while
  `hresetn` is low.
- The crossing's reset handling is simulated, not proved.
- `view_error_outputs`: the lane view is optimistic by up to 0.053 ns
  against 0.05 ns at four `scan_out` pins of `u_lane2` (slow setup). The
  ECO's lane clock balance, one buffer at each lane branch root, left the
  north lanes' registers 0.140 ns ahead of the top's mean and the south
  lanes' 0.071 ns after it.
- `stage_margins`: the global-route window, after a third attempt at its
  cause. The lane has 59 and the top 34 setup endpoints and one hold
  endpoint outside. At the lane the estimate's wires from each pin to its
  gcell centre add 22% of net capacitance (runs/lane_gr_window.rst); at
  the top the ECO's clock and upsizing steps, the clock trunk's estimated
  latency and global-route detours (runs/top_gr_window.rst), which on run
  top-38 left a wire of 0.50 pF on an sg13g2_a22oi_1 until the ECO.
- Four top nets stand between the kit's antenna limit and the strict
  check's margin (200.2 to 211.7 against 200, at standard-cell gates).
- `eco_frozen_clock`: the ECO rounds' frozen check fails on its clock
  tree item, because the clock fanout split moves sinks to new buffers and
  renames the tree stage's own twins; the whole sign-off carries no frozen
  table.
- The ECO takes slew pins only over their limit, not within a margin,
  because a swapped driver's long net can come back worse
  (runs/release_11_fixes.rst).
- Lane mutants 8, 90 and 92 and top mutants 3, 11 and 106 survive; the
  verification notes give the reason for each and the bench check that
  bounds the window of 90 and 92.
- The views' open points listed in the integration notes.

## Building and testing

The project needs the `signoff` command (the project's sign-off tool), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through .ci/run:

    make test

It runs the sign-off tool's function checks (lock, design, bench, coverage,
mutants, and the top's planted faults) at both levels, the lane flow
through placement with its own checks, the early constraint runs of both
levels, the four-state reset check and the strict antenna check on its
test layouts. It last passed through .ci/run, with an empty HOME, on a
fresh clone of commit 7982d11 (1,588 s on 3 cores); later commits change
documents and run records only.
`make signoff` took 4 hours 18 minutes from an empty build folder for
runs lane-13 and top-38 (stage times in runs/top_38_antenna.rst), under 3
hours on 15 cores for release 1.0 (stage times
in runs/top_31_clean.rst) and about 4 hours for run top-33, whose top
global route alone took 69 minutes (runs/top_33_clean.rst) while other
runs shared the machine. Its thread counts are set so that they never add
up to more than the machine's 15 cores: the lane's flow runs on
`NUM_CORES` (6), the lane's sign-off (6) beside the top's build
(`TOP_THREADS`, 8), and the top's sign-off alone on `SIGNOFF_TOP_THREADS`
(12). Other targets:

| Target | What it builds or checks |
|---|---|
| `make bench` | both testbenches through tb/run.sh |
| `make lane-place`, `make lane-final`, `make lane-gds`, `make lane-views` | lane stages, GDS and hand-off views |
| `make top-place`, `make top-picture`, `make top-check-floorplan` | top stages through placement and the top's floorplan targets |
| `make top-gds`, `make top-signoff` | top stages from the clock tree to GDS, and the top's whole sign-off run |
| `make top-eco`, `make top-eco-signoff` | `TOP_ECO_ROUNDS` ECO rounds (default 3) on the routed top (flow/sampler/eco.tcl), each with the timing, layout and frozen checks whose parasitics the next round reads, and the whole sign-off of the last round with a [frozen] table |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each (`--record`), then every own check, the hand-off views and the pictures, with the list of what failed at the end |
| `make pictures` | PNG of the routed top and lane by unit and the floorplan table by region, in build/pictures |
| `make views`, `make views-check` | hand-off views of both levels in build/views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of both modes) and their read-back check |
| `make scan-shift`, `make xcheck` | own scan shift and four-state checks |
| `make scan-enable-report` | shift-mode setup and hold of `scan_en` and `test_mode` at the `hclk` registers, from the top's sign-off facts |
| `make antenna-gds-lane`, `make antenna-gds-top`, `make antenna-gds-bad` | strict antenna check on each level's signed-off GDS, macros included, and on its test layouts |
| `make correlation` | RC, stage-margin and flat-timing checks |
| `make cases` | regenerates tests/cases from the model |

Stages rerun when the content of their inputs changes. The build folder is
`build/`.

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches and own check benches |
| model/ | reference model, case generator and bank cycle model |
| tests/cases/ | generated test inputs and bad inputs of the own checks |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | kit set-up, lane and top stages |
| scripts/ | own checks |
| signoff/ | sign-off configurations, locked limits, pending rows |
| runs/ | run table, run records, pictures, recorded sign-off figures |
| doc/ | specification, interface, review table, integration notes |
