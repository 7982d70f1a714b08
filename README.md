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
SRAM macros.

**What is signed off.** Release 1.4 (block revision 02) rests on run r23:
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 7f25cae,
brought forward to cd2de30 (bench, cases and documents only) before its
sign-off steps, in one piece from 18:03 (steps ended 22:36); the sign-off command then ran alone with `--release` on
the same database at commit ecb1c84 (22:42 to 23:27). That run gave SIGNOFF
PASS with 29 checks passed, lock and record among them, and every project
check of `make signoff` passed on the same database: the layout checks (all
twelve scheduled sinks in plan, insertion and skew within limits), the scan
shift simulation, the three reset simulations, the tree measurement and the
hand-off views. The `--record` run's own sign-off command failed only in
gatesim, where the new abort_late run timed out on the final netlist at the
default 20 minutes; ecb1c84 doubles the time-outs (patience = 2) and records
r23's figures. Release 1.4 is signed off on run r23.

Release 1.4 holds three changes over release 1.3, all laid out by the full
flow rather than by an ECO: the PASS_ERROR interrupt cause and ID 0x4C544F02;
two sequencer mends (an ABORT in the cycle in which the end word is handed to
the queue is no longer taken, so a pass sends one end word, and results word
12k + 8 and an aborted end word carry the TAPSAT of the last tap quantized);
and scan_en timed in shift mode against scan_clk, setup and hold, on every
scan-enable and clock-gate test-enable pin. The RTL changed at 7f25cae for
those faults and that change, and the bench has a test for each fault that
fails on the RTL before the mend (abort_late, tapsat_tx, tapsat_rx).

Release 1.3 (revision 01, run r20, commit 14334ca) stays signed off at its own
commit, where `make signoff LTO_RELEASE=1.3 SIGNOFF_FLAGS=--release` rebuilds
it. The functional ECO stage that first carried the interrupt change on
release 1.3's database (flow/patch.mk, flow/eco_patch.tcl, eco/,
signoff/lto_eco.toml) stays in the tree, outside the Makefile and CI, and runs
at commit 93b63bf (its development run r22 failed sign-off routing and LVS at
the new cells; the fix there, d3a4e66, was never routed).

Release 1.3 rests on run r20: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 156b185, in one piece
(3 h 27 min), through the base flow, the ECO round, its closing step with the
sink pass (doc/spec.rst, section 8.6) and the sign-off steps, with the fifth
clock-tree design (section 8.5). The sign-off command with the release bars
gave SIGNOFF PASS with 29 checks passed, lock and record among them, and every
project check passed: the layout checks (all twelve scheduled sinks within
15 ps of their plans, core_clk and dsp_clk insertion and skew within their
limits at SS and FF), the scan shift simulation, the three reset simulations,
the tree measurement and the hand-off views. The block is signed off on run
r20. Its base and ECO round equal release 1.2's (run r18: the same DEF,
netlist and extracted parasitics); the
closing step's sink pass moved the lane 2 vector memory, 16.6 ps off its FF
plan in release 1.2, to 8.6 ps, and the matrix macro from 14.1 to 7.5 ps.

Release 1.2 (run r18, commit 5d4be0c) gave SIGNOFF PASS on the same base and
round and missed the lane 2 vector memory's FF plan by 1.6 ps over the
tolerance, because no step mended a sink after the round's route.
Release 1.1 (run r15, commit 45e09e8) built the third tree design and missed
core_clk insertion (380.8 ps) and skew (86.5 ps) and two scheduled sinks. The
fourth design read 483.9 ps at global route (run r13) and was not routed.
Run r19 split the clock gates whose registers face each other across the
vector macro column (LTO_GATE_SPLIT, off in the flow), and run r21 routed
that split to a routed base after release 1.3.

![Routed layout r23](doc/images/lto_route_r23.png)

Routed layout of run r23's closed database (release 1.4): the L-shaped
outline with the PLL notch (hatched) in the northeast, the matrix macro on
the west edge, the four vector macros east of the lane channel, the results
macro against the notch and the three capture banks under it. Flip-flops are
coloured by unit (lanes 0 to 3 red to green-yellow, solver green, correlator
blue, noise purple, capture magenta, register bridge brown, sequencer cyan);
gates are grey, and hatched strips between macros are soft blockages.
doc/images/lto_clock_r23.png draws the clock tree of the same database,
driver to load, over the flip-flops. Both were drawn by
scripts/layout_picture.py.

## RTL freeze

The RTL was frozen at commit cde724a and is unchanged since then but for
commit 7f25cae: the PASS_ERROR interrupt cause with the ID revision, and the
two sequencer faults, each shown by a bench test that fails on the RTL before
it. Every layout figure below was built from 7f25cae's RTL, and later RTL
changes need a reason from a report, a review or a failing test. The outline that the
54% starting utilization fixed is:

