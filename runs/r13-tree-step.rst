==================================
r13  Fourth clock-tree design
==================================

Run r13 builds the fourth tree design on run r12's synthesis and floorplan
(the RTL and the floorplan are frozen, so both are r12's) and judges each
variant at the tree step, on the placed database with wires estimated from
placement. None of the variants reached the 295 ps placed limit that the
insertion budget sets for routing (Specification, section 8.1), so none was
routed. The trials ran in a scratch build at 8 threads, from placement (the
gate clones are made there) or from the tree step.

Cause
=====

r12 reads core_clk insertion 379.2 ps at SS from the pin on its final
database (351.1 ps by the old count from the root mux input, which left out
28.1 ps of trunk wire), and core_clk skew 114.1 ps. The solver's gate clocked
3,564 registers through a five-level tree of its own (192 ps from its clock
pin to its latest register at placement), the correlator and noise gates 917
and 799 registers (151 and 146 ps), and the clock pin drove the 117 um trunk
itself because the builder moved the root mux beside its root buffer.

Design
======

* The root mux stays beside its pin, fixed, and an SLVT BUFx24 beside it
  drives the trunk (flow/cts_pre.tcl). The pin's load is the mux input
  (0.9 fF, against 25 fF in r12).
* Gates are cloned by placement cluster after global placement, ahead of the
  stitch (flow/gate_clone.tcl): parts of at most 400 registers and 100 um,
  none under 16. Nine gates gave 19 clones. The solver's macros get clones of
  their own, split where they lie more than 40 um apart.
* The builder's root buffer behind each gate is removed where it drives six
  branch buffers or fewer, so the gate drives them itself (67 removed).
* Families of large own delay (95 ps or more) hang on drivers at the end of
  the trunk, ten clone pins at most a driver. The four gates of largest own
  delay within 60 um of the root buffer take the top net, and every other gate
  shares a region driver on the top net, eight at most. The macros' clones
  hang on the top net, and each macro is joined to a net of its own family.
* The early leaves of each clock get delay ahead of their driver at the tree
  step, and a gate's own registers take no x12 driver for a need below 17 ps.

Trials
======

The following table gives each variant's core_clk latest register at SS
after the gates were hooked and after the balance, counted from the clock's
arrival at the pin's load (about 2 ps after the pin) as the tree step's log
reports it, so it is within 2 ps of insertion from the pin.

=======  ===================================================  ==========  ==========
Variant  Change                                               Hooked      Balanced
=======  ===================================================  ==========  ==========
v1       clones by count (6 gates, 400 registers), family     358.4       374.2
         drivers at their clones' centre on the top net
v2       clones by place too (60 um), macro clone             379.8       not read
v3       every driver beside the root buffer on the trunk     419.4       not read
v4       drivers at their gates' centre under four top        362.6       not read
         buffers on the trunk
v5       clones at 100 um, gate root buffers removed, large   329.4       350.5
         families on trunk drivers, region drivers
v6       v5 with seven top buffers and the root registers'    345.7       not read
         tree hung one level up
v8       v5 with a macro clone for each group of macros       342.8       363.8
         within 40 um, x4 delay nets no longer hook points
v9       v5 with x4 delay nets no longer hook points, the     340.0       358.5
         macro clone at its pins' centre (the committed
         design)
=======  ===================================================  ==========  ==========

The variants from placement (v1, v2, v5, v8 and v9) each placed the design
anew, and the placements differ with the clones, so v5 and v9 differ by more
than their tree steps do.

The project's clock measurement (scripts/clock_tree.tcl, wires estimated
from placement) on v9's tree-step database, counted from the pin, gives the
tree-step figures of the committed design:

========  =========================  =========================
Clock     SS insertion, skew (ps)    FF insertion, skew (ps)
========  =========================  =========================
core_clk  363.6, 60.5                256.6, 46.0
dsp_clk   331.7, 51.0                219.4, 34.2
reg_clk   354.6, 7.2 (no limit)      212.0, 2.7 (no limit)
========  =========================  =========================

r12's tree read about 335 ps from the pin at the same step (357.9 ps in its
tree step's log, less the 22.6 ps of driving cell that the old arrangement put
on the port). The fourth design is therefore about 29 ps later at placement
than the third, although its gate trees are two levels shallower: the pin
cell and trunk driver cost 56 ps where r12's mux cost 20 ps and the port's
external driver carried the trunk. Whether the shallower gate trees move less
once routed, as the deep ones did by up to 54 ps in r12, is not known.

The figures are those of the tree step's own log, which the balance acted
on. On v5's balanced database a fresh session of the project's analysis
script read 323.6 ps, while the design review's session read 350.5 ps as the
log does; the difference was not traced, and only the log's figures are used
here.

Stage delays
============

