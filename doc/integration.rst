=================================
Wellspring-LTO Integration Notes
=================================

1 Design
========

Wellspring-LTO (block ``lto``) is the link-training optimizer of one eight-lane,
200G-per-lane SerDes port. It is delivered as a hard block in ASAP7, flat, with nine
SRAM macros inside, and a 51.2 Tb/s switch holds 32 instances of it, one per port.
The block runs at 850 MHz at SS, 0.63 V, 100 C. Its function, ports and protocols
are specified in the Wellspring-LTO Interface Specification, and its structure and
physical plan in the Wellspring-LTO Specification.

Release 1.4 (block revision 02, run r23) adds the PASS_ERROR interrupt cause,
mends two sequencer faults and times scan_en in shift mode (section 11). It is
laid out by the full flow, so every view changes against release 1.3 (revision
01, run r20), while the outline, pins and power grid stay. The open items that
concern the integrator are listed in section 10.

1.1 Sources of the figures
--------------------------

Figures that depend on a layout run carry the run in every table. The runs are
given in the following table. A later run replaces the figures of the rows that name
r09.

================ ============================================================ ==========
Run              Database and checks                                          Commit
================ ============================================================ ==========
r09 ECO          final database of the ECO round on run r09                   42a07de
r09 ECO signoff  full sign-off run on that database                           f57487a
r09 ECO views    ``make handoff`` and the clock-tree measurement on that      1f9e09a    
                 database
r10 base         routed database of run r10 before its ECO round, with its    eca74d7
                 sign-off run and layout checks
