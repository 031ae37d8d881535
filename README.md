# Sampler

The sampler is the motion-compensated interlaced source sampler of a
broadcast DVE processor, on IHP SG13G2 at 103.95 MHz. For every output pixel
of a 1080i59.94 picture it takes a warped source address, gathers a 2x2
neighbourhood from the current field and from the opposite field shifted by
a motion vector, and returns fill (Y, Cb/Cr 4:2:2, 10 bit) and key. A
block-matching motion estimator on decimated luma produces the vectors. The
top level `sampler` places one hardened partition, `sampler_lane`, four
times, and holds 17 SRAM macros.

![Placed top with its four lanes and two macro rows (run top-17)](runs/top_17_place.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the review table is doc/design_review.rst and the
integration notes are doc/integration.rst.

## Status

Each figure below names the run that made it, and runs/README.rst gives
the commit of every run. The figures of the lane come from run lane-04,
which rebuilt the lane from an empty build folder with the flow of commit
87ad7d1 and judged it with the lane cases of commit 225305d. Its layout
figures equal those of run lane-03, and the lane's RTL is unchanged since
commit fc380f9. The function figures come from commit c5c8b28, whose RTL
is the current one. The top's figures come from run top-17, which built
the top with commit 6861ea0's flow (clock trunk by region, die of 5,544 x
3,465 um) through its clock tree. The project is **not signed off**: the
lane passed sign-off in run lane-03, and its rebuild failed only the
record check, on the bench figures of the new lane cases, which were then
recorded again. The top has been taken through its clock tree, and its
global route ends with 2 overflow. Its detailed routing has not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/sampler_lane.toml`) | SIGNOFF PASS | 28 checks pass; record failed on the bench cycles and power of the new lane cases, since recorded again | lane-04 |
| Lane ECO stage, sign-off of its database | SIGNOFF PASS | SIGNOFF PASS, fast-corner hold +0.052 ns (not adopted) | lane-eco |
| Top sign-off (`signoff run signoff/sampler.toml`) | SIGNOFF PASS | not run, the top is not routed | none |
| Core clock, slow corner, OCV, lane | 9.62 ns | setup +0.411 ns, hold +0.0055 ns (fast) | lane-04 |
| Placed slow-corner slack, lane | no worse than -0.48 ns | +0.564 ns | lane-02 |
| Placed slow-corner slack, top | no worse than -0.48 ns | +0.079 ns | top-17 |
| Top after the clock tree | | setup -0.294 ns, hold +0.072 ns (fast) | top-17 |
| Global route, top | no overflow | 2 after the first route's 30 rounds; the stage's repair then reached setup +0.043 ns and hold -0.057 ns (antenna rounds not ended); probe after 10 rounds: 668 (8,675 on the smaller die) | top-17, top-13 |
| Throughput on the rotating, zooming sequence | at least 0.7 pixels per cycle | 0.753 (sign-off bench figure); bank cycle model 0.775 over the sequence | bench workload, model |
| Lane latency, no conflicts | at most 18 cycles | 18 at 6 multipliers, 16 at 8 | lane bench latency_90, latency_20 |
| Lane utilization | 52% | 51.8% routed | lane-04 |
| Scan chains | at most 800 flops, one domain | 44 chains: lanes 674 to 675, top up to 703 (clk) and 95 (hclk), all shifted | top-07 |
| Static IR drop, lane share | 1.5% | 0.06% | lane-03 |
| DRC and LVS, lane | clean | clean (extra rules left out, as at a release) | lane-04 |
| Die | 1.6:1, keep-out 20% x 30% | 5,544 x 3,465 um, keep-out 1,108.8 x 1,039.5 um | top-17 |
| Cells per lane | about 16,000 | 27,142 logic cells (34,249 synthesized) | lane-04 |
| Top's own cells | about 14,000 | 56,186 placed, 35,750 logic | top-07, top-01 |
| Pre-route unit R and C | within 5% of OpenRCX | lane: up to 457% off (Metal2 R); top reads the extracted table, not yet compared | rc_correlation |
| Global-route slack, 200 worst endpoints | within 0.3 ns of sign-off | 63 of 200 outside, lane | stage_margins |
| Mutants (lane, top) | 26 of 30 and 14 of 20 | 29/30 and 18/20 (commit c5c8b28); 28/30 and 19/20 (commit 1799802) | function runs |
| Coverage, lines and branches | 90% | lane 100% and 100% (commit c5c8b28); top 99.315% and 99.091% (commit 1799802) | function runs |

## RTL freeze

The RTL is frozen at commit c5c8b28, tagged `rtl-freeze`. The runs since
then called for no RTL change: the one candidate, a separate load register
for each strip, needs a pipeline stage in the load protocol and was dropped
(run top-14). From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit states it.

## Closed and open

Closed: the specification, interface and review tables, with the six
cases of the second review of the plan (SR-1 to SR-6); the reference model
and its cases; the RTL of every unit at full size with all 17 macros; both
testbenches (19 runs) with coverage and mutants in CI; constraints for
`func` and `shift` at both levels; the lane flow from synthesis to GDS and
views, rebuilt from an empty build folder with the same figures, its
sign-off, and an ECO stage whose result passes sign-off; the top flow
through the clock tree; the own checks (four-state
reset check, scan shift, floorplan and scan targets, RC correlation,
stage margins, flat timing), each seen to fail on a bad input.

Open, each listed in signoff/pending or below:

- The top's detailed routing, fill, GDS and sign-off run. The top's
  buses run east to west only in the north strip and the port band, and
  with 200 and 185 um there global routing did not converge (runs top-08
  to top-13). A clock tree by region, whose trunk runs round the lanes,
  took the tree's nets off the lanes and brought hold after the tree from
  -1.868 ns to +0.061 ns (run top-13). A die of 5,544 x 3,465 um with a
  300 um north strip and a 265 um port band left 668 overflow after ten
  probe rounds and 2 after the first route's 30 rounds (run top-17). A
  fence for the SAD and separate strip registers were tried and dropped
  (runs top-14 to top-16, runs/top_13_clock.rst).
- Within each clock region the latency still spreads over about 1.2 to
  1.6 ns, because the tree builder does not balance a clock gate's tree
  against the ungated registers when it is given the gated nets, and hold
  repair inserts about 3,600 buffers.
- `make signoff`, which rebuilds both levels from a clean checkout and runs
  every check, is written but has not yet run through. It does not yet
  take the lane's ECO stage.
- `rc_correlation`: the lane was built with the platform's wire RC, which
  is far from the extracted figures. The top's stages read the extracted
  table (flow/kit/layer_rc.tcl), and the top's own compare needs its routed
  database.
- `stage_margins`: global-route setup slack on the lane's 200 worst
  endpoints differs from sign-off by up to 0.675 ns.
- `flat_timing`: needs the routed top.
- Sizes: the lane is 1.7 times and the top 2.5 to 3.9 times the cell
  estimates, so the die is larger than planned (specification, section 7).
- Surviving mutants with no failing run: lane 8, 90 and 92 and top 3, 10
  and 107 (doc/verification.rst gives the reason for each; lane 90 and
  92 are not reached and not proven unreachable).
- Throughput: single points of the sequence between 15 and 30 degrees lie
  at 0.68 to 0.70 pixels per cycle in the bank cycle model (the sequence
  as a whole gives 0.775).
- Hold at the signed-off lane's fast corner has 5.5 ps of margin. The ECO
  result raises it to 52 ps but is not yet the lane that the top places.

## Building and testing

The project needs the `signoff` command (the project's sign-off tool), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through .ci/run:

    make test

It runs the sign-off tool's function checks (lock, design, bench, coverage,
mutants) at both levels, the lane flow through placement with its own
checks, the early constraint runs of both levels, and the four-state reset
check. Other targets:

| Target | What it builds or checks |
|---|---|
| `make bench` | both testbenches through tb/run.sh |
| `make lane-place`, `make lane-final`, `make lane-gds`, `make lane-views` | lane stages, GDS and hand-off views |
| `make top-place`, `make top-picture`, `make top-check-floorplan` | top stages through placement and the top's floorplan targets |
| `make signoff` | both levels from a clean checkout to GDS, sign-off and own checks |
| `make scan-shift`, `make xcheck` | own scan shift and four-state checks |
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
