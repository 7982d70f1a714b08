=================================
r08 Clock tree
=================================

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

The figures are from placement estimates of the wires at SS.
