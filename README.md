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

**What is signed off.** Release 1.3 (block revision 01, run r20, commit 14334ca)
is signed off, and it stays buildable and signed off whatever release 1.4's
outcome: `make signoff LTO_RELEASE=1.3 SIGNOFF_FLAGS=--release` rebuilds and
signs it as before. Release 1.4 (revision 02) adds the PASS_ERROR interrupt
cause and the ID revision as a functional ECO on release 1.3's closed database
(doc/spec.rst, section 12). It is signed off only when one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone, which rebuilds release 1.3's
database, runs the ECO stage and signs the result with signoff/lto_eco.toml,
gives SIGNOFF PASS and every project check passes. That run has not been made
yet, so release 1.4 is not signed off. The development run r22 (runs/r22-eco-development.rst)
built the ECO stage on r20's database at the release's thread counts and
recorded the ECO configuration (runs/signoff.csv, rows `lto_eco`): equiv,
frozen, goals (14 cells added, 1 removed, none moved), DRC and every project
check passed and every timing and clock figure equals release 1.3's, but the
sign-off routing and LVS checks failed with 7 shorts at the new cells, where
kept wires pass through the scan flip-flop's M2 obstructions. The edit now
reroutes the 47 nets in the way (commit d3a4e66); that route has not been run.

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

![Routed layout r20](doc/images/lto_route_r20.png)

