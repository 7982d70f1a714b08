============================
Wellspring-LTO Design Review
============================

1 Findings
==========

The plan of Wellspring-LTO was reviewed against its requirements before design work.
Every fault was shown with a concrete failing case, and the plan was then fixed. A
second review of the fixed plan found two faults in the capture interface (R2-1 and
R2-2). Sections cited below are those of the Wellspring-LTO Specification (Spec) and
the Wellspring-LTO Interface Specification (Interface).

The following table lists every fault with its severity, its fix or the reason for
none, and the test or run that covers it. Testbench runs are named by their ``test``
argument. A covering run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - With all eight lanes on the capture bus the selected lane gets one beat in
       eight, and a window fills in 1,049 core cycles. Correlating only after the
       window is full costs 2,092 cycles per window and 39,246 per pass, over 36,000.
     - high
     - The writer toggles a progress bit every 16 rows, the correlator follows it,
       and a release toggle returns the window (Spec 3.2, 6.2).
     - test=workload (prints FIGURE pass_cycles, held to 36,000 by the sign-off
       goal, 35,096 in the signoff bench run), test=b2b
   * - DR-2
     - The CG vector steps needed more single-port vector macro accesses than
       counted, so an iteration took about 418 cycles. The accumulator had no input
       for a second operand, and lane 3 wrote Ap in the cycle it read p_3 for the
       broadcast.
     - medium
     - Words (p, Ap) and (r, x), the second operand added as the accumulator loads, own
       p taken off the broadcast, and a one-word write buffer. As built an iteration
       takes 415 cycles, because β and the p update run in every iteration that the
       stop test does not end (Spec 3.3, 4.4, 6.3).
     - every run compares each logged residual and the taps with the model, and
       every completed pass compares SOLVE_CYCLES with the model's cycle table
       exactly (24,585 in test=workload)
   * - DR-3
     - An RVT core_clk tree reaching sinks 250 um from the pin needs about 370 ps
       before the root mux, over the 350 ps limit.
     - high
     - LVT flip-flops and clock buffers, with the 350 ps counting the root mux and
       unit gates. SLVT clock buffers are the fallback (Spec 8.1).
     - insertion and skew script on the routed layout at SS and FF (make
       layout-checks). Run r09, with SLVT tree buffers and the nested gates
       folded: core_clk 444.1 ps and 138.6 ps of skew at SS, open (the clock
       gates hang on the root buffer's net); dsp_clk 320.0 ps
   * - DR-4
     - A 60 ps offset at SS is only 32 to 35 ps at FF, 25 to 28 ps off a single
       plan, and macro input hold at FF was checked against the SS plan.
     - medium
     - Each scheduled sink has its own planned latency at SS and at FF, and macro
       input hold is checked at FF against the FF plan (Spec 8.2).
     - skew-schedule script at SS and FF (make layout-checks, make handoff),
       sign-off hold at FF. Run r09: 4 of 12 sinks within 15 ps at both
       corners, eight open; func hold met at FF
   * - DR-5
     - The scan flip-flop swap adds about 437 um2, so a core sized before it starts
       at 56.3% instead of 54%.
     - medium
     - The core is sized after the swap and the utilization is measured right after
       it. As built the swap adds 733 um2 for 10,053 flip-flops in run r07 (Spec 9.1).
     - floorplan check in CI (54.02% after the swap in the flow run of the
       committed configuration)
   * - DR-6
     - Closed unit clock gates kept the synchronous reset from the crossing
       registers. A stale tap word appeared after reset, and a reset of dsp or reg
       alone replayed tap words or a register access.
     - high
     - Gates are enabled while their own or a partner domain is in reset, and
       crossing state runs on the ungated root clock (Spec 2.3).
     - test=reset_core, test=reset_dsp, test=reset_reg, test=reset_min,
       test=reset_sweep, sign-off gatesim from all-ones and random starts on
       the synthesized netlist, four-state reset simulation (make reset-x-sim)
   * - DR-7
     - Scan ports in func and functional ports in shift had no delay, so the
       stitched scan_out[0] and the scan flip-flop's D check in shift were
       unconstrained.
     - high
     - Every port is constrained in both modes (Spec 7).
     - sign-off early run in CI on the placed database with the chains
       stitched, and the full sign-off run of r08 (constrained and sdc pass;
       shift-mode hold between domains is open)
   * - DR-8
     - core_rst_n held for the old 20 ns floor could end before the reg side's
       request toggle was idle, and a completed register write was performed again.
     - medium
     - Each reset lasts eight own cycles and six of the slowest partner clock,
       30 ns for core_rst_n (Spec 2.3, Interface 9.1).
     - test=reset_min, with core_rst_n at 30 ns right after a completed write and
       its release swept across reg_clk phases
   * - N-1
     - The 84 um matrix macro did not fit the lower west edge, and the results macro
       crowded the register port corner.
     - low
     - The matrix macro sits above the south strip and the results macro beside the
       sequencer (Spec 9.3).
     - floorplan check in CI
   * - N-2
     - Ap takes its block exponent from a bound before its row groups finish, so the
       stored values may keep only about 20 of 24 bits.
     - low
     - No change. In the reference model, storing Ap at its exact normalization
       leaves the final taps of the ill-conditioned case unchanged, so Ap's headroom
       does not limit the result. The RTL follows the model's rule (Spec 5.3).
     - test=illcond, compared with the model
   * - N-3
     - A lane with all-zero samples reaches 0/0 at the first CG division.
     - low
     - The division rule gives 0 and sets DIVZERO, so the pass ends with zero taps,
       a main TX tap of 64 and DIVZERO (Spec 5.3).
     - test=zero, checks the status and that the pass ends
   * - R2-1
     - The capture interface did not require consecutive symbols in a lane's
       successive beats. Read as live samples at one beat in eight, a window holds
       symbols 0 to 15, 1,024 to 1,039 and so on, so cursors 16 to 31 correlate
       unrelated symbols and read near zero, and cursor 8 loses half its value. A
       testbench that drives consecutive symbols still passes.
     - high
     - Successive transferred beats of a lane carry consecutive symbols throughout a
       window, sent from a stored snapshot (Interface 4.3). A testbench cannot show
       the other reading, so the fix is in the specification.
     - test=workload and test=b2b compare h_q and the taps with the model
   * - R2-2
     - Selected-lane beats arriving between windows could be stalled or dropped.
       The two readings give windows about 16 beats apart, depending on synchronizer
       latency, and cursor errors near 0.8% that can break the one-LSB limit.
     - medium
     - During a pass a selected-lane beat waits with cap_ready low until the next
       window is free. After window 8 and outside a pass every beat is transferred
       and dropped (Interface 4.4).
     - test=b2b (stall between windows), test=traffic (beats after window 8 and of
       other lanes)
   * - AC-1
     - Architecture change after the plan: the clock-gating structure. Nested
       gates are folded onto their parent's clock with the two enables joined
       by an AND gate (r09), and each gate is hooked to the tree by latency,
       either on the top net or on a driver of its own (r10). This row was
       reviewed apart from the change's design, against the constraints, the
       tree scripts and both runs' databases.
     - medium
     - The fold is equivalent at every rising edge in func, shift and capture:
       both forms close their latches on the same edge and give the AND of the
       two enables, and the gate's own setup and hold checks on ENA time the
       AND path (r09: 46 folded gates, worst setup 21.2 ps, worst hold 204 ps).
       No folded enable is reached from another clock, a crossing exception
       or a port. Gates clocked early take margin from their enable paths
       (r10 after the tree: +5.4 ps at _170505_/ENA, the enable launched at
       320.5 ps and the gate clocked at 177.7 ps). Timing repair reads these
       checks as setup endpoints (r10's global-route repair worked on
       _170505_/ENA). The fold now stops the run on a
       gate left nested. The balance is done at SS with LVT delay buffers, so
       the FF spread is judged only by the sign-off run.
     - sign-off equivalence and gate-level simulation of the final netlist
       (scan_en 0); make layout-checks for insertion and skew at SS and FF;
       sign-off slack for the ENA checks. Not covered: scan capture
       (test_mode 1, scan_en 0) has no timing mode and no simulation, the
       final-netlist scan simulation holds scan_en high so no folded enable
       is exercised, and the CI scan simulation reads the placed database
       before the fold. The four-state reset simulation reads the final
       netlist too since run r11
   * - AC-2
     - Architecture change after the plan: scan_out in func. The plan bounds
       scan_out in func by one period of its chain's clock (Spec 7). The
       four-state reset simulation of run r11's final netlist found every
       scan_out bit followed its chain's last flip-flop in func mode, unknown
       after reset where that flip-flop has no reset (7,064 findings), while
       the RTL ties scan_out to 0.
     - medium
     - The scan stitch puts an AND of test_mode and the chain's end ahead of
       each port buffer (Spec 10), so scan_out is 0 in func on every database
       from placement on. The func constraints drop the plan's bound, because
       the port is constant and has no path, and an exception without a path
       fails the sign-off exceptions check.
     - make scan-sim in CI on the placed database, which fails unless scan_out
       reads 0 with test_mode low and every chain ending on a 1 (its
       self-test opens one gate), and the sign-off early run on the placed
       database (constrained and exceptions). make reset-x-sim-final and make
       scan-sim-final on r12's final netlist, whose gates the second ECO round
       added
   * - CT-1
     - Review of the fourth tree design: the insertion figure counted from the
       root mux input, so the 117 um core_clk trunk was outside it. Counted
       from the pin, r12's core_clk insertion is 379.2 ps at SS, not
       351.1 ps.
     - high
     - Insertion counts from the pin, with only the driving cell of the
       port constraints left out (Spec 8.1). The mux stays beside the pin,
       fixed, and an SLVT BUFx24 beside it drives the trunk. The budget is
       written term by term and no tree above about 295 ps placed is routed.
       No construction met that limit, and the fourth design read 483.9 ps
       at SS at global route (Spec 8.4), so release 1.1 routes r12's tree
       again, with the pin driving its trunk, and lists its insertion as a
       miss.
     - make layout-checks-selftest in CI (a case that fails only by the
       trunk), and the layout check rerun on r12's final database (379.2 ps)
       and in release 1.1's runs r14 and r15. Not covered: no tree of the
       fourth design has met the 295 ps placed limit (run r13), so none has
       been routed in detail, and no script stops the flow above that limit
   * - CT-2
     - Review of the fourth tree design: tree changes made in an ECO round are
       timed without their own wires, and the hold aim came from a round that
       left the tree alone.
     - high
     - Splits, re-hooks and sink hook points are made at the tree step. The
       ECO round's clock trim only sizes drivers and adds delay cells beside
       existing pins, and hold aims at 40 ps at FF on registers whose leaf
       changed until the round's own gap is measured.
     - the ECO round's sessions on r12's base, and run r14, where the round
       was routed: its worst hold at FF went from +10.3 ps in the func
       session to +2.6 ps routed, and from +10.0 to +2.2 ps in shift, a gap
       of about 8 ps, and its setup at SS from +20.1 to -7.3 ps, a gap of
       27.4 ps that the closing step mended by threshold voltage. On the
       registers whose clock leaf the trim changed, func hold at FF went from
       +40.1 ps in the session to +25.7 ps routed, a gap of 14.4 ps against
       the 40 ps assumed from r11 (make eco-report on r14). Not covered: the
       hold aim on changed leaves is still 40 ps
   * - CT-3
     - Review of the fourth tree design: delay alone cannot put every sink on
       its FF plan, and the exact FF plan costs the served paths' hold.
     - medium
     - Each scheduled sink may take its FF plan from the measured FF-to-SS
       ratio of the delay that builds its offset, with its served paths' FF
       hold as the check. The solver's macros hang on a clone of their own on
       the top net, which brings lane 2's vector macro earlier.
     - the tree step's log of run r13 (sinks against their SS plan: lane 2's
       vector macro on plan, the matrix macro 40.3 ps late), and the layout
       check of run r14 (10 of 12 sinks within 15 ps of both plans; capture
       bank 0's write clock sits 21.5 ps early at SS and 23.3 ps at FF, an
       FF-to-SS ratio of 0.69 against the 0.55 assumed; run r15 gives the
       same). The trim left that pin untried because core_clk used 39 of the
       40 moves that the clocks share (the round's log in r14 and r15); a
       budget for each clock put it within 9 ps at both corners in the
       round's session (run r16). Not covered: no FF plan has been
       re-derived, and the budget for each clock has not been routed
   * - CT-4
     - Review of the fourth tree design: clones made after the stitch would
       cut the chains at every clone boundary.
     - medium
     - Gates are cloned after global placement, ahead of the stitch, and the
       chains are grouped by clock net, so by clone (Spec 8.3, 10).
     - make flow-ci and make scan-sim in CI on the placed database, which
       held the clones until the fourth design left the flow (run r13).
       Release 1.1 builds r12's tree without clones, so the finding has
       nothing to act on there. Not covered: the hold-buffer breakdown by
       clone pair, which needs a routed run of the fourth design
   * - CT-5
     - Review of the fourth tree design: one ECO round still leaves no margin
       in a session's landing window.
     - high
     - One ECO round; the base route at 12 threads as the round's; the
       sign-off command, the checks and the views side by side; no
       non-default rule on clock nets.
     - run r15: `make signoff SIGNOFF_FLAGS=--release` from a clean clone
       in one piece, closing step included, in 4 h 33 min (base 2 h 7 min,
       round with its closing step 1 h 58 min, sign-off steps 27.0 min),
       with SIGNOFF PASS; run r14 before it, without the closing step, in
       4 h 30 min
   * - AC-3
     - Architecture change after the plan: the fourth clock tree design. Large
       gates are cloned by placement cluster after global placement, the root
       mux is fixed beside its pin with an SLVT trunk driver, and gates and
       clone families are hooked one driver from the trunk or the top net
       (r13). This row was reviewed apart from the change's design, against
       the constraints, the tree scripts and the tree step's databases. Each
       clone takes its gate's clock, enable and test enable, through the fold
       where the gate is nested, and every register keeps one clock. The
       committed tree step places the latest core_clk register at 365.7 ps at
       SS, 70.7 ps over the placed limit. The skew schedule hooks each macro
       once, so a macro hooked later on a shared net slows those hooked before
       it: the five solver macros end 26 to 37 ps later than planned (lane 0
       moved from 276.6 to 309.2 ps after its hook), and the dsp_clk spread
       grows from 37.8 to 51.0 ps. With the muxes at three edges, scan_clk in
       shift reaches the dsp and reg roots 218 and 240 ps after the core root
       before the ECO round buffers it, so building both trees to the core
       tree's latency no longer keeps shift hold between the domains (worst
       shift hold -298 ps at the tree step, -196 ps in the r12 flow).
     - high
     - The fourth design is left out of release 1.1: at global route its
       region drivers' long arms read about twice their placed delay, and the
       latest core_clk register reached 483.9 ps at SS (run r13, Spec 8.4).
       Before it can return, the fixes are: the schedule measures every
       scheduled sink again after the last hook and repeats the hooks until
       each is within 15 ps, leaving out nets that carry gates, registers or
       another sink's driver; each group of macros within 40 um takes a clone
       of its own (trial v8 did so, and loaded the top net); the dsp and reg
       trees take their aim from their shift arrivals; the tree step stops
       above 295 ps placed, as Spec 8.1 requires before routing; and no clock
       net is left with a long unbuffered arm, whose placed estimate does not
       track global route. No script enforces the 295 ps limit.
     - make layout-checks for insertion, skew and the schedule at SS and FF
       on the routed layout; sign-off equivalence and gate-level simulation of
       the final netlist (scan_en 0) for the clones; make scan-sim in CI on the
       placed database, which holds the clones and their test enables. Not
       covered: no run of this design has been routed, so neither the routing
       allowance nor the ECO round's clock trim is measured on it (the trim
       has run on r12's base only). No check before sign-off compares a
       clone's enable with its gate's. Scan capture has no simulation, and the
       final-netlist scan simulation holds scan_en high, so no clone enable is
       exercised in test mode. The tree step reports each scheduled sink at
       its hook, not after the last one
   * - AC-4
     - Architecture change after the plan: the fifth clock tree design. SRAM
       sink drivers are fed through SLVT feeds and repeaters, register sinks
       are clustered within 20 um and 16 sinks, the core_clk trunk has a
       non-default rule of twice the width and spacing, the balance takes a
       30 ps first step and guards the own-register buffer, capture bank 1's
       read clock is aimed 15 ps early, and the ECO round's route reads the
       Liberty and trims with a budget for each clock (Spec 8.5). This row was
       reviewed apart from the change's design, against the tree and ECO
       scripts, Spec 8.1 and 8.5, and the databases of runs r15 and r17. The
       trunk rule leaves 13 DRC violations on core_clk (Rect Only on M3 and
       M5, spacing on M4) from the 10th detailed-route iteration of r17 on,
       where r15 routed clean. The builder clusters only the 8 clock nets of
       302 sinks or more, so the 50 gated trees of 11 to 160 sinks keep
       r15's leaves, and 7 of r15's 14 detoured leaves are unchanged. One of them
       carries core_clk's latest register at r17's global route, 386.8 ps at
       SS (129.4 um of wire against 42.0 um of Steiner length). r17's tree
       step places core_clk at 321.2 ps, above the design's own 318 ps placed
       limit, which is printed and not enforced. The terms of Spec 8.1 were
       read on r17 after its build and do not add up (-50.5 ps of tree-step
       terms against -31.0 ps measured). The matrix macro is 20.9 ps late at
       SS at the tree step, which the trim cannot mend. r15's base route moved
       capture bank 1's read clock 11.1 ps earlier and its ECO round 34.5 ps
       later, and in r17 the early aim leaves it 20.0 ps early at the tree
       step. The FF plan stays at 0.55 of SS while the new construction reads
       0.63 to 0.69.
     - high
     - The fifth design is not fit for release 1.2 as committed. The trunk
       rule is to be dropped or limited to layers and vias that route clean.
       The gated trees need a leaf grouping of their own that keeps each leaf
       on one side of a macro, and the leaf list is to fail any leaf routed
       at 1.5 times its Steiner length or more. The placed limit is to stop
       the flow. The budget is to be written again from r15 and r17 figures
       before the next build, each term read on one build and the terms
       summing to the measured change. The matrix macro needs a hook point
       that reaches its plan. Capture bank 1's aim and every FF plan are to
       come from a characterization of the sink construction at both corners,
       fixed before the build. Taken after the review: the trunk rule is out
       of the flow, since r17's base route ended with 6 violations on it; a
       regrouping of the leaves that cross a macro was tried at the tree step
       and placed the latest register at 358.5 ps, so it is not in the flow
       and the gated trees' leaves stay open (run r17 record); Spec 8.1 now
       gives only terms read where two tree steps differ in one change. The
       placed limit still only prints, and the matrix hook, bank 1's aim and
       the FF plans are unchanged. Release 1.2 (run r18) built the design of
       commit 5d4be0c, without the trunk rule. Its routed base read core_clk
       at 364.9 ps with 116.7 ps of skew at SS, and after the ECO round's
       trim the closed database reads 343.0 and 66.5 ps, within their limits,
       with 11 of 12 scheduled sinks within 15 ps. A split of the gated
       trees at the vector macro column was tried to global route only (run
       r19) and is off in the flow.
     - CT5-1: leaf_nets.tcl on r15's routed base and on r17's tree step and
       global route. CT5-2: clock_tree.tcl at SS and FF on r17's tree step
       and global route (386.8 and 283.7 ps, core_clk spread 137.7 and
       123.7 ps). CT5-3: the commit's diff (no estimate setting changed), the
       trunk wire of r17 at the tree step (26.2 ps) and global route
       (17.3 ps), and the trunk's guides (r15's layers). CT5-4: the ECO route
       step's code only. CT5-5: r17's tree-step log and clock_tree.tcl
       offsets at SS and FF. Not covered: r17's routed base did not exist
       during the review, so no leaf's routed length, no routed insertion or
       skew and no routed trunk layer split of this design is measured, and
       whether any leaf still detours is open. r17's ECO round has not run, so
       the Liberty route, its clock-layer report (which compares guides, not
       detailed wires), the per-clock trim budget and the closed database are
       unmeasured. No FF/SS ratio of the SLVT feed construction has been
       characterized. The 26 ps sink step was never used, since every sink
       took 0 delay buffers in r17. Run r18 (release 1.2, after the review)
       gives the routed and closed figures: make layout-checks on the closed
       database (core_clk 343.0 and 240.6 ps, skew 66.5 and 54.4 ps at SS and
       FF; the lane 2 vector memory 16.6 ps off its FF plan) and
       clock_tree.tcl and leaf_nets.tcl on its routed base, where 13 leaves
       across the vector macro column route at 1.5 times their Steiner length
       or more (r17 16). The FF/SS ratio of the feed construction was
       characterized after release 1.2 (Spec 8.6, row AC-5)

   * - AC-5
     - Architecture change after the plan: scheduled sinks on the final wires
       (Spec 8.6). The closing step ends with a sink pass that swaps the
       threshold-voltage flavours of each marginal sink's chain on the round's
       extracted parasitics, guarded by the served paths and the register
       arrivals, and capture mode joins shift in checking the closing swaps'
       hold. The plan was reviewed before the build against release 1.2's
       records and scripts, with four findings. SK-1: a split candidate and
       its fallback need two release runs in one session. SK-2: the chains
       are SLVT, so the pass can only make a sink later. SK-3: the 0.55 FF
       plan builds an early error into every FF reading. SK-4: insertion and
       skew rest on the same untimed reroute as the lane 2 miss.
     - high
     - SK-1: release 1.3 is built with the sink pass alone on release 1.2's
       flow, and the gate split is tried afterwards in a scratch build.
       SK-2: accepted for release 1.3, since the marginal sinks of r18's
       round are early; a late sink is listed as open. SK-3: the FF/SS ratio
       of the construction is characterized and recorded, and the plan is
       kept. SK-4: the round's record sets every trimmed cell's session
       arrival against its routed one. Left to the next clock job: a sink
       lever in both directions, footprint-changing trim moves kept off sink
       chains, the trim reaching its own aim in its session, FF plans from
       the characterized ratio, the split, and the placed limit enforced.
     - SK-1: run r20 record (make signoff from a clean clone of 156b185 in
       3 h 27 min; its base and round byte for byte r18's). SK-2: the closing
       step's sink table in run r20 (lane 2 16.6 to 8.6 ps, matrix 14.1 to 7.5
       ps) and make layout-checks on its final database (12 of 12 sinks within
       15 ps). SK-3: the table of Spec 8.6 (scripts/feed_ratio.tcl on r18's
       routed base, 0.675 over all chains). SK-4: scripts/trim_arrivals.tcl
       on run r20's round (resized sink drivers 15.1 and 18.3 ps earlier
       routed than in the session, slew drivers up to 52.7 ps) and
       scripts/leaf_nets.tcl's chain listing on its routed base, which flags
       the two detours the round removed. The sink pass's served-path guard
       was seen to undo both swaps when its hold floor was raised to 40 ps on
       r18's round. Not covered: no sink came out of the round late, so the
       pass has never met the case it cannot mend; its register guard and the
       capture session's guard were seen to pass only, never to undo a swap;
       the split was routed to a routed base only (run r21: 3 detoured leaves
       instead of 13, latest register and skew inside the placement spread)
       and is not in the flow

   * - AC-6
     - Architecture change after release 1.3: the functional ECO of release
       1.4 (Spec 12). The PASS_ERROR interrupt cause and the ID revision are
       made on release 1.3's closed database by a hand-written netlist edit,
       routed with every untouched wire kept, repaired, closed by the
       release's closing step and signed with a configuration of its own
       that compares the layout with the start. The plan's review gave five
       findings. EC-1: copying the read bits' fan-in cones would duplicate
       the address decode. EC-2: the round's route destroys every wire.
       EC-3: fill in the frozen exceptions matches no change. EC-4: the
       record check has no rows for the new configuration. EC-5: the
       interrupt registers have no clock gate.
     - high
     - EC-1: the edit joins existing nets (reset buffer, write strobes,
       address decodes, write data, the sequencer's flags) and copies no
       cone: 14 cells added, one removed, four pins reconnected, and the
       goals are set from that listing. EC-2: the ECO route keeps untouched
       wires and lists every net it routes again for a pin without access;
       every endpoint is timed again after the route, and the closing step
       runs last. EC-3: the exceptions are the removed OAI21 and the two new
       flip-flops. EC-4: the configuration is recorded from a development
       build on r20's database before the release run. EC-5: the new
       flip-flops take the ungated leaf of irq_pass_q.
     - Run r22 (development build on r20's database, Spec 12): EC-1, the
       edit's listing (14 added, 1 removed, 4 pins reconnected) and equiv,
       which passed on the edited database before the route and on the
       closed one against the resynthesized netlist; the goals passed (14,
       1, 0 moved). EC-2: the route kept every untouched wire, stopped twice
       for pins without access (net13075, u_reg_bridge.req_xhold_q[1]) and
       listed them; every endpoint was timed again after it, and the closing
       step ran last; frozen counted 275 nets routed again. EC-3: frozen
       passed with the three exceptions, each matching a change. EC-4: the
       configuration's 14 rows in runs/signoff.csv, recorded by r22. EC-5:
       equiv's clocks item and frozen's clock_tree item passed. Not covered:
       r22's database fails the sign-off routing and LVS checks with shorts
       where kept wires pass through the new cells (the scan flip-flop has
       M2 and V1 obstructions); the edit now reroutes those 47 nets too
       (commit d3a4e66), which has not been run. The stage was not carried
       to a release: release 1.4 is laid out by the full flow from RTL that
       holds the change (run r23), and the stage runs at commit 93b63bf.

2 Verification figures
======================

All twelve testbench runs (workload, b2b, illcond, zero, reset_core, reset_dsp,
reset_reg, reset_min, reset_sweep, traffic, regmap and faint) pass in the signoff
bench run. The coverage and mutation figures of the RTL are given in the following
table. They come from the sign-off runs of the coverage and mutants checks on the
frozen RTL of run r08, with test=zero running the sparse case after the zero case.

=========================== ================= ========= ==========
Figure                      Result            Percent   Limit
=========================== ================= ========= ==========
lines covered               2,189 of 2,212    99.0%     90%
branches covered            866 of 894        96.9%     90%
mutants caught, all         27 of 30          90%       85%
mutants caught, control     19 of 20          95%       70%
=========================== ================= ========= ==========

Before the sparse case a fourth mutant survived in the full set. It held bit 41 of
the quantizer's left-shift result at 0. A negative value shifted left has that bit
set, so the mutant turns every such tap into a saturated −2,048. No earlier case
quantized a tap by a left shift. The sparse case does, with several negative RX taps
inside the 12-bit range, and test=zero catches the mutant.

The remaining survivors change no output in simulation. The RTL is not changed for
them, and the reasons are as follows.

* ``lto_solver``, the fold compare ``b_q >= 1`` made ``b_q >= 0``. The only cycle
  that this adds is b_q = 0 of the load, in which the load of the pulse-response
  file and the clear of the fold register have priority over the fold.
* ``lto_solver``, bit 19 of the corner value held at 0. That bit is set only by the
  shift for e_R = −9. A nonzero h is normalized to headroom 8, so the lag shift is
  7 and e_R = 2 e_h + 12 is even. An all-zero h gives e_R = −41 or less. When the
  corner saturates, t is 24 and only bits 47 to 24 are kept.
* ``lto_capture``, the run request loaded with 1 instead of 0 during a dsp reset.
  The request is read only in a cycle with a command, and the reset clears the
  pending command. The next command is therefore a START or an ABORT, which sets
  the run bit without reading the request and loads the request again.
* ``lto_capture`` (control set), the abort term removed from the release toggle. An
  ABORT in the release cycle then flips the release toggle together with the
  command toggle, because the command guard has run out long before a window is
  released. Both reach the dsp side through equal synchronizers in the same dsp_clk
  cycle, where the command event has priority for the free flag and also clears the
  buffer, window and row. If the synchronizers of a real part resolve one cycle
  apart, at most one beat is written to a window that the next pass writes again
  before reading it.

The read position of the pulse-response file during the Toeplitz operation steers
only the column 31 entries that the block-exponent scan sees. An off-by-one there
passes every run, the sparse case with DELAY 31 and energy in cursors 27 to 31
included, because column 31 never sets t. A nonzero h has mantissas of at most
2^15 in magnitude after normalization, and e_R = 2 e_h + 12. A column entry is
therefore at most 2^(8 − e_h) in magnitude and the corner is 2^(−2 e_h − 2). A
column entry can need t > 0 only for e_h ≤ −15, and there the corner is larger by
at least 2^5 and sets t itself. Any value read from the file gives the same t, so
the read position is not visible at any port and the off-by-one is an equivalent
change. The model test test_column_never_sets_block_exponent checks that t is the
same without column 31, over the builds of every case and 150 random pulse
responses.

The mutation work also found a fault in the sequencer RTL. A dsp reset while idle
after an aborted pass made STATUS read BUSY, and when the reset ended a phantom pass
finished, set PASS_DONE and rewrote PASS_CYCLES and results word 12k + 10. The
sequencer now ignores a dsp reset while idle, and test=reset_dsp checks that BUSY and
PASS_DONE stay 0 through such a reset.

The four-state reset simulation (``make reset-x-sim``) and the scan shift simulation
of the placed netlist (``make scan-sim``) run in CI, each with a self-test that must
fail on a bad input. ``make signoff`` runs the reset simulation on the final netlist
as well (``make reset-x-sim-final``), with the kit's cell models and a self-test
that never asserts core reset. On run r11's netlist it found a fault that the RTL
hides. The RTL ties scan_out to 0, but the scan stitch drives each bit from its
chain's last flip-flop without a gate, so in func mode scan_out shows that
flip-flop's state. Five chains end on a flip-flop without reset, whose bit stays
unknown after reset (7,064 findings). The second ECO round of r12 gated each bit
with test_mode, and the stitch now adds the gate (row AC-2). On run r12's final
netlist the simulation passes and its self-test fails as it must (14,223
findings). In the full sign-off run of r08, gate-level simulation from
all-ones and random starts passed on the synthesized and the final netlist, and the
scan shift simulation passed on the final netlist.

The first full pass found three weaknesses of the physical design that no earlier
check could show. The flow's SDC holds scan_en by case analysis, so port buffering
and design repair left its 10,110 loads on the bare port. Chains stitched by
location join flip-flops under different clock gates, whose arrivals differ by up to
the tree's skew, and most of the 14,413 hold buffers sit on scan inputs. In shift
every tree runs on scan_clk, so the difference between core_clk's insertion delay
and the others' becomes hold skew between domains. Run r09 answered each: scan_en
is free in the flow's constraints and reaches its loads through a buffer tree, the
chains are stitched by clock gate (hold buffers 2.34% of cell area), and the reg and
dsp trees are built to the core tree's latency, with a shift-mode hold repair in the
ECO stage for what remains.

Run r12 found why the first ECO round's sessions read 55 ps better on the
worst setup path than the routed result. A pin swap of repair_timing moved a net
to another input pin, and the routed parasitics that the session reads stayed on
the pin the net left, so the session lost that wire's load (-45.4 to -22.0 ps in
one move, with no cell of the path resized). New buffers are read the same way.
The second round therefore repairs setup by sizing and threshold voltage alone,
and its routed result read +17.7 ps where its session read +20.7 ps.

Run r09 found two faults of its own. The tree hook named each enable AND gate after
its own net, which yosys refuses, so no check could read the final netlist; the hook
names them apart since, and the ECO stage renames them on r09's database. The
outline generator sized the box again from the new netlist; the box is now fixed to
the outline frozen with the RTL.
