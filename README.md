# Sampler

The sampler is the motion-compensated interlaced source sampler of a
broadcast DVE processor, on IHP SG13G2 at 103.95 MHz. For every output pixel
of a 1080i59.94 picture it takes a warped source address, gathers a 2x2
neighbourhood from the current field and from the opposite field shifted by
a motion vector, and returns fill (Y, Cb/Cr 4:2:2, 10 bit) and key. A
block-matching motion estimator on decimated luma produces the vectors. The
top level `sampler` places one hardened partition, `sampler_lane`, four
times, and holds 17 SRAM macros.

![Routed top by unit: four lanes in the north-east, the PLL keep-out in the south-west, two SRAM rows in the south (run top-34, ECO round 1)](runs/top_34_routed.png)

![Routed lane by unit, two 1024x64 banks along its north edge with their pins facing the logic (run lane-10)](runs/lane_10_routed.png)

The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst, the integration notes (views, pins, clocks, supplies,
scan, flow defaults) in doc/integration.rst, the verification notes in
doc/verification.rst and the review table in doc/design_review.rst.

## Status

**Register crossing mended, layout rebuild in progress.** Commits 329d96d
to 2657988 mend the register slave's crossing and one constraint (design
review RR-9 to RR-11). After a reset of either side the two sides link up
again before any request is raised or acted on, the held transfer
registers load only as the request rises, a request that a short core
reset withdraws before the ERROR point is raised again, `hreadyout` is
high while `hresetn` is low, and `scan_en` and `test_mode` are launched on
`hclk` as well as `clk`. The top bench's ahb_reset and handshake runs fail
on the earlier RTL with the wrong data, the lost write and the low
`hreadyout` of each case (its reset sweep in 279 of 500 trials) and pass on
this one. The interface now states the core reset windows in figures. The
layout of these commits (runs lane-12 and top-35, `make signoff` in a
fresh clone, runs/top_35_crossing.rst) was in the top's first ECO round at
this commit: the lane passed sign-off (SIGNOFF PASS, 29 checks, the lock
compared, the figures of run lane-11), and the top was routed with no
violation, and its first ECO round passed the slack, electrical, antenna
and routing checks, but the top's whole sign-off had not run. Its rebuild also needed two flow fixes,
the `scan_en` tree builder for a port with several input buffers (2657988)
and the ECO's clock fanout split of a buffer that the tree stage had
already split (3284831). No layout of the mended RTL is signed off yet,
and the figures below are of the earlier layouts.
The layouts of releases 1.0 and 1.1 carry the faults RR-9 to RR-11.

**Signed off: release 1.0** (tag `v1.0`, runs lane-08 and top-31, flow of
commit 788ecdf). Both levels passed `signoff run --release` (SIGNOFF PASS,
lane 30 checks, top 31 checks, the locked limits compared); runs/top_31_clean.rst.
At `v1.0` a clean `make signoff` stopped in the top's ECO stage (a rule
wrote its file before its folder existed) and needed a second invocation.
Its sign-off held `scan_en` by case analysis in every mode, and the same
flow rebuilt (run top-32) shows that its top's enable tree is a chain of
about 130 buffers reaching the north lanes 94 ns after the edge, so scan
capture at 25 MHz would fail on the `v1.0` layout.

**Release 1.1: both levels signed off, not tagged.** One `make signoff`
from a clean checkout of commit 9fff052, in one invocation (runs lane-11
and top-34, runs/top_34_clean.rst), gives SIGNOFF PASS for `sampler_lane`
(28 checks) and `sampler` (29 checks), and `signoff run --release` on
those databases from the project folder, the locked limits compared,
passes both (lane 30 checks, top 31). Flat timing over the four lane
copies is clean in both modes at both corners (func slow setup +0.063 ns,
fast hold +0.054 ns). It is not tagged `v1.1`, because the new own check
of the lane view's error fails: seven `scan_out` pins of `u_lane0` are
optimistic in setup by up to 0.073 ns at the slow corner, over the check's
0.05 ns. What 1.1 changed: `scan_en` is timed in shift mode at both levels
with a balanced enable tree at the top; the top's wire RC table was
written again; the lane's abstract carries antenna areas; the lane's
timing view takes its input checks at the kit's max transition with the
derates added back (it was optimistic by up to 0.777 ns, and hid a reset
release 0.036 ns short, runs/release_11_fixes.rst); the ECO repairs every
capacitance pin within 5% of its limit (run top-33 had failed on one pin
0.1 fF over); `make signoff` makes every folder it writes, runs every own
check and lists each failure.

