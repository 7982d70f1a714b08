==================================
r12  Second ECO round on r11
==================================

Run r12 is the second ECO round (``make eco2``) on the final database of run
r11, then ``make signoff-steps``: the sign-off command, the layout checks, the
scan shift simulation of the final netlist, the four-state reset simulations
and the hand-off views. It ran in r11's clean clone at 8 threads (route at 12),
so the base and the first round are r11's databases, built by 10ed225. The
clone was advanced to 9147249 for the round's func and shift sessions, to
52a59c6 for its route (which changes only the route setting, below) and to
9146996 before the sign-off steps. The commits in between change the ECO
scripts and targets, the sign-off configuration's database paths, the layout
check's hold-buffer names, the documents and the scan_out bounds in
constraints/func.sdc. Those bounds now stand only while the chains drive the
ports, which holds in the base and the first round, so those stages read the
same constraints as at 10ed225. The round's sessions ran with 9147249's
func.sdc, which had dropped the bounds outright; on the gated database both
give no scan_out bound.

Cause
=====

r11's sign-off left a setup miss of -49.7 ps, one scan-input hold path at TT
and FF, two slew pins and, in the project's reset simulation of the final
netlist, scan_out unknown after reset (runs/r11-release.rst).

The setup miss was not new. r10's base read -45.4 ps on the same path, the
clock-gating check of _170505_. The first round's func session read +5.2 ps
after its repair and the routed result -49.7 ps, although none of the path's
cells was resized or moved. The session's log shows why: the second move of
repair_timing was a pin swap on this path, which took the worst slack from
-45.4 to -22.0 ps::

       0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -45.376 | ... | _170505_/ENA
       2* |  0 |  0 |  0 |  0 |  1 |  +0.0% |  -22.006 | ... | u_solver.col_p2[23]/D

A pin swap moves a net to another input pin, while the routed parasitics that
the session reads stay on the pin the net left, so the session lost that
wire's load. A new buffer is read the same way, since its nets carry no
parasitics in the session. The flow's own report on the first round's result
read -49.66 ps, as sign-off did, so the flow's extraction and sign-off's
agree; only the session's view of the nets it changed was wrong.

Fix
===

The second round runs the same three sessions on the first round's routed
result, with that result's parasitics read for each corner (LTO_ECO2_* in
flow/flow.mk):

* scan_out: each port buffer takes an AND of its chain's end and test_mode
  (eco_scan_out_gate in flow/eco.tcl), so scan_out is 0 in func mode.
  func.sdc keeps the scan_out bounds only while no gate holds the ports.
* Setup: repair_timing with a 20 ps margin and sizing and threshold-voltage
  moves only (no pin swap, buffering or cloning), so that every net keeps its
  routed parasitics.
* Slew: repair_design is left out, because it reads no wires (EST-0027). In a
  trial of this round it buffered 22 nets where the timer read 2 pins over.
  The slew mend acts on what the timer reads.
* Hold: repair_timing -hold and the hold rounds with a 10 ps margin, func at
  SS, TT and FF, then shift.
* The clock tree is left as the first round left it.

Sessions
========

::

    eco: func before    slow     setup    -49.7 tns    -361.5 (22)  hold      7.2
    eco: func before    typical  setup    266.4                     hold    -14.6 (1)
    eco: func before    fast     setup    379.6                     hold    -29.4 (2)
    eco: func before    slew violations 2, capacitance violations 0
    eco: scan_out gated with test_mode (lto_test_mode) on 8 ports, 0 already gated
    eco: func held 1    1 slew drivers sized up, 0 given a buffer, slew violations 0
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO RSZ-0051] Resized 57 instances: 19 up, 0 up match, 0 down, 38 VT
    eco: func repaired  slow     setup     20.7                     hold     33.4
    eco: func repaired  fast     setup    379.6                     hold     10.3
    eco: func mode changed 67 instances, 17 new
    eco: shift before   fast     hold      5.0
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: shift placed   fast     hold     10.0
    eco: 84 instances new, moved or resized, 17 new in shift mode

Route
=====

The round first routed only the nets of the 84 changed cells (187 nets, the
setting LTO_ECO2_REROUTE = changed). Detailed routing stopped 38 minutes in,
in its third iteration, on DRT-1231 at the D pin of a flip-flop that the round
had not touched (u_solver.pa_ecu[0]), as r10's round had stopped twice. The
route was stopped there, and the round now routes as the first does: every
signal wire destroyed, the guides kept. That took 77.4 minutes at 12 threads
(violations per iteration 27,772, 3,524, 2,254, 55, 4, 4, 0; peak 34.7 GB),
with 1,006,982 vias.

