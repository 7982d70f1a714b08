=========================================
r09 Closure run: scan enable, trees, grid
=========================================

Run r09 takes every fix that the r08 misses justified into one run from
synthesis to GDS (commit 3a2f264, RTL unchanged since 6152765, 8 threads). The
fixes are listed below with the miss that each answers.

=================================  ==================================================
Miss in r08                        Fix in r09
=================================  ==================================================
scan_en unbuffered (10,110 pins)   scan_en free in the flow's constraint file, with a
                                   two-period bound, so port buffering and repair
                                   build its tree
7 scan ports without a buffer      the stitch buffers every scan port and test_mode
core_clk insertion 492 ps          nested gates folded, unit gates split by location,
                                   SLVT tree buffers, gates and root muxes
shift hold -245 ps, output         reg and dsp trees built to the core tree's latency
hold -101 ps                       (dsp at most 320 ps at placement)
hold buffers 8.03%                 chains stitched by clock gate, flow hold margin
                                   12 ps instead of 20
IR drop 12.7% / 10.3%              M7 to M9 at 5.4 um pitch, bump-array feed points
=================================  ==================================================

Synthesis was run again because the SLVT libraries joined the flow's library
list. They are barred from synthesis and repair, and the netlist has 92,365
cells against 91,810 in r08 (+0.3% area) and no SLVT cell.

Two starts were stopped and restarted from the floorplan. The first failed the
placement check on 10,110 unconstrained scan-enable endpoints, so scan_en got
its bound. The second reached the tree step, where the tree hook read a core
latency of 529 ps, dsp 585 ps and reg 566 ps before balancing. A free test_mode
had carried an unclocked arrival through each root mux into every register
clock pin (351 ps at the dsp mux), so test_mode is held by case analysis again
and its port is buffered by the stitch instead.

Clock tree trials
=================

The tree trials ran on the placed database of the second start, each from the
same built tree, with wires estimated from placement at SS. core_clk figures
are register clock-pin arrivals.

=============================================  ===========  =====================  ======
Trial                                          Latest       Balanced (mean)        Spread
                                               before (ps)  (ps)                   (ps)
=============================================  ===========  =====================  ======
LVT tree, nested gates folded, gates moved up  529          not run                --
SLVT tree, folded, gates on the root net       417          358 to 434 (397)       75
SLVT, folded, unit gates split by 300          435          389 to 451 (434)       62
as above, a driver for each 6 nearby gates     364          324 to 453 (415)       130
as above, gates left where the builder hung    400          372 to 540 (515)       169
=============================================  ===========  =====================  ======

With the unit gates whole, the solver's gate drove a five-level tree of 3,564
registers (218 to 415 ps, one 50 um hop alone 81 ps). Fifty gates moved onto
the root buffer's net took its slew to 148 ps and each gate's delay to 78 ps.
Drivers for groups of gates brought the latest register down to 364 ps before
balancing, but the balancing overshot: each delay buffer put on a shared
driver's net moved the other gates on it.

The split gates were first taken into the run. Its tree step read 421 to 498 ps
(mean 451, spread 77) and left the five solver macros 63 to 97 ps behind their
plan, because the original solver gate kept only the 300 registers nearest to
them and its tree began too late. The tree step was run again with the nested
gates folded and the unit gates whole, the trial with the lowest latest register
after balancing and all twelve scheduled sinks within 12 ps at placement. None
of the trials reaches 350 ps at placement; r08's routed insertion read 12% below
its placement figure.

One defect was found on the way. A scheduled sink's x12 driver swapped to SLVT
made the next delay buffer ahead of it add 50 to 117 ps, so the sink drivers
stay LVT (all twelve sinks then within 12 ps of plan at placement).

Hold buffers
============

scripts/hold_buffers.tcl reads where the hold buffers of a database sit. On
r08's final database it gave the following breakdown. Every hold buffer of the
flow was placed by func-mode repair, since the flow had no shift-mode repair.

::

  hold buffers: 14413, 1050.7 um2
  endpoint, launch against capture           endpoints   buffers
  D pin, from logic                                243       194
  D pin, from port                                 229       291
  SI pin, other clock gate                        3016      7095
  SI pin, same clock gate                         4363      4448
  logic ahead of a D pin, from logic               179       172
  logic ahead of a D pin, from port                231       648
  logic ahead of a D pin, gate not traced         1056      1513
  macro pin, from logic                             52        52

Scan inputs took 80% of the buffers. A link between flip-flops of different
clock gates took 2.4 buffers on average, and one inside a gate took one, which
is the flow's margin of 20 ps over the 8 ps uncertainty. The chains are now
stitched by clock gate before location, which leaves one link across gates for
each group boundary, and the margin is 12 ps: repair at global route aimed at
+20 ps in r08 and sign-off read +8.2 ps at FF on the routed layout, so the
flow's estimate was 11.8 ps optimistic.

In r09 the tree step inserted 2,001 hold buffers, against 12,712 in r08, and
ended at +0.85 ps setup and +9.8 ps hold (flow estimate).

Power grid
==========

