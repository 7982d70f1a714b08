=========================================================
r23  Release 1.4 laid out by the full flow, scan_en timed
=========================================================

Run r23 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 7f25cae, at the Makefile's thread counts (8 for every stage and
session, 12 for the two detailed routes, and 8, 2 and 4 for the sign-off
command, the project's checks and the hand-off views side by side). It
started at 18:03. The RTL is release 1.3's with three changes, all in the
core domain:

* the PASS_ERROR interrupt cause, its enable and ID 0x4C544F02, which the
  functional ECO stage had carried on release 1.3's database (run r22);
* an ABORT in the cycle in which the sequencer hands the end word to the
  queue is no longer taken, so a completed pass sends one end word;
* the status bits of results word 12k + 8 and of an aborted end word take
  the TAPSAT flag of the operation's last tap, which the quantizer raises in
  the cycle of op_done.

shift.sdc leaves scan_en free, with the shift budget against scan_clk, so
sign-off and the round's shift session time its paths to every scan-enable
and clock-gate test-enable pin. Nothing else in the flow changed. At 18:13
and 18:40 the clone was brought forward to ebcfed5 and cd2de30, which change
the bench list, the testbench, its cases and documents only; no file that
the flow reads changed, and the sign-off steps ran on cd2de30's bench.

Stage times
===========

The following table gives the wall time of each stage, from the times of
the results each stage wrote.

=============================== ============ =========== ===========
Stage                           Threads      r23         r20
=============================== ============ =========== ===========
synthesis                       8            2 min       1.9 min
floorplan                       8            2 min       1.2 min
placement, scan swap and stitch 8            15 min      8.7 min
clock tree                      8            9 min       5.4 min
global route and repair         12           15 min      9.9 min
detailed route                  12           67 min      60.1 min
fill, finish and GDS            8            7 min       4.6 min
base, in all                                 1 h 57 min  1 h 32 min
ECO func session, with trim     8            12.5 min    14.9 min
ECO shift session               8            4.3 min     2.3 min
ECO route                       12           76.5 min    63.8 min
ECO finish and GDS              8            6.9 min     4.2 min
closing step, with sink pass    8            12.2 min    8.9 min
ECO round and closing, in all                1 h 54 min  1 h 34 min
sign-off steps side by side     8 + 2 + 4    42 min      21.4 min
=============================== ============ =========== ===========

Every stage ran longer than in r20 at the same thread counts. The sign-off
steps ran CI's bench of commit cd2de30, whose traffic run now holds the
abort_late sweep of 120 passes, and the gate-level simulation of that run
on two netlists from four starts took most of the sign-off command's time.

The round
=========

The base read -25.8 ps of setup at SS (8 endpoints, -106 ps in all) and
126 slew violations before the round. The func session closed both:

::

    eco: func before    slow     setup    -25.8 tns    -106.0 (8)  hold     26.6 tns       0.0 (0)
    eco: func repaired  slow     setup     20.7 tns       0.0 (0)  hold     26.3 tns       0.0 (0)
    eco: func repaired  fast     setup    409.2 tns       0.0 (0)  hold     10.0 tns       0.0 (0)

With scan_en free, the shift session read hold misses at the scan-enable
pins and the port paths, which its port hold repair buffered:

::

    eco: shift before   slow     setup   4442.8 tns       0.0 (0)  hold   -139.7 tns   -4169.9 (116)
    eco: shift before   fast     setup   5028.2 tns       0.0 (0)  hold    -94.5 tns   -4993.6 (163)
    eco: eco_port_hold round 1, 248 pins given a buffer, 0 output ports left
    eco: shift hold     fast     setup   5023.2 tns       0.0 (0)  hold     10.0 tns       0.0 (0)

The round changed 1,823 instances (1,477 new in shift mode) and routed
2,932 nets again from the guides. The closing step swapped three cells for
slew and took the matrix macro's sink up by three swaps (21.3 to 8.8 ps off
its plan); its sessions read setup +12.0 ps at SS and hold +3.9 ps at FF in
func, shift and capture.

