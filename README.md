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
SRAM macros. Release 1.1 rests on run r15: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 45e09e8, in one piece
(4 h 33 min), through the base flow, the ECO round, its closing step and the
sign-off steps. The sign-off command with the release bars gave SIGNOFF PASS
with 29 checks passed, lock and record among them. r15 rebuilt run r14's
databases exactly (the same extracted parasitics after routing, after the
round and after the closing step), so every figure of r14 stands. The block
is not signed off: the project's layout checks fail on four clock items,
core_clk insertion delay (380.8 ps from the pin, 30.8 ps over) and skew at SS
(86.5 ps, 6.5 ps over) and two scheduled sinks, and each is in
`signoff/pending`.

The release builds r12's clock tree (the third design). The fourth design
(gates cloned by placement cluster, the root mux fixed beside its pin with an
SLVT trunk driver) read 363.6 ps at placement and 483.9 ps at global route
(run r13), so it was not routed in detail.

The flow at the head of main builds the fifth design (doc/spec.rst, section
8.5), not release 1.1's tree, and release 1.2 has not been made. Its
development run r17 (commit b253939, on r15's placement) routed it: core_clk's
latest register is 366.2 ps from the pin at SS on the routed base (r15 384.2
ps) and the skew 125.3 ps (r15 116.5 ps), both set by leaves of small gated
trees that cross the vector macro column. The round's session brought every
scheduled sink within 15 ps of its plan. The record is runs/r17-fifth-tree.rst.

![Routed layout r14](doc/images/lto_route_r14.png)

Routed layout of run r14's closed database, which run r15 rebuilt exactly
(release 1.1): the L-shaped outline
with the PLL notch (hatched) in the northeast, the matrix macro on the west
edge, the four vector macros east of the lane channel, the results macro
against the notch and the three capture banks under it. Flip-flops are
coloured by unit (lanes 0 to 3 red to green-yellow, solver green, correlator
blue, noise purple, capture magenta, register bridge brown, sequencer cyan);
gates are grey, and hatched strips between macros are soft blockages. It was
drawn by scripts/layout_picture.py.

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
[runs/](runs/README.rst). "r15" is release 1.1's final database: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of 45e09e8 (base, ECO round,
closing step, sign-off steps). Its routed base, round and closed database
equal run r14's (from accbcc5, with the closing step of 0a41131 run after
it on the same build), so r14's figures are r15's. "r15 round" is the
round's routed result before the closing step. r12 is the previous
signed-off database (two ECO rounds on r11).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | +4.4 ps (TT +293.7, FF +421.9). r15 round -7.3 ps on 3 endpoints, after +20.1 ps in the round's session; r12 +17.7 | r15 | 45e09e8 |
| Hold, func (SS, TT, FF) | slack not negative | +6.9, +8.0 and +2.6 ps (r12 +32.8, +17.9 and +1.5) | r15 | 45e09e8 |
| Hold, shift and capture | slack not negative | +6.9, +8.0 and +2.2 ps at SS, TT and FF in shift, the same in capture (r12 shift +32.8, +17.9 and +1.5) | r15 | 45e09e8 |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | r15 signoff bench, test=workload | 45e09e8 |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | r15 signoff bench and gatesim | 45e09e8 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,356 | r15 | 45e09e8 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,420.1 um2 | r15 | 45e09e8 |
| Starting utilization after the scan swap | 54% | 54.24%; final 58.20% | r15 | 45e09e8 |
| Insertion delay from the clock pin (core, dsp) at SS | at most 350 ps | 380.8 ps (missed; r12 379.2, fourth design 363.6 placed and 483.9 at global route), 330.6 ps (r12 344.1) | r15 | 45e09e8 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 86.5 ps (missed; routed base 116.5, r12 114.1), 75.1 ps (r12 83.1, missed) | r15 | 45e09e8 |
| Insertion delay from the pin and skew at FF | 350 ps, 80 ps | core 264.8 and 64.5 ps, dsp 202.8 and 41.7 ps (r12 core skew 98.8, missed) | r15 | 45e09e8 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 10 of 12 within (r12 4); capture bank 0 wclk 21.5 and 23.3 ps off, bank 1 rclk 17.4 ps off at SS | r15 | 45e09e8 |
| Hold buffers | under 8% of cell area | 2.32% (3,961 buffers) | r15 | 45e09e8 |
| SLVT share of cells | at most 25% | 1.25% (1,216 of 97,190: the clock tree and one flip-flop of the closing step) | r15 | 45e09e8 |
| Power on the workload (sign-off) | reported | 60.97 mW (estimate: typical-only macro views) | r15 | 45e09e8 |
| Static IR drop | at most 2% per rail | 1.38% (9.6 mV), worst rail | r15 | 45e09e8 |
| Clock slew at register pins | at most 60 ps at TT | 52.8 ps (sign-off); 57.2 ps by the layout check | r15 | 45e09e8 |
| Slew, capacitance, fanout | within Liberty limits | clean at SS, TT and FF; the round alone left one pin at 322.8 ps against 320 ps, mended by the closing step | r15 | 45e09e8 |
| DRC, LVS, routing, antennas | clean | clean, no router violation; base detailed route 78.9 min and the round's 82.5 min, each at 12 threads | r15 | 45e09e8 |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | r15 signoff mutants | 45e09e8 |
| Line and branch coverage | 90% | 99.0% and 96.9% | r15 signoff coverage | 45e09e8 |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate; the shift simulation of the final netlist passes, through the scan_out gates | r15 | 45e09e8 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the final netlist; its self-test (core reset never asserted) fails as it must | r15 | 45e09e8 |
| `make signoff` in one piece | at least an hour to spare in a session | 4 h 33 min from a clean clone, closing step and release bars included (base 2 h 7 min, ECO round 1 h 49 min, closing step 9.5 min, sign-off steps 27.0 min); r14, without the closing step, 4 h 30 min | r15 | 45e09e8 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` inside `make signoff`, 29 checks passed (lock and record among them); not applicable: frozen, antenna, rebuilt, levels, faults. `make signoff` ended FAIL in the layout checks alone, on the four clock items; the scan simulation, the three reset simulations, the tree measurement and the hand-off views passed | r15 | 45e09e8 |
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
frozen outline, scan swap, chains stitched by clock net with each scan_out
gated by test_mode, the project's own clock-tree hooks (nested gates folded,
SLVT tree, gates hooked by latency, trees of the three domains built to one
latency) with the skew schedule, the power grid at 5.4 um pitch up to M9 with
the bump-array feed points, routing and fill; one ECO round on the routed
database (clock-pin slew and a trim of the tree's latencies, slew mended on
the routed parasitics, setup by sizing alone, hold in func and shift at SS, TT
and FF, a route from guides) and its closing step of threshold-voltage swaps,
which keeps every wire; `make signoff` with the project's layout checks, the
scan shift simulation and the four-state reset simulation of the final
netlist, and the hand-off views, each read back by a tool that uses it. On
release 1.1 (r15) setup, hold in func, shift and capture, slew, capacitance,
IR drop, DRC, LVS, dsp_clk insertion and skew, core_clk insertion and skew at
FF, 10 of 12 scheduled sinks and the reset simulation of the final netlist
pass.

Open, each with its figure in `signoff/pending`:

* core_clk insertion delay is 380.8 ps from the pin at SS on r15 (limit
  350 ps). The ECO round's trim cannot shorten a tree, since it only sizes
  drivers and adds delay. Four tree designs have been built. By the old count
  from the root mux input, r08's stock tree gave 492.4 ps, r09's (gates on the
  root net) 437.4 ps and r10's (gates hooked by latency) 360.8 ps; counted
  from the pin, r12 read 379.2 ps and r14 and r15 380.8 ps with that third
  design. The fourth design (gates cloned by placement cluster, the pin's mux
  fixed beside it with an SLVT trunk driver, run r13) placed its latest
  register at 363.6 ps, against 295 ps allowed before routing, and at global
  route its region drivers' long arms read about twice their placed delay, so
  the latest register reached 483.9 ps and it was not routed in detail. The
  release routes the third design although it places at about 352 ps, above
  the 295 ps limit, because a release needs a routed tree; no script stops
  the flow above that limit.
* core_clk skew is 86.5 ps at SS on r15 (limit 80 ps; 64.5 ps at FF). The
  trim took it from 116.5 ps on the routed base until its timing guard
  refused moves that cost setup.
* Two scheduled sinks are off their plan: capture bank 0's write clock by
  21.5 ps at SS and 23.3 ps at FF, bank 1's read clock by 17.4 ps at SS. The
  trim never tried bank 0's write clock, because core_clk used 39 of the 40
  moves that the three clocks share. Bank 1's read clock sits 42.6 ps ahead
  of its registers at SS and 42.0 ps at FF, against a plan of 60 and 33 ps,
  so no change that moves both corners alike meets both; no FF plan has been
  re-derived from the measured FF-to-SS ratios.
* The fifth design (run r17, not a release): sink feeds with SLVT
  repeaters, sink clusters of 20 um at most, a guarded balance, a trim budget
  for each clock and an ECO route that reads the Liberty. Its tree step
  placed core_clk's latest register at 321.2 ps (r15 352.2 ps), 3.2 ps over
  the 318 ps placed limit, which the tree step prints and does not enforce.
  Routed, 16 leaves still run at 1.5 to 3.6 times their Steiner length, all
  across the vector macro column and almost all in gated trees of fewer than
  about 300 sinks, which the builder does not cluster. They set the routed
  latest register (366.2 ps) and skew (125.3 ps), and the trim left the
  skew at 94.4 ps in its session. Regrouping those leaves at the tree step,
  with a buffer for the far registers, placed the latest register 37 ps
  later, so it is not in the flow. The trunk's wide rule (20.2 ps against
  26.8 ps) left 6 router violations near the pin and is out of the flow
  again. The matrix macro's feed arm is 41.7 ps late on the routed base and
  12.5 ps late after the trim. r17's round was stopped in its route, so
  its closing step and sign-off steps did not run.
* Hold at FF is met by 2.6 ps in func and 2.2 ps in shift, and setup at SS by
  4.4 ps. The round's sessions read 27.4 ps more setup and about 8 ps more
  hold than the routed result, and 14.4 ps more hold on the registers whose
  clock leaf the trim changed (aimed at 40 ps).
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
run --early` on the placed database, which holds the scan_out gates. `.ci/run` passed from a clean clone of 3ec149a (20.1 minutes
at 8 threads), of 5b8c02c (33.9 minutes at 3 threads, beside run r17) and of
22938a3 (23.3 minutes at 8 threads), the project's CI passed on 45e09e8 (27.4 minutes), and the
command passed from a clean clone of d2779ba (34.6 minutes at 3 threads,
beside run r14), and earlier from clean clones of commit a451824 (28.1 minutes at
6 threads, beside a tree-step run) and a8f7c0e (26.2 minutes at 8 threads);
earlier it passed on 9146996, 6e74a45 and 0612a30 (26.7 to 34.0 minutes).

