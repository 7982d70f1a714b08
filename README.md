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
SRAM macros. It is not signed off. The first full pass (run r08) takes it
through the clock trees, routing and GDS to a full sign-off run, and every miss
of that run stands in `signoff/pending` with its figure.

![Routed layout r08](doc/images/lto_route_r08.png)

Routed layout of run r08 (commit 49253a5): the L-shaped outline with the PLL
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
[runs/](runs/README.rst).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | -16.9 ps on 2 of 20,775 endpoints after routing (sign-off slack) | r08 | 49253a5 |
| Hold, func (SS, TT, FF) | slack not negative | met at every corner (sign-off slack) | r08 | 49253a5 |
| Hold, shift | slack not negative | -245 ps on 79 endpoints, and 101 ps short on outputs | r08 | 49253a5 |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | signoff bench, test=workload | 6152765 |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | signoff bench and gatesim | 49253a5 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 91,801 | r08 | 49253a5 |
| Starting utilization after the scan swap | 54% | 54.06%; final 60.39% | r08 | 49253a5 |
| Insertion delay (core, dsp) at SS | at most 350 ps | 492.4 ps (missed), 320.8 ps | r08 | 49253a5 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 73.8 ps, 46.5 ps | r08 | 49253a5 |
| Insertion delay and skew at FF | 350 ps, 80 ps | core 300.8 and 58.9 ps, dsp 186.7 and 39.1 ps | r08 | 49253a5 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 9 of 12 within; worst 65.1 ps off (capture bank 2 write clock) | r08 | 49253a5 |
| Hold buffers | under 8% of cell area | 8.03% (14,413 buffers, missed) | r08 | 49253a5 |
| SLVT share of cells | at most 25% | 0% (SLVT not enabled) | r08 | 49253a5 |
| Power on the workload (sign-off) | reported | 59.5 mW, 44.3 mW of it in the macros (estimate: typical-only macro views) | r08 | 49253a5 |
| Static IR drop | at most 2% per rail | 12.7% VSS, 10.3% VDD (missed) | r08 | 49253a5 |
| Clock slew at register pins (TT) | at most 60 ps | 63.9 ps at 16 pins (missed) | r08 | 49253a5 |
| DRC, LVS, routing, antennas | clean | clean | r08 | 49253a5 |
| Testbench mutants | 85% of 30, 70% of 20 | 26 of 30 (86.7%) and 19 of 20 (95%) | signoff mutants | 49253a5 |
| Line and branch coverage | 90% | 99.0% and 96.6% | signoff coverage | 49253a5 |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg; shift simulation of the final netlist passes | r08 | 49253a5 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; ir, slack, clocks and electrical fail, each miss listed in `signoff/pending` | r08 | 49253a5 |

## Status

Closed: the specification, interface and review documents; the bit-exact
reference model and its generated cases; the full RTL (frozen) and the
self-checking testbench; constraints for func and shift; the flow from RTL to
GDS with the designed floorplan, scan swap and stitched chains, the project's
own clock-tree hooks with the skew schedule, routing and fill; `make signoff`
with the project's own layout checks, the scan shift simulation of the final
netlist, the four-state reset simulation and the hand-off views (GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF, SDC for both modes, skew
schedule); an ECO stage script for the routed database (written, not yet run).

Open, each with its figure in `signoff/pending`:

* core_clk insertion delay is 492 ps at SS against 350 ps. The solver and the
  noise unit nest two levels of clock gating.
* scan_en drives 10,110 pins from its port with no buffer, and seven scan ports
  have no port buffer. Both come from holding scan_en by case analysis in the
  flow's SDC and from the stitch script.
* Shift-mode hold fails between domains, because every tree runs on scan_clk
  in shift and core_clk's tree is much later than the others.
* Static IR drop is 12.7% on VSS in the southeast corner: the grid beside the
  notch is short of straps and feed points.
* Hold buffers are 8.03% of cell area, three scheduled sinks are off their
  plan, 16 register clock pins exceed 60 ps of slew at TT, and two setup
  endpoints miss by up to 16.9 ps.
* The cell count is about 1.9 times the plan's 49,000, mostly in the noise
  unit, the MAC lanes and the solver (doc/spec.rst, section 3).
* The testbench cannot see an off-by-one in the solver's pulse-response read
  position during the Toeplitz operation (doc/design_review.rst, section 2).

The RTL, the netlist and the layout figures above come from commit 49253a5
with the RTL of commit 6152765. The tree hook committed after r08 takes only
nets of tree buffers for a scheduled sink (runs/r08-clock-tree.rst); no run
has used that change yet.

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
run --early` on the placed database. It took 20.2 minutes at 6 threads from a
clean clone of commit 7d12363.

`make signoff` rebuilds the block to GDS (`make final`), then runs `signoff run
signoff/lto.toml` over every check, the project's layout checks (`make
layout-checks`: utilization, insertion delay and skew, scheduled sinks,
hold-buffer and SLVT share, clock slew where the SDC limits it), the scan shift
simulation of the final netlist, the four-state reset simulation and the
hand-off views (`make handoff`). It fails unless every step passes and the
verdict is SIGNOFF PASS. At 8 threads the route step alone took 2 h 42 min.

Other targets: `make cases` regenerates `tests/cases` from the model; `make
synth`, `floorplan`, `place`, `cts`, `route` and `final` run the flow stages
into `build/flow`; `make eco` runs a timing-repair round on the routed database
as the flow variant `eco`; `make bench` runs the testbench under `signoff`.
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