r11 ECO          final database of run r11, ``make signoff`` from a clean     10ed225
                 clone (r10's base rebuilt, then the ECO round), with its
                 sign-off run and layout checks
r11 views        ``make handoff`` and the clock-tree measurement on that      10ed225
                 database (r11 ECO)
r12              final database of run r12, the second ECO round on r11's     9146996
                 result, with its sign-off run and layout checks
r12 views        ``make handoff`` and the clock-tree measurement on that      9146996
                 database (r12)
r12 views 2      ``make handoff`` on the same database with the mended clock  629ca34
                 gate Liberty and an SDC view for each corner
r14              release 1.1: ``make signoff`` from a clean clone, then the   accbcc5,
                 ECO round's closing step, with its sign-off run, layout      0a41131
                 checks, tree measurement and ``make handoff``
r15              release 1.1: ``make signoff`` from a clean clone in one      45e09e8
                 piece, closing step included, with its sign-off run, layout
                 checks, tree measurement and ``make handoff``; its
                 databases equal r14's
r15 TT           ``make handoff-timing`` at TT on r15's final database        45e09e8
r18              release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from   5d4be0c
                 a clean clone in one piece (3 h 26 min) with the fifth
                 clock-tree design, with its sign-off run, layout checks,
                 tree measurement, scan and reset simulations and ``make
                 handoff``
r20              release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` from   156b185
                 a clean clone in one piece (3 h 27 min), r18's flow with the
                 closing step's sink pass; its base and ECO round equal
                 r18's, and it is the release database
r20 TT           ``make handoff-timing`` at TT on r20's final database        156b185
r20 views 2      ``make handoff`` with the capture views and the worst-path   see
                 tables on r20's final database                               README
r23              release 1.4: ``make signoff SIGNOFF_FLAGS=--record`` from    7f25cae,
                 a clean clone in one piece, with its sign-off run, layout    cd2de30
                 checks, tree measurement, scan and reset simulations and
                 ``make handoff``, and ``make handoff-windows``
================ ============================================================ ==========

1.2 Hand-off views
------------------

``make handoff`` writes the views below from the final database of ``make
signoff``, and each is read back by a tool that uses it. MANIFEST.txt beside them
gives the size, checksum and read-back result of every view.

=========================== ============================================== =========================================
View                        Content                                        Read back by
=========================== ============================================== =========================================
lto.gds                     layout, every layer, SRAM cells empty          KLayout: extent, empty notch, macros
                            (section 8)
lto.lef                     abstract: pins, supply pins on M8 and M9,      OpenROAD, against the database: size, L,
                            obstructions M1 to M7 over the L               pins, layers, supply straps
lto_func_SS.lib,            timing model of each mode at SS and FF, one    OpenSTA: a top with one instance is
lto_func_FF.lib,            corner per session, from an SDC without        timed, and every fast output arrival
lto_shift_SS.lib,           set_driving_cell                               must lie below the slow one
lto_shift_FF.lib,
lto_capture_SS.lib,
lto_capture_FF.lib
lto.v, lto_pg.v             netlist without and with supplies              OpenSTA with the Liberty (lto.v),
                                                                           OpenROAD with the kit LEF (lto_pg.v)
lto_SS.spef, lto_FF.spef    parasitics of each corner                      OpenSTA, with the netlist and SDC
lto_func_SS.sdc,            constraints of each mode, resolved at each     OpenSTA, with the netlist and SPEF
lto_func_FF.sdc,            corner
lto_shift_SS.sdc,
lto_shift_FF.sdc,
lto_capture_SS.sdc,
lto_capture_FF.sdc
lto_skew_schedule.csv       scheduled sinks, planned and achieved latency  Python csv
lto_skew_paths.csv          paths served by each scheduled sink            Python csv
=========================== ============================================== =========================================

The two SPEF views are the same extraction, because the kit has one set of
extraction rules. Each SDC view is resolved at its own corner, because the port
budgets count from the mean clock arrival there (section 5.1).

The capture views time the block as a tester captures, with test_mode at 1 and
scan_en at 0 (section 7). scan_clk then drives every tree and every scan
flip-flop takes its D input, and every port but the clocks, test_mode and
scan_en has the shift budget of 4.0 ns against scan_clk. They are written and
read back exactly as the func and shift views are.

Every session that writes or reads back a timing view reads the kit's sequential
Liberty with one condition removed. Each clock gate of the kit times CLK to GCLK
with a rise arc that has no condition and a fall arc under (ENA) + (!ENA * SE).
With scan_en held at 1, OpenSTA takes that condition as met and disables the rise
arc, so no rising edge of scan_clk passes a gate and every register behind one
goes untimed in shift. The condition is dropped from each gate's fall arc, as
sign-off does with the kit's views. Without that change, run r12 views gave
shift hold at FF of +10.9 ps against +1.5 ps in sign-off.

Every view of release 1.4 was read back cleanly in run r23. The netlist, SDC
and SPEF views read together give the worst slacks of the sign-off run on the
same database, as the following table shows in ps. TT has no views of its own.
The setup figure of shift is that of scan_en to a clock gate's test enable, and
that of capture the scan_out outputs'.

======= ====== =============== =============== =============== =============== ===========
Mode    Corner Setup, views    Setup, sign-off Hold, views     Hold, sign-off  Run
======= ====== =============== =============== =============== =============== ===========
func    SS     +12.0           +12.0           +24.1           +24.1           r23
func    FF     +383.1          +383.1          +3.9            +3.9            r23
shift   SS     +4415.4         +4415.4         +24.1           +24.1           r23
shift   FF     +5017.5         +5017.5         +3.9            +3.9            r23
capture SS     +5186.1         +5186.1         +24.1           +24.1           r23
capture FF     +5433.9         +5433.9         +3.9            +3.9            r23
======= ====== =============== =============== =============== =============== ===========

The read-back of each SDC view fails unless its worst setup and hold slacks
equal, to 0.1 ps, those that the session writing the view reads on the
database. A view cut short can lose its case analysis and derates without a
warning, and is caught this way (a capture view halved read +1.9 ps of hold at
FF as +10.7 ps). All six SDC views made from release 1.4's database, run r23,
pass this comparison.

``make handoff`` also writes four tables for the run record into worst_paths/
beside the views: the ten worst setup paths of func at SS and the ten worst hold
paths at FF of func, shift and capture, one path for each endpoint. Each table
comes from an OpenROAD session of its own on the database, with the mode's SDC,
the corner's Liberty and parasitics and propagated clocks. The tables are not
views, and MANIFEST.txt does not list them. On release 1.4's database, run r23,
the ten worst hold paths at FF are the same register pairs with the same slacks
(+3.9 to +8.5 ps) in all three modes.

2 Outline and pins
==================

2.1 Outline
-----------

The block is an L: its bounding box less a notch at the northeast corner that
holds the port PLL. The notch holds no cell, wire, pin, strap or obstruction of the
block on any layer. The origin is the lower left corner of the bounding box, and
the standard-cell core lies 1.08 um inside the die on every side. The outline is
given in the following table.

=================================== ================================= =============
Item                                Value                             Run
=================================== ================================= =============
bounding box (LEF SIZE)             238.086 x 148.770 um, 35,420.1    r10 base
                                    um2
notch                               (142.830, 81.810) to the          r10 base
                                    northeast corner, 95.256 x
                                    66.960 um
L-shaped die                        29,041.7 um2                      r10 base
standard-cell core                  (1.080, 1.080) to (237.006,       r10 base
                                    147.690), less the notch
=================================== ================================= =============

The outline is frozen from run r10 on, and the ECO rounds move no pin, strap or
edge. The abstract writes the die box of the database as SIZE without rounding,
so a view built on r10 carries SIZE 238.086 BY 148.77. That box is a whole number
of placement sites (4,409 of 0.054 um by 551 rows of 0.27 um).

LEF has no L-shaped SIZE, and the kit's technology LEF leaves its OVERLAP layer
out, so the L is given by the obstructions (section 2.3). A placer takes SIZE as
the block's footprint, so the PLL is placed into the notch by hand, inside the
bounding box, and the top's overlap checks must allow it there.

2.2 Pin map
-----------

Every signal pin is a 0.024 um by 0.4 um shape at the die edge, on M5 on the south
edge and on M4 on the west and east edges. No pin lies on the north edge or in the
notch. Buses are placed in ascending bit order, west to east on the south edge and
from the north end down on the west and east edges. The following table gives the
pin groups in order along each edge, with the centre of the first and last pin.

=========== ==================== ===== ===== ========== ==================== =============
Edge        Pins                 Count Layer Pitch (um) Span (um)            Run
=========== ==================== ===== ===== ========== ==================== =============
south       tap_valid            1     M5    0.768      x 15.852             r10 base
south       tap_data[0:63]       64    M5    0.768      x 16.620 to 65.004   r10 base
south       tap_ready            1     M5    0.768      x 65.772             r10 base
south       far_status[0:31]     32    M5    0.768      x 66.732 to 90.540   r10 base
south       dsp_clk, dsp_rst_n   2     M5    0.768      x 91.500, 92.268     r10 base
south       cap_valid            1     M5    0.768      x 93.228             r10 base
south       cap_data[0:162]      163   M5    0.768      x 93.996 to 218.412  r10 base
south       cap_ready            1     M5    0.768      x 219.180            r10 base
west        reg_req, reg_we      2     M4    0.576      y 147.132, 146.556   r10 base
west        reg_addr[0:11]       12    M4    0.576      y 145.980 to 139.644 r10 base
west        reg_wdata[0:31]      32    M4    0.576      y 139.068 to 121.212 r10 base
west        reg_ack              1     M4    0.576      y 120.636            r10 base
west        reg_rdata[0:31]      32    M4    0.576      y 120.060 to 102.204 r10 base
west        reg_irq              1     M4    0.576      y 101.628            r10 base
west        reg_clk, reg_rst_n   2     M4    0.576      y 101.052, 100.476   r10 base
east        core_clk, core_rst_n 2     M4    1.920      y 77.964, 76.044     r10 base
east        test_mode, scan_en,  3     M4    1.920      y 74.124 to 70.284   r10 base
            scan_clk
east        scan_in[0:7]         8     M4    1.920      y 68.364 to 54.924   r10 base
east        scan_out[0:7]        8     M4    1.920      y 53.004 to 39.564   r10 base
=========== ==================== ===== ===== ========== ==================== =============

The south groups (tap bus, far-end status and dsp clock and reset, capture bus) are
0.96 um apart. The east pins lie below the notch. Against run r09, every pin keeps
its edge, layer, order and pitch and has moved with the smaller outline, by
0.192 um west on the south edge and by 0.240 um (west edge) and 0.288 um (east
edge) down. Exact shapes are in lto.lef, and only a view built on run r10 or later
carries these positions (section 10).

2.3 Layers and obstructions
---------------------------

Signals of the block route on M2 to M7, and M8 and M9 carry only its supplies. The
abstract obstructs M1 to M7 over the whole L, pins included, and obstructs nothing
in the notch. M8 and M9 are free for the top between the supply straps of the
block, which are its supply pins (section 3.1).

3 Power
=======

3.1 Supply pins
---------------

VDD and VSS are pins on the block's own M8 and M9 straps. On each layer the two
rails alternate every 2.7 um, and no strap enters the notch. The following table
gives them, with the south edge of each M8 strap and the west edge of each M9
strap.

====== ===== ============ ============ ===== ============================= =============
Rail   Layer Direction    Width (um)   Count Edge (um)                     Run
====== ===== ============ ============ ===== ============================= =============
VSS    M8    horizontal   1.6          27    y = 2.28 + 5.4 k              r10 base
VDD    M8    horizontal   1.6          27    y = 4.98 + 5.4 k              r10 base
VSS    M9    vertical     1.6          44    x = 2.28 + 5.4 k              r10 base
VDD    M9    vertical     1.6          43    x = 4.98 + 5.4 k              r10 base
====== ===== ============ ============ ===== ============================= =============

The M9 straps run from y = 1.071 to 147.699 um, and the 35 that pass under the
notch (18 VSS, 17 VDD) stop at y = 80.810 um, 1 um below it. The M8 straps that
reach the notch's height (12 VSS, 13 VDD) end west of x = 142.830 um.

The block's grid below them runs on M5 to M7 at 5.4 um pitch and on the M1 and M2
rails (Wellspring-LTO Specification, section 9.4). The supply is 0.7 V at TT and
0.63 V at SS. The block has one supply domain and no power switch.

3.2 Feed points
---------------

The drop figures below hold for a micro-bump array over the die, with its bumps
placed as in the Wellspring-LTO Specification, section 9.5, relative to the block's
origin. Each rail has bumps on a square grid of 43.2 um pitch, VDD at (7.2 + 43.2 i,
32.4 + 43.2 j) um and VSS shifted by 21.6 um in x and in y. A bump belongs to the
block where the centre of its 16 um pad lies inside the L, which gives 16 bumps for
each rail. Each pad lands on every M9 strap of its rail that runs under it, and the
analysis feeds each such strap at points 3 um apart within the pad (219 points on
VDD and 240 on VSS). A top that places its bumps otherwise must run the drop
analysis again with its own feed points.

3.3 Drop and power
------------------

The static drop is analysed at TT, where the limit of 2% of 0.7 V is 14 mV. The
block is one level, so it takes the whole 2% on each rail. Drop in the bumps, the
package and the top's straps comes on top of these figures, which are given in the
following table.

========================== =============================================== =================
Figure                     Value                                           Run
========================== =============================================== =================
static drop, worst rail    1.46%, 10.24 mV                                 r23
power on the workload, TT  59.95 mW, estimate (section 8)                  r23
SRAM power in the analysis 2 mW for each 128 x 64 macro, 4 mW for the      plan
                           256 x 128 macro, 20 mW in all
========================== =============================================== =================

4 Clocks
========

4.1 Insertion delay
-------------------

Each functional clock pin drives one root mux (test_mode selects scan_clk) and then
its own tree. Insertion delay is counted from the clock pin to the register clock
pins, without the driving cell of the block's SDC. The following table gives it at
each corner. The scheduled sinks (section 4.3) are left out.

========== ====== ========= ============ ============ ============ =============
Clock      Corner Registers Minimum (ps) Mean (ps)    Maximum (ps) Run
========== ====== ========= ============ ============ ============ =============
core_clk   SS     9,291     258.4        293.8        328.4        r23
core_clk   FF     9,291     176.2        196.1        239.1        r23
dsp_clk    SS     651       249.2        288.0        307.1        r23
dsp_clk    FF     651       154.2        186.2        201.7        r23
reg_clk    SS     113       317.0        322.0        329.8        r23
reg_clk    FF     113       190.7        194.4        199.4        r23
========== ====== ========= ============ ============ ============ =============

The figures are read from the final database with its extracted parasitics by
the layout check. The tree builder moves the core_clk and dsp_clk root muxes
beside their root buffers, so each of those pins drives its trunk wire itself,
and the trunk wire is part of the figures above (15.3 ps for core_clk and 5.9 ps
for dsp_clk at SS in run r23). The core_clk pin load was about 18 fF of trunk
wire in the extraction of run r20.

scan_clk reaches every register in shift mode. Its tree is not measured
separately. The clock-tree arcs of the shift Liberty views give 333 to 537 ps at SS
and 200 to 313 ps at FF, rise and fall together (r23).

4.2 Latency to budget at the top
--------------------------------

Port budgets count from the mean register arrival of each domain (section 5), so the
top must reach each clock pin of the block earlier than its own registers on that
clock by the mean insertion delay of section 4.1. The spread between minimum and
maximum is the block's own skew, which the top does not balance. The Liberty views carry the
same tree as min_clock_tree_path and max_clock_tree_path arcs on each clock pin, so
a top timed with propagated clocks sees it. With ideal clocks at the top the timer
takes those arcs out of every clock-to-output arc, and the port figures of section
5.3 no longer hold.

The three functional clocks are asynchronous to each other inside the block. Every
crossing is bounded by a set_max_delay of one destination period without clock
latency, so their relative latency at the top does not matter for the block.

In shift mode every domain runs on scan_clk through its root mux, and the reg and
dsp trees are built to the latency of the core tree (the dsp tree to at most
320 ps at placement). The shift-mode Liberty views carry scan_clk's tree.

4.3 Skew schedule
-----------------

The clock pins of the nine SRAM macros are scheduled sinks: each is clocked at a
planned offset before the mean register arrival of its domain, 60 ps at SS and
33 ps at FF. The offsets are internal to the block and need nothing from the top.
lto_skew_schedule.csv gives each sink's planned and achieved latency at SS and FF,
and lto_skew_paths.csv the start and end groups that it serves, with their worst
setup and hold slack as built and with the sink moved to zero offset. At zero
offset the hold into the capture banks and the results macro turns negative at FF
(down to -16.7 ps at the write clock of capture bank 0 in run r20), which is the
reason for the early clock. Some hold into the solver's memories turns negative
there too, by up to 12.1 ps.

All twelve sinks lie within 15 ps of their plan in run r23, the largest miss
11.5 ps (capture bank 1's read clock, early at FF). The closing step ends with a
sink pass that swaps the threshold voltage of the sink chains, which keeps
every wire. In r23 it took the matrix memory from 81.3 to 53.4 ps before the
mean at SS (52.0 to 41.8 ps at FF), and every path that the matrix memory
serves keeps at least 586.3 ps of setup at SS and 33.6 ps of hold at FF as
built, estimates as described in section 8. The FF plan assumes an offset of 0.55 of
the SS one, while the construction measures about 0.67, so the sinks read a few
ps early at FF (section 10).

5 Port timing
=============

5.1 Reference
-------------

Every outside delay counts from the mean clock arrival at the block's registers of
the port's domain, not from the clock pin. The block's SDC computes that mean when
it is read on the built tree. The resolved SDC view of each corner names the
register of each clock whose arrival is nearest the mean at that corner as the
-reference_pin of every port delay, as sign-off resolves the block's SDC. The
following table gives these registers.

========== ====== ====== ==================================================== =============
Clock      Mode   Corner Reference register                                   Run
========== ====== ====== ==================================================== =============
core_clk   func   SS     u_solver.hfile_q[91]$_DFFE_PP_                       r23
core_clk   func   FF     u_solver.u_lane[3].u_mac.valid2$_SDFF_PP0_           r23
dsp_clk    func   SS     u_capture.buffer_q[0][260]$_DFFE_PP_                 r23
dsp_clk    func   FF     u_capture.buffer_q[0][38]$_DFFE_PP_                  r23
reg_clk    func   SS     u_reg_bridge.reg_addr_q[1]$_DFF_P_                   r23
reg_clk    func   FF     u_reg_bridge.reg_wdata_q[26]$_DFF_P_                 r23
scan_clk   shift  SS     u_solver.rd_el[25]$_SDFF_PP0_                        r23
scan_clk   shift  FF     u_sequencer.solve_count_q[26]$_SDFF_PP0_             r23
========== ====== ====== ==================================================== =============

A top that times both corners with one of these views shifts the other corner's
budgets by the difference between the two registers' arrivals there, about 4 ps
for dsp_clk at FF in run r12 views.

5.2 Budgets
-----------

The outside delays of the Wellspring-LTO Interface Specification, section 3, are
repeated in the following table. Every minimum outside delay is 0, every input is
driven by BUFx4_ASAP7_75t_R and every output carries 5 fF in the block's SDC.

================ ============================================ ========= ======== ========
Interface        Ports                                        Clock     In (ps)  Out (ps)
================ ============================================ ========= ======== ========
capture bus      cap_valid, cap_data, cap_ready               dsp_clk   530      480
tap bus          tap_ready, tap_valid, tap_data               dsp_clk   590      590
far-end status   far_status                                   dsp_clk   470
register port    reg_req, reg_we, reg_addr, reg_wdata,        reg_clk   2000     2200
                 reg_ack, reg_rdata, reg_irq
shift            every port but the clocks, test_mode and     scan_clk  4000     4000
                 scan_en
================ ============================================ ========= ======== ========

tap_ready is the one input without its own register: it drives the output stage of
the tap bus through two gate levels. Every other data port is registered right
behind its pin.

5.3 Figures at the pins
-----------------------

The Liberty views give each port's requirement at the block's pins, with the
block's own clock tree inside. Setup and hold are counted from the clock edge at the
block's clock pin (a negative setup lets the data arrive after that edge), and
clock-to-output is taken at the 5 fF load of the block's SDC. The following table
gives the worst of each interface, and the views give each pin.

============== ===== ====== ========== ========= =================== =============
Interface      Mode  Corner Setup (ps) Hold (ps) Clock to out (ps)   Run
============== ===== ====== ========== ========= =================== =============
capture bus    func  SS     32         116       425 to 432          r23
capture bus    func  FF     -25        104       261                 r23
tap bus        func  SS     105        26        404 to 567          r23
tap bus        func  FF     12         61        245 to 307          r23
far-end status func  SS     107        144                           r23
far-end status func  FF     3          104                           r23
register port  func  SS     154        20        431 to 454          r23
register port  func  FF     30         47        248 to 257          r23
resets         func  SS     98                                       r23
resets         func  FF     7                                        r23
every port     shift SS     78         296       544 to 890          r23
every port     shift FF     -2         183       315 to 506          r23
scan_en        shift SS     849        278                           r23
scan_en        shift FF     419        174                           r23
============== ===== ====== ========== ========= =================== =============

The figures are read by scripts/handoff/port_figures.py from release 1.4's own
views (run r23), which are written with the derates described below. They count
from the pin, with the block's clock pin reached early by the mean insertion
delay (section 4.2). The reset pins have no hold arc, since the block's SDC
checks no hold on them. scan_en is free in the shift views and has its own row,
and it is held at 0 in the capture views. In func the views also give the scan
ports a setup arc (up to 197 ps at SS), which this table leaves out.

Against run r12 views every func input window of run r15 views is later, by 22
to 186 ps at SS and 11 to 83 ps at FF (by a median 75 ps on the capture bus and
140 ps on the register port at SS). The clock insertion at the capturing
registers is the same in both runs within 8 ps. The path from each input pin to
its register is shorter in r15 by about the amount its window moved, because it
holds fewer hold buffers. These buffers are placed by the ECO round's hold
repair, chiefly in shift. In shift every port counts from the mean scan_clk
arrival, so the later a port register is clocked against that mean, the more
delay its input path needs. At SS the register port's registers were clocked
212 ps after the mean in r12 and 136 ps after it in r15, and those of the
capture bus 2 ps and 29 ps before it. The round started from a worst shift hold
slack of -323 ps at SS in r12 and -218 ps in r15, and it put 1,632 buffers on
the input paths in r12 and 854 in r15. The view writer of r15 gives r12's
windows exactly when it reads r12's database, so each release's windows follow
its own layout, and the top must take them from the views of the release it
integrates.

Against the windows of release 1.1's final database (run r15, views with the
derates), the func input windows of release 1.2 at SS lie earlier on the capture
bus, the tap bus and the far-end status, where setup rises by 76 to 101 ps and
hold falls by 58 to 77 ps. On the register port they lie later, with setup 87 ps
lower and hold 74 ps higher.

The shift comes from the input paths, not from the clocks. At SS the median delay
from pin to register rose by 71 ps on the capture bus, 85 ps on the tap bus and 93
ps on the far-end status, with two or three more buffers on each path, and fell by
122 ps on the register port, where the paths hold 12 buffers instead of 16. The clock
latency at the capturing registers moved by 24 ps or less. As between r12 and r15,
the buffers follow the ECO round's shift-mode hold repair. The fifth tree design
clocks the dsp_clk port registers later against the mean scan_clk arrival than the
third did (the capture bus registers 16 ps after the mean instead of 28 ps before it)
and the register port's earlier (79 ps after the mean instead of 136 ps), and the
round put about 1.3 more buffers on each dsp_clk input path and about 3.9 fewer on
each register port path. The base flow's own hold repair also added one or two
buffers to each dsp_clk input path, which has not been traced further. The figures
come from ``make handoff-windows`` on each release's final database, which times
every input path as the view writer does and splits each window into register
clock, path and latency, and from scripts/handoff/port_windows.py, which sets two
runs side by side. The stored views of release 1.1 were written without the
derates, so the comparison times r15's database again with release 1.2's writer.

Up to release 1.1 the views timed each input window without the SDC's derates,
because write_timing_model sets them aside, so each window is narrower on both
sides than sign-off's own timing of the port, by 8 to 57 ps at SS and 5 to 31
ps at FF in r15. From release 1.2 on, the views are written with every setup
and hold value that ends at a register check timed again as sign-off times it,
with the derates and the SDC's driving cells, and counted from the pins. On
r15's final database these values equal sign-off's within 0.02 ps in both modes
at SS and FF. That comparison was not repeated on r18 or r20. Ports bounded by
set_max_delay (the resets and scan_in in func) keep the nominal values of
write_timing_model.

6 Resets
========

Each domain has an active-low reset pin, asynchronous at the pin, which only the
two-stage synchronizer of its own domain samples. Every register of the domain is
reset synchronously from there, so all three functional clocks must run during every
reset. In func mode the path from each reset pin is bounded to one period of its
domain and has no hold check. Each pin must stay low for at least the time in the
following table (Wellspring-LTO Interface Specification, section 9.1).

=========== ======== ===================================================
Reset       Minimum  Reason
=========== ======== ===================================================
core_rst_n  30 ns    eight core_clk cycles and six reg_clk cycles
dsp_rst_n   10 ns    eight dsp_clk cycles and six core_clk cycles
reg_rst_n   40 ns    eight reg_clk cycles and six core_clk cycles
=========== ======== ===================================================

Any combination may be asserted together or overlap. A reset of one domain alone
has the effects in the following table. The full rules, with the latencies at the
ports, are in the Wellspring-LTO Interface Specification, sections 9.2 and 9.3.

=========== ============================================================================
Reset       Effect
=========== ============================================================================
core_rst_n  A running pass is abandoned without an end word. Registers take their reset
            values, the results memory keeps its content, and cap_ready, tap_valid,
            reg_ack and reg_irq are held inactive.
dsp_rst_n   Capture and the tap-word queue return to idle, and a running pass ends with
            ABORTED once the solver operation in progress completes. cap_ready and
            tap_valid are low. The register port keeps working.
reg_rst_n   The register bridge returns to idle and an access in flight is not
            acknowledged. reg_irq is low. A running pass continues, and the registers
            keep their values.
=========== ============================================================================

7 Scan
======

All 10,055 flip-flops are in eight chains, each inside one domain, so no chain
needs a lockup latch. Chain k runs from scan_in[k] to scan_out[k]. Every link joins
QN to the next SI, so a chain of odd length inverts its data. The chains are given
in the following table.

======= ========== ======= ======== ====================================
Chain   Domain     Length  Inverts  Run
======= ========== ======= ======== ====================================
0, 2, 4 core_clk   1,548   no       r23 (stitch and shift simulation)
1, 3, 5 core_clk   1,549   yes      r23 (stitch and shift simulation)
6       dsp_clk    651     yes      r23 (stitch and shift simulation)
7       reg_clk    113     yes      r23 (stitch and shift simulation)
======= ========== ======= ======== ====================================

To shift, test_mode and scan_en are held at 1 and scan_clk runs at up to 100 MHz
(10 ns period). The root muxes then put scan_clk on every tree, so the functional
clocks are not used. Every input, the resets included, and every output takes an
outside delay of 4.0 ns against the mean scan_clk arrival, with 300 ps of setup
uncertainty. The scan shift simulation of the final netlist passed on all eight
chains (r23). scan_en changes between the last shift edge and the capture edge
and back. Its window at the block's pins is a setup of 849 ps and a hold of 278
ps at SS (419 and 174 ps at FF) from the scan_clk edge at the block's clock pin
(section 5.3), so the tester changes it no sooner than 0.3 ns after a scan_clk
rising edge and no later than 0.9 ns before the next one. scan_en is buffered inside the block and reaches 10,110 pins, and
scan_in, scan_out and test_mode have a buffer at their pin. Each scan_out bit is
the AND of its chain's end and test_mode, so it is 0 whenever test_mode is 0
(r12 on).

Capture, with test_mode at 1 and scan_en at 0, has constraints of its own
(constraints/capture.sdc), and sign-off times it as the mode capture: hold in
run r23 is +24.1, +14.2 and +3.9 ps at SS, TT and FF, as in shift. The capture
views are described in section 1.2.

8 SRAM macros
=============

The nine macros are the kit's fakeram views: three fakeregfile_128x64 (capture
banks), five fakeram7_128x64 (four vector memories and the results memory) and one
fakeram_256x128 (matrix memory). Their limits are:

* Liberty: one typical view each, read at SS and at FF alike. The SDC derates
  their cell delays by 10% early and late against 5% for the rest. Every figure that
  rests on them is an estimate: the macros' input hold (about 50 ps), every slack in
  lto_skew_paths.csv, and the power figure of section 3.3. The header of each
  Liberty view says whether any of its arcs passes a macro, and marks each such pin
  'estimate'. In the views of run r20 none does, because every port is registered
  in standard cells.
* Layout: the kit ships LEF abstracts only, so the three macro cells in lto.gds are
  empty. The register files (fakeregfile_128x64) have no layout in any kit view.
  The top must replace all three cells with the memories' own layout before DRC,
  LVS or fill.
* Function: the project's own behavioural models, which carry the kit's module
  and pin names, are used in every simulation of the netlist, because the kit's
  models are incomplete. A write replaces the word, and read data is registered.
* Power: the drop analysis takes the fixed figures of section 3.3, not a model.

9 Top-level checks
==================

The following items are the integrator's to check at the top, because the block's
views cannot show them.

* Hold at every block input at FF with the top's clock latency of section 4.2, from
  the fast Liberty views loaded alone (a session with several corners gives the fast
  view the slow clock-to-output).
* Shift mode in OpenSTA: with the kit's sequential Liberty as shipped and scan_en
  held at 1, no rising edge passes a clock gate, so a flat top timed with
  lto_shift_SS.sdc or lto_shift_FF.sdc misses every register behind one. Drop the
  condition (ENA) + (!ENA * SE) from each clock gate's fall arc, as the views'
  own sessions do (section 1.2), or use a timer that passes the gate.
* The drop of the top's bumps, package and straps, added to section 3.3.
* The PLL and its routing inside the notch, which the block leaves empty.

10 Open items
=============

The block is signed off on run r23, release 1.4. The sign-off run with its
release limits passes all 29 of its checks, and the project's layout checks,
the scan and reset simulations and the views' read-back pass. The following table lists the items that remain, with their figures, that
an integrator meets in the views.

======================================= ============================================ =================
Item                                    Figure                                       Run
======================================= ============================================ =================
hold at FF, every mode                  met by 3.9 ps, so a flat top that adds       r23
                                        some hold skew inside the block can see it
                                        miss
setup at SS                             met by 12.0 ps                               r23
scheduled sinks                         12 of 12 within 15 ps; the largest miss is   r23
                                        11.5 ps (capture bank 1 rclk at FF), and
                                        the FF plan reads about 7 ps early against
                                        the construction (section 4.3)
SRAM views                              typical-only Liberty, no layout (section 8)  kit
parasitics                              one extraction for SS and FF                 kit
outline in LEF                          bounding box as SIZE, L by obstructions      kit
======================================= ============================================ =================

Internal hold is not in the Liberty views, which hold only the port arcs, but
a flat top sees it.

11 Release 1.4
==============

Release 1.4 changes the register bridge and the pass sequencer, and the timing
of scan_en. The ports, pins, outline, power grid and scan ports are release
1.3's, so a top built on release 1.3's LEF and pin map takes release 1.4
without change. The layout is new (run r23), so the Liberty views, port windows
and skew tables must be taken from release 1.4's views. The following table
gives the changes.

======================== ================================================================
Item                     Change
======================== ================================================================
IRQ_STATUS, IRQ_ENABLE   bit 2, PASS_ERROR, and its enable; reg_irq is the OR over bits
                         2:0 (Wellspring-LTO Interface Specification, section 7.5)
ID                       0x4C544F02
end of pass              an ABORT that reaches the core as the end word is handed to the
                         tap-word queue has no effect, so a pass sends exactly one end
                         word
TAPSAT in words          results word 12k + 8 and an aborted end word carry the TAPSAT
                         of the last tap quantized
scan_en                  timed in shift mode against scan_clk, with the window of
                         section 7
======================== ================================================================

The block has 10,055 flip-flops in eight chains (section 7). The functional ECO
that first carried the interrupt change on release 1.3's database (run r22) is
not used; its scripts run at commit 93b63bf.
