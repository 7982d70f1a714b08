=====================================================================
r22  Functional ECO of release 1.4, development run on r20's database
=====================================================================

Run r22 builds the ECO stage of release 1.4 (Spec 12) on release 1.3's
closed database of run r20, in a development build, and records the ECO
sign-off configuration once without the release bars. The stage's sessions
ran at the release's thread counts (8 for sessions, 12 for the route), so
that the release run can repeat them. It is not the release run: release 1.4
is signed off only by one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone.

Netlist edit
============

The patched copy was synthesized with the release's script and settings in
1.4 min (``make eco-synth``). Its two new registers are named
``u_reg_bridge.irq_error_q`` and ``u_reg_bridge.irq_enable_q[2]``, and the
edit gives the new flip-flops those names. The edit (``flow/eco_patch.tcl``)
printed the following listing:

::

    added      lto_patch_error_set      AO21x1   A1=_010479_ A2=_001357_ B=_001320_ Y=lto_patch_net_error_set_n
    added      lto_patch_error_or       NAND2x1  A=lto_patch_net_error_qn B=lto_patch_net_error_set_n
    added      lto_patch_error_keep     NAND2x1  A=lto_patch_net_error_set_n B=_072935_
    added      lto_patch_error_next     OA211x2  A1=_017818_ A2=lto_patch_net_error_keep B=net12990 C=lto_patch_net_error_or_set
    added      lto_patch_enable2_hold   NAND2x1  A=lto_patch_net_enable2_qn B=_072926_
    added      lto_patch_enable2_next   OA211x2  A1=_072935_ A2=_072926_ B=lto_patch_net_enable2_hold C=net12990
    added      irq_error_q              SDFHx1   CLK=clknet_leaf_25_core_root_clk SE=net13241 SI=_001304_
    added      irq_enable_q[2]          SDFHx1   CLK=clknet_leaf_25_core_root_clk SE=net13241 SI=lto_patch_net_error_qn
    reconnected u_sequencer.st_noise_acc[31]/SI   _001304_ -> lto_patch_net_enable2_qn
    added      lto_patch_level_error    NOR2x1   A=lto_patch_net_error_qn B=lto_patch_net_enable2_qn
    added      lto_patch_level_any      OR2x2    A=_017724_ B=lto_patch_net_level_error
    reconnected _169192_/B              _017724_ -> lto_patch_net_level_any
    removed    _110516_                 OAI21x1
    added      lto_patch_read0          NOR2x1   A=_002458_ B=net10170 Y=_039197_
    added      lto_patch_read1          OR2x2    A=_039175_ B=_038748_
    reconnected _110497_/A2             _039175_ -> lto_patch_net_read1
    added      lto_patch_read2_enable   NOR2x1   A=lto_patch_net_enable2_qn B=_038743_
    added      lto_patch_read2          AO211x2  A1=_038736_ A2=lto_patch_net_error_or_set B=lto_patch_net_read2_enable C=_039157_
    reconnected _110475_/B2             _039157_ -> lto_patch_net_read2
    14 cells added, 1 removed, 4 pins reconnected

The legalizer moved the new cells by 0.5 um at most from the mean place of
their neighbours, with every start cell locked. The scan chain of
``irq_pass_q`` is chain 3, which grows from 1,548 to 1,550 flip-flops.

``signoff run signoff/lto_eco.toml --only equiv`` on the edited database,
before the route, passed all six items in 33 s against the resynthesized
netlist (registers, next state, clocks, resets, outputs, macros; scan_en
held at 0). ``--only frozen`` on the same database passed: no port, pin,
outline, placement or clock-tree change but the three listed. The scan shift
simulation of the edited database with the new chain lengths passed on all
eight chains (10,055 flip-flops). Run on a database that it had already
edited, the edit stopped at its first check (``_169192_/B is on
lto_patch_net_level_any, not _017724_``).

Sessions before the route
=========================

The edited nets' parasitics were estimated from the placement, and func,
shift and capture were timed at SS, TT and FF on the start's parasitics with
those estimates. Nothing failed, and the edited registers read the following
slacks in every mode, so no cell was added:

::

    patch: func    edited registers slow     setup    122.7 ps  hold     40.4 ps
    patch: func    edited registers typical  setup    429.9 ps  hold     22.8 ps
    patch: func    edited registers fast     setup    612.4 ps  hold     13.9 ps

Route
=====

