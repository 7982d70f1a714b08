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
SRAM macros. The routed figures below come from run r12, the second ECO round
(`make eco2`) on the final database of run r11 (`make signoff` from a clean
clone, commit 10ed225), followed by `make signoff-steps` at commit 9146996.
The sign-off command passes on r12: `signoff run signoff/lto.toml --record` on
its build gave SIGNOFF PASS with 27 checks passed (commit 82b3202), and
`--release` after it SIGNOFF PASS with 28 (commit 29b94b2). Setup, hold in
both modes, slew and the four-state reset simulation of the final netlist
pass. The block is not signed off: the project's own clock-tree checks fail on
r12, core_clk insertion delay (379.2 ps from the pin, 29.2 ps over) and skew,
dsp_clk skew (3.1 ps over) and eight scheduled sinks, and each item is in
`signoff/pending`.

The current commit's flow differs from r12's and has not been routed: a fourth
tree design (gates cloned by placement cluster, the root mux fixed beside its
pin with an SLVT trunk driver), the scan_out gates in the stitch, one ECO round
with a clock trim instead of two, and scan capture timed as a mode of its own.
Its tree step reads core_clk insertion 363.6 ps from the pin at SS at
placement (run r13), above the 295 ps that the insertion budget allows a tree
to be routed with, so no run of it has gone past the tree step.

![Routed layout r12](doc/images/lto_route_r12.png)

