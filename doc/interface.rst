======================================
Wellspring-LTO Interface Specification
======================================

1 Design
========

Wellspring-LTO (block ``lto``) trains the equalization of one lane of an eight-lane
SerDes port at a time. Lane DSPs send received samples and training symbols on the
capture bus. The block sends quantized receive taps and far-end coefficient requests
on the tap bus, and it reports the far-end status that arrives on a 32-bit input. A
host controls the block and reads its results through a request and acknowledge
register port.

The block has three functional clock domains (core, dsp and reg), which are
asynchronous to each other, and a scan clock. Every data input and output is
registered in its own domain right behind its pin, except tap_ready, which drives the
output stage of the tap bus directly (Wellspring-LTO Specification, section 7). The
arithmetic that produces the
results is specified in the Wellspring-LTO Specification, section 5, and the results
match the reference model built from it exactly.

The block's revision is the low byte of the ID register. The revisions are listed in
the following table. This document describes both, and a statement that holds for one
revision only names it.

========= ======== ===============================================================
Revision  Release  Change
========= ======== ===============================================================
01        1.3      first release
02        1.4      PASS_ERROR interrupt cause (IRQ_STATUS bit 2) and its enable
                   (IRQ_ENABLE bit 2), ID 0x4C544F02. Revision 01 departs
                   from sections 5.3 and 7.4 in two cases: an ABORT that
                   reaches the core as the end word is handed to the queue
                   gives a second end word with ABORTED, and TAPSAT from the
                   last tap quantized is missing from results word 12k + 8
                   and from an aborted end word.
========= ======== ===============================================================

2 Ports
=======

The ports are listed in the following table. All ports are active high unless the
name ends in ``_n``.

============ ===== ===== ========= ==========================================================
Port         Dir   Width Clock     Description
============ ===== ===== ========= ==========================================================
core_clk     in    1               core clock, 850 MHz
core_rst_n   in    1     core_clk  core reset, active low, asynchronous at the pin
dsp_clk      in    1               lane DSP clock, 830.08 MHz
dsp_rst_n    in    1     dsp_clk   dsp reset, active low, asynchronous at the pin
reg_clk      in    1               register port clock, 200 MHz
reg_rst_n    in    1     reg_clk   register port reset, active low, asynchronous at the pin
cap_valid    in    1     dsp_clk   capture beat valid
cap_data     in    163   dsp_clk   capture beat (section 4.2)
cap_ready    out   1     dsp_clk   capture beat accepted when high with cap_valid
tap_valid    out   1     dsp_clk   tap word valid
tap_data     out   64    dsp_clk   tap word (section 5.2)
tap_ready    in    1     dsp_clk   tap word accepted when high with tap_valid
far_status   in    32    dsp_clk   far-end status, four bits per lane (section 6)
reg_req      in    1     reg_clk   register request
reg_we       in    1     reg_clk   1 for a write, 0 for a read
reg_addr     in    12    reg_clk   register address
reg_wdata    in    32    reg_clk   write data
reg_ack      out   1     reg_clk   one-cycle acknowledge
reg_rdata    out   32    reg_clk   read data, valid with reg_ack of a read
reg_irq      out   1     reg_clk   interrupt, level (section 7.5)
test_mode    in    1               0 in func, 1 in shift and capture, selects scan_clk for every domain
scan_en      in    1               0 in func and capture, 1 in shift
scan_clk     in    1               scan shift clock, 100 MHz
scan_in      in    8     scan_clk  scan chain inputs, chain k on bit k
scan_out     out   8     scan_clk  scan chain outputs, chain k on bit k, 0 unless test_mode (below)
============ ===== ===== ========= ==========================================================