The route step destroyed the wires of the 33 nets on new cells, reconnected
pins and the removed cell, global-routed them in 0.1 min and ran the detailed
router with every other wire kept (LTO_ECO_REROUTE=changed), at 12 threads.
The router stopped twice on a pin without access point (DRT-1231), each time
on an untouched net, whose wires were then destroyed too and the route run
again from its start:

::

    [ERROR DRT-1231] Pin u_solver.u_lane\[1\].u_mac.addend3\[9\]$_DFF_P_/SE does not have access point
    eco: 1 nets of pins without access routed again: net13075
    [ERROR DRT-1231] Pin u_reg_bridge.cmd_wdata_q\[1\]$_DFF_P_/D does not have access point
    eco: 2 nets of pins without access routed again: net13075, u_reg_bridge.req_xhold_q\[1\]

The first stop came 70% into iteration 0 and the second in iteration 2. The
same two stops came at the same points in an earlier attempt at 4 threads,
which was stopped in its iteration 1 to run the stage at the release's
thread counts. In all, 35 nets were routed again, and the detailed route
took 78.9 min (three starts).

The router's markers did not converge. Iteration 0 of every start read
about 1,950 markers (2,970 once the two nets above had lost their wires),
and iterations 1 and 2 cleared less than 10% of them: 2,803 remained. Of
those, 1,497 are metal spacing on M1 and M2 between a signal wire and a VDD
or VSS rail, 750 metal spacing on M1 between a wire and a cell, and 462
signal nets take part, most of them clock nets with the tree's non-default
rule (lto_ckdly_*, eco_cktrim_*, clknet_0_core_root_clk), which the ECO did
not touch. The same wires routed clean in r20's round, where the router drew
them from guides. An uncapped attempt ran iterations 1 and 2 at about 13 min
each with the count nearly unchanged, so the route now stops after iteration
2 (LTO_PATCH_ROUTE_ITERATIONS), and the sign-off deck judges the GDS (see
below).

After the route
===============

The ECO route's parasitics were extracted, and every endpoint was timed
again in func, shift and capture at SS, TT and FF. Nothing failed, and no
slack moved by more than 0.1 ps against r20 (func setup at SS +15.2 ps, hold
+28.1, +10.8 and +1.9 ps at SS, TT and FF in every mode). The edited
registers read +122.8 ps setup at SS and +13.9 ps hold at FF. No cell was
added, so the second route was not needed and the database went to the
closing step as routed.

Closing step
============

The closing step ran on the final wires with the ECO route's parasitics. Its
sink pass read the twelve scheduled sinks within 0.1 ps of r20's (matrix
macro -55.7 and -40.4 ps against -55.8 and -40.5 ps at SS and FF, capture
bank 1's write clock -48.0 and -32.3 ps, 12.0 ps late at SS as in r20) and
took up none, since none misses by 12 ps or more. The registers' latest
arrival and spread of every clock read as in r20 (core_clk 364.6 and 66.5 ps
at SS on the session's reading). No setup path was under its 3 ps margin
and no pin over its slew limit, so no cell was swapped, and shift and
capture had nothing to check.

::

    eco_sink: u_capture.u_bank_1.u_macro/wclk   dsp_clk   -60  -33   -48.0  -32.3   -48.0  -32.3   12.0  12.0
    eco_sink: u_solver.u_matrix.u_macro/clk      core_clk  -60  -33   -55.7  -40.4   -55.7  -40.4    7.4   7.4
    eco_sink: 0 swaps on 0 sinks, took 0.0 min
    eco: close func, 0 cells swapped, 0 undone for hold

Sign-off record
===============

``make signoff-steps SIGNOFF_FLAGS=--record`` ran on the closing step's
database from 07:08 to 07:32 (8, 2 and 4 threads side by side). Every project
step passed: the layout checks (every figure as in r20, all twelve scheduled
sinks within 15 ps, 10,055 registers), the scan shift simulation with chain 3
at 1,550 flip-flops, the reset simulation of the patched RTL and of the final
netlist (ID 0x4C544F02), the tree measurement and the hand-off views with the
capture views and the worst-path tables. The sign-off command with
signoff/lto_eco.toml gave SIGNOFF FAIL: 27 checks passed, routing and lvs
failed, and record wrote the configuration's 14 rows to runs/signoff.csv.

::

    PASS  equiv        6 of 6 items passed, 152 s
    PASS  frozen       7 of 7 items passed, 166 s
    FAIL  lvs          6 of 7 items passed, 259 s
            fail shorts: 7 shorts: _010479_ to _067101_, _010490_ to _038889_ to _039096_ to the inside of
            u_reg_bridge.irq_error_q$_SDFFE_PP0P_, lto_patch_net_enable2_qn to net11885, ...
    FAIL  routing      4 of 8 items passed, 986 s
            fail rules/Short/M2: 16 ... _001304_ and _001321_ at 28.370 96.543 um, ...
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 275, with no bound
    SIGNOFF FAIL lto_eco (not signed off): 27 passed; failed: routing, lvs

Every short and routing marker that sign-off reports lies between x 27 and
31.5 um and y 90 and 100.5 um, at the new cells. The router's 2,803 markers
elsewhere (clock nets with the non-default rule beside the rails) are not
sign-off violations, as the routing check's note and the passing drc check
show. The cause of the shorts: the scan flip-flop (SDFHx1) has obstructions
on M1, V1 and M2, and the new cells took sites that held fill, under kept
M2 wires of untouched nets; the router, which does not rip up kept wires
inside two iterations, left them through the new flip-flops and beside the
new pins. Commit d3a4e66 makes the edit destroy the wires of every net with
an M1, V1 or M2 shape inside a new cell's box (47 nets on r20's database,
among them every net of the LVS trace) so that they are routed again with
the changed ones. That fix has not been run through the route yet.