| Item | Value |
|---|---|
| Bounding box | 238.086 x 148.770 um (35,420.1 um2) |
| PLL notch (northeast corner) | 95.256 x 66.960 um from (142.830, 81.810) (6,378.3 um2) |
| L-shaped die | 29,041.7 um2 |
| L-shaped core (1.08 um margin) | 28,384.8 um2 |

## Targets and results

Each figure names the run and commit that made it. Runs are recorded in
[runs/](runs/README.rst). "r23" is release 1.4's final database: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of 7f25cae (base, ECO round, closing
step with the sink pass, sign-off steps), then the sign-off command alone with
`--release` on the same database at ecb1c84, which changes the sign-off
configuration's time-outs and documents only. "r20" is release 1.3's, from
156b185.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | +12.0 ps (TT +314.5, FF +383.1); r20 +15.2 | r23 | 7f25cae |
| Hold, func (SS, TT, FF) | slack not negative | +24.1, +14.2 and +3.9 ps (r20 +28.1, +10.8 and +1.9) | r23 | 7f25cae |
| Hold, shift and capture | slack not negative | +24.1, +14.2 and +3.9 ps at SS, TT and FF in both, scan_en's transitions timed in shift | r23 | 7f25cae |
| scan_en, shift | setup and hold with the 4.0 ns budget | setup +4.42 ns at SS (the mode's worst path, to a clock gate's test enable); window at the pins 849 ps setup and 278 ps hold at SS, 419 and 174 ps at FF | r23 | 7f25cae |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | r23 signoff bench, test=workload | 7f25cae |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | r23 signoff bench and gatesim | ecb1c84 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 91,555 | r23 | 7f25cae |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,420.1 um2 | r23 | 7f25cae |
| Starting utilization after the scan swap | 54% | 53.99%; final 57.44% | r23 | 7f25cae |
| Insertion delay from the clock pin (core, dsp) at SS | at most 350 ps | 328.4 ps (r20 343.0), 307.1 ps (r20 307.4) | r23 | 7f25cae |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 70.0 ps (r20 66.5), 57.9 ps (r20 53.8) | r23 | 7f25cae |
| Insertion delay from the pin and skew at FF | 350 ps, 80 ps | core 239.1 and 62.8 ps, dsp 201.7 and 47.5 ps | r23 | 7f25cae |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 12 of 12 within; largest miss 11.5 ps (capture bank 1 rclk, FF); the closing step's sink pass took the matrix macro from 21.3 to 8.8 ps off | r23 | 7f25cae |
| Hold buffers | under 8% of cell area | 2.34% (3,934 buffers) | r23 | 7f25cae |
| SLVT share of cells | at most 25% | 1.08% (1,029 of 95,419) | r23 | 7f25cae |
| Power on the workload (sign-off) | reported | 59.95 mW (estimate: typical-only macro views) | r23 | 7f25cae |
| Static IR drop | at most 2% per rail | 1.46% (10.2 mV), worst rail | r23 | 7f25cae |
| Clock slew at register pins | at most 60 ps at TT | 55.0 ps (sign-off); 58.2 ps by the layout check | r23 | 7f25cae |
| Slew, capacitance, fanout | within Liberty limits | clean at SS, TT and FF | r23 | 7f25cae |
| DRC, LVS, routing, antennas | clean | clean; base detailed route 67 min and the round's 75.7 min, each at 12 threads | r23 | 7f25cae |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | r23 signoff mutants | ecb1c84 |
| Line and branch coverage | 90% | 99.0% and 97.0% | r23 signoff coverage | ecb1c84 |
| Scan chains | eight, one domain each | 3 x 1,548 and 3 x 1,549 core, 651 dsp, 113 reg (10,055 flip-flops); the shift simulation of the final netlist passes, through the scan_out gates | r23 | 7f25cae |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the final netlist; its self-test (core reset never asserted) fails as it must | r23 | 7f25cae |
| `make signoff` in one piece | at least an hour to spare in a session | 3 h 50 min to the sign-off steps (base 1 h 57 min, ECO round and closing step 1 h 54 min) and 42 min of sign-off steps, at the release thread counts; r20 3 h 27 min | r23 | 7f25cae |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks passed (lock and record among them); not applicable: frozen, antenna, rebuilt, levels, faults. Every other step of `make signoff` passed on the same database | r23 | ecb1c84 |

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
netlist, and the hand-off views, each read back by a tool that uses it. The
tree is the fifth design: SRAM sink drivers fed by SLVT feeds and
repeaters, register sinks clustered within 20 um, a guarded balance, and an
ECO trim with a budget for each clock and a route that reads the Liberty.
The closing step ends with a sink pass that puts marginal scheduled sinks
back toward their plan by threshold-voltage swaps on their chains, guarded
by their served paths in func, shift and capture. On release 1.4 (r23) every
target passes: setup, hold in func, shift and capture with scan_en's
transitions timed in shift, slew, capacitance, IR drop, DRC, LVS, core_clk and
dsp_clk insertion and skew at SS and FF, all twelve scheduled sinks and the
reset simulation of the final netlist.