Each scan_out bit is the AND of its chain's last flip-flop and test_mode,
followed by a port buffer. With test_mode at 0 the bit is 0 in every state, as
the RTL's tie to 0 states, and with test_mode at 1 it follows the chain. The
scan stitch adds the gate when it joins the chain to the port, so every netlist
from placement on contains it. Up to run r12 the layout's second ECO round added
the gate, so of those runs' netlists only r12's final one contains it.

3 Port timing
=============

Outside delays count from the mean clock arrival at the block's registers of the
port's domain. Every input is driven by BUFx4_ASAP7_75t_R and every output carries
5 fF. The following table gives the outside delays in ``func``.

================ ========= ============= ==============
Interface        Clock     Input delay   Output delay
================ ========= ============= ==============
capture bus      dsp_clk   530 ps        480 ps
tap bus          dsp_clk   590 ps        590 ps
far-end status   dsp_clk   470 ps
register port    reg_clk   2.0 ns        2.2 ns
================ ========= ============= ==============

The minimum outside delay is 0 on every port. In ``shift`` every port has an input
and output delay of 4.0 ns against scan_clk.

4 Capture interface
===================

4.1 Transfer
------------

A beat is transferred at a rising edge of dsp_clk when cap_valid and cap_ready are
both high. The source keeps cap_valid high and cap_data unchanged until its beat is
transferred. cap_ready is a registered output and may change in any cycle. The input
stage holds two beats, so no transferred beat is lost when cap_ready falls.

4.2 Beat format
---------------

A beat carries 16 consecutive received samples of one lane, with the symbol that was
sent at the time of each sample. The following table gives the format.

================== ===========================================================
Bits               Content
================== ===========================================================
[8i+7:8i]          sample i, signed 8-bit two's complement, i = 0 to 15
[129+2i:128+2i]    symbol code of sample i, i = 0 to 15
[162:160]          lane ID, 0 to 7
================== ===========================================================

The symbol codes map to PAM4 levels as given in the following table.

=========== ===========
Code        Level
=========== ===========
0           −3
1           −1
2           +1
3           +3
=========== ===========

4.3 Windows
-----------

A pass captures eight windows of 128 beats from the selected lane. Sample i of beat k
of a window is received sample n = 16k + i of that window, and its symbol is the
symbol a[n] that was sent at that time. A lane's successive transferred beats carry
consecutive symbols throughout a window, so the DSP must send each window from a
stored snapshot of samples and symbols, not from the live stream. Windows are
independent, and nothing is assumed about the symbols between windows.

4.4 Pass arming and stalls
--------------------------

The selected lane is CTRL.LANE, copied at START. Selected-lane beats transferred 16 or
more dsp_clk cycles after the reg_ack of the START write, counted from the reg_clk
edge at which reg_ack rises, belong to the pass. Beats
transferred before the START write's reg_req rises are dropped. A beat transferred in
between may be dropped or taken into the pass, so the source must not send a
selected-lane beat in that interval.

The beats of the pass fill window 1 (beats 0 to 127), then window 2, up to window 8,
1,024 beats in all. During a pass, beats of other lanes are transferred and dropped.

A window is free once the core has released the previous one. If a selected-lane beat
of windows 2 to 8 arrives while its window is not free, it is transferred into the
two-entry input stage and cap_ready falls. One more beat, of any lane, can be
transferred in the cycle in which cap_ready falls. Both beats wait in the input
stage, so neither is dropped, and every later beat waits on the bus with cap_ready
low. The next window always starts with the first waiting beat. A stall lasts at most
1,200 core_clk cycles. At one beat in eight it lasts about 131 core_clk cycles, and
with back-to-back beats about 913 (Wellspring-LTO Specification, section 6.2).
Otherwise cap_ready is high during a pass, except in reset.

After window 8 is filled, and outside a pass, every beat is transferred and dropped
with cap_ready high. cap_ready is low while the dsp or core domain is in reset
(section 9.3).

5 Tap bus
=========

5.1 Transfer
------------