Routed layout of run r12 (final database of the second ECO round): the L-shaped
outline with the PLL notch (hatched) in the northeast, the matrix macro on the
west edge, the four vector macros east of the lane channel, the results macro
against the notch and the three capture banks under it. Flip-flops are
coloured by unit (lanes 0 to 3 red to green-yellow, solver green, correlator
blue, noise purple, capture magenta, register bridge brown, sequencer cyan);
gates are grey, and hatched strips between macros are soft blockages.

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
[runs/](runs/README.rst). r11 is `make signoff` from a clean clone: its base is
r10's flow (9c24b51 through placement, tree hook eca74d7), rebuilt stage for
stage, and its first ECO round is that of commit 10ed225. r12 is the second
ECO round on r11's result in the same clone, at commit 9147249 (sessions) and
52a59c6 (route), and its sign-off steps at 9146996 ("r12", the final
database). "r10 base" is r10's routed database before any ECO round.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | +17.7 ps (TT +301.4, FF +371.7). r11 -49.7 ps on 22 endpoints, the clock-gating check of _170505_ | r12 | 9146996 |
| Hold, func (SS, TT, FF) | slack not negative | +32.8, +17.9 and +1.5 ps. r11 +7.2, -14.6 and -29.4 ps | r12 | 9146996 |
| Hold, shift | slack not negative | +32.8, +17.9 and +1.5 ps at SS, TT and FF; r10 base -162, -120 and -97 ps | r12 | 9146996 |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | r12 signoff bench, test=workload | 9146996 |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | r12 signoff bench and gatesim | 9146996 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,356 | r11 | 10ed225 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,420.1 um2 | r12 | 9146996 |
| Starting utilization after the scan swap | 54% | 54.24%; final 58.42% | r12 | 9146996 |
| Insertion delay from the clock pin (core, dsp) at SS | at most 350 ps | 379.2 ps (missed; 351.1 ps counted from the root mux input, as the check did until this commit; r11 352.1, r10 base 360.8, r09 437.4, r08 492.4 by that count), 344.1 ps (337.9 ps from the mux input) | r12, check rerun at 4e84c78 | 9146996 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 114.1 ps (missed; r10 base 118.3, r09 138.5, r08 73.8 with 492.4 ps of insertion), 83.1 ps (missed; r09 57.2, r08 46.5) | r12 | 9146996 |
| Insertion delay from the pin and skew at FF | 350 ps, 80 ps | core 280.3 and 98.8 ps (skew missed), dsp 210.6 and 44.7 ps | r12, check rerun at 4e84c78 | 9146996 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 4 of 12 within; worst 39.5 ps off (lane 2 vector macro at SS) | r12 | 9146996 |
| Hold buffers | under 8% of cell area | 2.94% (5,047 buffers, the ECO rounds' included) | r12 | 9146996 |
| SLVT share of cells | at most 25% | 1.23% (1,207 of 98,183, the clock tree) | r12 | 9146996 |
| Power on the workload (sign-off) | reported | 60.94 mW (estimate: typical-only macro views) | r12 | 9146996 |
| Static IR drop | at most 2% per rail | 1.38% (9.6 mV), worst rail; r08 12.7% and 10.3% | r12 | 9146996 |
| Clock slew at register pins | at most 60 ps at TT | 52.6 ps (r10 base 245.4 ps at 71 pins) | r12 | 9146996 |
| Slew, capacitance, fanout | within Liberty limits | clean at SS, TT and FF (r11 2 pins at 326.8 ps; r10 base 149 pins, worst 1,017 ps) | r12 | 9146996 |
| DRC, LVS, routing, antennas | clean | clean; base detailed route 1 h 57 min at 8 threads (r11), each ECO route from guides 73.9 and 77.4 min at 12 threads | r11, r12 | 10ed225, 52a59c6 |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | r12 signoff mutants | 9146996 |
| Line and branch coverage | 90% | 99.0% and 96.9% | r12 signoff coverage | 9146996 |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate; the shift simulation of the final netlist passes (10,053 flip-flops, 1,805 clocks), through the scan_out gates | r12 | 9146996 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the final netlist; its self-test (core reset never asserted) fails as it must with 14,223 findings. r11's final netlist failed on scan_out (7,064 findings) | r12 | 9146996 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; not applicable: lock (no lock beside the clone; `signoff lock` in the project passes), frozen, antenna, rebuilt, levels, faults, record (written). This is `signoff run --record` on r12's build; the run inside `make signoff-steps` just before had failed only on four pending rows that no longer failed and on r11's record. `make signoff-steps` ended FAIL in signoff-run and layout-checks (the twelve clock items); the scan simulation, both reset simulations and the hand-off views passed. `signoff run signoff/lto.toml --release` on the same build after the record (commit 29b94b2): SIGNOFF PASS, 28 checks passed, record among them | r12 | 82b3202, 29b94b2 |

![IR drop VSS r09](doc/images/lto_ir_vss_r09.png)

Static IR drop of VSS on the r09 ECO database, from the sign-off run's pin
voltages: dark blue is no drop, red is the 14 mV limit at TT; white has no
cell pin. The r08 maps at the same scale are doc/images/lto_ir_vss_r08.png
and lto_ir_vdd_r08.png, and VDD of r09 is lto_ir_vdd_r09.png.

## Status

Closed: the specification, interface, integration notes and review
documents; the bit-exact reference model and its generated cases; the full RTL
(frozen) and the self-checking testbench; constraints for func, shift and scan
capture; the flow from RTL to GDS with the designed floorplan fixed to the
frozen outline, scan swap, clock gates cloned by placement cluster, chains
stitched by clock net with each scan_out gated by test_mode, the project's own
clock-tree hooks (pin cell and trunk driver, nested gates folded, SLVT tree,
gates hooked by latency, balance, trees of the three domains built to one
latency) with the skew schedule, the power grid at 5.4 um pitch up to M9 with
the bump-array feed points, routing and fill; one ECO round on the routed
database (clock-pin slew and a trim of the tree's latencies, slew mended on
the routed parasitics, setup by sizing alone, hold in func and shift at SS, TT
and FF, a route from guides); `make signoff` with the project's layout
checks, the scan shift simulation and the four-state reset simulation of the
final netlist, and the hand-off views, each read back by a tool that uses it
and equal to the sign-off run's timing. Setup, hold in func and shift, slew,
capacitance, IR drop, DRC, LVS and the reset simulation of the final netlist
pass on r12. Release 1.0 (781338a) rests on r11; r12 has not been tagged as a
release.

Open, each with its figure in `signoff/pending`:

* core_clk insertion delay is 379.2 ps from the pin and its skew 114.1 ps at
  SS on r12 (98.8 ps at FF). No tree design has met both. By the old count
  from the root mux input, r08's stock tree gave 492.4 and 73.8 ps, r09's
  (gates on the root net) 437.4 and 138.5 ps, and r10's (gates hooked by
  latency) 360.8 and 118.3 ps on its base. The fourth design (run r13) reads
  363.6 ps from the pin at placement, about 29 ps later than r12's tree at the
  same step, against a budget of 295 ps placed, and has not been routed in
  detail; its global route's hold repair stalled at -96.5 ps (r12's base
  started at -44.6 ps) and was stopped. Its stage delays show where the time goes: the pin
  cell and trunk driver take 56 ps, the 117 um trunk wire 30 to 54 ps
  depending on the loads at its end, and each long arm to a gate 60 to 70 ps.
  Clock wires estimated on M6 took 29 ps off a trial, but a global route with
  every clock net held to M6 and M7 did not clear its overflow.
