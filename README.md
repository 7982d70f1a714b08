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
route to GDS, and its ECO round (commit 42a07de) repaired the routed database.
The full sign-off run of the ECO database fails only on shift-mode hold, clock
and signal slew and the die area; every miss stands in `signoff/pending` with
its figure.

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
[runs/](runs/README.rst). r09 is commit 3a2f264 with the tree hook of 4577dc1;
"r09 ECO" is its ECO round (commit 42a07de), the database that sign-off reads.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | +6.6 ps (sign-off slack; r09 before the ECO -7.8 ps on 4 endpoints) | r09 ECO | 42a07de |
| Hold, func (SS, TT, FF) | slack not negative | met at every corner (sign-off slack) | r09 ECO | 42a07de |
| Hold, shift | slack not negative | -167 ps on 36 endpoints (r09 before the ECO: -164 ps on 77); shift output hold met | r09 ECO | 42a07de |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | signoff bench, test=workload | 42a07de |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | signoff bench and gatesim | 42a07de |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,356 | r09 | 3a2f264 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,541 um2 (missed, box sized again; fixed since) | r09 | 3a2f264 |
| Starting utilization after the scan swap | 54% | 54.02%; final 57.93% | r09 | 4577dc1 |
| Insertion delay (core, dsp) at SS | at most 350 ps | 437.4 ps (missed), 315.4 ps | r09 ECO | 42a07de |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 138.5 ps (missed), 57.2 ps | r09 ECO | 42a07de |
| Insertion delay and skew at FF | 350 ps, 80 ps | core 315.7 and 136.6 ps (skew missed), dsp 200.4 and 39.6 ps | r09 ECO | 42a07de |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 4 of 12 within; worst 73.6 ps off (capture bank 0 read clock at FF); runs/r09-skew-schedule.csv | r09 ECO | 42a07de |
| Hold buffers | under 8% of cell area | 2.59% (4,437 buffers) | r09 ECO | 42a07de |
| SLVT share of cells | at most 25% | 1.24% (the clock tree) | r09 ECO | 42a07de |
| Power on the workload (sign-off) | reported | 60.35 mW (estimate: typical-only macro views) | r09 ECO | 42a07de |
| Static IR drop | at most 2% per rail | 1.40% VSS (9.8 mV), 0.87% VDD (6.1 mV); r08 12.7% and 10.3% | r09 ECO | 42a07de |
| Clock slew at register pins (TT) | at most 60 ps | 91.0 ps at 71 pins (missed) | r09 ECO | 42a07de |
| Slew, capacitance, fanout | within Liberty limits | 18 pins over at SS (worst 353 ps against 320), clean at TT and FF; scan_en buffered | r09 ECO | 42a07de |
| DRC, LVS, routing, antennas | clean | clean; base route 1 h 52 min, ECO route 83 min | r09 ECO | 42a07de |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | signoff mutants | 42a07de |
| Line and branch coverage | 90% | 99.0% and 96.9% | signoff coverage | 42a07de |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate; shift simulation of the final netlist passes | r09 ECO | 42a07de |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (shift hold), electrical (18 pins at SS) and the die-area goal fail, clock slew is open; bench, gatesim, equiv, crossings, power, IR, DRC, LVS and the rest pass | r09 ECO | 42a07de |

![IR drop VSS r09](doc/images/lto_ir_vss_r09.png)

Static IR drop of VSS on the r09 ECO database, from the sign-off run's pin
voltages: dark blue is no drop, red is the 14 mV limit at TT; white has no
cell pin. The r08 maps at the same scale are doc/images/lto_ir_vss_r08.png
and lto_ir_vdd_r08.png, and VDD of r09 is lto_ir_vdd_r09.png.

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

* core_clk insertion delay is 437 ps and its skew 139 ps at SS. Fifty-four
  clock gates hang on the root buffer's net, whose slew at the gates is 277 ps
  at SS; the same net sets the clock-pin slew of 91 ps at TT, and eight
  scheduled sinks are off their plan.
* Shift-mode hold misses by up to 167 ps on 36 endpoints (held core data into
  reg-domain registers). The ECO stage's shift session did not see these
  paths; the cause is not found yet.
* 18 pins exceed the slew limit at SS, by up to 33 ps.
* The die is 35,541 um2 against the frozen 35,420.1 um2, because the outline
  was sized again from r09's new netlist. The flow now fixes the box, and the
  tree hook names its enable gates apart from their nets; no run has used
  either change yet.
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
run --early` on the placed database. It took 21.9 minutes at 6 threads from a
clean clone of commit f57487a, with the outline fixed to the frozen box.

`make signoff` rebuilds the block to GDS (`make final`), repairs it by the ECO
round (`make eco`), then runs `signoff run signoff/lto.toml` over every check,
the project's layout checks (`make layout-checks`: utilization, insertion delay
and skew, scheduled sinks, hold-buffer and SLVT share, clock slew where the SDC
limits it), the scan shift simulation of the final netlist, the four-state reset
simulation and the hand-off views (`make handoff`), all on the ECO database. It
fails unless every step passes and the verdict is SIGNOFF PASS. The flow runs at
8 threads (NUM_CORES in the Makefile); in r09 the route step took 1 h 52 min and
the ECO round about 95 minutes.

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
