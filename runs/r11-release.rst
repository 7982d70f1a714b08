====================================
r11  Release run from a clean clone
====================================

Run r11 is ``make signoff`` from a clean clone, at 8 threads, of the flow that
r10 built (9c24b51 through placement, tree hook eca74d7) with the ECO round of
commits 48a1ce3 to 10ed225. The clone started at 48a1ce3 and was advanced to
b49f50a and then 10ed225 before its ECO stage began. These commits change only
flow/eco.tcl, the ECO targets of flow/flow.mk and files that the flow does not
read, so every base stage ran from the same inputs as at 48a1ce3. The running
make kept the step list it had read at 48a1ce3, so the reset simulation of the
final netlist (added in 00127a5) was run apart, by hand, on r11's netlist.

Base
====

The base is r10's, stage for stage: the tree hook printed the same arrivals,
and detailed routing ended with the same 615,537 um of wire and 999,826 vias.
Its detailed route took 1 h 57 min at 8 threads, against 1 h 30 min for r10 on
the same machine a day earlier. No input differs, so the time is the machine's.

ECO round
=========

Cause
-----

r10's round (runs/r10-tree.rst) left two things open. Its incremental detailed
route stopped twice on DRT-1231, and each restart walked the whole die again.
The router reports the error when a pin's access points all lie outside the
worker that holds the pin's existing wire. Both pins were scan enables of
flip-flops that the round had not touched. A check of the pin access of the
legalized database found a preferred access point on every one of its 320,057
signal pins, so the failure could not be predicted beforehand. The first two
passes of the incremental route took 21 minutes each, which is no shorter than
the base route's, because the router still reads and checks every net.

The func session also left 5 slew misses at SS, up to 337 ps against 320 ps.
Four were loads of net12051, 82 um long, which read the same slew behind a
BUFx10 as behind the BUFx12 that the mend chose next. The fifth was a scan
input whose reported name carries no escapes, so the mend found no pin in the
database.

Fix
---

* Route: every signal wire is destroyed after the incremental global route
  and the guides are kept, so detailed routing starts from guides as the base
  route does (LTO_ECO_REROUTE = all). The route session has its own thread
  count of 12.
* Slew: a driver is sized once. A net that still misses gets a BUFx6f
  halfway between its driver and the centre of the pins over the limit, and
  the mend repeats while the count falls. Reported names are looked up with
  the database's escapes.

Result
======

The ECO route took 73.9 minutes at 12 threads, from 4,353 nets routed again
globally and 94,556 signal wires destroyed, and ended with no violation and no
DRT-1231. The sign-off run took 22 minutes at 8 threads:

::

    SIGNOFF FAIL lto (not signed off): 24 passed; failed: slack, clocks;
    open: electrical, record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

    fail setup/func/SS: -0.049662 ns (at least 0), u_solver.op_done$_SDFF_PP0_/QN
      to _170505_/ENA; 22 of 20775 endpoints miss
    fail hold/func/FF: -0.029407 ns (at least 0), u_correlator.front_h_q[89]$_SDFFE_PP0P_/QN
      to u_correlator.front_h_q[42]$_SDFFE_PP0P_/SI; 2 of 20717 endpoints miss
    fail slew/func/SS: 2 pins over; worst _150871_/A 0.3268 ns (at most 0.32)

"lock" is not applicable in a clone outside the project's own folder, since no
lock sits beside it. The clocks check fails only on its two pending rows,
which no longer fail. The following table compares r10's base with r11's
final database.

=============================  ==================================  ==================================
Item                           r10 base                            r11 ECO
=============================  ==================================  ==================================
setup, func, SS                -45.7 ps on 21 endpoints            -49.7 ps on 22 endpoints
hold, func (SS, TT, FF)        +28.2, +15.9, +2.7 ps               +7.2, -14.6, -29.4 ps
hold, shift (SS, TT, FF)       -162, -120, -97 ps                  +7.2, -14.6, -29.4 ps
slew over the limit (SS)       149 pins, worst 1,017 ps            2 pins, worst 326.8 ps
clock-pin slew, TT             245.4 ps at 71 pins                 53.8 ps
core_clk insertion, skew (SS)  360.8, 118.3 ps                     352.1, 114.8 ps
core_clk insertion, skew (FF)  258.1, 102.4 ps                     254.4, 99.4 ps
dsp_clk insertion, skew (SS)   344.0, 83.3 ps                      336.9, 82.0 ps
scheduled sinks in plan        4 of 12                             4 of 12 (worst 40.8 ps off)
hold buffers                   1.45% (2,450)                       2.61% (4,483)
utilization                    57.70%                              58.41%
power, IR drop                 60.72 mW, 1.38%                     60.94 mW, 1.38%
=============================  ==================================  ==================================

Both hold misses in TT and FF are one scan-input path. Its capture register's
leaf buffer takes 84.7 ps at FF, 86 ps later than the launch clock, and the
routed scan wire adds 3.4 ps. The setup miss is the clock-gating check of
_170505_, which the tree hook clocks through a driver of its own 208 ps before
the enable's register. On that path a BUFx2 (place9604) drives 27.9 fF at
188 ps of slew. The func session read +5.2 ps there before routing, with
estimated wires for the nets that it changed.

The layout checks, the scan shift simulation of the final netlist (8 chains,
10,053 flip-flops) and the four-state reset simulation of the RTL ran in the
same make. The reset simulation of the final netlist fails with 7,064
findings. The first ten are on scan_out, and r10's base netlist gave the same
count, all on scan_out. The stitch drives each scan_out bit from its chain's
last flip-flop without a gate, so in func mode scan_out shows that flip-flop's
state, unknown after reset where the flip-flop has none. Its self-test, with
core reset never asserted, fails as it must (21,287 findings).

``make signoff`` ended "FAIL in signoff-run layout-checks" after 4 h 46 min:
the sign-off verdict and twelve layout-check items (core insertion and skew,
dsp skew at SS and eight scheduled sinks) failed, and the scan shift
simulation, the reset simulation of the RTL and the hand-off views passed.
Every view was read back (MANIFEST.txt of the views). The skew schedule and the
paths that each sink serves are committed as r11-skew-schedule.csv and
r11-skew-paths.csv, as scripts/skew_schedule.py wrote them.

A second sign-off run with --record on the same build gave the same figures
and wrote them to runs/signoff.csv, which held r09's until then.

``signoff run signoff/lto.toml --release`` on the same build, after that
record, ended::

    SIGNOFF FAIL lto (not signed off): 24 passed; failed: slack, clocks,
    electrical, record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Under --release an open item fails. Clocks and record failed only on rows of
10ed225's pending list that no longer fail (the two clock-slew rows and the
record row), which the list of the release commit leaves out.

Not done in this run: a second ECO round on the routed result, which the
setup, hold and slew misses above need.