A word is transferred at a rising edge of dsp_clk when tap_valid and tap_ready are
both high. tap_valid and tap_data are registered outputs. A word stays on the bus
unchanged until it is transferred, except that a word on the bus when the core or dsp
domain enters reset is withdrawn (tap_valid falls) and is not sent again. tap_ready
may stay low for any time, and the block waits without a timeout.

5.2 Word formats
----------------

Every word carries the lane in bits [63:61] and its kind in bits [60:58]. Kinds 3 to
7 are not sent. Bits that no field uses are 0.

The RX taps word (kind 0) carries four receive taps, as given in the following
table.

=========== ===========================================================
Bits        Field
=========== ===========================================================
[63:61]     lane
[60:58]     kind, 0
[52:48]     index of the first tap, a multiple of 4 from 0 to 28
[47:0]      four 12-bit signed taps, tap index + k in bits [12k+11:12k]
=========== ===========================================================

Taps 0 to 30 are the receive FFE taps at 2^-14 per LSB, and tap 31 is the α tap at
1/64 per LSB.

The TX request word (kind 1) carries the four far-end coefficients as absolute
values, signed 8-bit at 1/64 per LSB, as given in the following table.

=========== ==================================
Bits        Field
=========== ==================================
[63:61]     lane
[60:58]     kind, 1
[31:24]     post-cursor 2
[23:16]     post-cursor 1
[15:8]      main cursor, always 64
[7:0]       pre-cursor
=========== ==================================

The end-of-pass word (kind 2) closes a pass, as given in the following table.

=========== ================================================================
Bits        Field
=========== ================================================================
[63:61]     lane
[60:58]     kind, 2
[27:24]     far-end status of the lane from the snapshot (section 6)
[23:16]     total receive iterations of the pass
[15:0]      STATUS[15:0] of the pass (section 7.3)
=========== ================================================================

The STATUS field holds DONE = 1 for a completed pass or ABORTED = 1 for an aborted
one, DIVZERO and TAPSAT of the pass, and the lane in bits [10:8]. BUSY, START_IGNORED
and the other bits are 0. A completed pass on lane 5 with no flag gives 0x0502. The
far-end status is taken from the snapshot when the word is formed, in a completed
pass between the transfers of the last RX taps word and the TX request word, and in
an aborted pass after the ABORT is taken.

5.3 Order
---------

A completed pass sends eight RX taps words with the indices 0, 4, 8 and so on up to
28, in that order, then one TX request word, then one end-of-pass word. The pass ends
when its end word is transferred. An aborted pass queues no further RX taps or TX
request word. A word that is already queued or on the bus is sent and stays until it
is transferred, and the end word with ABORTED set follows. No word is sent while the
dsp or core domain is in reset.

6 Far-end status
================

far_status carries four bits per lane, lane k in bits [4k+3:4k]. The block only
reports it. No behaviour of the block depends on it. The following table gives the
bits of one lane.

======= =================================================================
Bits    Meaning
======= =================================================================
[1:0]   status of the last coefficient request: 0 not updated, 1 updated,
        2 at minimum, 3 at maximum
[2]     request seen
[3]     receiver ready
======= =================================================================

The dsp domain registers the pin every cycle, and a toggle handshake keeps a
consistent 32-bit snapshot in the core domain. All 32 bits of a snapshot come from
one dsp_clk cycle, and every snapshot is a value that the pin held, except the 0 that
follows a core reset. A new value reaches the snapshot within 12 dsp_clk cycles plus 12
core_clk cycles. A value held for less than that time may be missed. FAR_CHANGE is set
whenever the snapshot changes, so the first snapshot after a core reset sets it unless
the pin is 0.

7 Register port
===============

7.1 Protocol
------------

All register port signals are sampled and driven on the rising edge of reg_clk. The
host raises reg_req with reg_we, reg_addr and reg_wdata stable and holds them until
it sees reg_ack. reg_ack is high for exactly one cycle, and for a read reg_rdata is
valid in that cycle. The host lowers reg_req in the cycle after reg_ack and keeps it
low for at least one cycle before the next request.

