==============================================
r16  Tree-step gap, trim budget and sink feeds
==============================================

Run r16 is a set of trials on the release's own databases, made beside run
r15 and judged no further than the ECO round's func session or global route.
Nothing in it was routed in detail. Run r15 rebuilt r14's databases exactly
up to the tree step (same SHA-1 for 1_synth to 4_cts), so each trial's
baseline is r14's, read from /var/cache copies of its build. Every session
ran at 2 or 3 threads beside r15.

Tree step, r12 against r14
==========================

r14's tree step placed core_clk's latest register 16.5 ps later than r12's
(352.2 against 335.7 ps from the pin at SS, placement estimates), with the
same tree scripts. The tree step is deterministic: run again from each run's
own 3_place.odb it wrote the same database. The scan_out gates that r14's
stitch adds after global placement change no global placement, but detailed
placement then puts 41,179 of 95,370 shared cells up to 2.86 um elsewhere,
and the builder makes a different solver gate tree from them.

The gap has two parts, both under clkbuf_1_0_0_u_solver.gclk, as the
following table shows in ps from the pin at SS.

=============================================== ========= ========= =========
Part                                            r12       r14       Change
=============================================== ========= ========= =========
latest register with every scheduled sink off   301.2     308.9     +7.7
delay that the scheduled sink drivers add       34.6      43.4      +8.8
latest register at the tree step                335.7     352.2     +16.5
=============================================== ========= ========= =========

The first part is the builder's: r14's latest register (u_solver.window_next[28])
sits 36.4 um from its leaf buffer on a south-west branch. The second is the
skew schedule's. It hangs the five solver macros' sink drivers on
clknet_0_u_solver.gclk and clknet_1_0_0_u_solver.gclk after balancing, and
each driver is placed at its macro's pin, so the wire to the macro loads the
registers' own tree nets and nothing rebalances them. In r14 lane 2's vector
macro went onto clknet_1_0_0 (17.0 against 7.9 ps on that net). About 3 ps
of the second part is not assigned to a cause, and the builder's clustering
was not traced inside the tool.

Trim budget per clock
=====================

The ECO round's clock trim shares LTO_ECO_CLOCK_TRIM_MOVES (40) across the
clocks in the order core_clk, dsp_clk, reg_clk. In r14 core_clk took 39
moves, and dsp_clk's scheduled sinks got none, so capture bank 0's write
clock was never tried: it stayed 22.8 ps early at SS in the session and
ended 21.5 ps off in sign-off. LTO_ECO_CLOCK_TRIM_BUDGET = clock gives each
clock its own budget; shared keeps the old behaviour and is the default. The
func session on r14's routed base at 3 threads (28.6 min) gave the following
offsets from plan after the trim, in ps at SS and FF.

============================ ================ ================ ================
Pin                          Before the trim  Shared (r14)     Per clock
============================ ================ ================ ================
u_capture.u_bank_0 wclk      -25.7, -26.1     -22.8, -24.5     +3.9, -8.5
u_capture.u_bank_1 wclk      +9.6, -10.2      +0.6, -15.1      +4.4, -13.0
u_capture.u_bank_2 wclk      -6.9, -13.6      -2.9, -11.4      -0.2, -9.9
============================ ================ ================ ================

dsp_clk made five moves and stopped on its own rules; its spread at SS fell
from 72.9 to 62.9 ps. Every core_clk line of the trim equalled r14's at 8
threads, and the session ended with r14's setup, hold and slew figures (setup
+20.1 ps at SS, hold +10.3 ps at FF, 4 slew misses) and six more hold
buffers. The shift session, the route and sign-off were not run, so the
routed offsets are not known.

Sink drivers with a feed
========================

LTO_SCHEDULE_FEED = 1 keeps each scheduled sink driver (BUFx12) at its
macro's pin and puts a second BUFx12, the feed, beside the driver of the
tree net it hangs on. The tree net then carries one input pin, and the long
wire ends on the sink driver's input. A first variant, with the sink driver
alone beside the tree net's driver, left the 25 fF macro pins at the end of
79 to 165 um of wire, with 153 to 367 ps of slew on the solver macros
against the macro library's 227 ps, and 2,838 hold buffers at the tree step;
it was dropped. The default (0) builds r14's schedule; the tree step at 3
threads wrote r14's 4_1_cts.odb to the bit with the option's code in place.
The trial's own code numbered the fallback sink driver (the matrix macro's)
differently from the committed code; with the committed code at 1 the tree
step gave the same register figures (core_clk 326.2 ps and dsp_clk 314.2 ps
from the pin at SS).

The following table gives the figures of the tree step (placement
estimates) and of global route (global-route parasitics, 3 threads), in ps
from the pin.

=========================================== ============== ============== ============== ==============
Figure                                      r14, tree step Feed, tree     r14, global    Feed, global
                                                           step           route          route
=========================================== ============== ============== ============== ==============
core_clk latest register at SS              352.2          326.2          410.5          409.9
core_clk mean register at SS                311.6          302.6          335.4          321.5
core_clk latest register at FF              250.0          226.0          300.7          304.2
dsp_clk latest register at SS               378.7          314.2          390.1          328.5
scheduled sinks off plan, SS and FF         7 and 8        4 and 2        9 and 9        4 and 2
worst setup at SS (func)                    -0.7           +1.2           -35.2          -45.1
worst hold at FF (func)                     +3.7           +8.0           +7.1           +10.7
hold buffers of the step                    1,922          1,801          538            4
=========================================== ============== ============== ============== ==============

At the tree step the feeds remove the schedule's whole cost: core_clk's
latest register becomes u_solver.div_rem[6] at 326.2 ps, 0.3 ps above its
balanced value, so the remaining 31 ps over the 295 ps placed budget lie in
the balanced tree. dsp_clk gains 64 ps, since r14 hung the capture write
clocks through 65 to 109 um of wire on the nets of its BUFx4 delay buffers.

At global route the dsp_clk, hold and schedule gains hold, but core_clk's
latest register reads about 410 ps in both builds. It is set there by a few
register clock nets whose global routes run on M2 and M3: in the trial
clknet_3_5_0__088236_ gives its registers 180 ps of slew (32 ps placed), and
in r14 clknet_leaf_69 gives 102.6 ps. Each build has 13 to 15 register clock
nets at 60 ps of slew or more, a different set in each. r14's routed base
read 384.2 ps, so global route overstates these nets; which layers the
global router gives clock nets was not tried. The matrix macro's feed wire
(163 um) has 200 ps of slew at its sink driver and puts the macro 78.6 ps
after its plan; it needs a repeater or a nearer tap. The worst setup is the
clock-gating check at _170505_/ENA, whose data path through a BUFx2 loading
24.3 fF lost 10 ps against r14. In the trial's hold repair the buffer count
rose to 638 and ended at 4 with RSZ-0064 (not every hold check within the
margin, worst +11.2 ps); the log does not show where the buffers went.

Not checked or left open
========================

* No trial was routed in detail, and none ran the ECO round's shift session,
  route or sign-off. Both options stay off by default, so that the flow
  builds release 1.1.
* The trim budget's six added hold buffers include one on an input of
  capture bank 0's macro, and shift hold with the later write clock is not
  checked.
* The feed trial's matrix arm, its setup loss at _170505_/ENA and the clock
  nets on M2 and M3 at global route are open.
