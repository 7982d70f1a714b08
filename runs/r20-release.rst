===================================================
r20  Release 1.3, scheduled sinks on the final wires
===================================================

Run r20 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 156b185, in one piece, at the Makefile's thread counts on a 15-core
machine with 47 GB: 8 for every stage and session, 12 for the ORFS route
stage and the ECO round's route, and 8, 2 and 4 for the sign-off command,
the project's checks and the hand-off views side by side. It started at
21:07 and ended at 00:34, after 3 h 27 min. The sign-off command with the
release bars gave SIGNOFF PASS, and ``make signoff`` ended with every step
passed, the layout checks included. Its flow is release 1.2's (run r18)
with one addition, a sink pass at the end of the closing step (Spec 8.6),
and capture mode checking the closing swaps' hold beside shift.

Stage times
===========

The following table gives the wall time of each stage, from the times of
the logs and results each stage wrote. A gate split trial's placement,
tree step and global route ran beside the base's detailed route at 3
threads, which 15 cores allowed.

=============================== ============ =========
Stage                           Threads      Time
=============================== ============ =========
synthesis                       8            1.9 min
floorplan                       8            1.2 min
placement, scan swap and stitch 8            8.7 min
clock tree                      8            5.4 min
global route and repair         12           9.9 min
detailed route                  12           60.1 min
fill, finish and GDS            8            4.6 min
base, in all                                 1 h 32 min
ECO func session, with trim     8            14.9 min
ECO shift session               8            2.3 min
ECO route                       12           63.8 min
ECO finish and GDS              8            4.2 min
closing step, with sink pass    8            8.9 min
ECO round and closing, in all                1 h 34 min
sign-off steps side by side     8 + 2 + 4    21.4 min
``make signoff``, in all                     3 h 27 min
=============================== ============ =========

The base and the round equal r18's
==================================

The release flow changes nothing ahead of the closing step, and runs repeat
exactly at a fixed thread count. The synthesized netlist, the placed and
tree databases, the base's DEF and netlist and the round's DEF and netlist
of r20 are byte for byte r18's, and both runs' extracted parasitics differ
only in the SPEF header's date. The round's func session printed the same
lines as r18's apart from the build paths. Every base and round figure of
the r18 record therefore holds for r20: the routed base reads core_clk's
latest register at 364.9 ps and the skew at 116.7 ps at SS.

The sink pass
=============

The closing step's func session read the twelve scheduled sinks at SS and
FF on the round's extracted parasitics before any other swap. Two sinks
were taken up, each with three chain cells (feed, repeater and sink driver)
and 27 combinations of flavours timed:

::

    eco_sink: u_solver.u_matrix.u_macro/clk 3 chain cells, 27 combinations, miss 14.1 ps as built, 7.5 ps at best
    eco_sink: u_solver.u_matrix.u_macro/clk served paths setup +575.6, hold +33.6
    eco_sink: u_solver.u_matrix.u_macro/clk lto_cksink_17813596 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_R
    eco_sink: u_solver.u_lane[2].u_mac.u_vector.u_macro/clk 3 chain cells, 27 combinations, miss 16.6 ps as built, 8.6 ps at best
    eco_sink: u_solver.u_lane[2].u_mac.u_vector.u_macro/clk served paths setup +228.7, hold +29.5
    eco_sink: u_solver.u_lane[2].u_mac.u_vector.u_macro/clk lto_cksink_17613584 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_R
    eco_sink: u_solver.u_lane[2].u_mac.u_vector.u_macro/clk lto_cksinkrep_176_113585 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L
    eco_sink: core_clk SS latest 364.6 -> 364.6 ps, spread 66.5 -> 66.5 ps
    eco_sink: core_clk FF latest 246.4 -> 246.4 ps, spread 54.4 -> 54.4 ps

The shift and capture sessions read the two macros' served paths again
(hold +33.6 and +29.5 ps) and kept every swap. The following table gives
each sink's offset from the mean register arrival of its clock in ps, as
the step printed it. The layout checks read the same offsets on the final
database.