Each access crosses to the core domain and back. With no reset active, reg_ack rises
no later than the 16th reg_clk edge after the first edge that samples reg_req high. After each
reg_ack the block takes no new request until it has sampled reg_req low. An undefined
address reads 0, and a write to it, or to a read-only register, is ignored. Both are
acknowledged.

7.2 Register map
----------------

The registers are 32 bits wide and are listed in the following table. Every register
lives in the core domain.

=============== ============== ====== ============ ==================================
Address         Name           Access Reset        Content
=============== ============== ====== ============ ==================================
0x000           ID             RO     0x4C544F02   block identifier, revision in [7:0]
                                                   (0x4C544F01 at revision 01)
0x001           CTRL           RW     0x14100000   pass configuration
0x002           TOL            RW     0x00000080   stop threshold
0x003           CMD            WO     0x00000000   START and ABORT, reads 0
0x004           STATUS         RO     0x00000000   pass status
0x005           IRQ_STATUS     W1C    0x00000000   interrupt causes
0x006           IRQ_ENABLE     RW     0x00000000   interrupt enables
0x007           FAR_STATUS     RO     0x00000000   far-end status snapshot
0x008           PASS_CYCLES    RO     0x00000000   core cycles of the last pass
0x009           SOLVE_CYCLES   RO     0x00000000   core cycles of the last solve
0x00A           NOISE_LO       RO     0x00000000   noise_acc[31:0]
0x00B           NOISE_HI       RO     0x00000000   noise_acc[47:32]
0x00C           ITERATIONS     RO     0x00000000   receive iterations
0x100 to 0x1FF  RESULTS        RO     kept         results memory (section 8)
=============== ============== ====== ============ ==================================

Bits that no field uses read 0, and writes to them are ignored. The reset values apply
after a core reset. FAR_STATUS holds 0 after a core reset until the first snapshot
arrives.

7.3 Register fields
-------------------

The fields of CTRL are given in the following table.

========= ========= ====== ===========================================================
Bits      Field     Reset  Description
========= ========= ====== ===========================================================
[2:0]     LANE      0      lane to train
[8]       FORCE     0      1 runs every round for ITER_MAX iterations without the stop
                           test
[20:16]   ITER_MAX  16     iterations per round, 1 to 16. 0 and values above 16 read
                           back as written and act as 16
[29:24]   DELAY     20     target delay D in symbols (Wellspring-LTO Specification,
                           section 5.4)
========= ========= ====== ===========================================================

The fields of TOL are given in the following table.

========= ========= ====== ===========================================================
Bits      Field     Reset  Description
========= ========= ====== ===========================================================
[7:0]     TOL       −128   signed. Unless FORCE is set, a round stops early when
                           e + 23 ≤ TOL, where e is the exponent of the normalized
                           r · r, or when r · r is 0
========= ========= ====== ===========================================================

A round that stops on TOL has r · r below about 2^TOL. At the reset value a round in
practice stops early only when r · r is exactly 0.

CTRL and TOL are copied at START. A write during a pass reads back at once and takes
effect at the next START.

The fields of CMD are given in the following table. Writing 0 to a bit has no effect.

========= ========= ===========================================================
Bits      Field     Description
========= ========= ===========================================================
[0]       START     starts a pass on CTRL.LANE
[1]       ABORT     ends the running pass
========= ========= ===========================================================

The fields of STATUS are given in the following table.

========= ============== ==============================================================
Bits      Field          Description
========= ============== ==============================================================
[0]       BUSY           1 from an accepted START until the pass ends
[1]       DONE           the last pass completed with its end word transferred,
                         0 after an aborted pass
[2]       DIVZERO        a division of the pass had a zero divisor
[3]       TAPSAT         a quantized output of the pass saturated
[4]       ABORTED        the last pass was ended by ABORT or by a dsp reset, set
                         as soon as the abort is taken