scan_en in sign-off
===================

scan_en's paths set the worst setup of shift mode at SS. The worst ends at a
clock gate's test enable, 1.11 ns after the port through the port buffer
and seven levels of the scan-enable tree:

::

    4.0000    4.4363 ^ input external delay
              5.5448 ^ _168924_/SE (ICGx3_ASAP7_75t_SL)
              4.4154   slack (MET)

No hold path from scan_en is among the reported worst of shift mode at SS
or FF, whose worst hold slack is +24.1 and +3.9 ps, on register paths.

The shift views written from the same database give scan_en's window at the
block's pins, counted from the scan_clk edge at the block's clock pin, as
scripts/handoff/port_figures.py reads it:

::

    == shift SS                     == shift FF
    interface   setup    hold       interface   setup    hold
    every port     78     296       every port     -2     183
    scan_en       849     278       scan_en       419     174

So the tester changes scan_en no sooner than 0.3 ns after a scan_clk rising
edge and no later than 0.9 ns before the next one. In run r12, the last
figures before this run, scan_en reached its pins up to 1.05 ns after the
port, a change at a scan_clk edge would have missed their hold by up to
0.36 ns, and sign-off did not time it. The round's shift session now repairs
that hold with the other port paths.

Result
======

The sign-off command inside ``make signoff`` (with --record) passed every
check but gatesim, where the new traffic,abort_late run gave no verdict on the
final netlist within the default 20 minutes from any of its four starts (the
synthesized netlist took about 4 minutes). Every other step passed: layout
checks, scan shift simulation (chains 1,548 and 1,549 core, 651 dsp, 113
reg), the three reset simulations, the tree measurement and the hand-off
views, each read back to the database's slacks. Commit ecb1c84 doubles the
time-outs (patience = 2) and commits the recorded figures, and the sign-off
command then ran alone on the same database with the release bars, from
22:42 to 23:27:

::

    PASS  gatesim      24 of 24 items passed, 3009 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the release figures.

===================================== ======================== ========================
Figure                                r20 (release 1.3)        r23 (release 1.4)
===================================== ======================== ========================
setup at SS, TT, FF                   +15.2, +315.2, +379.9 ps +12.0, +314.5, +383.1 ps
hold at SS, TT, FF, every mode        +28.1, +10.8, +1.9 ps    +24.1, +14.2, +3.9 ps
core_clk insertion from pin, SS, FF   343.0, 240.6 ps          328.4, 239.1 ps
core_clk skew, SS, FF                 66.5, 54.4 ps            70.0, 62.8 ps
dsp_clk insertion and skew, SS        307.4, 53.8 ps           307.1, 57.9 ps
scheduled sinks within 15 ps          12 of 12                 12 of 12
largest sink miss, SS or FF           12.0 ps (bank 1 wclk)    11.5 ps (bank 1 rclk, FF)
hold buffers                          2.16% (3,668)            2.34% (3,934)
SLVT share                            1.06% (1,023 of 96,451)  1.08% (1,029 of 95,419)
final utilization                     57.83%                   57.44%
clock-pin slew, sign-off              56.3 ps                  55.0 ps
power on the workload                 60.16 mW                 59.95 mW
IR drop, worst rail                   1.44% (10.09 mV)         1.46% (10.24 mV)
coverage, lines and branches          99.0%, 96.9%             99.0%, 97.0%
mutants                               27/30, 19/20             27/30, 19/20
timed endpoints                       62,617                   72,741
===================================== ======================== ========================

The ten worst setup paths of func at SS (+12.0 to +20.6 ps) start at
u_solver.op_q[3], u_solver.sdiag_left_q and u_sequencer.state_q[0]; the ten
worst hold paths at FF are the same register pairs in func, shift and capture
(+3.9 to +8.5 ps, u_solver.diag_m_q to u_solver.a_tval_q first).

Not run: the checksum comparison with r20, since the RTL differs. The
database is not byte for byte any earlier run's. The lock check was N/A in
the --record run, whose clone had no lock folder beside it, and passed in the
release run.
