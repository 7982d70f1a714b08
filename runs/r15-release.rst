==============================================
r15  Release 1.1 in one clean run
==============================================

Run r15 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 45e09e8, in one piece, at the Makefile's thread counts on a 15-core
machine with 47 GB: 8 for every stage and session, 12 for the ORFS route
stage (global route, detailed routing and fill) and the ECO round's route,
and 8, 2 and 4 for the sign-off command, the project's checks and the
hand-off views side by side. It started at 04:09 and ended at 08:42, after
4 h 33 min, with FAIL in the layout checks only. Its flow is r14's with the
ECO round's closing step (0a41131) in place, so every stage from synthesis
to sign-off ran in the one run.

Stage times
===========

The following table gives the wall time of each stage, from the times of the
results each stage wrote.

=============================== ============ =========
Stage                           Threads      Time
=============================== ============ =========
synthesis                       8            2.9 min
floorplan                       8            1.8 min
placement, scan swap and stitch 8            12.3 min
clock tree                      8            10.1 min
global route and repair         12           16.1 min
detailed route                  12           78.9 min
fill, finish and GDS            8            5.3 min
base, in all                                 2 h 7 min
ECO func session, with trim     8            17.8 min
ECO shift session               8            3.2 min
ECO route                       12           83.9 min
ECO finish and GDS              8            4.0 min
closing step                    8            9.5 min
ECO round and closing, in all                1 h 58 min
sign-off steps side by side     8 + 2 + 4    27.0 min
``make signoff``, in all                     4 h 33 min
=============================== ============ =========

r14's record gives the global route stage 8 threads. Its log, like r15's,
reports 12, because the route target passes LTO_ROUTE_CORES to the whole
ORFS route stage.

Reproduction of r14
===================

r15 built exactly r14's databases. Synthesis, floorplan, placement and the
tree step wrote files with r14's SHA-1. The routed base's extracted
parasitics, the round's and the closed database's equal r14's line for line
once the date in the header is left out, and the closing step made r14's 12
swaps. The round's func session read r14's figures (trim of 40 changes,
setup -39.8 ps after the trim, setup +20.1 ps and hold +10.3 ps at FF at its
end). The later commits that r15 carries over accbcc5 change the closing
step's own target and section, the sign-off file paths, the record and
documents, and no stage that r14 ran.

Result
======

The sign-off step, with the release bars, on the closed database:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 350 s
    PASS  slack        54 of 54 items passed, 351 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks failed on the four clock items that r14 failed, with the
same figures:

::

    FAIL insertion core_clk ss: 380.8 ps at u_sequencer.tx_data[52]$_SDFFE_PP0P_/CLK (9289 registers, pin at 20.1 ps, trunk wire 27.6 ps), limit 350 ps
    FAIL skew core_clk ss: 86.5 ps from u_correlator.acc_q[136]$_SDFFE_PP0P_/CLK to u_sequencer.tx_data[52]$_SDFFE_PP0P_/CLK, limit 80 ps
    FAIL schedule u_capture.u_bank_0.u_macro/wclk: dsp_clk ss -81.5 ps (plan -60), ff -56.3 ps (plan -33); ss off the plan by 21.5 ps, ff off the plan by 23.3 ps
    FAIL schedule u_capture.u_bank_1.u_macro/rclk: core_clk ss -42.6 ps (plan -60), ff -42.0 ps (plan -33); ss off the plan by 17.4 ps

The scan shift simulation, the three reset simulations, the tree
measurement and the hand-off views passed. The following table gives the
release figures; each equals r14's closed database.

===================================== =====================
Figure                                r15
===================================== =====================
setup at SS, TT, FF                   +4.4, +293.7, +421.9 ps
hold at SS, TT, FF, func              +6.9, +8.0, +2.6 ps
hold at SS, TT, FF, shift and capture +6.9, +8.0, +2.2 ps
core_clk insertion from pin, SS, FF   380.8, 264.8 ps
core_clk skew, SS, FF                 86.5, 64.5 ps
dsp_clk insertion and skew, SS        330.6, 75.1 ps
scheduled sinks within 15 ps          10 of 12
hold buffers                          2.32% (3,961)
SLVT share                            1.25% (1,216 of 97,190)
power on the workload                 60.97 mW
IR drop, worst rail                   1.38% (9.64 mV)
===================================== =====================

Not checked or left open
========================

* core_clk insertion and skew at SS and two scheduled sinks miss (signoff
  pending rows). The causes found beside this run are in run r16.
* The hand-off views have no capture-mode view.