The frozen figures: 14 cells added, 1 removed, 0 resized, 0 moved, and 275
nets routed again against the 35 whose wires the stage destroyed, so the
router moved 240 untouched nets. Against r20 every sign-off figure is equal
within 0.1 ps or 0.01 mW:

======================================== ================== ==================
Figure                                   r20                r22
======================================== ================== ==================
setup at SS, func                        +15.2 ps           +15.2 ps
hold at SS, TT, FF (every mode)          +28.1/+10.8/+1.9   +28.1/+10.8/+1.9
core_clk insertion, skew at SS           343.0, 66.5 ps     343.0, 66.5 ps
core_clk insertion, skew at FF           240.6, 54.4 ps     240.6, 54.4 ps
dsp_clk insertion, skew at SS            307.4, 53.8 ps     307.4, 53.8 ps
scheduled sinks within 15 ps             12 of 12           12 of 12
capture bank 1 wclk at SS (plan -60)     -48.0 ps           -48.0 ps
hold buffers                             2.16%, 3,668       2.16%, 3,668
SLVT share                               1.06% of 96,451    1.06% of 96,464
clock slew at register pins, TT          56.3 ps            56.3 ps
power                                    60.156 mW          60.158 mW
IR drop                                  1.44%              1.44%
registers                                10,053             10,055
======================================== ================== ==================

The ten worst setup paths at SS in func, from the hand-off step's tables
(the first eight shown), equal r20's:

::

   1       +15.2  u_correlator.pair_sum_q[121]$_DFFE_PP_/QN  u_correlator.acc_q[286]$_SDFFE_PP0P_/D   core_clk  core_clk
   2       +15.8  u_correlator.pair_sum_q[331]$_DFFE_PP_/QN  u_correlator.acc_q[742]$_SDFFE_PP0P_/D   core_clk  core_clk
   3       +18.9  u_correlator.pair_sum_q[275]$_DFFE_PP_/QN  u_correlator.acc_q[622]$_SDFFE_PP0P_/D   core_clk  core_clk
   5       +20.3  u_sequencer.state_q[2]$_SDFFE_PP0P_/QN     u_solver.hfile_q[509]$_DFFE_PP_/D        core_clk  core_clk

The worst hold path at FF is u_solver.a_tval_q[5] to u_solver.a_tval_q[14]/SI
at +1.9 ps in func (core_clk), shift and capture (scan_clk), as in r20.

Not checked in this run
=======================

* The route with the nets in the way of the new cells destroyed (commit
  d3a4e66) has not been run, so no database of this stage is clean in
  routing and LVS yet.
* The ECO stage's repair sessions and the repair route have never had a
  failing endpoint to mend in this run, so their buffers, legalization and
  second route are untried on this design.
* The rows that record wrote come from a database that fails routing and
  LVS. Its figures are those of every check that passed and equal r20's, so
  they are committed as the configuration's record; a later development run
  that renews them is to replace them.
* The layout picture was not drawn again: no cell of release 1.3 moved, and
  the 14 new cells lie in the register bridge.