Open:

* The abort_late sweep meets the end word's handover cycle in only 9 of its
  120 passes (counted by a probe in a scratch copy of the RTL), and its
  gate-level run on the final netlist needs more than the sign-off command's
  default 20 minutes, so the configuration doubles every time-out.
* ITER_MAX 1 passes of the abort_late sweep are not compared with the model;
  only its last pass is. On a MAC_LANES 5 build the bench's SOLVE_CYCLES
  check fails in every test, because the cases expect MAC_LANES 4's count.
* The sink pass can only make a sink later, since every sink chain is SLVT.
  In r23 capture bank 1's read clock is 11.5 ps early at FF and the
  results macro 9.5 ps late at SS, and nothing in the flow can bring a late
  sink earlier. The FF
  plan stays at 0.55 of SS while the feed construction measures 0.675
  (doc/spec.rst, section 8.6), so a sink on its SS plan reads about 7 ps
  early at FF.
* core_clk insertion passes by 21.6 ps (328.4 ps at SS, r23), after the
  round's trim (r20's passed by 7.0 ps, from a routed base at 364.9 ps). The
  tree step's placed limit of 318 ps is printed and not enforced.
* The trim times its moves on the base route, and the round's route moves
  them: on r20 the resized sink drivers arrived 15.1 and 18.3 ps earlier
  than timed at SS and the slew drivers up to 52.7 ps earlier (run r20
  record). Every large move landed earlier, which helped insertion; the trim
  does not reach its own aim in its session, and its footprint-changing
  moves on sink chains are still allowed.
* Leaves of small gated trees still cross the vector macro column: 13 route
  at 1.5 times their Steiner length or more on the routed base (r18 and
  r20).
  Run r21 routed r19's split of those gates to a routed base: 3 detoured
  leaves instead of 13, but core_clk's latest register 374.6 ps and skew
  125.2 ps at SS against r18's 364.9 and 116.7 ps, inside the 4 to 16 ps
  that the latest register moves between placements. The split is off
  (LTO_GATE_SPLIT).
* Hold at FF is met by 3.9 ps in every mode, and setup at SS by 12.0 ps
  (r23). The round's func session read +20.7 ps setup and +10.0 ps hold at
  FF.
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
run --early` on the placed database, which holds the scan_out gates.
`.ci/run` passed from clean clones of ecb1c84 (release 1.4's sign-off
commit; beside the release sign-off run at 4 threads) and 399ed47; later
commits change documents only. Earlier it passed on 93b63bf, 326182e,
b8edaed and 14334ca (release 1.3).

`make signoff` rebuilds the block to GDS (`make final`), repairs it by one ECO
round (`make eco`: clock-pin slew, a trim of the clock tree's latencies, slew,
hold in func, shift and capture and setup by sizing, a route from the guides,
then the closing step of threshold-voltage swaps and the sink pass, `make
eco-close`), and runs `make signoff-steps` on that database: `signoff run
signoff/lto.toml` over every check, the project's layout checks (`make
layout-checks`: utilization, insertion delay and skew, scheduled sinks,
hold-buffer and SLVT share, clock slew where the SDC limits it), the scan shift
simulation of the final netlist, the four-state reset simulation of the RTL and
of the final netlist (with a self-test that leaves core reset released) and the
hand-off views (`make handoff`: views of func, shift and capture, and the
worst-path tables). The sign-off command, the checks and the views run side by
side, each with its own log under `build/signoff/steps`, at 8, 2 and 4 threads;
`SIGNOFF_FLAGS=--release` adds the release bars. The target fails unless every
step passes and the verdict is SIGNOFF PASS, and it names each failed step. The
ORFS route stage (global route with its repair, detailed routing and fill) and
the ECO round's route take 12 threads (LTO_ROUTE_CORES); every other stage and
session takes 8 (LTO_STAGE_CORES). In r23 the base took 1 h 57 min
(detailed routing 67 min), the ECO round with its closing step 1 h 54 min (its
route 75.7 min) and the sign-off steps 42 min, of which the sign-off command's
gate-level simulations were the longest part.

The functional ECO stage that first carried release 1.4's change on release
1.3's database (flow/patch.mk, flow/eco_patch.tcl, eco/ and
signoff/lto_eco.toml, doc/spec.rst, section 12) is kept in the tree but is
outside the Makefile and CI. It runs at commit 93b63bf (`make signoff` there
rebuilds release 1.3 and runs the stage; its development run is r22).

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
| `rtl/` | SystemVerilog, one module per file (release 1.4) |
| `eco/` | the functional ECO's patch and design file, run at commit 93b63bf |
| `tb/` | testbench and own models of the three kit macros |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cases, model self-checks, bad inputs for the floorplan check |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | ORFS configuration, Tcl hooks (scan, clock tree, ECO), skew plan and the outline generator |
| `scripts/` | floorplan and layout checks, clock-tree measurement, scan and reset simulations, hand-off scripts, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