[5]       START_IGNORED  a START arrived while BUSY was 1
[10:8]    LANE           lane of the running or last pass
[23:16]   STATE          sequencer state. Its encoding is not part of this
                         specification
========= ============== ==============================================================

DONE, DIVZERO, TAPSAT, ABORTED and START_IGNORED clear at the next accepted START. A
read of STATUS whose request starts after the reg_ack of an accepted START returns
BUSY = 1, unless a dsp reset has already ended the pass (section 9.2).

The fields of IRQ_STATUS and IRQ_ENABLE are given in the following table. Writing 1
to an IRQ_STATUS bit clears it.

========= ============ ===================================================================
Bits      Field        Set when
========= ============ ===================================================================
[0]       PASS_DONE    a pass ends, completed or aborted
[1]       FAR_CHANGE   the far-end status snapshot changes value
[2]       PASS_ERROR   a pass ends, completed or aborted, with DIVZERO or TAPSAT set.
                       Revision 02 only
========= ============ ===================================================================

IRQ_ENABLE bits [2:0] enable the same causes. At revision 01 bit 2 of both registers
reads 0 and ignores writes. DIVZERO and TAPSAT are held until the next accepted START,
so PASS_ERROR shows the flags of the pass that has just ended, also when ABORT or a dsp
reset ended it.

The counting registers are given in the following table. Each is final when the pass
ends. During a pass each may hold the value of the previous pass or the count so far,
and after an aborted pass their values are not specified.

=============== ========= ====================================================================
Register        Bits      Content
=============== ========= ====================================================================
PASS_CYCLES     [31:0]    core cycles from the cycle after an accepted START to the
                          cycle in which the core sees the end word transferred
SOLVE_CYCLES    [31:0]    core cycles from the cycle after the end of the noise estimate
                          to the results write of word 12k + 8
NOISE_LO        [31:0]    noise_acc[31:0]
NOISE_HI        [15:0]    noise_acc[47:32]
ITERATIONS      [7:0]     receive iterations of all three rounds
ITERATIONS      [15:8]    receive iterations of round 1
ITERATIONS      [23:16]   receive iterations of round 2
ITERATIONS      [31:24]   receive iterations of round 3
=============== ========= ====================================================================

SOLVE_CYCLES includes the handover of the eight RX taps words to the tap-word queue,
one cycle per word while the queue accepts. A tap sink that holds one of RX words 0
to 6 on the bus therefore lengthens it by up to the held time plus two cycles per
held word.

7.4 Pass control
----------------

A START while BUSY is 0 starts a pass on CTRL.LANE with the CTRL and TOL values of
that moment. A START while BUSY is 1 is ignored and sets START_IGNORED.

A completed pass ends when its end word is transferred. In one core cycle BUSY then
falls, DONE and PASS_DONE are set, and results word 12k + 10 is written (section 8).
A STATUS or IRQ_STATUS read in that cycle already shows DONE and PASS_DONE, and at
revision 02 PASS_ERROR.

An ABORT during a pass sets ABORTED at once. The solver operation in progress
completes, which takes at most 286 core_clk cycles, and no further operation or tap
word starts. With no solver operation in progress (capture, correlation, noise
estimate), the end word follows at once. The end word with ABORTED set then follows as in section 5.3, and when
it is transferred the pass ends as above, with DONE left at 0. A dsp reset during a
pass ends it in the same way but without an end word, as soon as the operation in
progress completes. An ABORT outside a pass has no effect, and so has an ABORT that
arrives after the end word has been handed to the tap-word queue. A write with both
START and ABORT aborts a running pass and counts as an ignored START. Outside a pass
it starts a pass.

7.5 Interrupt
-------------

