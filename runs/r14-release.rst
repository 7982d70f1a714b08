==============================================
r14  Release 1.1 run from a clean clone
==============================================

Run r14 is ``make signoff`` from a clean clone of commit accbcc5, in one
piece, at the Makefile's thread counts: 8 for every stage and session, 12 for
detailed routing in the base flow and in the ECO round, and 8, 2 and 4 for the
sign-off command, the project's checks and the hand-off views side by side.
It started at 22:09 and ended at 02:39 on a 15-core machine with 47 GB, after
4 h 30 min, with FAIL in the sign-off step and the layout checks.
Its flow builds r12's clock tree (the third design), since the fourth design
read 483.9 ps at SS at global route (run r13), and adds to r12's flow the
scan_out gates in the stitch, one ECO round with a clock trim in place of two,
and scan capture timed as a mode of its own.

Stage times
===========

The following table gives the wall time of each stage, read from the flow's
logs and the run's own log.

=============================== ============ =========
Stage                           Threads      Time
=============================== ============ =========
synthesis                       8            3.1 min
floorplan                       8            2.0 min
placement, scan swap and stitch 8            14.0 min
clock tree                      8            8.4 min
global route and repair         8            18.6 min
detailed route                  12           78.6 min
fill, finish and GDS            8            6.5 min
base, in all                                 2 h 11 min
ECO func session, with trim     8            19.0 min
ECO shift session               8            3.2 min
ECO route                       12           83.3 min
ECO finish and GDS              8            5.8 min
ECO round, in all                            1 h 51 min
sign-off steps side by side     8 + 2 + 4    27.5 min
``make signoff``, in all                     4 h 30 min
=============================== ============ =========

Against the 5 h 49 min of r12's flow, the base takes 20 minutes less with
detailed routing at 12 threads (78.6 min, against 1 h 43 min at 8), and one
ECO round replaces two. The route of the round, from guides with every wire
destroyed, took 82.8 minutes at 12 threads.

Base
====

