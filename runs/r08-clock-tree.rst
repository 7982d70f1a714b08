=====================================
r08 Clock tree, route and sign-off
=====================================

All trees were built on r07's placed database (commit 6152765). The first was
the flow's stock tree, for information. It took 13 minutes and read, with the
wires estimated on M5::

  core_clk  569.7 to 841.5 ps  (271.8 ps skew)
  dsp_clk   307.9 to 396.2 ps
  cts__timing__hold__ws -239.675
  Inserted 14830 hold buffers (8.15% of standard-cell area)

Two causes stood out in the clock path of a root register. The root mux was
synthesized as an RVT AO21x1 placed at the centre, 117 um from the pin, and
took 132 ps at a 219 ps slew. The builder then put 13 BUFx24 delay buffers
(330 ps) ahead of the register tree to match its macro tree, which held the
SRAM clock pins and every clock gate.

The project's own hooks (commit 49253a5) replace the delay chains. The root
muxes are LVT AO21x2 cells beside their pins, the SRAM clock pins are off the
nets while the tree is built, and each clock gate is placed at the centre of
its registers. The builder hangs every clock gate on a leaf of its parent's
tree, which put the solver's direct registers 200 ps and its inferred gates'
registers another 150 ps behind the root registers. The gates are therefore
moved up to the first net of their parent's tree that fans out, and the
branches are balanced with LVT buffers.

Four trials on the same tree decided the balancing:

======================================  =====================  =========
Trial                                   core_clk (ps)          Spread
======================================  =====================  =========
gates at leaves, no balancing           288 to 716             428
gates moved, aim at the latest of the   407 to 594             187
moment, one pass
gates below the parent's top net        503 to 1102            599
gates moved, three passes, fixed aim    495 to 559             64
======================================  =====================  =========

Hanging a gate below its parent's top net let the delay put ahead of the
parent's own registers delay the gate as well. Aiming at the latest register
of the moment let every buffer's overshoot lift the whole clock from depth to
depth and from pass to pass (core_clk crept from 537 to 691 ps). The committed
hook aims at the latest register before balancing and rounds each chain to the
nearest buffer.

In the flow run at commit 49253a5 the tree step reported::

  cts_post: core_clk balanced, 9289 registers, 495.1 to 558.6 ps, mean 531.6, spread 63.6
  cts_post: dsp_clk balanced, 651 registers, 256.5 to 281.7 ps, mean 265.7, spread 25.3
  cts_post: reg_clk balanced, 113 registers, 171.4 to 177.3 ps, mean 173.6, spread 5.9
  [INFO RSZ-0032] Inserted 12712 hold buffers.
  worst slack max -0.95
  worst slack min -7.36

Eleven of the twelve SRAM clock pins reached their plan within 11 ps at SS.
Capture bank 2's write clock could not be joined early enough on the dsp_clk
tree (234.6 ps against a plan of 210.3 ps).

Still open after this run:

* core_clk insertion is about 560 ps at SS against the 350 ps limit. The
  solver and the noise unit nest two levels of clock gating, and the tree of
  a gate's own registers below each level is 150 to 200 ps deep.
* The 12,712 hold buffers are 7.2% of standard-cell area after the tree, near
  the 8% limit. Most hold endpoints are scan inputs, where chains stitched by
  location join flip-flops of different gates and so of different arrival.

The figures in this section are from placement estimates of the wires at SS.

Route and finish
================

``make final NUM_CORES=8`` continued from the tree. Global routing reported no
overflow (M2 at 49%, M3 at 37% of its resources) and its repair ended at
+0.07 ps setup with 536 more hold buffers. Detailed routing converged::

  drc_errors iter 0: 26511   iter 1: 3274   iter 2: 2168   iter 3: 50   iter 4: 3
  [INFO DRT-0199]   Number of violations = 0.
  Took 6707 seconds: detailed_route ...
  Design area 17261 um^2 50% utilization.
  finish__timing__setup__ws -16.8815
  finish__timing__hold__ws 4.20894