reg_irq is a registered output in the reg domain. It is high when any bit is set in
both IRQ_STATUS and IRQ_ENABLE, over bits [2:0] at revision 02 and bits [1:0] at
revision 01. It follows a change of either register within 8 reg_clk cycles. reg_irq
is low while the reg or core domain is in reset.

8 Results memory
================

The results memory is 128 words of 64 bits. It is read at RESULTS addresses 0x100 to
0x1FF, where the word is (address − 0x100) >> 1, and address bit 0 selects bits [31:0]
(0) or bits [63:32] (1). Its content is not reset and is undefined after power-up.

Lane k (0 to 7) uses words 12k to 12k + 11, words 0 to 95 in all. The following table
gives the words of one lane.

=========== ============= ===============================================================
Word        Bits          Content
=========== ============= ===============================================================
12k + w     [12j+11:12j]  RX tap 4w + j, w = 0 to 7, j = 0 to 3, as on the tap bus
12k + 8     [31:0]        TX request, as bits [31:0] of the TX request word
12k + 8     [47:32]       STATUS[15:0], as in the end-of-pass word
12k + 9     [47:0]        noise_acc
12k + 10    [31:0]        pass cycles, equal to PASS_CYCLES
12k + 10    [39:32]       ITERATIONS[7:0]
12k + 11    [63:0]        0
=========== ============= ===============================================================

Words 96 to 119 hold the residual log of the last pass. Entry k (0 to 47) is the
r · r of iteration k, counted over the three rounds in order. It is in word 96 + k/2
(integer division), bits [32(k mod 2)+31 : 32(k mod 2)], with the format given in the
following table.

=========== ===================================================
Bits        Field
=========== ===================================================
[23:0]      mantissa of r · r after the iteration
[31:24]     exponent of r · r, low 8 bits
=========== ===================================================

The number of entries reached is ITERATIONS[7:0]. Entries not reached keep their old
content, except that a word holding one reached and one unreached entry has the
unreached half written 0.

Words 120 to 127 hold h_q of the last pass, cursor 4w + j in word 120 + w, bits
[16j+15:16j].

The pass writes word 12k + 9, word 12k + 11 and the h_q words in the ten core cycles
after the noise estimate. A residual log word is written once both its entries are
known, and an unpaired last entry is written with a zero upper half when the receive
rounds end. Each RX taps word is written to word 12k + w as it is handed to the
tap-word queue, and word 12k + 8 with the TX request word. Word 12k + 10 is written
last, when the pass ends (section 7.4). After an ABORT or a dsp reset the pass writes
only word 12k + 10, when it ends, and the content of every result word that an
aborted pass wrote is not specified.

9 Resets
========

9.1 Minimum lengths
-------------------

All three functional clocks must run during every reset. The rules of this document
hold with each functional clock within 5% of its nominal rate (section 2), in any
phase. At such rates each reset minimum is eight cycles of its own clock and six of
its slowest partner clock, and never below the following table.

=========== ========
Reset       Minimum
=========== ========
core_rst_n  30 ns
dsp_rst_n   10 ns
reg_rst_n   40 ns
=========== ========

Any combination of resets may be asserted together or overlap, each for at least its
minimum length.

9.2 Reset of one domain alone
-----------------------------

The effect of each reset alone is given in the following table.

=========== ==========================================================================
Reset       Effect
=========== ==========================================================================
core_rst_n  A running pass is abandoned without an end word, and every unit returns to
            idle. The registers take their reset values, so STATUS and IRQ_STATUS are
            cleared, and FAR_STATUS reads 0 until the first snapshot arrives. The
            results memory keeps its content. The capture and tap handshakes return
            to idle on the dsp side.
dsp_rst_n   The capture and the tap-word queue return to idle, and captured windows are
            discarded. A running pass ends with ABORTED and PASS_DONE once the solver
            operation in progress completes, and it sends no further tap word. Outside
            a pass the reset changes no register. The far-end status snapshot keeps
            its last value until the dsp domain is out of reset. The register port
            keeps working.
