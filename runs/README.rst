====
Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its main figures. Slack is at SS (0.63 V,
100 C) with ideal clocks before the tree, 5% derates and 3% setup uncertainty,
from the run's own detailed-placement report unless the record says otherwise.
Hold is the worst hold slack at FF. Overflow and DRC count are given once a run
reaches global and detailed routing. Area is the flow's design area after
detailed placement, standard cells and macros together. From r08 on, slack and
hold are the sign-off run's (func mode, extracted parasitics, propagated
clocks), cells and area are the final database's without fill and taps, and the
DRC count is the sign-off deck's. r08 and r09 had no global-route overflow.

=======  =====================  ===============  ==========  ==========  ========  ========  ===  ===========
Run      Commit                 Stage reached    Cells       WNS (ps)    TNS (ns)  Hold      DRC  Area (um2)
=======  =====================  ===============  ==========  ==========  ========  ========  ===  ===========
r01      ca70c88                detailed place   90,941      -617        -375.1    not read  --   16,579
r02      ca70c88                synthesis        see record  see record  --        --        --   --
r03      7fd49c7                detailed place   98,677      -228        -62.6     -12 ps    --   17,057
r04      8da81fb + lane 64 um   detailed place   98,677      -267        -58.1     not read  --   17,037
r05      015af5e                detailed place   see record  -84         -0.57     not read  --   see record
r06      42d5bbc                detailed place   see record  -104        -0.93     not read  --   see record
r07      6152765                detailed place   91,810      -16.5       -0.08     -10.5 ps  --   15,835
r08      49253a5                sign-off (GDS)   110,574     -16.9       -0.03     met func  0    17,261
r09      3a2f264 + 4577dc1      sign-off (GDS)   101,345     -7.8        -0.02     met func  0    16,627
r09 ECO  42a07de                sign-off (GDS)   101,802     +6.6        0.00      met func  0    16,660
r10      9c24b51 + eca74d7      sign-off (GDS)   95,446      -45.7       -0.20     met func  0    16,378
r11      10ed225 (clean clone)  sign-off (GDS)   98,149      -49.7       -0.36     -29.4 ps  0    16,580
r12      9146996 (ECO round 2)  sign-off (GDS)   98,183      +17.7       0.00      +1.5 ps   0    16,583
r13      8d24898 (scratch)      global route     see record  -1.9 flow   --        +10.8 ps  --   see record
r14 rnd  accbcc5 (clean clone)  sign-off (GDS)   97,190      -7.3        -0.01     +2.2 ps   0    16,521
r14      0a41131 (closing)      sign-off (GDS)   97,190      +4.4        0.00      +2.2 ps   0    16,521
r15      45e09e8 (clean clone)  sign-off (GDS)   97,190      +4.4        0.00      +2.2 ps   0    16,521
r16      scratch, on r14        global route     see record  -45.1 grt   --        +10.7 ps  --   see record
r17      b253939 (scratch)      detailed route   see record  -15.6 eco   --        +4.8 ps   6    see record
r18      5d4be0c (clean clone)  sign-off (GDS)   96,451      +15.2       0.00      +1.9 ps   0    16,416
r19      5d4be0c + split        global route     see record  --          --        --        --   see record
r20      156b185 (clean clone)  sign-off (GDS)   96,451      +15.2       0.00      +1.9 ps   0    16,416
r21      6a3b243 + split        routed base      see record  --          --        --        0    see record
r22      326182e (dev build)    sign-off (GDS)   96,464      +15.2       0.00      +1.9 ps   0    see record
r23      7f25cae (clean clone)  sign-off (GDS)   95,419      +12.0       0.00      +3.9 ps   0    16,304
=======  =====================  ===============  ==========  ==========  ========  ========  ===  ===========

Records:

* r01-first-placement.rst: first synthesis and placement of the full RTL.
* r02-synthesis-mapping.rst: the adder and ABC mapping choices, judged at
  synthesis.
