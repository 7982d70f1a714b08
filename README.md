# Wellspring-LTO

`lto` is the link-training optimizer of an eight-lane, 200G-per-lane
linear-drive-optics SerDes port. For one selected lane at a time it captures
eight windows of 2,048 received samples with their PAM4 training symbols,
estimates the 32-cursor pulse response and the residual noise, builds the MMSE
normal equations for a 31-tap receive FFE with a 1 + αD target, and solves them
by conjugate gradient in 24-bit block floating point on four MAC lanes,
alternating with a four-tap far-end transmit FFE solve. The quantized taps and
the far-end coefficient request leave on the tap bus, and the results are kept
for the register port.

The block is one flat level in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with nine
SRAM macros. It is not signed off. Run r09 (commit 3a2f264 and the tree-hook
change of 4577dc1) took the fixes of the first full pass through a second
route to GDS and a full sign-off run; every miss stands in `signoff/pending`
with its figure.

![Routed layout r09](doc/images/lto_route_r09.png)

Routed layout of run r09: the L-shaped outline with the PLL notch (hatched) in
the northeast, the matrix macro on the west edge, the four vector macros east of
the lane channel, the results macro against the notch and the three capture
banks under it. Flip-flops are coloured by unit (lanes 0 to 3 red to
green-yellow, solver green, correlator blue, noise purple, capture magenta,
register bridge brown, sequencer cyan); gates are grey.

## RTL freeze

The RTL is frozen at commit cde724a. It is unchanged since commit
6152765, from which every layout figure below was built, and later RTL changes
need a reason from a report, a review or a failing test. The outline that the
54% starting utilization fixed is:

| Item | Value |
|---|---|
| Bounding box | 238.086 x 148.770 um (35,420.1 um2) |
| PLL notch (northeast corner) | 95.256 x 66.960 um from (142.830, 81.810) (6,378.3 um2) |
| L-shaped die | 29,041.7 um2 |
| L-shaped core (1.08 um margin) | 28,384.8 um2 |

## Targets and results

Each figure names the run and commit that made it. Runs are recorded in
[runs/](runs/README.rst). r09 is commit 3a2f264 with the tree hook of 4577dc1.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | -7.8 ps on 4 of 20,775 endpoints (sign-off slack) | r09 | 4577dc1 |
| Hold, func (SS, TT, FF) | slack not negative | met at every corner (sign-off slack) | r09 | 4577dc1 |
| Hold, shift | slack not negative | -164 ps on 77 endpoints; shift output hold met | r09 | 4577dc1 |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | signoff bench, test=workload | 4577dc1 |
| Taps against the reference model | within one LSB | equal, every run, on RTL and synthesized netlist; the final netlist could not be read (see Status) | signoff bench and gatesim | 4577dc1 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,365 | r09 | 4577dc1 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,541 um2 (missed, box sized again; fixed since) | r09 | 4577dc1 |
| Starting utilization after the scan swap | 54% | 54.02%; final 57.93% | r09 | 4577dc1 |
| Insertion delay (core, dsp) at SS | at most 350 ps | 444.1 ps (missed), 320.0 ps | r09 | 4577dc1 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 138.6 ps (missed), 56.3 ps | r09 | 4577dc1 |
| Insertion delay and skew at FF | 350 ps, 80 ps | core 319.1 and 135.8 ps (skew missed), dsp 201.3 and 38.8 ps | r09 | 4577dc1 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 4 of 12 within; worst 72.6 ps off (capture bank 0 read clock at FF) | r09 | 4577dc1 |
| Hold buffers | under 8% of cell area | 2.34% (4,001 buffers) | r09 | 4577dc1 |
| SLVT share of cells | at most 25% | 1.24% (the clock tree) | r09 | 4577dc1 |
| Static IR drop | at most 2% per rail | not read on r09 (see Status); the r09 grid and feed points on r08's database: 1.38% VSS, 0.90% VDD; r08: 12.7% VSS, 10.3% VDD | study on r08, r08 | 4577dc1, 49253a5 |
| Clock slew at register pins (TT) | at most 60 ps | 90.7 ps at 71 pins (missed) | r09 | 4577dc1 |
| Slew, capacitance, fanout | within Liberty limits | 85 pins over at SS, all on the test_mode and scan_clk nets into the root muxes (scan_en buffered) | r09 | 4577dc1 |
| DRC, LVS, routing, antennas | clean | clean; detailed routing 1 h 52 min, antenna checks 1 min | r09 | 4577dc1 |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | signoff mutants | 4577dc1 |
| Line and branch coverage | 90% | 99.0% and 96.9% | signoff coverage | 4577dc1 |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate | r09 | 4577dc1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 16 checks pass; the final netlist could not be read, and parasitics, slack, clocks, electrical and goals fail, each miss listed in `signoff/pending` | r09 | 4577dc1 |

