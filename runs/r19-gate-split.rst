===================================================
r19  Clock gates split at the vector macro column
===================================================

Run r19 tries the lever that run r17 left open: leaves of small gated trees
that cross the solver's vector macro column. It ran in a scratch clone of
commit 5d4be0c with flow/gate_split.tcl added, on r15's synthesis and
floorplan, from global placement through the tree step at 4 threads and
global route at 3 threads, beside release run r18. No trial was routed in
detail, so no figure here is a routed one, and global route overstated r17's
latest register by 20.6 ps against its routed base.

The split
=========

After global placement and ahead of the scan stitch, a clock gate whose
registers face each other across a macro gives the registers on one side to
a clone of itself. The clone takes the gate's clock, enable and test enable,
so every register keeps its clock and its enable, and the chains are
stitched by clone. Registers face each other across a macro when some lie
west of it and some east of it within its vertical extent; a gate is split
at the middle of that macro, and each part is tried again. The committed
script (LTO_GATE_SPLIT = 1, off by default) is the third trial's.

Trials
======

Each trial ran from global placement; the placement differs from r17's by
the clones. Figures are core_clk at SS in ps from the pin, measured by
scripts/clock_tree.tcl with placement estimates (tree step) and with
global-route parasitics (grt). "Detoured" counts register clock nets whose
box spans the vector macro column and whose global route is over 1.5 times
their Steiner length (scripts/leaf_nets.tcl).

=========================== ====== ======= ======= ======== ======== ======== ==========
Trial                       Clones Tree    Tree    grt      grt      grt      Detoured
                                   latest  spread  latest   mean     skew     (small)
=========================== ====== ======= ======= ======== ======== ======== ==========
r17 (no split)              0      321.2   68.9    386.8    305.1    137.7    16 (13)
1: every gate               17     341.9   62.1    --       --       --       --
2: gates up to 600 regs     14     318.7   55.5    380.0    315.2    107.3    7 (2)
3: as 2, column merged      16     322.5   68.8    388.2    315.9    123.1    4 (0)
=========================== ====== ======= ======= ======== ======== ======== ==========

* Trial 1 split every gate, the solver's, correlator's and noise estimator's
  too. The solver gate's remaining part moved its centre beyond the 60 um
  that the tree step hooks on the top net, so it took a driver of its own
  at 170.7 ps (r17: the top net at 122.3 ps), and the balance aim rose from
  316.0 to 352.2 ps. It was not taken to global route.
* Trial 2 left gates of over 600 registers whole. Its latest register at
  global route, u_solver.u_lane[2].u_mac.pend_addr[2], sat behind gate
  _170530_, whose registers lie in the gaps between the lane macros, so the
  rule for one macro at a time did not split it: that leaf read 215.5 um
  against 98.1 um of Steiner length, with 203 ps of slew.
* Trial 3 merges macros whose x ranges overlap and whose vertical gap is at
  most 15 um into one obstacle, so the four vector macros form one column
  (59.94 to 76.66 um by 12.96 to 112.32 um), and gates _170530_ and
  _170534_ are split too. No leaf of a small gated tree detours across the
  column any more. Its latest register at global route,
  u_solver.u_lane[0].u_mac.addr4[3], is in the solver's own tree: the net
  from clkbuf_5_11_0_u_solver.gclk to clkbuf_leaf_81_u_solver.gclk takes 46
  ps of wire with 141 ps of slew. The four detoured leaves left belong to the
  large trees: two of the correlator (139.1 and 132.2 um against 50.5 and
  53.2 um) and two of the solver.
* A fourth trial added -obstruction_aware to the tree builder. The builder
  reports it obsolete (CTS-0128) and wrote the same tree; it was stopped.

Between trials 2 and 3 the tree-step and global-route figures move by 4 to
16 ps with the placement that the clones change, so the latest register
does not rank them; the detoured count does. Trial 2's global-route skew is
30.4 ps under r17's and trial 3's 14.6 ps, and the matrix macro's offset at
global route is 36.7 and 33.7 ps late against r17's 49.6 ps.

What is open
============

* Neither trial has been routed in detail or taken through the ECO round,
  so the routing add and the trim on a split design are not measured. The
  split is off in the release flow.
* Insertion at global route stays near 380 ps: the split removes detours,
  not a level of the tree. The solver and correlator trees still cross the
  column with their own non-leaf and leaf nets.
* The split adds 14 to 16 clock gates. No check before sign-off compares a
  clone's enable with its gate's; sign-off equivalence and the gate-level
  simulations would cover a split netlist, and none has run on one.