============================ ======= ============ ============ =================
Sink                         Clock   Before SS/FF After SS/FF  Miss before/after
============================ ======= ============ ============ =================
capture bank 0 wclk          dsp     -50.0 -35.5  -50.0 -35.5  10.0 10.0
capture bank 1 wclk          dsp     -48.0 -32.3  -48.0 -32.3  12.0 12.0
capture bank 2 wclk          dsp     -49.1 -31.1  -49.1 -31.1  10.9 10.9
capture bank 0 rclk          core    -66.8 -40.6  -66.8 -40.6  7.6 7.6
capture bank 1 rclk          core    -53.9 -40.1  -53.9 -40.1  7.1 7.1
capture bank 2 rclk          core    -61.6 -36.4  -61.6 -36.4  3.4 3.4
results macro clk            core    -58.9 -41.0  -58.9 -41.0  8.0 8.0
vector macro, lane 0         core    -63.1 -41.5  -63.1 -41.5  8.5 8.5
vector macro, lane 1         core    -62.7 -41.4  -62.7 -41.4  8.4 8.4
vector macro, lane 2         core    -73.8 -49.6  -52.9 -41.6  16.6 8.6
vector macro, lane 3         core    -60.1 -39.6  -60.1 -39.6  6.6 6.6
matrix macro                 core    -72.2 -47.1  -55.8 -40.5  14.1 7.5
============================ ======= ============ ============ =================

Every plan is -60 ps at SS and -33 ps at FF. Capture bank 1's write clock
misses by 11.96 ps, just under the 12 ps at which the pass takes a sink up;
it is late at SS, where no swap can help, since the chains are SLVT. The
pass changed three cells to RVT and LVT, so the SLVT share fell from 1,026
to 1,023 cells.

The sink pass was developed on r18's round (same database). With its hold
floor raised from 2 to 40 ps in a scratch copy of the script, it undid both
sinks' swaps on their served hold (+33.6 and +29.5 ps) and wrote none, as
its guard should.

What the round's route did to the clock
=======================================

scripts/leaf_nets.tcl lists each scheduled sink's chain nets with routed
against Steiner length. On r20's routed base it flags two detours, the two
sinks that the round moved:

::

    leaf_nets: detour on the chain to u_solver.u_lane[2].u_mac.u_vector.u_macro/clk: lto_cksinkrep_176_113584 routed 111.01 um against a Steiner length of 59.18 um (M2:0.0,M3:0.5,M4:38.0,M5:72.3,M6:0.2)
    leaf_nets: detour on the chain to u_solver.u_matrix.u_macro/clk: lto_cksinkrep_178_113596 routed 123.74 um against a Steiner length of 85.37 um (M2:0.0,M3:0.2,M4:59.7,M5:63.9)

scripts/trim_arrivals.tcl sets the clock arrival of every cell that the
round's func session resized or inserted on the tree, as that session timed
it (the base's parasitics with its own estimates over the changed nets),
against the round's routed database with its extracted parasitics. The
following table gives the range of routed less session arrival at SS and FF
for each kind of cell, in ps.

=================================== ===== =============== ===============
Cells                               Count SS              FF
=================================== ===== =============== ===============
slew drivers                        9     -52.7 to -2.8   -54.0 to -2.2
slew drivers the trim then resized  3     -51.3 to -43.4  -45.2 to -39.5
trim delay cells                    18    -0.8 to +13.4   -0.4 to +10.0
trim resizes                        10    -20.1 to +5.9   -16.6 to +5.9
core_clk latest register                  -12.2           -14.8
core_clk mean register                    +0.5            +1.1
dsp_clk mean register                     -6.1            -6.3
=================================== ===== =============== ===============

The resized sink drivers of lane 2 and the matrix arrive 15.1 and 18.3 ps
earlier than the session timed them at SS, and the slew drivers, which the
session placed at the end of detoured base leaves, up to 52.7 ps earlier.
Every large move is earlier, which helped core_clk's insertion (the trim's
session read 376.8 ps as its latest register from the port, routed 364.6
ps) and is why the pass found the two sinks early. The same reroute in the
other direction would cost insertion or skew, and the trim does not reach
its own aim in its session (design review SK-4).

Result
======

The sign-off step, with the release bars, on the closed database:

::

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed, 296 s
    PASS  gatesim      24 of 24 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks passed every item (check_layout: PASS), all twelve
schedule items among them:

::

    PASS insertion core_clk ss: 343.0 ps at u_solver.collect_q[89]$_DFFE_PP_/CLK (9289 registers, pin at 21.6 ps, trunk wire 29.4 ps), limit 350 ps
    PASS skew core_clk ss: 66.5 ps from u_solver.window_next[53]$_SDFFE_PP0P_/CLK to u_solver.collect_q[89]$_DFFE_PP_/CLK, limit 80 ps
    PASS schedule u_solver.u_lane[2].u_mac.u_vector.u_macro/clk: core_clk ss -52.9 ps (plan -60), ff -41.6 ps (plan -33), within 15 ps of the plan
    PASS schedule u_solver.u_matrix.u_macro/clk: core_clk ss -55.8 ps (plan -60), ff -40.5 ps (plan -33), within 15 ps of the plan

The scan shift simulation, the three reset simulations, the tree
measurement and the hand-off views passed. Every item of the sign-off
report reads as in r18 apart from power on the workload (60.156 against
60.159 mW) and the record figures, which compared r20 with r18. The
following table gives the release figures.

===================================== ======================== ========================
Figure                                r18 (release 1.2)        r20 (release 1.3)
===================================== ======================== ========================
setup at SS, TT, FF                   +15.2, +315.2, +379.9 ps +15.2, +315.2, +379.9 ps
hold at SS, TT, FF, every mode        +28.1, +10.8, +1.9 ps    +28.1, +10.8, +1.9 ps
core_clk insertion from pin, SS, FF   343.0, 240.6 ps          343.0, 240.6 ps
core_clk skew, SS, FF                 66.5, 54.4 ps            66.5, 54.4 ps
dsp_clk insertion and skew, SS        307.4, 53.8 ps           307.4, 53.8 ps
scheduled sinks within 15 ps          11 of 12                 12 of 12
largest sink miss, SS or FF           16.6 ps (lane 2, FF)     12.0 ps (bank 1 wclk, SS)
hold buffers                          2.16% (3,668)            2.16% (3,668)
SLVT share                            1.06% (1,026 of 96,451)  1.06% (1,023 of 96,451)
final utilization                     57.83%                   57.83%
clock-pin slew, sign-off              56.3 ps                  56.3 ps
power on the workload                 60.16 mW                 60.16 mW
IR drop, worst rail                   1.44% (10.09 mV)         1.44% (10.09 mV)
===================================== ======================== ========================

runs/signoff.csv now holds r20's figures, written by a second run of the
sign-off command on the same build with --record and without the release
bars, which refuse --record.

Hand-off views
==============

The views of r20 were read back at SS and FF by the run and gave sign-off's
worst slacks (func setup +15.2 and +379.9 ps, hold +28.1 and +1.9 ps; shift
setup +5152.0 and +5405.2 ps). They were read back at TT on r20's database
afterwards (``make handoff-timing HANDOFF_CORNERS=TT`` with its own
HANDOFF_DIR and HANDOFF_WORK, 2 min 49 s at one thread): func setup +315.2
ps, shift setup +5308.6 ps and hold +10.8 ps in both, as sign-off reads at
TT. The Liberty, SDC and LEF views equal r18's apart from the netlist, which
holds the three swapped cells, and scripts/handoff/port_figures.py reads the
same port figures from both releases' Liberty views.

The move of the func input windows between r15 and r18 was traced with
``make handoff-windows`` on both final databases and
scripts/handoff/port_windows.py (integration notes, section 5.3). It comes
from the input paths' hold buffers, which follow the ECO round's shift hold
repair, and not from the clocks.

Not checked or left open
========================

* The sink pass can only make a sink later (design review SK-2). Capture
  bank 1's write clock is 12.0 ps late at SS, 3 ps inside the tolerance,
  and nothing in the flow can bring it earlier.
* The FF plan stays at 0.55 of SS while the construction measures 0.675
  (Spec 8.6), so every sink on its SS plan reads about 7 ps early at FF.
* core_clk insertion passes by 7.0 ps only after the trim, whose large
  moves all landed earlier once routed; the 318 ps placed limit still
  only prints (tree step 321.2 ps).
* The trim does not reach its own aim in its session, and its
  footprint-changing moves on sink chains are still allowed.
* Hold at FF is met by 1.9 ps.
* The session view of scripts/trim_arrivals.tcl reads register arrivals at
  SS 3.6 to 4.0 ps below the trim's own printed figures (offsets agree
  within 0.3 ps), which was not traced. It reads the state at the end of
  the func session, after repair.
* The hand-off views still have no capture-mode view.