The grid and the feed points were judged on r08's routed database before the
run. Its M7 to M9 straps were replaced by odb with each candidate, and the
sign-off IR check ran on every copy with the bump rule of the specification
(16 bumps for each rail, points every 3 um on the M9 straps under each 16 um
pad). The analysis runs at TT, where the limit is 14 mV.

=============================================  ==================  ==================
Grid (feed points)                             VSS                 VDD
=============================================  ==================  ==================
r08 grid (r08's 25 points)                     12.72%, 89.1 mV     10.33%, 72.3 mV
r08 grid (bump rule)                           6.68%, 46.8 mV      2.67%, 18.7 mV
M8, M9 at 5.4 um (bump rule)                   1.54%, 10.8 mV      1.27%, 8.9 mV
M7, M8, M9 at 5.4 um (bump rule), taken        1.38%, 9.6 mV       0.90%, 6.3 mV
=============================================  ==================  ==================

The worst VSS point of the taken grid lies in the 12 um channel between capture
banks 1 and 2, where short row segments are fed by one M5 strap each; the rest
of the die reads under 4 mV (median 0.6 mV). On r09 itself the IR check did not
run (see Sign-off). The drop maps of r08 at the 14 mV scale are
doc/images/lto_ir_vss_r08.png and lto_ir_vdd_r08.png.

Route and finish
================

``make final NUM_CORES=8`` continued from the tree. The flow's timing after the
tree step was +0.85 ps setup and +9.8 ps hold. Global routing had no overflow
(M2 at 50.6%, M3 at 38.6%), and its repair inserted 107 buffers for slew and 77
hold buffers; the step took 23 minutes (49 in r08). Detailed routing converged
in the same way as r08, in less time::

  drc_errors iter 0: 27453   iter 1: 3567   iter 2: 2371   iter 3: 51   iter 4: 6   ... 0
  Took 6654 seconds: detailed_route ...   (peak 34.2 GB)
  Design area 16627 um^2 48% utilization.
  finish__timing__setup__ws -7.78   finish__timing__hold__ws -2.82

The route step took 1 h 52 min against 2 h 42 min. The antenna checks after
routing took about a minute, where they took 50 minutes in r08: scan_en now
reaches its 10,110 pins through a buffer tree instead of one net that spanned
the die. The iterations themselves are as long as r08's (30 and 32 minutes for
the first two at 8 threads), which follows the cell count and the M2 demand,
not a defect. The flow runs at 8 threads throughout.

The outline generator sized the box again from the new netlist, to 238.464 x
149.040 um, so the die missed the frozen outline. The box is fixed in the flow
since (LTO_FROZEN_BOX).

Sign-off
========

