==========================================
r21  Gate split routed to the routed base
==========================================

Run r21 routes the gate split of run r19 (flow/gate_split.tcl, LTO_GATE_SPLIT
= 1) to a routed base, in a scratch build of commit 6a3b243 after release 1.3
(run r20). It took r20's synthesized netlist and floorplan, which equal r18's,
and ran placement with the split, the tree step and global route at 3
threads beside r20's base detailed route, then the ORFS route stage at 12
threads (detailed route 61.4 min, no violation left) and the finish stage at
8, after r20 had ended. The split is not adopted in the flow.

The split divided 16 clock gates of at most 600 registers whose registers
face each other across the vector macro column (gate_split.txt in the build's
reports), as in r19. The tree step placed core_clk's latest register at
322.5 ps from the pin at SS (r18 321.2 ps) and dsp_clk's at 310.5 ps.

Result
======

The following table sets the split's routed base against r18's (which r20
rebuilt exactly), from scripts/clock_tree.tcl with each base's extracted
parasitics at SS and FF and scripts/leaf_nets.tcl at SS. A detoured leaf is
a register clock net routed at 1.5 times its Steiner length or more.

================================= ============== ==============
Figure                            r18 base       r21 base
================================= ============== ==============
leaf nets of core_clk and dsp_clk 718            747
detoured leaves                   13             3
detoured leaves across the column 13             3
core_clk latest, SS (from pin)    364.9 ps       374.6 ps
core_clk skew, SS                 116.7 ps       125.2 ps
core_clk latest and skew, FF      266.5, 103.3   271.4, 106.3
dsp_clk latest and skew, SS       319.0, 79.1    314.0, 62.6
================================= ============== ==============

The split takes the detoured leaves from 13 to 3. The three left are
leaves of the correlator's tree and of a solver gate (clknet_leaf_4 and
clknet_leaf_2 of u_correlator.clk, clknet_leaf_221 of u_solver.gclk), and
all three cross the column. core_clk's latest register is 9.7 ps later and its skew 8.5 ps
larger than on r18's base. The latest register moved with placement by 4 to
16 ps between r19's trials, so this difference lies inside the run-to-run
spread and shows no gain or loss from the split. Its latest register is now
u_solver.u_lane[0].u_mac.addr5[3] (r18 u_solver.st_value_q[18]), which is set
by the solver's own tree rather than by a detour. The scheduled sinks moved
with the tree (capture bank 1's read clock 36.5 ps early at SS on the base),
and the ECO round's trim and the sink pass, which would act on them, were not
run.

Not checked
===========

* Only the routed base was built: no ECO round, closing step or sign-off run.
* Placement, tree step and global route ran at 3 threads against r18's 8 and
  12, so the thread count differs as well as the split.
* One trial only; the spread quoted is r19's, measured at the tree step and
  global route.