## Status

Closed: the specification, interface and review documents; the bit-exact
reference model and its generated cases; the full RTL (frozen) and the
self-checking testbench; constraints for func and shift; the flow from RTL to
GDS with the designed floorplan, scan swap, chains stitched by clock gate and
buffered scan ports, the project's own clock-tree hooks (nested gates folded,
SLVT tree, trees of the three domains built to one latency) with the skew
schedule, the power grid at 5.4 um pitch up to M9 with the bump-array feed
points, routing and fill; `make signoff` with the project's own layout checks,
the scan shift simulation of the final netlist, the four-state reset
simulation and the hand-off views; an ECO stage for the routed database in
three sessions (shift-mode hold, func repair with the mode pins free, route).

Open, each with its figure in `signoff/pending`:

* The tree hook named each of the 46 enable AND gates after its own net. The
  final netlist of r09 cannot be read by yosys, so gatesim, equivalence, the
  RTL and structure checks, crossings, power and IR drop did not run, and the
  46 nets have no parasitics. The hook names them apart since, and the ECO
  stage renames them on r09's database.
* core_clk insertion delay is 444 ps and its skew 139 ps at SS. Fifty-four
  clock gates hang on the root buffer's net, whose slew at the gates is 277 ps
  at SS; the same net sets the clock-pin slew of 90.7 ps at TT, and eight
  scheduled sinks are off their plan.
* Shift-mode hold fails by up to 164 ps on 77 endpoints, and 85 pins on the
  test_mode and scan_clk nets exceed the slew limit. The ECO stage repairs
  both; its run on r09 has not finished.
* Setup misses by 7.8 ps on 4 endpoints.
* The die is 35,541 um2 against the frozen 35,420.1 um2, because the outline
  was sized again from r09's new netlist. The flow now fixes the box.
* The cell count is about 1.9 times the plan's 49,000, mostly in the noise
  unit, the MAC lanes and the solver (doc/spec.rst, section 3).
* An off-by-one in the solver's pulse-response read position during the
  Toeplitz operation changes no output; the design review gives the argument
  (doc/design_review.rst, section 2).

## Building and testing

Tools: OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout's Python module, Python 3 with NumPy and
docutils, and the installed sign-off command `signoff`, which is the project's
sign-off and is needed for every check.

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-check, the document check, `signoff run signoff/lto.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation and its
self-test, the flow through detailed placement with the chains stitched and the
post-place check, the floorplan check and its self-test, the scan shift
simulation and its self-test, the self-test of the layout checks, and `signoff
run --early` on the placed database. It took 22.6 minutes at 6 threads from a
clean clone of commit 28634ed, beside a detailed route.

`make signoff` rebuilds the block to GDS (`make final`), then runs `signoff run
signoff/lto.toml` over every check, the project's layout checks (`make
layout-checks`: utilization, insertion delay and skew, scheduled sinks,
hold-buffer and SLVT share, clock slew where the SDC limits it), the scan shift
simulation of the final netlist, the four-state reset simulation and the
hand-off views (`make handoff`). It fails unless every step passes and the
verdict is SIGNOFF PASS. The flow runs at 8 threads (NUM_CORES in the
Makefile); the route step took 1 h 52 min in r09.

Other targets: `make cases` regenerates `tests/cases` from the model; `make
synth`, `floorplan`, `place`, `cts`, `route` and `final` run the flow stages
into `build/flow`; `make eco` runs the repair round on the
routed database as the flow variant `eco` (shift-mode hold, func repair,
route, report and GDS); `make bench` runs the testbench under `signoff`.
`build/` may be a link to a folder outside the checkout.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and own models of the three kit macros |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cases, model self-checks, bad inputs for the floorplan check |
| `constraints/` | SDC for func and shift |
| `flow/` | ORFS configuration, Tcl hooks (scan, clock tree, ECO), skew plan and the outline generator |
| `scripts/` | floorplan and layout checks, clock-tree measurement, scan and reset simulations, hand-off scripts, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
