=====================================
r10 Clock gates hooked by latency
=====================================

Run r10 rebuilds the clock trees after r09 missed the core_clk insertion and
skew limits. It runs from synthesis with the outline fixed to the frozen box
(commit 9c24b51 to placement, tree hook eca74d7, 8 threads, RTL unchanged since
6152765).

Cause
=====

r09 moved every clock gate onto the root buffer's net. The 53 core gates and
their wires took that net's slew to 277 ps at SS, each gate's delay rose with
it, and the routed tree read 437.4 ps of insertion and 138.5 ps of skew. The
tree builder itself hangs each gate on a leaf of the register tree. The r09
database shows what that costs, taken just after the builder, at SS with
placement parasitics.

==================================  =========  ===========  ===================
Gate                                Registers  Clock pin    Registers (ps)
                                               (ps)
==================================  =========  ===========  ===================
u_solver.u_clock_gate.u_icg         3,564      292.1        476.4 to 516.9
u_correlator.u_clock_gate.u_icg     917        306.0        468.8 to 490.9
u_noise.u_clock_gate.u_icg          799        305.9        453.6 to 472.4
registers on the root tree          701        --           279.7 to 325.2
a gate of 15 registers (_170494_)   15         285.6        359.4 to 360.1
==================================  =========  ===========  ===================

A gate's own delay, from its clock pin to its latest register, ranges from
about 67 ps for 15 registers to 192 ps for the solver's five-level tree. Only a
few gates need an early clock, and each needs it near its own registers.

Fix
===

The hook (cts_tree.tcl) now works as follows:

1. The tree buffers and gates go to SLVT first, so the choice reads final
   delays.
2. The aim is the latest arrival that any gate would reach from the top net,
   with its own delay. The root registers are delayed to it.
3. Up to four gates of the largest own delay within 60 um of the root buffer
   hang on the top net (solver, correlator and two more in r10).
4. Every other gate gets a driver of its own. A gate that needs its clock
   within two driver delays of the top net gets a BUFx24 half way from the
   root buffer. The rest share a BUFx24 for each group of up to four nearby
   gates, and the shared drivers share a trunk buffer.
5. The branches are balanced against the latest register as before, with the
   arrivals read again after a delay ahead of the root registers.

Trials
======

Each trial ran on r09's placed database from the same built tree, with
placement parasitics at SS. Hooked is before balancing, balanced after it.

==========================================================  ================  ================  ======
Trial                                                       Hooked (ps)       Balanced (ps)     Spread
==========================================================  ================  ================  ======
r09 hook: every gate on the top net                         up to 415.5       387.6 to 432.7    45.1
by latency on any register-tree net, no reach limit         281.7 to 405.5    366.6 to 467.5    100.9
as above, lower nets within 40 um                           239.2 to 428.0    401.6 to 547.5    145.9
lower nets within 60 um, six gates a net                    252.6 to 375.8    332.6 to 408.7    76.1
root registers delayed first, own drivers at 25 ps          213.4 to 390.7    362.3 to 438.9    76.6
top net or own drivers only, 25 ps a driver                 259.4 to 367.6    337.2 to 384.2    47.0
as above, 45 ps a driver (committed)                        263.9 to 345.2    306.3 to 360.9    54.6
==========================================================  ================  ================  ======

Gates added to the upper nets of the register tree slowed every register
below them. With five gates on clknet_3_2_0 its driver read 285.6 ps against
about 225 ps predicted, and a gate 142 um from the root buffer read 137 ps of
slew at its clock pin. The trials that allowed such nets missed their aim by
up to 80 ps, so only the top net and the gates' own drivers remain. A driver
half way out costs about 45 ps with its wires, not the 25 ps first assumed.

In r10's own flow the hook put 4 core gates on the top net and gave 49 a
driver of their own, and the trees balanced at placement as follows.

======== ========== ================  ======
Clock    Registers  Balanced (ps)     Spread
======== ========== ================  ======
core_clk 9,289      306.1 to 357.9    51.8
dsp_clk  651        285.6 to 326.0    40.4
reg_clk  113        341.0 to 358.2    17.2
======== ========== ================  ======

These arrivals count from the clock edge at the source. The insertion limit
counts from the clock's arrival at its port, which was 65.3 ps for core_clk
after global routing: the tree builder moved the core root mux from beside
its east pin to beside the root buffer at the centre, so the pin drives a
117 um wire of 25 fF. Section 8.3 of the specification states this.

Global route
============