Result
======

The flow's own report on the result read setup +17.75 ps at SS and hold
+2.21 ps at FF. ``make signoff-steps`` then ran the sign-off command at
8 threads (28 minutes)::

    SIGNOFF FAIL lto (not signed off): 25 passed; failed: slack, electrical,
    record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slack and electrical failed only on their pending rows, under which nothing
failed any more, and record on the figures that r11 had recorded. The rows
left the list, and the record was renewed (below).

=============================  ==================================  ==================================
Item                           r11 (first round)                   r12 (second round)
=============================  ==================================  ==================================
setup, func, SS                -49.7 ps on 22 endpoints            +17.7 ps
setup, func, TT and FF         +266.4, +379.6 ps                   +301.4, +371.7 ps
hold, func (SS, TT, FF)        +7.2, -14.6, -29.4 ps               +32.8, +17.9, +1.5 ps
hold, shift (SS, TT, FF)       +7.2, -14.6, -29.4 ps               +32.8, +17.9, +1.5 ps
slew over the limit (SS)       2 pins, worst 326.8 ps              none
clock-pin slew, TT             53.8 ps                             52.6 ps
core_clk insertion, skew (SS)  352.1, 114.8 ps                     351.1, 114.1 ps
core_clk insertion, skew (FF)  254.4, 99.4 ps                      253.4, 98.8 ps
dsp_clk insertion, skew (SS)   336.9, 82.0 ps                      337.9, 83.1 ps
scheduled sinks in plan        4 of 12                             4 of 12 (worst 39.5 ps off)
hold buffers                   2.61% (4,483) as then counted       2.94% (5,047)
utilization                    58.41%                              58.42%
placed cells                   98,149                              98,183
power, IR drop                 60.94 mW, 1.38%                     60.94 mW, 1.38%
reset simulation, final        FAIL, 7,064 findings on scan_out    PASS
=============================  ==================================  ==================================

The hold-buffer share now counts the ECO rounds' buffers too (eco_hold_*,
eco_port_hold_*, eco2_hold_* and so on), which the layout check's name pattern
missed until 9147249, so r11's 2.61% left out about 540 of them. The worst
hold slack, +1.5 ps at FF in both modes, is thin: the sessions held a 10 ps
margin, and routing every net again took about 8 ps of it.

The scan shift simulation of the final netlist passed on all eight chains
(10,053 flip-flops, 1,805 clocks), through the new gates with test_mode at 1.
The four-state reset simulation passed on the RTL and on the final netlist,
and its self-test on the final netlist, with core reset never asserted, failed
as it must (14,223 findings). The layout checks failed on the same twelve
clock items as in r11 (insertion 1.1 ps over, core skew at SS and FF, dsp skew
3.1 ps over, eight scheduled sinks); the round does not touch the tree.

The hand-off views were written from the final database and each was read back
(MANIFEST.txt of the views). Their own timing read-back, the netlist, resolved
SDC and SPEF together, gave func setup +17.7 ps at SS and hold +1.5 ps at FF as
sign-off did, and shift hold +10.9 ps at FF where sign-off read +1.5 ps; the
views' resolved SDC is not the sign-off run's, and this difference was not
traced. The skew schedule and the paths that each sink serves are committed as
r12-skew-schedule.csv and r12-skew-paths.csv, as scripts/skew_schedule.py
wrote them. ``make signoff-steps`` ended "FAIL in signoff-run layout-checks"
after 49 minutes.

With the four rows that no longer failed taken off the pending list (commit
82b3202), ``signoff run signoff/lto.toml -j 8 --record`` on the same build
ended, after 28 minutes::

    SIGNOFF PASS lto: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

It wrote its figures to runs/signoff.csv. "lock" is not applicable in a clone
outside the project's own folder, since no lock sits beside it; ``signoff
lock`` in the project passes. The pending list now holds only the project's
own clock items, which the sign-off command does not judge.

``signoff run signoff/lto.toml -j 8 --release`` on the same build, with that
record committed (29b94b2), ended after 28 minutes::

    SIGNOFF PASS lto: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults


Not done in this run: a whole ``make signoff`` from a clean clone of the
current commit, with both ECO rounds in one run (about 6 h 20 min at these
thread counts); moving the scan_out gates into the stitch; any change to the
clock tree.