reg_rst_n   The bridge returns to idle and an access in flight is not acknowledged.
            A running pass continues. The registers and IRQ_STATUS keep their values.
=========== ==========================================================================

A START that reaches the core while the dsp domain is in reset starts a pass that
ends at once with ABORTED and PASS_DONE and sends no tap word. A START whose reg_req
is first sampled high after dsp_rst_n has risen runs normally. One sampled earlier
may end at once in the same way.

9.3 Ports during reset
----------------------

No port accepts a transfer while any domain behind it is in reset. The following
table gives the blocking rules.

=========== ==================== ====================================================
Port        Blocked while        Behaviour
=========== ==================== ====================================================
cap_ready   dsp or core in reset low
tap_valid   dsp or core in reset low, a word on the bus is withdrawn
reg_ack     reg or core in reset never given, the request is not answered
reg_irq     reg or core in reset low
=========== ==================== ====================================================

A domain is in reset at its own ports from at most 3 cycles of its clock after its pin
falls. A partner domain's reset reaches a port 3 cycles of the port's clock later than
that. The registered output adds one more cycle. The same delays apply after a pin
rises. A transfer in the interval after a pin falls may complete, and its beat, word
or access is then lost. A pass whose end word is transferred in that interval ends
with DONE or with ABORTED.

A transfer offered in the first cycle after a reset ends waits until its port is free
again and then completes normally. cap_ready rises within 10 dsp_clk cycles once
dsp_rst_n and core_rst_n are both high. A register request that was not acknowledged
before a reset is not answered during it. If the host keeps reg_req high, the bridge
takes it as a new request once the reg and core domains are out of reset, and
acknowledges it within 24 reg_clk cycles after reg_rst_n and core_rst_n are both high.
A write that was not acknowledged may already have been performed once. A write that
was acknowledged is never performed again.

10 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one address
or resource.

================================================== ====================================================
Case                                               Outcome
================================================== ====================================================
CTRL or TOL written during a pass                  reads back at once, used from the next START
IRQ_ENABLE written during a pass                   takes effect at once
IRQ_STATUS cleared in the cycle its cause sets it  the bit stays set
read of a result word while the pass writes it     returns the old or the new 32-bit half (order free)
read of a counting register during a pass          previous value or the count so far (order free)
result write and results read in one core cycle    the write goes first and the read waits one cycle,
                                                   within the 16-cycle acknowledge
beats of other lanes during a pass                 transferred and dropped, and they wait while
                                                   cap_ready is low like any beat
selected-lane beat while its window is not free    taken into the input stage, then the bus waits
                                                   with cap_ready low (section 4.4)
selected-lane beats after window 8                 transferred and dropped
tap_ready held low                                 the word stays, the pass does not end, BUSY stays 1
                                                   and PASS_CYCLES keeps counting
far_status change meets a snapshot use             the end word or FAR_STATUS holds the old or the
                                                   new snapshot (order free), never a mix
START while BUSY                                   ignored, START_IGNORED set, the pass goes on
START and ABORT in one write                       as in section 7.4
ABORT during a pass                                the pass ends as in section 5.3 and section 7.4
ABORT after the end word is queued                 no effect, the pass completes
START while the dsp domain is in reset             as in section 9.2
ABORT while a beat waits for a window              the waiting beat is dropped and the bus runs
reset of one domain in mid-traffic                 as in section 9.2 and section 9.3
================================================== ====================================================

11 Performance
==============

A pass on a lane that receives one beat in eight, with FORCE set and ITER_MAX 16 (48
receive iterations), takes at most 36,000 core cycles as read in PASS_CYCLES. The
nominal pass takes 35,096 in the signoff bench run, test=workload (Wellspring-LTO
Specification, section 6.4). Every tap word, register value and result word of a
completed pass equals that of the reference model for the same beats and
configuration.