* r03-placement-booth-delay-map.rst: the committed synthesis settings through
  detailed placement, and the paths that remain.
* r04-lane-channel-64.rst: a wider lane channel, judged at placement and
  rejected.
* r05-retimed-rtl.rst: the retimed RTL with stitched chains.
* r06-update-flags.rst: the update-kind flags, and the next decode found.
* r07-trial-netlist-placed.rst: the trial netlist placed within the target.
* r08-clock-tree.rst: the clock-tree trials, the first route to GDS and the
  first full sign-off run (r08-skew-schedule.csv is its skew schedule).
* r09-closure.rst: the r08 misses fixed by class in one run to GDS and
  sign-off, with the clock-tree trials and the hold-buffer breakdown.
* r10-tree.rst: clock gates hooked by latency, the tree trials, the routed
  base with its sign-off run, and the ECO round that did not finish routing.
* r11-release.rst: the release run from a clean clone, with the ECO round
  routed from guides and its sign-off run.
* r12-eco2.rst: the second ECO round on r11's result (scan_out gates, setup
  by sizing on the routed parasitics, hold and slew), its route and sign-off
  run; r12-skew-schedule.csv and r12-skew-paths.csv are its skew schedule and
  the paths each sink serves.
* r13-tree-step.rst: the fourth clock-tree design (gate clones, pin cell and
  trunk driver) judged at the tree step in nine variants, with the stage
  delays that limit it, and the last variant's global route, stopped in hold
  repair; not routed in detail.
* r14-release.rst: release 1.1, ``make signoff`` from a clean clone in one
  piece with the single ECO round on r12's tree design, its stage times, the
  closing step of threshold-voltage swaps that followed on the same build, and
  the release sign-off run; r14-skew-schedule.csv and r14-skew-paths.csv are
  its skew schedule and the paths each sink serves.
* r15-release.rst: release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` from
  a clean clone in one piece through the closing step, which rebuilt r14's
  databases exactly.
* r16-schedule-trials.rst: the tree-step gap between r12 and r14 traced, a
  trim budget for each clock in the ECO round's session, and feed buffers
  for the SRAM sink drivers judged at the tree step and at global route.
* r17-fifth-tree.rst: the fifth tree design routed on r15's placement, its
  tree-step trials, clock arrivals at the tree step, global route and routed
  base, the detoured leaves, the trunk rule's router violations and the ECO
  round's func session. The slack is the round's session on the routed base
  (SS) and hold its FF figure; the DRC count is the router's.
* r18-release.rst: release 1.2, ``make signoff SIGNOFF_FLAGS=--release``
  from a clean clone in one piece with the fifth tree design, its stage
  times, the clock figures on the routed base and the final database, and
  the cause of the one scheduled sink that misses.
* r19-gate-split.rst: clock gates split where their registers face each
  other across the vector macro column, three trials from global placement
  judged at the tree step and at global route; not routed in detail.
* r20-release.rst: release 1.3, ``make signoff SIGNOFF_FLAGS=--release``
  from a clean clone in one piece with the closing step's sink pass, which
  rebuilt r18's base and round exactly; the sink table before and after the
  pass, the trimmed cells' session against routed arrivals and the views' TT
  read-back.
* r21-gate-split-routed.rst: r19's gate split routed to the routed base in a
  scratch build after release 1.3, its detoured leaves, latest register and
  skew against r18's routed base; not adopted.
* r22-eco-development.rst: release 1.4's functional ECO stage on r20's closed
  database in a development build, at the release's thread counts: the
  netlist edit's listing, the keep-wires route and its two stops for pins
  without access, the timing after it, the closing step, and the ECO
  configuration's sign-off run with --record, whose rows runs/signoff.csv
  holds. Not the release run.
* r23-release-1.4.rst: release 1.4, the PASS_ERROR interrupt cause and two
  sequencer mends in the RTL and scan_en timed in shift mode, laid out by
  ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone in one piece,
  then the sign-off command with the release bars on the same database;
  stage times, the round, scan_en's paths and window, and the worst paths.
