=====================================================
r18  Release 1.2, the fifth tree design in one run
=====================================================

Run r18 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 5d4be0c, in one piece, at the Makefile's thread counts on a 15-core
machine with 47 GB: 8 for every stage and session, 12 for the ORFS route
stage and the ECO round's route, and 8, 2 and 4 for the sign-off command,
the project's checks and the hand-off views side by side. It started at
15:50 and ended at 19:16, after 3 h 26 min. The sign-off command with the
release bars gave SIGNOFF PASS; ``make signoff`` ended FAIL in the layout
checks, on one scheduled sink. Its flow builds the fifth clock-tree design
(Spec 8.5) without the trunk rule that run r17 tried.

Stage times
===========

The following table gives the wall time of each stage, from the times of
the logs and results each stage wrote.

=============================== ============ =========
Stage                           Threads      Time
=============================== ============ =========
synthesis                       8            2.0 min
floorplan                       8            1.4 min
placement, scan swap and stitch 8            9.4 min
clock tree                      8            5.8 min
global route and repair         12           9.7 min
detailed route                  12           62.3 min
fill, finish and GDS            8            4.7 min
base, in all                                 1 h 35 min
ECO func session, with trim     8            14.6 min
ECO shift session               8            2.2 min
ECO route                       12           62.4 min
ECO finish and GDS              8            3.8 min
closing step                    8            6.9 min
ECO round and closing, in all                1 h 30 min
sign-off steps side by side     8 + 2 + 4    21.1 min
``make signoff``, in all                     3 h 26 min
=============================== ============ =========

Against r15 (4 h 33 min), the base detailed route took 62.3 against 78.9
min and the round's route 62.4 against 83.9 min. The round's route reached
7 violations in its fifth iteration and none in its sixth.

Clock tree
==========