The tree step placed core_clk's latest register at 352.2 ps from the pin at
SS with the flow's placement estimate, 16.5 ps later than r12's base at the
same step (335.7 ps, measured the same way). Hold repair at global route
started at -21.9 ps on 413 endpoints (r12's base: -44.6 ps) and ended at
+12.0 ps with 538 buffers. The routed base, read with its own parasitics by
the tree measurement, gives the following clock figures.

========== ====== ==================== =========== ====================
Clock      Corner Insertion from pin   Skew        r12's base (r10)
========== ====== ==================== =========== ====================
core_clk   SS     384.2 ps             116.5 ps    118.3 ps skew
core_clk   FF     281.8 ps             101.2 ps    102.4 ps skew
dsp_clk    SS     345.6 ps             84.7 ps     83.3 ps skew
========== ====== ==================== =========== ====================

ECO round
=========

The func session read setup -37.9 ps at SS on 171 endpoints and hold +5.6 ps
at FF, with 142 slew misses. The clock trim made 40 changes in 14.8 minutes.
Its guard refused further moves on setup (down to -54.5 ps for a delay cell
ahead of a gate's registers). The slew mend left 4 misses in the session,
and hold was repaired to +10.3 ps at FF. The following table gives the trim's
own figures, which count from the clock's arrival at its port.

========== ====== ================== ==================
Clock      Corner Latest, before     Spread, before
                  and after (ps)     and after (ps)
========== ====== ================== ==================
core_clk   SS     441.4, 406.0       153.9, 89.7
core_clk   FF     312.1, 286.8       126.0, 82.2
dsp_clk    SS     360.1, 348.2       84.7, 72.9
dsp_clk    FF     214.3, 209.1       46.4, 41.3
========== ====== ================== ==================

The shift session started at -128.8 ps of hold at FF on 75 endpoints and
ended at +10.0 ps, after five rounds that gave 493 pins a hold buffer.

Sign-off of the round
=====================

The sign-off step of ``make signoff`` read the round's routed result:

::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 1 pins over; worst _113469_/A 0.3228 ns (at most 0.32)
    FAIL  slack        53 of 54 items passed
            fail setup/func/SS: -0.007343 ns (at least 0), u_solver.sys_q$_SDFF_PP0_/QN
              to u_solver.a_q[2]$_SDFFE_PP0P_/D; 3 of 20775 endpoints miss, by 0.01111 ns in all
    FAIL  record       13 of 16 items passed
    SIGNOFF FAIL lto (not signed off): 26 passed; failed: slack, electrical, record

The failing path launches from registers behind three delay cells that the
clock trim put ahead of a solver tree branch (74 ps), and its data path is
mostly RVT. The session had read +20.1 ps against the 20 ps setup
margin, so the round's own session-to-route setup gap is 27.4 ps. The slew
pin is the QN net of u_solver.col_p5[16], an SDFHx1 driving an inverter and
the next scan input far apart. The record failed because capture mode, new
since r12's record, adds 20,875 timed endpoints and two exceptions. The
layout checks failed on four clock items (below); the scan simulation, both
reset simulations and the hand-off views passed.

Closing step
============

The closing step (commit 0a41131, ``make eco-close``, 10.5 minutes at 8
threads) read exactly sign-off's figures before its swaps: setup -7.3 ps
on 3 endpoints, one slew pin, hold +2.6 ps (func) and +2.2 ps (shift) at FF.
It swapped 11 RVT cells on the failing paths to LVT and the slew pin's
flip-flop to SLVT, and no swap had to be undone for hold. The extracted
parasitics of its result differ from the round's only in the cell names of
the swapped pins.

::

    eco: close before   slow     setup     -7.3 tns     -11.1 (3)  hold      6.9 tns       0.0 (0)
    eco: close before   slew violations 1, capacitance violations 0
    eco: close setup round 1, 8 endpoints under 3.0 ps, 11 cells swapped
    eco: close slew at _113469_/A, driver u_solver.col_p5\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    eco: close func     slow     setup      4.4 tns       0.0 (0)  hold      6.9 tns       0.0 (0)
    eco: close shift    fast     setup   5372.6 tns       0.0 (0)  hold      2.2 tns       0.0 (0)

The sign-off record was then renewed with ``signoff run --only
slack,constrained,exceptions,record --record`` (commit e4ae2ae), and the
project's checks, the scan and reset simulations and the hand-off views ran
again on the closed database, beside that run, at 2 and 4 threads. Last,
``make signoff-run SIGNOFF_FLAGS=--release`` ran the sign-off command with the
release bars.

Result
======

The release sign-off run (``make signoff-run SIGNOFF_FLAGS=--release`` at
e4ae2ae, 29 minutes at 8 threads) on the closed database:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views read back setup +4.4 ps and hold +6.9 ps at SS, setup
+421.9 ps and hold +2.6 ps at FF in func, and hold +2.2 ps at FF in shift,
equal to the sign-off run. The layout checks, the same before and after the
closing step, fail on four clock items. The following table compares r12 with
r14.

===================================== ===================== =====================
Figure                                r12                   r14
===================================== ===================== =====================
setup at SS                           +17.7 ps              +4.4 ps
hold at FF, func and shift            +1.5 ps               +2.6 and +2.2 ps
core_clk insertion at SS, from pin    379.2 ps              380.8 ps
core_clk skew at SS and FF            114.1 and 98.8 ps     86.5 and 64.5 ps
dsp_clk insertion and skew at SS      344.1 and 83.1 ps     330.6 and 75.1 ps
scheduled sinks within 15 ps          4 of 12               10 of 12
hold buffers                          2.94%                 2.32%
SLVT share                            1.23%                 1.25%
power on the workload                 60.94 mW              60.97 mW
IR drop, worst rail                   1.38%                 1.38%
ECO rounds and their routes           2 (73.9, 77.4 min)    1 (83.3 min)
``make signoff``                      5 h 49 min            4 h 30 min, and
                                                            10.5 min closing
===================================== ===================== =====================

The round's own gaps between its sessions and the routed result were 27.4 ps
of setup at SS, about 8 ps of hold at FF, and 14.4 ps of hold at FF on the
registers whose clock leaf the trim changed (make eco-report on the round's
result), against the 40 ps that the round aims at there.

Not checked or left open
========================

* No single run went from a clean clone through the closing step, which was
  added after ``make signoff`` ended. The closing step, the checks, the views
  and the release sign-off ran on the same build with the clone advanced to
  0a41131 and e4ae2ae; 0a41131 adds the closing step's own section and target
  and changes no step that the base flow or the round ran.
* The sign-off steps after the closing step ran apart, not through ``make
  signoff-steps``: the checks and the views beside the record run, then the
  release sign-off run.
* core_clk insertion and skew at SS and two scheduled sinks miss (signoff
  pending rows). No FF plan has been re-derived.
* The commit message of e4ae2ae gives 20,842 added endpoints; the figure is
  20,875.