The route step took 2 h 42 min, of which about 50 minutes were the antenna
checks after detailed routing (no violation). The input port scan_en drives
10,110 scan-enable pins with no buffer, because the flow's SDC holds it by
case analysis and neither port buffering nor design repair touches a constant
net. Its single huge net is the likely cause of the slow antenna checks.

Project checks on the final database
====================================

``make layout-checks`` (SS and FF with the flow's extracted parasitics)::

  FAIL insertion core_clk ss: 492.4 ps ... limit 350 ps
  PASS skew core_clk ss: 73.8 ps
  PASS insertion dsp_clk ss: 320.8 ps, skew 46.5 ps
  PASS insertion core_clk ff: 300.8 ps, skew 58.9 ps
  FAIL schedule u_capture.u_bank_2.u_macro/wclk: ss -125.1 ps (plan -60), ff -73.1 ps (plan -33)
  FAIL hold share: 8.03% of standard-cell area in 14413 hold buffers
  PASS utilization: final 60.39%, start 54.06% after the scan swap

Nine of the twelve scheduled sinks are within 15 ps of their plan at both
corners. Capture bank 0's write clock misses by 15.3 ps at SS and lane 1's
vector macro by 21.3 ps. Capture bank 2's write clock was joined to the dsp
root mux's own net, which also slowed the whole dsp_clk tree by about 60 ps;
the hook now takes only nets of tree buffers. The scan shift simulation of the
final netlist passed on all eight chains.

Sign-off
========

``signoff run signoff/lto.toml -j 10 --record`` on the final database ran every
check in 20 minutes and ended::

  SIGNOFF FAIL lto (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that passed include bench, coverage, mutants, gatesim on both
netlists, equiv, rtl, structure, crossings, placement, grid, routing, drc, lvs,
corners, parasitics, power, sdc, constrained, exceptions and goals. The misses::

  fail setup/func/SS: -0.016881 ns ... 2 of 20775 endpoints miss, by 0.02528 ns in all
  fail hold/shift/SS: -0.24503 ns ... req_tgl_q/QN to u_req_sync.meta_q/D; 79 of 20775 endpoints miss
  fail output_hold/shift/SS: -0.10132 ns ... reg_ack; 34 of 100 endpoints miss
  fail slew/func/TT: 63.949 ps (at most 60), u_solver.div_rem[19]/CLK; 16 of 10053 pins over
  fail slew/func/SS: 10155 pins over; worst u_solver.cprime_q[2]/SE 748.5 ns (at most 0.32)
  fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[2], ...
  fail drop/VSS: 12.724 % (at most 2), 89.1 mV at u_capture.u_bank_2.u_macro (222.826, 61.92)
  fail drop/VDD: 10.33 % (at most 2), 72.3 mV at lto_cksink_31812756 (215.946, 77.49)

Func hold is met at every corner (15.5, 14.1 and 8.2 ps at SS, TT and FF), and
setup at TT and FF. The hand-off views (``make handoff``) were written and read
back. Each miss has its row in signoff/pending. Run again with the list in
place, ``signoff run --only slack,clocks,electrical,ir`` read OPEN for each of
the four checks. The ECO stage was not run in
this session, because one antenna check on this database took 25 minutes and
the round would need two.

Next steps, in order of gain:

* Leave scan_en free in the flow's SDC, as shift closes with it, and buffer
  the scan ports in the stitch script.
* Stitch each chain by clock gate first and by location second, to take the
  skew out of the scan-input hold paths.
* Shorten core_clk's tree: one level of gating in the solver and the noise
  unit, or SLVT tree buffers within the 25% limit. Shift hold between domains
  follows the difference in insertion delay.
* Add straps and feed points beside the notch, and look into the drop at the
  capture banks' supply pins.
* Fix the two setup endpoints by the ECO stage.