``signoff run signoff/lto.toml -j 10 --record`` on the final database ended::

  SIGNOFF FAIL lto (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
  crossings, power, ir, parasitics, slack, electrical, goals; open: clocks

  error final/build: yosys ... final.v:368797: ERROR: Cannot add cell `\lto_gate_enable_0'
        because a signal with the same name was already created
  fail  setup/func/SS: -0.007777 ns ... 4 of 20775 endpoints miss
  fail  hold/shift/SS: -0.1644 ns ... reg_rst_n to u_reg_reset_sync.meta_q/D; 77 of 20775 endpoints miss
  fail  slew/func/TT (clocks): 90.686 ps (at most 60), u_solver.colword_q[83]/CLK; 71 of 10053 pins over
  fail  slew/func/SS (electrical): 85 pins over; worst _170088_/A1 0.8519 ns (at most 0.32)
  fail  die_area_um2: 35541 (at most 35420)

The tree hook gave each enable AND the name of its own net. Yosys refuses such
a netlist, so every check that reads the final netlist stopped, and the written
parasitics of the 46 enable nets could not be read back. The hook names them
apart since, and the ECO stage renames them on this database.

The pending rows of r08 for the scan_en slew, the scan port buffers and the
shift output hold were removed, since nothing fails under them. The 85 slew
pins are the test_mode inverter and the scan_clk gate into the three root
muxes: both nets are held by case analysis in the flow, so design repair left
them. The ECO stage's func session repairs them with the mode pins free.

ECO round
=========

``make eco`` (flow/eco.tcl, commits 4577dc1 and 42a07de) repaired the routed
database in three sessions, each timed with sign-off's own constraints and the
routed parasitics of r09 read for each corner. This OpenSTA accepts modes and
scenes, but timing both modes in one session crashed, so shift mode is repaired
in a session of its own first. Its own timing read::

  eco: shift before   slow  hold   -204.8 tns  -4306.0 (41)   fast  hold -141.2 (44)
  eco: shift after    slow  hold     30.0                     fast  hold   10.0
  eco: shift mode changed 400 instances, 400 new
  eco: func before    slow  setup    -7.8 tns    -21.5 (4)    hold  17.3   fast hold 0.2
  eco: func repaired  slow  setup     5.7                     hold  33.7   fast hold 10.0
  eco: func before    slew violations 85     func repaired  slew violations 30
  eco: 464 instances new, moved or resized, 57 new in func mode
  eco: 758 nets routed again
  eco: detailed route took 82.5 min   (violations 2197, 1522, 1508, 8, 4, 4, 0)

The func session lifts the case analysis on scan_en and test_mode for design
repair, which buffered the test_mode inverter and the scan_clk gate into the
root muxes. The route session renamed the 46 enable AND gates apart from their
nets before routing. Detailed routing walked the whole die in its first two
iterations, as a full route does, although only 758 nets were open.

Sign-off of the ECO database
============================

With [files] of the sign-off configuration on the ECO round's database,
``signoff run signoff/lto.toml -j 12 --record`` ended (pending rows of the base
database still in place, so every row that no longer fails is reported)::

  SIGNOFF FAIL lto (not signed off): ... open: clocks, goals
  PASS  drop/VSS: 1.4016 % (at most 2), 9.81 mV at lto_cksink_34713944 (216.324, 77.22)
  PASS  drop/VDD: 0.869 %  (at most 2), 6.08 mV at u_capture.u_bank_1.u_macro (202.846, 62.304)
  PASS  power total: 60.35 mW on the run test=workload, mode func, corner TT
  fail  hold/shift/SS: -0.16701 ns ... u_reg_bridge.rsp_xhold_q[1]/QN to u_reg_bridge.reg_rdata[1]/D;
        36 of 20775 endpoints miss
  fail  slew/func/SS (electrical): 18 pins over; worst _115505_/A 0.3534 ns (at most 0.32)
  fail  slew/func/TT (clocks): 91.009 ps (at most 60), u_solver.colword_q[83]/CLK; 71 of 10053 pins over
  fail  die_area_um2: 35541 (at most 35420)
  figures: setup_slack_ns=0.006647 hold_slack_ns=-0.16701 power_mw=60.346

Gate-level simulation, equivalence, the RTL and structure checks, crossings,
parasitics, power and IR drop all pass on the renamed netlist, and func setup
is met. The scan shift simulation of the final netlist passed on all eight
chains, and the hand-off views were written and read back
(runs/r09-skew-schedule.csv is the skew schedule).

The 36 shift-mode hold endpoints are held core data sampled by reg-domain
registers, a path that is false for hold in func and checked in shift. The
ECO's shift session read every shift endpoint at +30 ps after its repair, so it
did not see these paths as sign-off does; the cause was not found in this run.
The static IR drop meets the limit on both rails, close to the figures of the
study on r08 (1.38% and 0.90%), at the same point beside capture bank 2.

With the pending list rewritten for this database, ``signoff run --only
slack,clocks,electrical,goals`` read OPEN for slack, clocks and electrical. The
die-area goal cannot be judged in a partial run (no figure is measured), and it
stays open from the full run.

Project checks
==============

``make layout-checks`` on the ECO database, with its parasitics::

  FAIL insertion core_clk ss: 437.4 ps ... limit 350 ps          (base database: 444.1)
  FAIL skew core_clk ss: 138.5 ps from u_capture.samples_q[4] to u_solver.u_lane[0].u_mac.word0_q[40]
  PASS insertion dsp_clk ss: 315.4 ps, skew 57.2 ps
  PASS insertion core_clk ff: 315.7 ps (skew 136.6 ps, FAIL)
  FAIL schedule: 8 of 12 sinks off plan, worst capture bank 0 read clock at -106.6 ps at FF (plan -33)
  PASS hold share: 2.59% of standard-cell area in 4437 hold buffers   (base database: 2.34%, 4001)
  PASS slvt share: 1.24% of standard cells (1209 of 97720)
  PASS utilization: final 57.93%, start 54.02% after the scan swap

The tree step had balanced core_clk to 388 to 433 ps with placement estimates.
Routed, the 54 gates on the root buffer's net read 277 ps of slew and up to
89 ps of wire delay at SS, and the spread of those wires moved each gate's
whole branch: skew rose from 45 to 139 ps, and the scheduled sinks joined to
branches of the moved gates left their plan. The insertion delay came down by
48 ps from r08, less than the estimate promised.

=====================================  ==========  ==========
Figure                                 r08         r09
=====================================  ==========  ==========
core_clk insertion, SS (ps)            492.4       437.4
core_clk skew, SS (ps)                 73.8        138.5
scheduled sinks within 15 ps           9 of 12     4 of 12
hold buffers (share of cell area)      14,413      4,437
                                       (8.03%)     (2.59%)
scan_en slew violations                10,155      0
static IR drop VSS, VDD (%)            12.7, 10.3  1.40, 0.87
route step (h:min)                     2:42        1:52
final instances                        110,574     101,345
=====================================  ==========  ==========

Next steps
==========

* Drive the clock gates from a buffered level of the root tree, not from its
  top net: group drivers placed among their gates, built and balanced by the
  tree builder (a -clk_nets list) rather than by delay buffers on shared nets.
* Find why the ECO's shift session misses the 36 held-data hold paths that
  sign-off reads, and repair them there.
* Run the next base route with the fixed outline and the renamed enable gates.