A path report on v5 at SS shows where the latency goes on the solver's
latest register (ps)::

    core_clk (in)                               2.1      2.1
    _169928_/Y        AO21x2 SLVT root mux     23.1     25.3
    lto_cktrunk_*/Y   BUFx24 SLVT, 30 fF       33.3     58.6
    lto_ckfeed_*/Y    BUFx24, 9 loads, 70 fF   76.8    135.4   trunk wire in it
    u_icg_clone_1     ICGx3 SLVT, long arm    107.3    242.7
    clkbuf_2_1__f_*   BUFx24                   36.9    279.6
    clkbuf_leaf_23_*  BUFx12                   28.3    307.9

The 117 um trunk costs about 30 ps of wire with one load at its end and 54 ps
with five, because each load at the far end charges through the whole wire.
An arm of about 100 um from the end of the trunk to a clone costs 60 to 70 ps
with the gate. Gates hung one more stage away, on drivers near them, lost
about 60 ps to the long wire into that stage (v4). The pin cell and trunk
buffer cost 56 ps together, against 20 ps for the mux alone in r12, whose
external driver carried the trunk.

Clock wires on the upper layers
===============================

Timed afresh with clock wires estimated on M6 and M7 instead of M5, v5's
hooked database read 300.2 and 290.7 ps. A tree built on M6 estimates (v7)
balanced to 322.4 ps in the step's log, and the project's clock measurement
of its database read 332.7 ps at SS for core_clk and 358.6 ps for dsp_clk,
where a capture bank's write-clock driver had been hung on an x4 delay
buffer of the dsp_clk root registers. The schedule now leaves x4 delay nets
out of its candidates. Its global route, with every clock net held to M6 and
M7, did not clear its overflow in 30 extra iterations, dropped the root
net's non-default rule and started again, and was stopped. A layer range for
the long clock nets alone is not available in the global router.

Global route of v9
==================

v9 was taken on to global route to read its repair there, not to detailed
routing. Setup repair with the global-route parasitics went from -228.6 ps on
751 endpoints to +0.16 ps, as r12's did (from -220.7 ps on 904). Hold repair
found 1,383 endpoints, starting at -105.9 ps (r12's base: -44.6 ps), and
after 530 iterations and 661 buffers it still read -96.5 ps at
u_solver.diag_q[45]/D, so it was stopped. At the tree step the same path
(from u_solver.sdiag_q[45], behind gate _170507_ and three x4 delay buffers,
to a register behind _170508_) had +85.0 ps of hold slack with placement
estimates.

The swing was traced afterwards on a global route of v9's tree-step database
without repair, read in the flow's own timing view. The capture side runs
from the root buffer through region driver lto_ckfeed_713404, which drives six
x4 delay buffers up to 62 um away over 219 um of global-route wire. Its stage
and the delay buffer behind it read 150.3 and 78.0 ps at FF with the
global-route parasitics, against 71.5 and 32.3 ps with the tree step's
placement estimate. The launch side, through a short arm, moved by 2 ps.

======================================== ========== ========== ============
u_solver.diag_q[45]/D, FF                 placed     placed,    global
                                          (M5 wire)  platform   route
                                                     clock wire
======================================== ========== ========== ============
launch gate _170507_ GCLK                 168.4      237.1      166.1
capture gate _170508_ GCLK                223.1      338.8      356.4
hold slack                                +24.1      -9.7       -104.9
======================================== ========== ========== ============

Neither the M5 clock wire of the tree step nor the platform's clock wire (2.7
times the resistance) tracks global route on both arms. At SS the capture
register's clock reaches 483.9 ps, and the design's worst setup slack before
repair is -326.6 ps. v9 is therefore not routed in detail, and the release
flow builds r12's tree again (the fourth design's flow is at 275509f).

Left open
=========

* No variant met the 295 ps placed limit, so none was routed. The routing
  allowance of the new tree was read only at global route, where the long
  arms of its region drivers took the capture side about 130 ps later at
  FF.
* In v9 the solver's matrix macro reaches 321.0 ps against its SS plan of
  280.7 ps and lane 3's vector macro 296.2 ps at their hooks, since one macro
  clone serves all five macros; v8's clone for each group of macros put the
  macros nearer their plan but loaded the top net. The schedule hooks each
  macro once, and later hooks on a shared net slow the earlier ones: after
  the last hook the five solver macros are 26 to 37 ps later than planned
  (design review, row AC-3).
* With the root muxes at three edges, scan_clk reaches the dsp and reg roots
  218 and 240 ps after the core root in shift at the tree step, and the worst
  shift hold there is -298 ps (-196 ps in the r12 flow) before the ECO round.
* No script stops the flow above the 295 ps placed limit.
* The tree step's post-tree repair read setup -1.85 ps and hold +10.78 ps in
  the flow's view on v9.
* The clock trim of the ECO round has run only on r12's base.