The tree step wrote r17's tree: core_clk's latest register at 321.2 ps from
the pin at SS and dsp_clk's at 310.6 ps, as in r17, against the 318 ps placed
limit that the step prints. On the routed base, 13 register clock nets
across the vector macro column route at 1.5 times their Steiner length or
more (r17 16), clknet_3_5_0__088236_ at 121.9 against 42.0 um
(scripts/leaf_nets.tcl). The following table gives the clock figures at
SS and FF from the pin on the routed base (scripts/clock_tree.tcl with the
base's extracted parasitics) and on the final database (the layout checks).

=========================== ============ ============ ============ ============
Figure                      Base, SS     Final, SS    Base, FF     Final, FF
=========================== ============ ============ ============ ============
core_clk latest             364.9        343.0        266.5        240.6
core_clk mean               298.5        303.0        203.6        208.3
core_clk earliest           248.2        276.5        163.2        186.2
core_clk skew               116.7        66.5         103.3        54.4
dsp_clk latest              319.0        307.4        221.7        203.6
dsp_clk skew                79.1         53.8         76.2         43.3
trunk wire, core_clk        29.8         29.4         28.2         27.9
=========================== ============ ============ ============ ============

The round's trim made the difference between the columns. It took the
core_clk spread from 139.3 to 78.7 ps at SS in its session, sizing the
drivers of the late leaves up (BUFx12 to BUFx12f) and delaying the early
branches, and its timing guard refused the moves that cost setup. Routed,
the latest register is 21.9 ps earlier than on the base and the skew 50.2 ps
smaller, and the round's route removed some detours of the base route on the
nets that it rerouted. The trim's 40 moves were budgeted by clock.

Result
======

The sign-off step, with the release bars, on the closed database:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  slack        54 of 54 items passed, 305 s
    PASS  drc          3 of 3 items passed, 890 s
    PASS  gatesim      24 of 24 items passed, 936 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks passed every item but one:

::

    PASS insertion core_clk ss: 343.0 ps at u_solver.collect_q[89]$_DFFE_PP_/CLK (9289 registers, pin at 21.6 ps, trunk wire 29.4 ps), limit 350 ps
    PASS skew core_clk ss: 66.5 ps from u_solver.window_next[53]$_SDFFE_PP0P_/CLK to u_solver.collect_q[89]$_DFFE_PP_/CLK, limit 80 ps
    PASS schedule u_capture.u_bank_0.u_macro/wclk: dsp_clk ss -50.0 ps (plan -60), ff -35.4 ps (plan -33), within 15 ps of the plan
    PASS schedule u_capture.u_bank_1.u_macro/rclk: core_clk ss -53.9 ps (plan -60), ff -40.1 ps (plan -33), within 15 ps of the plan
    FAIL schedule u_solver.u_lane[2].u_mac.u_vector.u_macro/clk: core_clk ss -73.8 ps (plan -60), ff -49.6 ps (plan -33); ff off the plan by 16.6 ps (tolerance 15 ps, offset limit 200 ps)

The scan shift simulation, the three reset simulations, the tree
measurement and the hand-off views passed. The record check compared the
run with release 1.1's figures in runs/signoff.csv and passed. That file now
holds r18's figures, written by a second run of the sign-off command on the
same build with --record and without the release bars, which refuse
--record (SIGNOFF PASS, 28 passed; record not applicable). The following
table gives the release figures against release 1.1.

===================================== ======================== ========================
Figure                                r15 (release 1.1)        r18 (release 1.2)
===================================== ======================== ========================
setup at SS, TT, FF                   +4.4, +293.7, +421.9 ps  +15.2, +315.2, +379.9 ps
hold at SS, TT, FF, func              +6.9, +8.0, +2.6 ps      +28.1, +10.8, +1.9 ps
hold at SS, TT, FF, shift and capture +6.9, +8.0, +2.2 ps      +28.1, +10.8, +1.9 ps
core_clk insertion from pin, SS, FF   380.8, 264.8 ps          343.0, 240.6 ps
core_clk skew, SS, FF                 86.5, 64.5 ps            66.5, 54.4 ps
dsp_clk insertion and skew, SS        330.6, 75.1 ps           307.4, 53.8 ps
scheduled sinks within 15 ps          10 of 12                 11 of 12
hold buffers                          2.32% (3,961)            2.16% (3,668)
SLVT share                            1.25% (1,216 of 97,190)  1.06% (1,026 of 96,451)
final utilization                     58.20%                   57.83%
clock-pin slew, sign-off              52.8 ps                  56.3 ps
power on the workload                 60.97 mW                 60.16 mW
IR drop, worst rail                   1.38% (9.64 mV)          1.44% (10.09 mV)
===================================== ======================== ========================

The lane 2 vector memory
========================

The routed base put the lane 2 vector memory's clock pin 16.7 ps late at SS
(+5.2 ps at FF). The trim resized its sink driver, lto_cksink_17613584,
from BUFx12 to BUFx12f and timed it on the base route at 1.8 ps late at SS
and 2.7 ps early at FF. The round's route rerouted the nets of the resized
cells, and the repeater net ahead of that driver went from 111.2 um of the
base route (38.2 um on M4, 73.0 um on M5) to 60.4 um (26.2 on M4, 22.2 on
M5, 12.0 on M6), as the route step's clock-layer list shows. The pin then
arrived about 15 ps earlier than the session had timed it, 13.8 ps early at
SS and 16.6 ps early at FF. The matrix macro moved the same way (its
repeater net from 123.7 to 84.4 um), from 6.4 ps late in the session to
12.2 ps early at SS, inside the tolerance. The trim times a net that the
route will reroute with its base route, so its session cannot see a detour
that the reroute removes.

A probe on the closed database timed the pin with the sink driver in
another threshold voltage, with the wires and extracted parasitics kept
(scripts/sink_vt_probe.tcl, one corner a session; each swap is undone and
no database is written). The threshold-voltage flavours share their footprint, so such a
swap keeps every wire, as the closing step's swaps do. The following table
gives the pin's offset from its plan in ps.

================================== ========== ==========
Sink driver lto_cksink_17613584    SS         FF
================================== ========== ==========
BUFx12f, SLVT (as built)           -13.8      -16.6
BUFx12f, LVT                       -7.8       -14.4
BUFx12f, RVT                       +1.8       -10.4
================================== ========== ==========

With an RVT driver the pin lies within 15 ps of both plans. The repeater
ahead of it, lto_cksinkrep_176_113585, gives nearly the same in RVT (+14.4
ps at SS, +5.1 ps at FF). The closing step
swaps threshold voltages for setup and slew only, and does not look at the
scheduled sinks.

Not checked or left open
========================

* The lane 2 vector memory's clock pin is 16.6 ps off its FF plan (signoff
  pending). A detour that the base route makes on a feed or repeater net
  is not found before the round.
* The hand-off views' port windows moved against r15's (the integration
  notes give the change); its cause is not traced.
* The hand-off views have no capture-mode view, and their TT read-back was
  not repeated.
