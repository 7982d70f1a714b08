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
SRAM macros. It is not signed off. Run r10 rebuilt the clock trees with the
gates hooked by latency (commit eca74d7 on 9c24b51) and routed to GDS inside the
frozen outline. Its ECO round (commit 81ab4ae) repaired timing, slew and the
clock pins before routing, but its detailed route stopped twice on DRT-1231
and was stopped, so sign-off read the base database. The figures below name
the run each comes from, and every open item stands in `signoff/pending` with
its figure.

![Routed layout r10](doc/images/lto_route_r10.png)

Routed layout of run r10 (base database): the L-shaped outline with the PLL
notch (hatched) in the northeast, the matrix macro on the west edge, the four
vector macros east of the lane channel, the results macro against the notch
and the three capture banks under it. Flip-flops are coloured by unit (lanes 0
to 3 red to green-yellow, solver green, correlator blue, noise purple, capture
magenta, register bridge brown, sequencer cyan); gates are grey.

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
[runs/](runs/README.rst). r10 is commit 9c24b51 through placement with the tree
hook of eca74d7, routed to GDS ("r10 base"). Sign-off read the r10 base
database through a copy of the configuration that names it (the committed one
names the ECO database, which r10 did not finish); the project's layout checks
read it with the flow's parasitics. "r09 ECO" is commit 42a07de, signed off on
f57487a.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | -45.7 ps on 21 endpoints (worst the clock-gating check of _170505_); the ECO's func session read +5.2 ps after its repair, before routing. r09 ECO: +6.6 ps | r10 base | eca74d7 |
| Hold, func (SS, TT, FF) | slack not negative | met at every corner | r10 base | eca74d7 |
| Hold, shift | slack not negative | before the ECO round -162, -120 and -97 ps at SS, TT and FF (88, 92, 221 endpoints). r09 ECO: -167 ps on 36, because its shift session timed no register behind a clock gate; the fixed session met all three corners on r10 before routing | r10 base / r10 ECO (unrouted) | eca74d7 / 81ab4ae |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | signoff bench, test=workload | 42a07de |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | signoff bench and gatesim | 42a07de |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,365 (as r09) | r10 | 9c24b51 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,420.1 um2 | r10 base | 9c24b51 |
| Starting utilization after the scan swap | 54% | 54.24%; final 57.70% | r10 base | eca74d7 |
| Insertion delay (core, dsp) at SS | at most 350 ps | 360.8 ps (missed; r09 437.4, r08 492.4), 344.0 ps | r10 base | eca74d7 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 118.3 ps (missed; r09 138.5), 83.3 ps (missed) | r10 base | eca74d7 |
| Insertion delay and skew at FF | 350 ps, 80 ps | core 258.1 and 102.4 ps (skew missed), dsp 206.5 and 44.8 ps | r10 base | eca74d7 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 4 of 12 within; worst 38.3 ps off (lane 2 vector macro at SS) | r10 base | eca74d7 |
| Hold buffers | under 8% of cell area | 1.45% (2,450 buffers) before the ECO round | r10 base | eca74d7 |
| SLVT share of cells | at most 25% | 1.25% (the clock tree) | r10 base | eca74d7 |
| Power on the workload (sign-off) | reported | 60.72 mW (estimate: typical-only macro views) | r10 base | eca74d7 |
| Static IR drop | at most 2% per rail | 1.38% (9.6 mV), worst rail; r09 ECO 1.40% VSS and 0.87% VDD; r08 12.7% and 10.3% | r10 base | eca74d7 |
| Clock slew at register pins | at most 60 ps at TT | 245.4 ps at 71 pins on 11 routed leaf nets (r09 ECO 91.0 ps at 71 pins); the ECO round gives them drivers of their own, not yet routed | r10 base | eca74d7 |
| Slew, capacitance, fanout | within Liberty limits | before the ECO round 149, 36 and 33 pins over at SS, TT and FF, worst 1,017 ps at the reg root mux input (test_mode and scan_clk nets, which only the ECO repairs). The ECO's func session left 5 pins at SS before routing (r09 ECO: 18) | r10 base / r10 ECO (unrouted) | eca74d7 / 81ab4ae |
| DRC, LVS, routing, antennas | clean | clean; route 1 h 30 min. The r10 ECO route stopped twice on DRT-1231, and each restart walks the whole die | r10 base | eca74d7 |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | signoff mutants | 42a07de |
| Line and branch coverage | 90% | 99.0% and 96.9% | signoff coverage | 42a07de |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate; shift simulation of the routed netlist passes | r10 base | eca74d7 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (setup, shift hold) and electrical (before the ECO round), record (runs/signoff.csv holds r09's figures), and the die-area pending row, which no longer fails and is removed since; clock slew open; 24 checks pass, among them bench, gatesim, equiv, crossings, IR, DRC, LVS and routing | r10 base | eca74d7 |

![IR drop VSS r09](doc/images/lto_ir_vss_r09.png)

Static IR drop of VSS on the r09 ECO database, from the sign-off run's pin
voltages: dark blue is no drop, red is the 14 mV limit at TT; white has no
cell pin. The r08 maps at the same scale are doc/images/lto_ir_vss_r08.png
and lto_ir_vdd_r08.png, and VDD of r09 is lto_ir_vdd_r09.png.

## Status

Closed: the specification, interface, integration notes and review
documents; the bit-exact reference model and its generated cases; the full RTL
(frozen) and the self-checking testbench; constraints for func and shift; the
flow from RTL to GDS with the designed floorplan fixed to the frozen outline,
scan swap, chains stitched by clock gate and buffered scan ports, the
project's own clock-tree hooks (nested gates folded, SLVT tree, gates hooked by
latency on the top net or on drivers of their own, trees of the three domains
built to one latency) with the skew schedule, the power grid at 5.4 um pitch up
to M9 with the bump-array feed points, routing and fill; `make signoff` with
the project's own layout checks, the scan shift simulation of the final
netlist, the four-state reset simulation and the hand-off views, each read back
by a tool that uses it; an ECO stage for the routed database in three sessions
(func repair with the mode pins free and clock-pin slew, shift-mode hold at SS,
TT and FF, route of the changed nets).