Figures below come from runs lane-08 and top-31 (release 1.0) unless the
row names another run; runs lane-11 and top-34 are of commit 9fff052.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (30 with the release bars and the lock compared) | lane-11 |
| Top sign-off, lane placed four times | SIGNOFF PASS | SIGNOFF PASS, 29 checks (31 with the release bars and the lock compared); DRC and LVS clean | top-34 |
| Core clock, OCV, slow corner | 9.62 ns | top setup +0.065 ns, hold +0.064 ns (fast); lane +0.392 ns, +0.053 ns | top-34, lane-11 |
| Scan enable, shift mode | 20 ns budget in the 40 ns period | lane +13.72 ns; top +7.12 ns at `u_lane1/scan_en` (top-32 before the tree: -54.85 ns) | lane-11, top-34 |
| Flat timing, four lane copies | clean in every mode and corner | clean (func slow setup +0.063 ns, fast hold +0.054 ns); top-33 had func slow -0.036 ns | top-34 |
| Port skew, clock pin slew (typical) | 0.5 ns, 150 ps | 0.155 ns, 123.4 ps | top-34 |
| Static IR drop share | 1.5% top, 1.5% lane | 0.150% top, 0.065% lane | top-34, lane-11 |
| Power, simulated workload | | 194.5 mW, lane 36.25 mW | top-34, lane-11 |
| Throughput, rotating and zooming sequence | at least 0.7 pixels per cycle | 0.753 | top bench |
| Lane latency, no conflicts | at most 18 cycles | 18 | lane bench |
| Lane utilisation | 52% | 51.8% | lane-10 |
| Die | 1.6:1, keep-out 20% x 30% | 5,544 x 3,465 um, keep-out 1,108.8 x 1,039.5 um | top-31 |
| Size, lane | requirements about 16,000 cells; planned 32,000 logic cells | 27,142 logic cells as the size check counts them (buffers and ties aside), 34,249 synthesized, 39,806 placed | lane-10 |
| Size, top's own logic | requirements about 14,000 cells; planned 28,000 logic cells | 37,687 logic cells as the size check counts them, 47,137 synthesized, 67,035 placed outside the lanes | top-33 |
| Scan chains | at most 800 flops | 8 lane chains, 44 top chains, all shifted; bad input (cut chain) caught | top-31, lane-10 |
| Mutants (lane, top) | 26 of 30, 14 of 20 | 29/30, 18/20 (top 93.3% overall) | sign-off |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.3% and 99.1% | sign-off |
| Pre-route unit R and C | within 5% of OpenRCX | lane within 1.9%, top within 2.2% (TopMetal1 C +2.2%) | lane-10, top-33 |
| Stage margins | no endpoint that meets its margin fails at sign-off | held at placement, clock tree and global route at both levels | lane-10, top-31 |
| Global-route slack, 200 worst | within 0.3 ns of sign-off | lane 91 outside; top 26 setup and 1 hold (100 and 1 on top-33) | lane-11, top-34 |

## Closed and open

Closed in RTL, constraints and bench, not yet in a signed-off layout: the
register crossing's faults after one-sided resets (RR-9), `hreadyout`
during an AHB reset (RR-10) and the hold check of `scan_en` at the `hclk`
chain (RR-11), with the tester's `hclk` phase stated in the integration
notes.

Closed: sign-off of both levels at release 1.0, and again on the release
1.1 rebuild (runs lane-11 and top-34) in one `make signoff`, under the
release bars with the lock compared; the top's last capacitance pin (the
ECO now repairs every pin within 5% of its capacitance limit); the reset
release into `u_lane0`, closed by the top's repair once the lane's view
stated its true input checks, with flat timing clean in every mode and
corner; the top's `scan_en` tree (+7.12 ns in shift mode); the top's wire
RC table within 5%; antenna areas in the lane's abstract; the floorplan,
four-state reset, scan shift, RC compare and flat timing checks and their
bad inputs; the hand-off views and their check (32 checks).

Open, the items named in code font each a row of signoff/pending with its
figure and run:

- The top's layout of the mended register crossing (run top-35) was in
  its ECO stage at this commit, so it is not signed off, and the
  shift-mode hold of `scan_en` at the `hclk` chain is not yet measured on
  a layout.
- Sign-off takes the three flip-flops that the `hresetn` pin resets
  directly (`hreadyout` and the two flags of a transfer offered during the
  release) under a crossing of scheme other, on its written reason, and
  does not verify it. The bench watches `hreadyout` and `hresp` while
  `hresetn` is low.
- The crossing's reset handling is simulated, not proved.
- `view_error_outputs`: the own check of the lane view's error fails on
  run top-34: seven `scan_out` pins of `u_lane0` are optimistic in setup
  by 0.057 to 0.073 ns at the slow corner, over its 0.05 ns. Every input
  group is pessimistic. The cause is not found; the view's output tables
  serve setup and hold alike, so the inputs' derate correction cannot be
  applied to them as it stands. Tag `v1.1` waits for this check, and a fix
  needs another clean run.
- `stage_margins`: the global-route window, after a third attempt at its
  cause. On run top-34 the lane has 91 and the top 26 setup and one hold
  endpoint outside (100 and one on run top-33). At the lane the estimate's
  wires from each pin to its gcell centre add 22% of net capacitance
  (runs/lane_gr_window.rst); at the top the ECO's clock and upsizing
  steps, the clock trunk's estimated latency and global-route detours
  (runs/top_gr_window.rst).
- `eco_frozen_clock`: the ECO rounds' frozen check fails on its clock
  tree item in every round since run top-33, because the clock fanout
  split moves sinks to new buffers; the whole sign-off carries no frozen
  table.
- The ECO takes slew pins only over their limit, not within a margin,
  because a swapped driver's long net can come back worse
  (runs/release_11_fixes.rst).
- Lane mutants 8, 90 and 92 and top mutants 3, 11 and 106 survive;
  doc/verification.rst gives the reason for each and the bench check that
  bounds the window of 90 and 92.
- The views' open points listed in doc/integration.rst.

## Building and testing

The project needs the `signoff` command (the project's sign-off tool), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through .ci/run:

    make test

It runs the sign-off tool's function checks (lock, design, bench, coverage,
mutants) at both levels, the lane flow through placement with its own
checks, the early constraint runs of both levels, and the four-state reset
check. It last passed through .ci/run, with an empty HOME, on a fresh clone
of commit 2657988 (1,557 s on 3 cores, beside the top's global route);
later commits change the top's ECO script, which CI does not run,
documents and run records.
`make signoff` took under 3 hours on 15 cores for release 1.0 (stage times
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
