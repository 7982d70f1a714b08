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
SRAM macros. It is not signed off. Release 1.0 rests on run r11, `make
signoff` from a clean clone at 8 threads: the r10 flow rebuilt to GDS stage
for stage, then the ECO round of commit 10ed225 on the routed database. Its
sign-off verdict is SIGNOFF FAIL, with 24 checks passing. What remains is a
clock-gating setup miss of 49.7 ps, one scan-input hold path at TT and FF, two
slew pins 7 ps over, the core clock's insertion (2.1 ps over) and skew, dsp
skew (2.0 ps over), eight scheduled sinks, and scan_out in the final-netlist
reset simulation. Every open item stands in `signoff/pending` with its figure.

![Routed layout r11](doc/images/lto_route_r11.png)

Routed layout of run r11 (final database of the ECO round): the L-shaped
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
stage, and its ECO round is that of commit 10ed225 ("r11 ECO", the final
database). "r10 base" is r10's routed database before any ECO round.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | -49.7 ps on 22 endpoints, worst the clock-gating check of _170505_, which the tree clocks 208 ps before the enable's register (the ECO's func session read +5.2 ps before routing). r10 base -45.7 ps | r11 ECO | 10ed225 |
| Hold, func (SS, TT, FF) | slack not negative | +7.2, -14.6 and -29.4 ps; TT and FF miss on 1 and 2 endpoints, the scan input of u_correlator.front_h_q[42] | r11 ECO | 10ed225 |
| Hold, shift | slack not negative | +7.2, -14.6 and -29.4 ps at SS, TT and FF on the same scan-input path; r10 base -162, -120 and -97 ps on 88, 92 and 221 endpoints | r11 ECO | 10ed225 |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | r11 signoff bench, test=workload | 10ed225 |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | r11 signoff bench and gatesim | 10ed225 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,356 | r11 | 10ed225 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,420.1 um2 | r11 ECO | 10ed225 |
| Starting utilization after the scan swap | 54% | 54.24%; final 58.41% | r11 ECO | 10ed225 |
| Insertion delay (core, dsp) at SS | at most 350 ps | 352.1 ps (missed; r10 base 360.8, r09 437.4, r08 492.4), 336.9 ps | r11 ECO | 10ed225 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 114.8 ps (missed; r10 base 118.3, r09 138.5), 82.0 ps (missed) | r11 ECO | 10ed225 |
| Insertion delay and skew at FF | 350 ps, 80 ps | core 254.4 and 99.4 ps (skew missed), dsp 203.7 and 43.8 ps | r11 ECO | 10ed225 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 4 of 12 within; worst 40.8 ps off (lane 2 vector macro at SS) | r11 ECO | 10ed225 |
| Hold buffers | under 8% of cell area | 2.61% (4,483 buffers) | r11 ECO | 10ed225 |
| SLVT share of cells | at most 25% | 1.23% (1,207 of 98,149, the clock tree) | r11 ECO | 10ed225 |
| Power on the workload (sign-off) | reported | 60.94 mW (estimate: typical-only macro views) | r11 ECO | 10ed225 |
| Static IR drop | at most 2% per rail | 1.38% (9.6 mV), worst rail; r08 12.7% and 10.3% | r11 ECO | 10ed225 |
| Clock slew at register pins | at most 60 ps at TT | 53.8 ps (r10 base 245.4 ps at 71 pins) | r11 ECO | 10ed225 |
| Slew, capacitance, fanout | within Liberty limits | 2 pins over at SS, 326.8 ps against 320 ps (_150871_/A, _150783_/A); TT and FF clean. r10 base 149 pins, worst 1,017 ps | r11 ECO | 10ed225 |
| DRC, LVS, routing, antennas | clean | clean; base detailed route 1 h 57 min at 8 threads, ECO route from guides 73.9 min at 12 threads, no DRT-1231 | r11 | 10ed225 |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | r11 signoff mutants | 10ed225 |
| Line and branch coverage | 90% | 99.0% and 96.9% | r11 signoff coverage | 10ed225 |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate; the shift simulation of the final netlist passes (10,053 flip-flops, 1,805 clocks) | r11 ECO | 10ed225 |
| Four-state reset simulation | no control output unknown after reset | RTL passes; the final netlist fails on scan_out only (7,064 findings), which the stitch drives ungated from each chain's last flip-flop | r11 ECO, simulation run apart from make signoff | 00127a5 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (setup, func and shift hold at TT and FF) and clocks (two clock-slew pending rows that no longer fail); electrical and record open; 24 checks pass, among them bench, gatesim, equiv, crossings, IR, DRC, LVS and routing. `make signoff` ended FAIL in signoff-run and layout-checks after 4 h 46 min; the scan simulation, the reset simulation of the RTL and the hand-off views (each read back) passed. `signoff run signoff/lto.toml --release` on the same build: SIGNOFF FAIL (slack, clocks, electrical, record; 24 passed), where clocks and record failed only on pending rows of 10ed225's list that no longer fail | r11 | 10ed225 |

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
to M9 with the bump-array feed points, routing and fill; the ECO round on the
routed database (func repair with the mode pins free, clock-pin slew and slew
mending, shift-mode hold at SS, TT and FF, and a route from guides); `make
signoff` with the project's layout checks, the scan shift simulation and the
four-state reset simulation of the final netlist, and the hand-off views, each
read back by a tool that uses it. Release 1.0 is the commit that names run r11.

Open, each with its figure in `signoff/pending`:

* Setup: -49.7 ps on 22 endpoints at SS, all ahead of early clock gates, worst
  the enable of _170505_. The tree hook gives that gate a driver of its own
  that clocks it 208 ps before the enable's register, and a BUFx2 on the path
  drives 27.9 fF at 188 ps of slew. The ECO's func session read +5.2 ps with
  the estimated wires of the nets it changed, so its estimates were 55 ps
  optimistic on this path.
* Hold at TT and FF, in func and shift: one scan-input path
  (u_correlator.front_h_q[89] to front_h_q[42]) at -14.6 and -29.4 ps. The
  capture register's leaf buffer takes 84.7 ps at FF, so its clock arrives
  86 ps after the launching register's, and the routed scan wire adds only
  3.4 ps. The base read 356 ps of slew at this pin, and the slew mend sized its
  driver to SDFHx3. The ECO sessions read the path within their 10 ps hold
  margin before routing.
* Two pins read 326.8 ps of slew at SS against 320 ps.
* core_clk insertion delay is 352.1 ps and its skew 114.8 ps at SS (r08 492.4
  and 73.8 ps, r09 437.4 and 138.5 ps, r10 base 360.8 and 118.3 ps: three tree
  designs, each recorded in runs/). Routing adds about 54 ps to the latest
  register through the solver gate's own five-level tree. dsp_clk skew is
  82.0 ps at SS. Eight scheduled sinks are off their plan by up to 40.8 ps.
* The four-state reset simulation of the final netlist finds scan_out unknown
  in func mode: the stitch drives each bit from its chain's last flip-flop
  without a gate, and five of those flip-flops have no reset. The fix for the
  next full run is a test_mode gate in the stitch, and the func constraints'
  bound on scan_out then needs a reason of its own.
* The record check failed in r11, which read r09's record. runs/signoff.csv
  was recorded again from r11's ECO database afterwards (`signoff run --record`
  on the same build, which gave the same figures and verdict apart from the
  record).