* dsp_clk skew is 83.1 ps at SS on r12. The first two tree designs met it
  while missing core_clk insertion.
* Eight scheduled sinks are off their plan on r12 by up to 39.5 ps. No FF plan
  has been re-derived from the new tree, and its schedule hooks each macro
  once, so later hooks on a shared net leave the solver's macros 26 to 37 ps
  late at the tree step (design review, row AC-3).
* With the root muxes at their pins, scan_clk reaches the dsp and reg roots
  218 and 240 ps after the core root in shift at the tree step (worst shift
  hold -298 ps there, before the ECO round); the trees are still built to the
  core tree's latency in func.
* No script stops the flow when a tree exceeds the 295 ps placed limit, so
  `make signoff` would route the current tree.
* Hold at FF is met by 1.5 ps on r12. The single ECO round aims at 40 ps at FF
  where a clock leaf changed; its routed gap is not measured.
* The ECO round's clock trim, run on r12's base in its func session (23.6 min,
  17.8 of them the trim), took core_clk skew from 135.7 to 107.5 ps at SS and
  from 110.8 to 88.4 ps at FF, and dsp_clk from 83.3 to 62.1 ps at SS, with all
  twelve scheduled sinks within 15 ps of plan in the session. Its timing guard
  refused the moves that would have gone further. The round has not been
  routed.
* The cell count is about 1.9 times the plan's 49,000, mostly in the noise
  unit, the MAC lanes and the solver (doc/spec.rst, section 3).
* An off-by-one in the solver's pulse-response read position during the
  Toeplitz operation changes no output; the design review gives the argument
  (doc/design_review.rst, section 2).
* No `make signoff` has run with the current flow, so its stage times and the
  release 1.1 run are open.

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
run --early` on the placed database, which now holds the gate clones and the
scan_out gates. It passed from clean clones of commit a451824 (28.1 minutes at
6 threads, beside a tree-step run) and a8f7c0e (26.2 minutes at 8 threads);
earlier it passed on 9146996, 6e74a45 and 0612a30 (26.7 to 34.0 minutes).

`make signoff` rebuilds the block to GDS (`make final`), repairs it by one ECO
round (`make eco`: clock-pin slew, a trim of the clock tree's latencies, slew,
hold in both modes and setup by sizing, then a route from the guides), then
runs `make signoff-steps`: `signoff run signoff/lto.toml` over every check,
the project's layout checks (`make layout-checks`: utilization, insertion delay
and skew, scheduled sinks, hold-buffer and SLVT share, clock slew where the SDC
limits it), the scan shift simulation of the final netlist, the four-state reset
simulation of the RTL and of the final netlist (with a self-test that leaves
core reset released) and the hand-off views (`make handoff`), all on the
round's database. The sign-off command, the checks and the views run side by
side, each with its own log under `build/signoff/steps`, at 8, 2 and 4
threads. The target fails unless every step passes and the verdict is SIGNOFF
PASS, and it names each failed step. Detailed routing takes 12 threads, in the
base flow and in the ECO round (LTO_ROUTE_CORES), since the round routes every
net from the guides again; every other stage takes 8 (LTO_STAGE_CORES). In r11
the run to the base GDS took 2 h 35 min (1 h 57 min in detailed routing at 8
threads), the first ECO round 1 h 34 min (its route 73.9 min at 12) and the
sign-off run 22 minutes; the single round has not yet been run in one piece.

Other targets: `make cases` regenerates `tests/cases` from the model; `make
synth`, `floorplan`, `place`, `cts`, `route` and `final` run the flow stages
into `build/flow`; `make eco` runs the repair round on the routed database as
the flow variant `eco` (func session with the clock trim, shift-mode hold,
route, report and GDS), and `make eco-report` gives one mode's slack on a
routed database and, on the round's own result, the gap to the hold that its
sessions read; `make signoff-steps` runs the sign-off steps alone on the
databases that are there; `make bench` runs the testbench under `signoff`.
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