`make signoff` rebuilds the block to GDS (`make final`), repairs it by one ECO
round (`make eco`: clock-pin slew, a trim of the clock tree's latencies, slew,
hold in both modes and setup by sizing, a route from the guides, then the
closing step of threshold-voltage swaps, `make eco-close`), then runs `make
signoff-steps`: `signoff run signoff/lto.toml` over every check, the
project's layout checks (`make layout-checks`: utilization, insertion delay
and skew, scheduled sinks, hold-buffer and SLVT share, clock slew where the
SDC limits it), the scan shift simulation of the final netlist, the
four-state reset simulation of the RTL and of the final netlist (with a
self-test that leaves core reset released) and the hand-off views (`make
handoff`), all on the closing step's database. The sign-off command, the
checks and the views run side by side, each with its own log under
`build/signoff/steps`, at 8, 2 and 4 threads; `SIGNOFF_FLAGS=--release` adds
the release bars. The target fails unless every step passes and the verdict
is SIGNOFF PASS, and it names each failed step. The ORFS route stage
(global route with its repair, detailed routing and fill) and the ECO
round's route take 12 threads (LTO_ROUTE_CORES); every other stage and
session takes 8 (LTO_STAGE_CORES). In r15 the base took 2 h 7 min (detailed
routing 78.9 min), the ECO round 1 h 49 min (its route 83.9 min), the closing
step 9.5 min and the sign-off steps 27.0 min, 4 h 33 min in all.

Other targets: `make cases` regenerates `tests/cases` from the model; `make
synth`, `floorplan`, `place`, `cts`, `route` and `final` run the flow stages
into `build/flow`; `make eco` runs the repair round on the routed database as
the flow variant `eco` (func session with the clock trim, shift-mode hold,
route, report and GDS) and its closing step as the variant `close`, and `make eco-report` gives one mode's slack on a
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