Open, each with its figure in `signoff/pending`:

* The r10 ECO round's detailed route stopped twice on DRT-1231 (a
  scan-enable pin of an untouched flip-flop without an access point), and each
  restart of the router walks the whole die (about 50 minutes). It was stopped,
  so sign-off read the base database, before the round's repairs.
* core_clk insertion delay is 360.8 ps and its skew 118.3 ps at SS on the r10
  base (r08 492.4 and 73.8 ps, r09 437.4 and 138.5 ps: three tree designs, each
  recorded in runs/). Routing added about 54 ps to the latest register through
  the solver gate's own five-level tree, whose hops of 24 to 27 um read 27 to
  34 ps routed. dsp_clk skew is 83.3 ps at SS. Eight scheduled sinks are off
  their plan by up to 38.3 ps.
* Register clock pins read up to 246 ps of slew at SS on 11 routed leaf nets of
  r10 base (245.4 ps at TT by sign-off). The ECO round adds a driver for each
  group; its result is not measured yet.
* Shift-mode hold and signal slew: the base misses them (-162 ps, 149 pins at
  SS), as the ECO round expects. r09's round missed shift hold because its
  shift session timed no register behind a clock gate; the fixed session met
  all three corners on r10 before routing (2,547 hold buffers), not yet
  confirmed by sign-off.
* Setup after the r10 base route is -45.7 ps, worst on the enable of a clock
  gate that the hook clocks early; the ECO's func session read +5.2 ps before
  routing.
* The cell count is about 1.9 times the plan's 49,000, mostly in the noise
  unit, the MAC lanes and the solver (doc/spec.rst, section 3).
* An off-by-one in the solver's pulse-response read position during the
  Toeplitz operation changes no output; the design review gives the argument
  (doc/design_review.rst, section 2).
* Scan capture (test_mode 1, scan_en 0) has no timing mode and no simulation,
  the CI scan simulation reads the placed database ahead of the gate fold, and
  the reset simulation reads the RTL only (design review, row AC-1).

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
run --early` on the placed database. It took 19.1 minutes at 8 threads from a
clean clone of commit a14c166, with the outline fixed to the frozen box.

`make signoff` rebuilds the block to GDS (`make final`), repairs it by the ECO
round (`make eco`), then runs `signoff run signoff/lto.toml` over every check,
the project's layout checks (`make layout-checks`: utilization, insertion delay
and skew, scheduled sinks, hold-buffer and SLVT share, clock slew where the SDC
limits it), the scan shift simulation of the final netlist, the four-state reset
simulation of the RTL and of the final netlist (with a self-test that leaves
core reset released) and the hand-off views (`make handoff`), all on the ECO
database. It
fails unless every step passes and the verdict is SIGNOFF PASS. The flow runs at
8 threads (NUM_CORES in the Makefile). In r10 the run to GDS took 2 h 04 min,
1 h 30 min of it in detailed routing; the ECO round's sessions before routing
took about 15 minutes, and its route is open (see Status).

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