Global routing had no overflow (28.6% of resources used). Setup after its
repair was -69.7 ps on 29 endpoints (r09: -45.1 ps). The worst is the clock
gating check of _170505_, whose enable is launched by u_solver.op_done at
414.1 ps and whose clock arrives at 189.5 ps through its own driver and one
delay buffer. Early gates take this margin from their enable paths, as the
design review's row AC-1 records. Hold met with 11.7 ps at the flow's margin.

Routed base
===========

Detailed routing took 1 h 30 min at 8 threads (r09 1 h 52 min), and the run
took 2 h 04 min from synthesis to GDS. The die is the frozen 35,420.1 um2. The
flow's final report read setup -45.7 ps on 21 endpoints (TNS -0.20 ns) and
hold +1.0 ps. The project's layout checks read the base database with the
flow's parasitics.

=========================  ==================  ==================  ==========
Figure                     r09 ECO             r10 base            Limit
=========================  ==================  ==================  ==========
core_clk insertion, SS     437.4 ps            360.8 ps            350 ps
core_clk skew, SS          138.5 ps            118.3 ps            80 ps
core_clk insertion, FF     315.7 ps            258.1 ps            350 ps
core_clk skew, FF          136.6 ps            102.4 ps            80 ps
dsp_clk insertion, SS      315.4 ps            344.0 ps            350 ps
dsp_clk skew, SS           57.2 ps             83.3 ps             80 ps
scheduled sinks in plan    4 of 12             4 of 12             12
hold buffers               2.59%               1.45%               8%
SLVT share                 1.24%               1.25%               25%
=========================  ==================  ==================  ==========

Routing undid part of the balance. The latest core register,
u_solver.a_tval_q[22], reads 411.7 ps against 357.9 ps at placement: two hops
of 24 and 27 um inside the solver's tree took 34 and 27 ps with 108 and 87 ps
of slew. Seventy-one register clock pins on eleven leaf nets read over 60 ps of
slew at SS, up to 246 ps at u_solver.u_lane[2].u_mac.pend_addr[6], 65 um from
its driver. The ECO round gives those registers a driver at their centre
(eco_clock.tcl).

Sign-off of the base
====================

The ECO round of r10 was not finished in time (below), so sign-off read the
base database through a copy of the configuration that names it (24 checks
pass, among them bench, gatesim, equiv, crossings, IR, DRC, LVS and routing).
The scan shift simulation of the base netlist passed (8 chains, 10,053
flip-flops).

=============================  =====================================================
Item                           r10 base
=============================  =====================================================
setup, func, SS                -45.7 ps on 21 endpoints, u_solver.op_done to
                               _170505_/ENA
hold, shift (SS, TT, FF)       -162, -120, -97 ps on 88, 92, 221 endpoints
slew (SS, TT, FF)              149, 36, 33 pins over, worst 1,017 ps at _170088_/A1
                               (reg root mux, test_mode and scan_clk nets)
clock-pin slew, TT             245.4 ps at 71 pins
die area                       35,420.1 um2, met
power                          60.72 mW
=============================  =====================================================

The slew and shift-hold misses are those that the ECO round exists for. The
record check fails because runs/signoff.csv holds r09's ECO figures.

ECO round
=========

The ECO round was changed before it ran on r10. Its shift session now reads
copies of the sequential libraries without the clock gates' 'when' condition,
which with scan_en held at 1 passed no clock through a gate in OpenSTA, so
r09's session timed no register behind one (the cause of r09's -167 ps shift
hold miss). Func runs first, every session loads SS, TT and FF, and
eco_clock.tcl gives the 71 high-slew clock pins their drivers. Before routing
it read:

=========================  ===========================  ==========================
Session                    Before                       After
=========================  ===========================  ==========================
func, setup SS             -45.7 ps (21)                +5.2 ps
func, slew                 149 violations               5
shift, hold SS/TT/FF       -323.2/-232.3/-182.8 ps      +31.3/+16.5/+10.0 ps
=========================  ===========================  ==========================

Shift hold took 2,547 new buffers. The route session re-routed the 4,347
changed nets, but detailed routing stopped twice on DRT-1231 (scan-enable
pins of untouched flip-flops, u_capture.cap_data_q[131] and
u_capture.buffer_q[0][89], left without an access point). Each restart walks
the whole die in its first iterations, about 50 minutes, and the round was
stopped at the second restart so that the sign-off above could run. The
databases of the func and shift sessions are kept for a route-only restart.