* The cell count is about 1.9 times the plan's 49,000, mostly in the noise
  unit, the MAC lanes and the solver (doc/spec.rst, section 3).
* An off-by-one in the solver's pulse-response read position during the
  Toeplitz operation changes no output; the design review gives the argument
  (doc/design_review.rst, section 2).
* Scan capture (test_mode 1, scan_en 0) has no timing mode of its own and no
  simulation, though shift mode times every D pin as well, and the CI scan
  simulation reads the placed database ahead of the gate fold (design review,
  row AC-1).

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
run --early` on the placed database. It took 23.2 minutes at 8 threads from a
clean clone of commit 7b31703, beside two sign-off runs on the same machine
(19.1 minutes alone on a14c166).

`make signoff` rebuilds the block to GDS (`make final`), repairs it by the ECO
round (`make eco`), then runs `signoff run signoff/lto.toml` over every check,
the project's layout checks (`make layout-checks`: utilization, insertion delay
and skew, scheduled sinks, hold-buffer and SLVT share, clock slew where the SDC
limits it), the scan shift simulation of the final netlist, the four-state reset
simulation of the RTL and of the final netlist (with a self-test that leaves
core reset released) and the hand-off views (`make handoff`), all on the ECO
database. It
fails unless every step passes and the verdict is SIGNOFF PASS. The flow runs at
8 threads (NUM_CORES in the Makefile), and the ECO route at 12
(LTO_ECO_ROUTE_CORES), since it routes every net from the guides again. In r11
the run to the base GDS took 2 h 35 min (1 h 57 min in detailed routing), the
ECO round 1 h 34 min (its route 73.9 min) and the sign-off run 22 minutes; r10's
base took 2 h 04 min on the same machine a day earlier.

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