Routed layout of run r20's closed database (release 1.3): the L-shaped
outline with the PLL notch (hatched) in the northeast, the matrix macro on
the west edge, the four vector macros east of the lane channel, the results
macro against the notch and the three capture banks under it. Flip-flops are
coloured by unit (lanes 0 to 3 red to green-yellow, solver green, correlator
blue, noise purple, capture magenta, register bridge brown, sequencer cyan);
gates are grey, and hatched strips between macros are soft blockages.
doc/images/lto_clock_r20.png draws the clock tree of the same database,
driver to load, over the flip-flops. Both were drawn by
scripts/layout_picture.py.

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
[runs/](runs/README.rst). "r20" is release 1.3's final database: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of 156b185 (base, ECO round,
closing step with the sink pass, sign-off steps). Its base and round equal
release 1.2's (r18, from 5d4be0c), so a figure set against r18 differs only
where the sink pass acted. "r15" is release 1.1's, from 45e09e8.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | slack not negative at 1176.5 ps (core), 1204.7 ps (dsp) | +15.2 ps (TT +315.2, FF +379.9); r15 +4.4 | r20 | 156b185 |
| Hold, func (SS, TT, FF) | slack not negative | +28.1, +10.8 and +1.9 ps (r15 +6.9, +8.0 and +2.6) | r20 | 156b185 |
| Hold, shift and capture | slack not negative | +28.1, +10.8 and +1.9 ps at SS, TT and FF in shift, the same in capture (r15 +6.9, +8.0 and +2.2) | r20 | 156b185 |
| One lane's pass, one beat in eight, 48 iterations | at most 36,000 core cycles | 35,096 | r20 signoff bench, test=workload | 156b185 |
| Taps against the reference model | within one LSB | equal, every run, on RTL, synthesized and final netlists | r20 signoff bench and gatesim | 156b185 |
| Synthesized cells | about 49,000 (size check: 1.5 x 98,000) | 92,356 | r20 | 156b185 |
| Die area | at most 35,420.1 um2 (the frozen outline) | 35,420.1 um2 | r20 | 156b185 |
| Starting utilization after the scan swap | 54% | 54.24%; final 57.83% | r20 | 156b185 |
| Insertion delay from the clock pin (core, dsp) at SS | at most 350 ps | 343.0 ps (r15 380.8, missed; routed base 364.9), 307.4 ps (r15 330.6) | r20 | 156b185 |
| Skew among unscheduled sinks (core, dsp) at SS | at most 80 ps | 66.5 ps (r15 86.5, missed; routed base 116.7), 53.8 ps (r15 75.1) | r20 | 156b185 |
| Insertion delay from the pin and skew at FF | 350 ps, 80 ps | core 240.6 and 54.4 ps, dsp 203.6 and 43.3 ps | r20 | 156b185 |
| Scheduled sinks | within 15 ps of plan at SS and FF, offsets up to 200 ps | 12 of 12 within (r18 11, r15 10); largest miss 12.0 ps (capture bank 1 wclk, SS); lane 2 vector memory 7.1 and 8.6 ps off at SS and FF (r18 16.6 at FF) | r20 | 156b185 |
| Hold buffers | under 8% of cell area | 2.16% (3,668 buffers) | r20 | 156b185 |
| SLVT share of cells | at most 25% | 1.06% (1,023 of 96,451: the clock tree and one gate of the closing step) | r20 | 156b185 |
| Power on the workload (sign-off) | reported | 60.16 mW (estimate: typical-only macro views) | r20 | 156b185 |
| Static IR drop | at most 2% per rail | 1.44% (10.1 mV), worst rail | r20 | 156b185 |
| Clock slew at register pins | at most 60 ps at TT | 56.3 ps (sign-off); 58.7 ps by the layout check | r20 | 156b185 |
| Slew, capacitance, fanout | within Liberty limits | clean at SS, TT and FF; the round alone left two slew misses at one driver, which the closing step mended by one NOR2 in SLVT | r20 | 156b185 |
| DRC, LVS, routing, antennas | clean | clean, no router violation; base detailed route 60.1 min and the round's 63.8 min, each at 12 threads | r20 | 156b185 |
| Testbench mutants | 85% of 30, 70% of 20 | 27 of 30 (90%) and 19 of 20 (95%) | r20 signoff mutants | 156b185 |
| Line and branch coverage | 90% | 99.0% and 96.9% | r20 signoff coverage | 156b185 |
| Scan chains | eight, one domain each | 6 x 1,548/1,549 core, 651 dsp, 113 reg, stitched by clock gate; the shift simulation of the final netlist passes, through the scan_out gates | r20 | 156b185 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the final netlist; its self-test (core reset never asserted) fails as it must | r20 | 156b185 |
| `make signoff` in one piece | at least an hour to spare in a session | 3 h 27 min from a clean clone, closing step and release bars included (base 1 h 32 min, ECO round and closing step 1 h 34 min, sign-off steps 21.4 min); r18 3 h 26 min | r20 | 156b185 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` inside `make signoff`, 29 checks passed (lock and record among them); not applicable: frozen, antenna, rebuilt, levels, faults. `make signoff` passed every step: the layout checks, the scan simulation, the three reset simulations, the tree measurement and the hand-off views | r20 | 156b185 |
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
by their served paths in func, shift and capture. On release 1.3 (r20) every
target passes: setup, hold in func, shift and capture, slew, capacitance, IR
drop, DRC, LVS, core_clk and dsp_clk insertion and skew at SS and FF, all
twelve scheduled sinks and the reset simulation of the final netlist.

Open:

* Release 1.4 is not signed off. Its release run (`make signoff
  SIGNOFF_FLAGS=--release` from a clean clone, about 5 hours) needs a session
  of its own, after a development run that shows the stage clean in routing
  and LVS with the nets in the way of the new cells rerouted.
* The ECO stage's keep-wires route stops twice for pins without access on
  untouched nets (each stop restarts the router, 78.9 min in all at 12
  threads in r22), and the router keeps about 1,800 markers on kept clock
  wires with the tree's non-default rule, which sign-off does not count. The
  route stops after iteration 2 for that reason.
* The repair sessions after the ECO route and the repair route found nothing
  to do in r22, so they are untried on this design.
* The sink pass can only make a sink later, since every sink chain is SLVT.
  Capture bank 1's write clock is 12.0 ps late at SS, 3 ps inside the
  tolerance, and nothing in the flow can bring a late sink earlier. The FF
  plan stays at 0.55 of SS while the feed construction measures 0.675
  (doc/spec.rst, section 8.6), so a sink on its SS plan reads about 7 ps
  early at FF.
* core_clk insertion passes by 7.0 ps (343.0 ps at SS), and only after the
  round's trim: the routed base read 364.9 ps and 116.7 ps of skew. The tree
  step placed the latest register at 321.2 ps against the 318 ps placed
  limit, which it prints and does not enforce.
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
* Hold at FF is met by 1.9 ps in every mode, and setup at SS by 15.2 ps.
  The round's func session read +20.0 ps setup and +10.0 ps hold at FF.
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
self-test, release 1.4's patched bench (`make eco-bench`: `signoff run
signoff/lto_eco.toml --only lock,design,bench` on the copy that
eco/pass_error.patch makes) and the reset simulation of the patched RTL with its
self-test, the flow through detailed placement with the chains stitched and the
post-place check, the floorplan check and its self-test, the scan shift
simulation and its self-test, the self-test of the layout checks, and `signoff
run --early` on the placed database, which holds the scan_out gates. `.ci/run`
passed from clean clones of 326182e (24.9 minutes at 3 threads, beside run
r22's closing step) and b8edaed (25.3 minutes, beside its detailed route), the
release 1.4 commits; later commits change the ECO edit and documents only. It
passed from a clean clone of 14334ca, the release 1.3 commit (23
minutes at 3 threads, beside run r21's detailed route), from clean clones of
ba308b5 and 3c0d1d9 (18.3 minutes each at 8 threads), of 45656b7 (23.6 minutes at 3 threads,
beside run r18's ECO route), of 3ec149a (20.1 minutes
at 8 threads), of 5b8c02c (33.9 minutes at 3 threads, beside run r17) and of
22938a3 (23.3 minutes at 8 threads), the project's CI passed on 45e09e8 (27.4 minutes), and the
command passed from a clean clone of d2779ba (34.6 minutes at 3 threads,
beside run r14), and earlier from clean clones of commit a451824 (28.1 minutes at
6 threads, beside a tree-step run) and a8f7c0e (26.2 minutes at 8 threads);
earlier it passed on 9146996, 6e74a45 and 0612a30 (26.7 to 34.0 minutes).

`make signoff` rebuilds the block to GDS (`make final`), repairs it by one ECO
round (`make eco`: clock-pin slew, a trim of the clock tree's latencies, slew,
hold in both modes and setup by sizing, a route from the guides, then the
closing step of threshold-voltage swaps, `make eco-close`), which is release
1.3's database. For release 1.4 (the default, `LTO_RELEASE=1.4`) it then
synthesizes the patched copy (`make eco-synth`) and runs the ECO stage (`make
eco-patch`: the netlist edit of flow/eco_patch.tcl with its new cells legalized
around the locked start cells, hold on the edited registers before the route, a
route of the changed nets that keeps every other wire, hold in func, shift and
capture wherever it fails after the route, and the closing step on the final
wires). Then it runs `make signoff-steps`: `signoff run signoff/lto_eco.toml`
(release 1.4) or `signoff/lto.toml` (`LTO_RELEASE=1.3`) over every check, the
project's layout checks (`make layout-checks`: utilization, insertion delay
and skew, scheduled sinks, hold-buffer and SLVT share, clock slew where the
SDC limits it), the scan shift simulation of the final netlist, the
four-state reset simulation of the RTL and of the final netlist (with a
self-test that leaves core reset released) and the hand-off views (`make
handoff`: views of func, shift and capture, and the worst-path tables), all on
the signed database. The sign-off command, the
checks and the views run side by side, each with its own log under
`build/signoff/steps`, at 8, 2 and 4 threads; `SIGNOFF_FLAGS=--release` adds
the release bars. The target fails unless every step passes and the verdict
is SIGNOFF PASS, and it names each failed step. The ORFS route stage
(global route with its repair, detailed routing and fill) and the ECO
round's route take 12 threads (LTO_ROUTE_CORES); every other stage and
session takes 8 (LTO_STAGE_CORES). In r20 the base took 1 h 32 min (detailed
routing 60.1 min), the ECO round with its closing step 1 h 34 min (its route
63.8 min) and the sign-off steps 21.4 min, 3 h 27 min in all.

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
| `rtl/` | SystemVerilog, one module per file (release 1.3) |
| `eco/` | release 1.4's patch to the RTL and testbench, and the design file of the patched copy |
| `tb/` | testbench and own models of the three kit macros |
| `model/` | bit-exact Python reference model and case generator |
| `tests/` | generated cases, model self-checks, bad inputs for the floorplan check |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | ORFS configuration, Tcl hooks (scan, clock tree, ECO), skew plan and the outline generator |
| `scripts/` | floorplan and layout checks, clock-tree measurement, scan and reset simulations, hand-off scripts, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
