============================
Wellspring-LTO Specification
============================

1 Design
========

Wellspring-LTO (block ``lto``) is the link-training optimizer of an eight-lane,
200G-per-lane linear-drive-optics SerDes port. The port drives optics without a
module DSP, so the far-end transmit FFE and the local receive FFE are trained
together. The block trains one lane at a time.

For the selected lane the block captures eight windows of 2,048 received samples
with the PAM4 training symbols that were sent. It correlates the samples with the
symbols to estimate the pulse response over 32 cursors, and it measures the
residual noise power against the reconstructed signal. From these it builds the
MMSE normal equations for 31 receive FFE taps and a 1 + αD target, and solves them
by conjugate gradient (CG) in 24-bit block floating point. Between the receive
rounds it solves for a four-tap far-end transmit FFE and rebuilds the equations
with it. The quantized receive taps and the far-end coefficient request leave on
the tap bus, and the results of each lane are kept in a memory that the register
port reads.

The block is one flat level in ASAP7. It runs at 850 MHz at SS, 0.63 V, 100 C, and
contains nine SRAM macros and 91,810 standard cells after synthesis (run r07), about
1.9 times the 49,000 cells of the plan (section 3.1). The number of MAC lanes in the solver is the
parameter ``MAC_LANES``, 4 by default and 5 as the only other legal value.

The ports, protocols, registers and results memory are specified in the
Wellspring-LTO Interface Specification. This document gives the structure, the
arithmetic, the cycle budget and the physical plan.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has three functional clocks, which are asynchronous to each other, and
one scan clock. They are listed in the following table.

========== ========== ================= ========== =================================================
Clock      Period     Source            Pin edge   Domain
========== ========== ================= ========== =================================================
core_clk   1176.5 ps  port PLL, 850 MHz east       everything not listed below
dsp_clk    1204.7 ps  lane DSP,         south      capture write side, tap bus, far-end status
                      830.08 MHz
reg_clk    5000 ps    management bus    west       register port bridge
scan_clk   10000 ps   test port         east       every flip-flop in scan shift
========== ========== ================= ========== =================================================

Setup uncertainty is 3% of each period (35.3, 36.2, 150 and 300 ps) and hold
uncertainty is 8 ps. Every cell and net carries a 5% early and late derate. The
SRAM macros have only a typical view and carry 10%.

Each functional clock pin passes through one ``lto_clock_mux`` whose select is
test_mode (0 selects the functional clock, 1 selects scan_clk). Its output is the
root clock of the domain. The correlator, the noise estimator and the solver each
run behind an ``lto_clock_gate``, which wraps ICGx1_ASAP7_75t_L with scan_en on its
test enable. In the register bridge a fourth gate clocks only the request capture
register. Synthesis adds an ICGx1_ASAP7_75t_L wherever at least eight registers share
an enable, 57 gates in run r10, the flow run of the committed configuration
with the frozen outline. Their test enable
is tied low in the netlist and is moved to scan_en by the scan swap.

2.2 Modes
---------

The block has three modes, named ``func``, ``shift`` and ``capture`` in every
constraint file, limit and report. In ``func``, test_mode and scan_en are 0 and the
three functional clocks run. In ``shift``, test_mode and scan_en are 1 and the root
muxes select scan_clk, so shift uses the functional clock trees.

Scan capture, the ``capture`` mode, has test_mode at 1 and scan_en at 0. All three domains then run on scan_clk, the scan flip-flops take
their D inputs and the clock gates follow their functional enables. The capture
paths are thus the functional paths clocked by scan_clk, and shift timing checks
all of them. The D pin of the SDFH scan flip-flop and the ENA pin of the ICG clock
gate carry their setup and hold checks twice in the ASAP7 Liberty views, once for
scan_en low and once without a condition. The unconditioned values are the larger
of the two at each slew and corner, and the timer applies them with scan_en held
at 1. Shift therefore checks each D and ENA pin against scan_clk with the values
that apply in capture, through the same clock paths and with the same
uncertainty, derates and port budgets. The following table gives the timing of
each class of capture path in the two modes.

==================== ===================================== =====================================
Capture path         Timing in func                        Timing in shift
==================== ===================================== =====================================
Within one domain    setup and hold on the domain's        setup and hold on scan_clk, hold
                     clock, clock gate enables included    slack as in func
SRAM macros          setup and hold on the domain's clock  setup and hold on scan_clk, hold
                                                           slack as in func
Between domains      bounded by one destination period,    setup and hold on scan_clk
                     no hold check
Ports                budgets of section 7 on the port's    4.0 ns against scan_clk, minimum 0
                     clock
scan_en              held at 0                             free, 4.0 ns against scan_clk,
                                                           minimum 0
==================== ===================================== =====================================

Hold within one domain and at the macros is the same in both modes, because launch
and capture share the clock path down to below the root mux and the timer removes
that common part. Setup in capture has more than 5 ns of slack at SS, since the
scan_clk period is 10 ns. Timed on its own on the routed database of run r12, with
test_mode at 1 and scan_en at 0, capture gave the same 20,875 endpoints as shift,
none with a hold slack more than 0.05 ps from shift's. The sign-off command times
capture as a mode of its own, so that its clock and port limits bind, and the flow
repairs it through shift. The worst hold slack
was +1.5 ps at FF and +32.8 ps at SS, on a register path inside the solver, and
the 175 endpoints reached from another domain had at least +11.0 ps at FF and
+41.0 ps at SS.

Shift timing also times the transitions of scan_en between shift and capture,
because shift mode leaves scan_en free with the shift budget. It then times
every scan flip-flop's D and SI paths and every clock gate's enable and test
enable at once. In run r23 the worst setup path of shift mode at SS ran from
scan_en to a clock gate's test enable, 1.11 ns after the port (slack +4.42 ns
with the 4.0 ns budget), and sign-off passed setup and hold at all 10,110 pins
at SS, TT and FF. Counted from the scan_clk edge at the block's pin, the shift views
give scan_en a setup of 849 ps and a hold of 278 ps at SS (419 and 174 ps at FF).
The tester must therefore change scan_en no sooner than 0.3 ns after a scan_clk
rising edge and no later than 0.9 ns before the next one.

2.3 Resets
----------

Each domain has an active-low reset pin (core_rst_n, dsp_rst_n, reg_rst_n), which is
asynchronous at the pin. An ``lto_sync`` in the domain synchronizes it to the level
``<domain>_reset``, active high, which every register of the domain uses as a
synchronous reset. No flip-flop has an asynchronous reset, because the ASAP7 scan
flip-flop has none. The clocks run during reset.

Each in-reset level is synchronized again into every partner domain
(core_reset_in_dsp, core_reset_in_reg, dsp_reset_in_core, reg_reset_in_core). The
dsp and reg domains do not exchange data, so they are not partners. The three reset
synchronizers and these four cross-domain synchronizers are placed in the top module.

Three rules keep the crossings sound when only one domain is reset. Every clock gate
is enabled while its own domain or a partner domain is in reset. Crossing state
(toggles, held data registers and synchronizers) is clocked by the ungated root
clock, never behind a unit gate. A handshake across a boundary returns to idle on
both sides while either side is in reset. Without the first two rules a closed gate
would keep the synchronous reset away from a unit's handshake registers.

For the third rule a source toggle is reset only by the reset of its own domain. The
destination side echoes the toggle while either domain is in reset, and drops the tap
word or register access that it carries. The partner's in-reset level never arrives
later than the toggle change that the reset causes, so no stale word or access is
seen, whatever the length of the reset. After a dsp reset the tap bus keeps dropping
words for two more dsp_clk cycles, which covers a word that the core launched just
before it saw the reset.

The minimum length of each reset is at least eight cycles of its own clock and six
cycles of its slowest partner clock. Eight own cycles allow up to three for the pin
to pass the reset synchronizer and five more in reset, which cover the five stages
of the MAC lane pipeline. Six partner cycles allow
three for the in-reset level to reach the partner through its synchronizer, one for
the partner's side of each handshake to return to idle, and two for that idle value
to come back before this domain leaves reset. The following table derives the
lengths.

=========== ========== ============ =============== ============= =========
Reset       Own clock  8 own cycles Slowest partner 6 partner     Minimum
                                                    cycles
=========== ========== ============ =============== ============= =========
core_rst_n  1176.5 ps  9.4 ns       reg_clk         30.0 ns       30 ns
dsp_rst_n   1204.7 ps  9.6 ns       core_clk        7.1 ns        10 ns
reg_rst_n   5000 ps    40.0 ns      core_clk        7.1 ns        40 ns
=========== ========== ============ =============== ============= =========

The effect of each reset alone and the port behaviour around it are given in the
Wellspring-LTO Interface Specification, section 9.

3 Units and data flow
=====================

3.1 Units
---------

The block is built from the units in the following table. The plan column holds the
estimates of the Wellspring-LTO block architecture, section 4. The synthesis column
holds the flow's per-unit count, which synthesizes the design again with its
hierarchy kept, here with the settings of the first synthesis (the stock speed script
of ABC, no Booth multipliers). A macro counts as one cell, and the wrappers are
counted in their units.

================== ========= ============================================= ===================== ========== ===========
Unit               Clock     Function                                      Macros                Plan       Synthesis
================== ========= ============================================= ===================== ========== ===========
lto_capture        dsp, core input stage, lane filter, window writer,      3 x lto_sram_capture  2,500      2,224
                             window reader, window handshake
lto_correlator     core      32 cursors x 2 samples per cycle, 24-bit                            9,000      12,944
                             accumulators, h_q in place
lto_noise          core      signal reconstruction from h_q, squared                             6,000      22,374
                             residual sum
lto_mac_lane (x4)  core      operand registers, multiplier, aligner,       1 x lto_sram_vector   4 x 4,000  4 x 7,679
                             48-bit accumulator, write buffer              each
lto_solver         core      normal-equation builder, dot-product          lto_sram_matrix       5,500      24,824
                             reduction, divider, transmit FFE solve,
                             output quantization
lto_sequencer      core      pass control, CG loop, round alternation,                           2,500      4,001
                             results writes
lto_tap_update     core, dsp tap-bus queue and crossing, far-end status                          2,500      799
                             snapshot
lto_reg_bridge     reg, core request and acknowledge crossing, registers,  lto_sram_results      3,000      1,124
                             results reads
top level          all       clock muxes, synchronizers, glue                                    2,000      41
Total                                                                                            49,000     99,047
================== ========= ============================================= ===================== ========== ===========

The first synthesis of the RTL counted 90,941 cells flat, with 9,538 flip-flops. The
per-unit total is larger because the flat netlist is optimized across the unit
boundaries (the per-unit count holds 9,984 flip-flops). The flow run of the committed
configuration gave 98,677 cells flat in run r03 with 9,538 flip-flops, and after the
placement retiming 91,810 cells with 10,053 flip-flops in run r07. The per-unit
count with the committed settings totals 128,943 cells, 31% above that flat figure,
of r03, so it is not used for the split.

The design is therefore about 1.86 times the planned size at the first synthesis and
about 1.9 times in run r07. Three units account for most of the
excess:

* The noise estimator takes two samples per cycle, so it sums 64 eighteen-bit terms
  in every cycle. This adder tree alone is about two thirds of its logic.
* The solver holds the builder and transmit-solve data paths, the exponent and
  headroom bookkeeping of every vector, and a 512-bit store of the pulse response.
  ASAP7 flip-flops have no enable, so every register that holds a value gets a
  multiplexer in front of it.
* The multiplier of a MAC lane is about 2,450 cells, so each lane is nearly twice
  its estimate.

The committed configuration maps the multipliers as Booth multipliers and runs ABC
with the clock period as its delay target. With the stock speed script, ripple chains
in counters, adders and partial products missed the core period by 347 ps at
synthesis. With the committed script every core path meets the period at synthesis,
and the flat netlist has 7,736 cells more than the first synthesis.

3.2 Data flow
-------------

Capture beats arrive on the dsp_clk bus. ``lto_capture`` keeps the beats of the
selected lane and writes each one as a row of the three capture macros. It toggles
a progress bit every 16 rows, with the count of completed 16-row groups and the
window number held beside it. The capture unit reads each row back once the count
has passed it and sends it to the correlator as a stream of sample pairs, so filling
and correlating overlap. After the last read of a window the core toggles a release
bit, and the writer starts the next window only when it sees the release. The
correlator releases windows 1 to 7.

After the final pair the correlator turns its accumulators into h_q in place and
sends h_q once to ``lto_noise``. The capture unit then reads window 8 again for the
noise estimator, and window 8 is released after that read.

When the front end has h_q and the noise sum, ``lto_sequencer`` runs the solve. The
builder in ``lto_solver`` writes the normal matrix into the matrix macro and the
right-hand side into the vector macros. A matrix-vector product reads one matrix
word per cycle. Each word holds column j of one group of rows, and the element p_j
read from its lane's vector macro is broadcast to all lanes. Dot products are
reduced across the lanes in ``lto_solver``, which also holds the divider. After
round 3 the solver quantizes the results, and the sequencer hands each tap word to
``lto_tap_update`` and writes it to the results memory in the same step. One unit,
the sequencer, writes the results memory.

3.3 MAC lane pipeline
---------------------

The MAC lane pipeline has fixed stages, which are given in the following table. The
stage names are those of the RTL.

=========== ==================================================================
Stage       Work
=========== ==================================================================
read        vector macro word, matrix field and broadcast element; each lane
            selects its two multiplier operands into op_x_q and op_y_q
E1          two partial products of 12 x 24 bits, shift of the second operand
            of a vector update
E2          sum of the partial products, the 48-bit product
E3          aligner: the product shifted into place (right by 5 for an
            accumulation)
E4          48-bit accumulator, loaded or added, or for a vector update loaded
            with the aligned product plus the second operand
E5          store shift into the one-word write buffer
=========== ==================================================================

Macro clock to output is 240 ps with its derate, then comes the route to the operand
registers. The macros have only a typical view, so that figure is an estimate. Row
read to accumulated result is 5 cycles, against a limit of 8.

In a matrix-vector product A and p each have one block exponent, so the aligner only
drops the five guard bits. In the vector updates (x + αp, r − αAp, p = r + βp) the
second operand is added as the accumulator loads, so the accumulator input needs only
load and add. The multiplier starts at the lane's own operand registers, and the
select of the broadcast element lies in the read stage ahead of them, so the read
stage, not the multiplier, carries the multiplexer.

Each lane takes its own p elements off the broadcast into the low half of its write
buffer while the row accumulates, so each (p, Ap) word is written whole. The buffer
holds the word until the single-port vector macro has a cycle without a read. Each
lane also tracks the headroom of the halves it writes.

3.4 Number of MAC lanes
-----------------------

``MAC_LANES`` is 4. With 5 lanes the system takes 224 matrix words, the nominal solve
takes 22,339 cycles instead of 24,585 (section 6.3), and the block grows by about
7,700 cells, one more lane. The pass fits the budget with 4 lanes, so the fifth lane
is not used, because it would move the block further from its planned size. With 3
lanes the system needs 352 matrix words, which the 256-word macro cannot hold, so 3
is not supported.

4 Memories
==========

4.1 Macros and wrappers
-----------------------

The block uses nine kit macros, each instantiated only through its wrapper. The
following table lists them.

================== ====================== ===== ============== ============== =================
Wrapper            Macro                  Count Size (um)      Area (um2)     Instances
================== ====================== ===== ============== ============== =================
lto_sram_capture   fakeregfile_128x64     3     8.36 x 33.60   842.7          u_capture banks
lto_sram_vector    fakeram7_128x64        4     16.72 x 21.60  1,444.6        one per MAC lane
lto_sram_results   fakeram7_128x64        1     16.72 x 21.60  361.2          u_reg_bridge
lto_sram_matrix    fakeram_256x128        1     16.72 x 84.00  1,404.5        u_solver
Total                                     9                    4,053.0
================== ====================== ===== ============== ============== =================

The wrapper ports and their rules are as follows.

* ``lto_sram_capture`` has ports wclk, wen, waddr[6:0], wdata[63:0], wmask[63:0],
  rclk, ren, raddr[6:0] and rdata[63:0]. A write changes the bits where wmask is 1.
  Read data appears after the rclk edge that samples ren and raddr (one cycle of
  latency).
* ``lto_sram_vector`` and ``lto_sram_results`` have ports clk, ce, we, addr[6:0],
  wdata[63:0] and rdata[63:0]. ``lto_sram_matrix`` has the same ports with
  addr[7:0], wdata[127:0] and rdata[127:0]. These are single port with one cycle of
  read latency. A write cycle does not read, and rdata after a write cycle is
  undefined and is never used.

The behavioural models of the kit macros carry the kit module and pin names. A write
replaces the word. Read data is registered at the clock edge when ce (ren) is high and
the cycle is not a write, and rd_out holds its value while ce is low.

4.2 Capture window layout
-------------------------

A window occupies all three capture macros. Row k (0 to 127) holds beat k of the
window, so it holds received samples 16k to 16k + 15. The following table gives the
row format.

=============== ============== ================================================
Bank            Row bits       Content of row k
=============== ============== ================================================
sample bank 0   [8i+7:8i]      sample 16k + i, i = 0 to 7 (cap_data[63:0])
sample bank 1   [8i+7:8i]      sample 16k + 8 + i, i = 0 to 7 (cap_data[127:64])
symbol bank     [2i+1:2i]      symbol code of sample 16k + i, i = 0 to 15
                               (cap_data[159:128])
symbol bank     [63:32]        written 0
=============== ============== ================================================

4.3 Matrix layout
-----------------

With L = ``MAC_LANES`` lanes and G = ceil(32 / L) row groups, row r = L·g + l of the
system belongs to lane l at element g. Rows 32 to L·G − 1 are padding and are zero in
A, b, x, r and p. Matrix word 32g + j holds column j of rows L·g to L·g + L − 1, with
row L·g + l in field l (bits 24l + 23 : 24l). Padding columns j ≥ 32 do not exist. The
following table gives the layout for both lane counts.

=========== ==== ======================= ============== ===================
MAC_LANES   G    Words used              Fields used    Unused bits
=========== ==== ======================= ============== ===================
4           8    0 to 255                [95:0]         [127:96], written 0
5           7    0 to 223                [119:0]        [127:120], written 0
=========== ==== ======================= ============== ===================

The builder and the transmit solve also use the matrix macro as scratch, as given in
the following table. A Toeplitz word for offset d holds element d + l in field l, so
one read gives every lane its own element.

================== ============================= ============================================
Step               Words                         Content
================== ============================= ============================================
build, lags        0 to 31                       Toeplitz words of h, field l = h[d + l]
build, matrix      0 to 32G − 1                  A, written over the Toeplitz words
transmit solve     d + L − 1, d = −(L − 1) to 31 Toeplitz words of h0
transmit solve     64 to 125                     Toeplitz words of g
transmit solve     128 to 131                    the 4 x 4 matrix G, one column per word
================== ============================= ============================================

The transmit solve overwrites A, so the rebuild after it writes the whole matrix
again.

4.4 Vector layout
-----------------

The vector macro of lane l holds the lane's elements g = 0 to G − 1 (rows L·g + l).
Vector elements are 24-bit mantissas. The exponent and headroom of each vector are
held in registers of the solver. Pairs that are used together share a word, so that
one access serves both. The following table gives the word map.

============================ ====================== ====================== ==========================
Words                        Bits [23:0]            Bits [47:24]           Use
============================ ====================== ====================== ==========================
0 + g                        p                      Ap                     CG iteration
0 + g, warm round start      x                      q = A x                r = b − q
8 + g                        r                      x                      CG updates
16 + g                       b                      0                      right-hand side
24 + g                       h0                     0                      transmit solve
32 + s, s < ceil(31 / L)     lag R(L·s + l)         0                      build
40 + k, k < ceil(62 / L)     g[L·k + l]             0                      transmit solve
56                           transmit p             transmit Ap            transmit CG
57                           transmit r             transmit c             transmit CG
58                           right side q           0                      transmit CG
59                           picked v_l             picked u_l             right side q
60                           Gamma(l)               0                      4 x 4 matrix
64 + g                       rebuilt h              0                      rebuild
============================ ====================== ====================== ==========================

Bits [63:48] of every word are written 0. The transmit solve uses lanes 0 to 3 as
rows 0 to 3 of its system, one element per lane. The words from 24 up are internal to
the solver and are not visible at any port.

4.5 Results memory
------------------

The results memory (128 x 64) holds per-lane results, the residual log and h_q of
the last pass. Its layout is given in the Wellspring-LTO Interface Specification,
section 8.

5 Arithmetic
============

This section is bit exact. The reference model implements it as written, and the
RTL matches the model in every result and every logged residual.

5.1 Correlator and pulse response
---------------------------------

Window sample n runs from 0 to 2047. y[n] is the signed 8-bit sample and a[n] is the
PAM4 level of the symbol sent at that time. Symbol code 0, 1, 2 and 3 maps to the
level −3, −1, +1 and +3. The symbol history is cleared at the start of every window,
so a[m] = 0 for m < 0.

The correlator has 32 accumulators acc[c], c = 0 to 31, each 32-bit signed. They are
cleared at the start of the pass, and for each of the eight windows and each n::

    acc[c] += y[n] * a[n - c]

The correlator takes two samples per core cycle for all 32 cursors in parallel. The
PAM4 products are formed by shift and add. By the bound of section 5.8 every acc[c]
fits 24 bits, so the correlator keeps 24 bits per cursor and acc[c] is their sign
extension, equal bit for bit to the 32-bit sum. The normalized pulse response is::

    h_q[c] = sat16((acc[c] * 13107 + 2^21) >>> 22)

sat16 clamps to [−32768, 32767] and ``>>>`` is an arithmetic shift (floor). The
factor 13107 / 2^22 is within 0.002% of 1/320. It divides by the 16,384 samples and
the mean symbol energy of 5 and scales to 1/256 of a sample LSB, so h_q is the pulse
response in units of 1/256 LSB.

5.2 Noise
---------

The noise estimator reads window 8 again once h_q is known. For n = 32 to 2047::

    yhat[n]   = sum over c = 0..31 of h_q[c] * a[n - c]
    e[n]      = clamp(y[n] * 256 - yhat[n], -131071, +131071)
    noise_acc = sum of e[n]^2                  (unsigned, 48 bits)
    d_noise   = (noise_acc * 13) >> 17         (unsigned)

d_noise is the noise variance over the symbol energy in units of 2^-16 LSB^2. The
factor 13 / 2^17 approximates 1 / (2016 x 5).

5.3 Block floating point
------------------------

A mantissa m is 24-bit two's complement. A vector v has mantissas m_i and one
exponent e_v (an integer, held as 10-bit signed), and element i has the value
m_i · 2^e_v. lz(m) is the number of bits after the sign bit that equal the sign bit
(0 to 23, and 23 for 0 and −1). The headroom H(v) is the minimum of lz(m_i) over the
vector (23 for an all-zero vector). Every writer tracks the headroom of what it
writes, and the headroom of every stored vector is recomputed from the stored
mantissas. A shift ``>>>`` by 48 or more gives 0 or −1. Saturation is never needed
where a rule below bounds the result, and the reference model asserts each bound.

The rules are as follows::

    Accumulation (K terms)
      acc = sum over k of ((ma_k * mb_k) >>> 5)       48-bit signed, exact products

    Store, vector element from K <= 32 terms of vectors a, b
      s = max(0, 23 - H(a) - H(b))
      m = acc >>> s
      e = e_a + e_b + 5 + s

    Store for 32 < K <= 64 terms (transmit lags only)
      s = max(0, 24 - H(a) - H(b)), otherwise as above

    Scalar from a dot product d (sum of the per-lane accumulations, exact, 50 bits)
      n = redundant sign bits of d held as 50 bits (0 to 49)
      d == 0:   m = 0, e = 0, zero flag set
      n >= 26:  m = d << (n - 26)
      n <  26:  m = d >>> (26 - n)
      e = e_a + e_b + 5 + (26 - n)

    Division q = a / b of scalars
      m_b == 0: q = 0 (m = 0, e = 0), DIVZERO set
      m_a == 0: q = 0, no flag
      else:     Q   = floor((|m_a| << 22) / |m_b|)       restoring division
                m_q = Q, negated if sign(m_a) xor sign(m_b)
                e_q = e_a - e_b - 22

    Vector update v_new = v + c * u (scalar c, vectors u, v)
      tt    = e_c + e_u + 46 - H(u) - lz(m_c)
      tv    = e_v + 23 - H(v)
      top   = max(tt, tv) + 1
      e_new = top - 23
      t_i   = m_c * m_u_i                                exact 48 bits
      m_new_i = shift(t_i, e_new - e_c - e_u) + shift(m_v_i, e_new - e_v)
      shift(x, k) = x >>> k for k >= 0, x << (-k) for k < 0
      u all zero or m_c == 0: tt = -infinity, so top = tv + 1
      both zero:              e_new = e_v, m = 0

    Negation -c:  m = -m_c
    Copy:         mantissas, exponent and headroom unchanged

The magnitude of a normalized scalar from a dot product lies in [2^22, 2^23). In a
vector update both terms are below 2^22 in magnitude, so their sum fits 24 bits.
Negation never overflows, because normalized scalars and quotients are below 2^23 in
magnitude.

A quotient of two normalized scalars lies in (2^21, 2^23), so it fits. The transmit
FFE division of section 5.6 divides vector elements, which need not be normalized.
Where the exact Q is 2^23 or more, m_q is clamped to 2^23 − 1 before the sign is
applied. Both operands share one exponent, so the quotient is then at least 2 in
magnitude, and its 8-bit TX coefficient ends at the limit of its range. A positive
one saturates to 127 and sets TAPSAT. A negative one rounds to exactly −128 and sets
no flag.

5.4 Normal equations
--------------------

The unknowns (N = 32) are the receive FFE taps w[0] to w[30], in units of 1/LSB, and
the scaled target coefficient ahat, with α = 32 · ahat.

The builder works on a BFP pulse response h of 32 elements. For the first build the
mantissas are h_q[c], sign-extended, with e_h = −8. The builder first normalizes h
to a headroom of exactly 8 (16-bit mantissas). With H = H(h)::

    H > 8:  m <<= (H - 8),  e_h -= (H - 8)
    H < 8:  m >>>= (8 - H), e_h += (8 - H)

h0, used by the transmit solves, is the normalized h of the first build. Below, h_m
and e_h are the normalized values, and h_m[k] = 0 for k outside 0 to 31. D is the
DELAY field of CTRL.

The lags share one exponent::

    R(m) = sum over c = 0..31-m of h[c] * h[c+m],   m = 0..30, store rule, K <= 32
    e_R  = 2 e_h + 5 + s,   s = max(0, 23 - 2 H(h))

The entries are formed at exponent e_R as integers in 48-bit signed arithmetic, each
clamped to [−(2^47 − 1), 2^47 − 1] (sat48). The clamp applies to the exact value, so
a left shift past 48 bits saturates::

    A[i][j]   = R(|i - j|)                         i, j < 31
    A[i][i]  += shift(d_noise, e_R + 16)           i < 31, floor
    A[i][31]  = A[31][i] = -shift(h_m[D + 1 - i], e_R - e_h - 5)      -32 g_i at e_R
    A[31][31] = shift(1, e_R - 10)                 value 1024, 0 for a right shift

The block exponent is the smallest t ≥ 0 for which every entry ``>>> t`` lies in
[−2^23, 2^23). The stored mantissas are the entries ``>>> t``, e_A = e_R + t, and
H(A) is the minimum lz over all stored entries. The right-hand side is::

    b_i  = h_m[D - i]    i < 31
    b_31 = 0
    e_b  = e_h

D takes the values 0 to 63. The useful range is 0 to 61, and for larger values the
formulas still apply.

5.5 Receive rounds
------------------

A pass runs three receive rounds, each of at most ITER_MAX iterations. Round 1
starts cold and rounds 2 and 3 start warm from the previous x::

    Round 1:      x = 0 (m 0, e 0),  r = b (copy),  p = r (copy)
    Rounds 2, 3:  q = A x (matrix product, store rule)
                  r = b + (-1) q     (update, c = (m -2^22, e -22))
                  p = r (copy)
    Then:         rr = r . r (dot)

Each iteration runs the following steps::

    Ap     = A p                  matrix product, K = 32
    pAp    = p . Ap               dot
    alpha  = rr / pAp
    x      = x + alpha p
    r      = r + (-alpha) Ap
    rr_new = r . r                logged
    stop if not FORCE and (m_rr_new == 0 or e_rr_new + 23 <= TOL)
    beta   = rr_new / rr
    p      = r + beta p
    rr     = rr_new

TOL is the signed 8-bit TOL register. Only the stop test ends a round before beta.
Every iteration that the test does not stop computes beta and the p update, and this
includes iteration ITER_MAX, after which the round ends. A zero rr in that last
iteration therefore sets DIVZERO, and its beta and p are not used.

5.6 Transmit FFE solve
----------------------

A transmit solve follows rounds 1 and 2. It solves for four far-end taps, j = 0
(pre-cursor), 1 (main), 2 (post 1) and 3 (post 2). The inputs are::

    w          = x[0..30], a BFP vector of 31 elements with e_x, H(w) taken as H(x)
                 over all 32 rows
    alpha_real = (m_ahat, e_x + 5)

The steps are::

    g[n]     = sum over i of w[i] * h0[n - i],   n = 0..61    store rule, K <= 31
    Gamma(t) = sum over n of g[n] * g[n + t],     t = 0..3     store rule 32 < K <= 64,
                                                               one exponent
    q_j      = g[D + 1 - j] + alpha_real * g[D + 2 - j]       update rule
    G[j][k]  = Gamma(|j - k|)

g is 0 outside 0 to 61. The update for q takes the four picked elements of each
operand as a vector of four, with the exponent of g and the headroom of those four
mantissas. The 4 x 4 system G c = q is solved by the same CG in the MAC lanes (rows 0
to 3, one group), from c = 0 (m 0, e 0), for exactly four iterations, with no early
stop and with the DIVZERO rule. All four iterations compute beta and the p update,
so a zero rr in the fourth iteration sets DIVZERO. The result is normalized to the
main tap::

    c'_j = c_j / c_1    j = 0, 2, 3    division rule
    c'_1 = 1            (m 2^22, e -22)

c' is one vector of four at exponent −22, and its headroom is that of its four
mantissas (0, since c'_1 is 2^22). The rebuild forms the pulse response that the far
end would give with c'::

    h[n] = sum over j of c'_j * h0[n + 1 - j],   n = 0..31    store rule, K <= 4

and the builder of section 5.4 runs again on it. The next receive round starts warm.
The TX request of the pass is the c' of the second transmit solve.

The transmit solve takes h0 as the response with the far-end FFE at its preset, since
the windows are captured with the far end at its preset. The request therefore holds
absolute coefficients, not changes to the far end's present setting.

5.7 Output quantization
-----------------------

The solver's output stage quantizes the results after round 3. Rounding of a BFP
value m · 2^e to f fraction bits is::

    round(m * 2^e * 2^f):  k = e + f
      k >= 0:  m << k
      k <  0:  (m + 2^(-k-1)) >>> (-k)

satN clamps to N-bit signed and sets TAPSAT. The outputs are given in the following
table.

============= ========================================== ======== ==========
Output        Formula                                    Width    LSB
============= ========================================== ======== ==========
RX tap i < 31 sat12(round(w_i · 2^14))                   12 bits  2^-14
alpha tap 31  sat12(round(α · 64)), α = (m_ahat, e_x+5)  12 bits  1/64
TX tap j      sat8(round(c'_j · 64))                     8 bits   1/64
============= ========================================== ======== ==========

The main TX tap is always 64.

5.8 Widths and bounds
---------------------

The datapath widths follow from these bounds.

*Correlator.* A product is at most 128 x 3 in magnitude and each accumulator sums
8 x 2,048 of them, so

.. math::

   |acc[c]| \le 8 \cdot 2048 \cdot 128 \cdot 3 = 6\,291\,456 < 2^{23}.

The correlator therefore keeps 24 bits per cursor. A pair of samples adds at most
2 x 384 in magnitude, so each pair adds its two products plus 1,024, which keeps the
addend unsigned. The pass start loads −2^23, and the 8,192 pairs of a pass add exactly
2^23 in offsets, so the final sum is the exact acc[c]. The product acc · 13107 needs
38 signed bits, and h_q is at most 19,661 in magnitude, so sat16 never clamps. The
saturation logic is kept. After the final pair the accumulators pass through the
scaling steps and hold h_q in their low 16 bits, so h_q needs no register of its own.

*Noise.* The clamp holds e[n] within ±131,071, and 2,016 terms are summed, so

.. math::

   \mathit{noise\_acc} \le 2016 \cdot 131071^2 = 3.46 \times 10^{13} < 2^{45}.

The 48-bit accumulator cannot overflow, and d_noise is below 2^32. Without the
clamp, yhat could reach 32 x 19,661 x 3 in magnitude and the sum could need 53 bits.

*Accumulators.* The product of two 24-bit mantissas is at most 2^46 in magnitude. The
shift by 5 gives each term at most 2^41, so

.. math::

   32 \cdot 2^{41} = 2^{46} < 2^{47} - 1.

The five bits dropped from each product are the guard bits that let 32 terms sum in
48 bits without overflow. The transmit lags sum at most 62 terms, and
62 · 2^41 is still below 2^47. The sum of the per-lane partial dot products is held in
50 bits.

*Store rule.* With K ≤ 32 the accumulation is at most 2^(46 − H(a) − H(b)) in
magnitude, and the shift s brings the mantissa within 24 bits. The extreme value
2^23 needs every term at its negative extreme, and the reference model asserts that
it does not occur.

6 Pass sequence and cycle budget
================================

6.1 Sequence
------------

A pass runs these steps in order: START, capture armed, eight windows with the
correlation overlapped, h_q, noise on window 8, release of window 8, build, round 1,
transmit solve 1 and rebuild, round 2, transmit solve 2 and rebuild, round 3,
quantization, results writes, tap words, end word accepted, DONE.

6.2 Front end
-------------

The pass time is given for the selected lane receiving one beat in eight, which is
the case when all eight lanes take turns on the capture bus. A window of 128 beats
then fills in

.. math::

   128 \cdot 8 \cdot \frac{1204.7}{1176.5} = 1048.5 \approx 1049 \text{ core cycles}.

The capture unit reads a row every 8 core cycles, bank 0 and the symbol bank at phase
0 and bank 1 at phase 4. The read data is registered in the next cycle, so the first
pair of a row reaches the correlator 3 cycles after its read, and rows that are
already written stream without a gap, 1,024 pair cycles per window. The release
toggle flips when the second half of row 127 is registered, 4 pairs before the end
of the window.

At one beat in eight the writer is the bottleneck. The last 16-row group of a window
can be read only after its progress toggle, which takes 128 more cycles, and the next
window cannot start before the release. The bus therefore stalls with cap_ready low
for about 131 cycles at each of the seven window changes, and each window costs about
123 cycles more than its fill time. With
back-to-back beats the reader is the bottleneck, and a window costs its 1,024 pairs
plus the refill of its first 16-row group after the release.

The following table gives the counts measured in the front-end unit testbench at
the nominal clock periods. Counts that depend on the clock phase vary by one cycle
between windows. The whole front end was measured with the first beat offered 24
core cycles after pass_start.

========================================== ================= =============
Step                                       One beat in eight Back to back
========================================== ================= =============
first pair of a window to its release      1,041 to 1,042    1,020
last row written to release                131               912 to 913
release to first pair of the next window   130 to 131        24 to 25
window period, release to release          1,172 to 1,173    1,044 to 1,045
final pair of window 8 to hq_done          39                39
hq_done to front_done (noise on window 8)  1,038             1,038
pass_start to front_done                   10,490            9,461
========================================== ================= =============

The step from hq_done to front_done is 3 cycles of read, 1,024 pairs, 6 pipeline
stages, 1 accumulation and 4 finishing steps, whatever the traffic. The plan gave the
eight windows 8,560 cycles at one beat in eight. They take about 9,410, because the
plan left out the read of each window's last 16-row group.

6.3 Solve
---------

SOLVE_CYCLES counts from the core cycle after front_done to the results write of
word 12k + 8 (the TX request). It includes the quantization of the eight RX tap words
and their handover to the tap-word queue, one cycle per word while the queue accepts.
The sequencer starts each solver operation in the cycle in which the previous one
reports done, so the operations follow without a gap. The reference model counts
every operation with the formulas of the RTL, and every completed pass of the
testbench compares SOLVE_CYCLES with it, with the allowance for a held tap word given
in the Wellspring-LTO Interface Specification, section 7.3.

The following table gives the receive CG iteration. G is 8 at four lanes and 7 at
five. The plan column holds the estimate of the Wellspring-LTO block architecture,
section 4.

================================= ========== ===== ===== ========
Operation                         Formula    L = 4 L = 5 Plan
================================= ========== ===== ===== ========
Ap = A p                          32G + 8    264   232   262
p · Ap and α = rr / pAp           G + 35     43    42    42
x and r updates                   3G + 8     32    29    29
rr_new = r · r                    G + 9      17    16    14
stop test and log                 2          2     2
β = rr_new / rr                   26         26    26    26
p update                          3G + 7     31    28    29
Iteration                                    415   375   402
================================= ========== ===== ===== ========

Every receive iteration that the stop test does not end computes β and the p update
(section 5.5), so a forced pass runs 48 full iterations. The composite steps of the
solve are given in the following table.

=================== ======================================================== ====== ====== ======
Step                Operations (cycles at L = 4)                             L = 4  L = 5  Plan
=================== ======================================================== ====== ====== ======
first build         load h_q and normalize 66, Toeplitz words 32, lags 152,  622    575    520
                    diagonal and block exponent 6, matrix words 286, b 40,
                    h0 save 40
rebuild             load the rebuilt h 35, then the first build without the  551    501    520
                    h0 save
round 1 start       two copies of 23, r · r 17                               63     58     72
warm round start    q = A x 264, r = b − q 32, copy 23, r · r 17             336    298    334
transmit solve      Toeplitz words of h0 38, α read 3, convolution 279,      1,057  1,008  680
                    Toeplitz words of g 65, Gamma 70, picks 16, q 10, 4 x 4
                    matrix 7, CG start 28, four iterations of 105, c' 81,
                    rebuild of h 40
output              nine words of quantization 8 and handover 2              90     90     300
=================== ======================================================== ====== ====== ======

A transmit CG iteration takes 105 cycles (matrix product 12, p · Ap and α 36, updates
11, r · r 10, β 26, p update 10). The following table gives the steps of the nominal
case (48 forced iterations, DELAY 20), as counted by the reference model and read in
SOLVE_CYCLES by the signoff bench run, test=workload.

=================== =========
Step                Cycles
=================== =========
program entry       2
first build         622
round 1             6,703
transmit solve 1    1,057
rebuild             551
round 2             6,976
transmit solve 2    1,057
rebuild             551
round 3             6,976
output              90
SOLVE_CYCLES        24,585
=================== =========

The ill-conditioned and all-zero cases also run 48 forced iterations and give the
same 24,585. The short case (ITER_MAX 2 and a TOL stop in round 3, 5 iterations)
gives 6,683 in the signoff bench run, test=reset_dsp, and the faint case (38
iterations) gives 20,378 in test=faint. With five MAC lanes the reference model gives
22,339 for the nominal case.

6.4 Pass total
--------------

PASS_CYCLES counts from the core cycle after an accepted START to the cycle in which
the core sees the end word transferred. The following table gives the nominal pass
as measured by the testbench in the signoff bench run. The front end is the unit
testbench figure of section 6.2, and the rest follows by difference. It covers the
START handling, the difference in beat timing between the two testbenches, and the
end word's crossing after the write of word 12k + 8.

================= ===================== ========== ========= ===== =========== ==============
Traffic           Run                   Front end  Solve     Rest  PASS_CYCLES Margin
================= ===================== ========== ========= ===== =========== ==============
one beat in eight test=workload         10,490     24,585    21    35,096      904 (2.5%)
back to back      test=b2b, seed 2      9,461      24,585    26    34,072      1,928 (5.4%)
================= ===================== ========== ========= ===== =========== ==============

The workload run prints ``FIGURE pass_cycles 35096`` and fails above 36,000. The
following table compares the pass with the plan at one beat in eight.

========================================== =========== ==========
Part                                       Plan        Measured
========================================== =========== ==========
START to front_done                        10,532      10,490
solve to the write of word 12k + 8         23,260      24,585
end word                                   in solve    21
Pass                                       33,792      35,096
Margin against 36,000                      2,208 (6%)  904 (2.5%)
========================================== =========== ==========

The solve is 1,325 cycles over the plan. The two transmit solves with their rebuilds
take 816 cycles more than planned (3,216 against 2,400), the 48 iterations about 620
more (13 cycles each) and the first build 102 more, while the output steps take 208
fewer (92 with the program entry, against 300). The margin is 904 cycles. The lags of the first build need only h_q, which is final at hq_done,
about 1,040 cycles before front_done. Starting the build at hq_done would recover up
to that time, but the sequencer waits for front_done.

7 Port timing budgets
=====================

Port budgets count from the mean clock arrival at the registers of the domain, so
the clock tree does not enter them. The sign-off port-skew check holds every port
register close to that mean. What remains inside the block for each port path is
the period less the outside delay and the setup uncertainty. The path then carries
its 5% late derate, and the register's setup time comes out of the remainder. The
following table derives the budgets.

=================== ========== ========== =========== ============= ==================
Path                Period     Outside    Uncertainty Inside        Inside, underated
=================== ========== ========== =========== ============= ==================
cap_* in            1204.7 ps  530 ps     36.2 ps     638.5 ps      about 608 ps
cap_ready out       1204.7 ps  480 ps     36.2 ps     688.5 ps      about 656 ps
tap_ready in        1204.7 ps  590 ps     36.2 ps     578.5 ps      about 551 ps
tap_* out           1204.7 ps  590 ps     36.2 ps     578.5 ps      about 551 ps
far_status in       1204.7 ps  470 ps     36.2 ps     698.5 ps      about 665 ps
reg_* in            5000 ps    2000 ps    150 ps      2850 ps       about 2714 ps
reg_* out           5000 ps    2200 ps    150 ps      2650 ps       about 2524 ps
all ports in shift  10000 ps   4000 ps    300 ps      5700 ps       about 5429 ps
=================== ========== ========== =========== ============= ==================

The tightest are the tap bus paths. Each input and output is registered right behind
its pin, so the inside path is one input buffer and a short wire, or clock to output
and a short wire. The south-edge registers are placed within a few microns of their
pins to keep those wires short. For hold, the minimum outside delay is 0, so an input
path must exceed the register's hold time and the 8 ps hold uncertainty.

tap_ready is the one input without its own register. It goes straight into the
output-stage registers of the tap bus (tap_valid and the word acknowledge toggle),
two gate levels behind the pin. A registered tap_ready would reach the output stage
one edge late, so a word would stay on the bus for one more edge after its transfer
and a valid/ready sink would take it twice.

Every crossing between the functional clocks has a set_max_delay of one destination
period with -ignore_clock_latency and a set_false_path -hold. The exceptions name
their endpoints, not clock pairs. They reach the first synchronizer stages (registers
named ``meta_q``) and start from the held data registers (named ``*_xhold_q``), and a
constraint file stops with an error if a clock has no such register. In ``func``,
scan_in takes a set_max_delay of one period of its chain's clock with
set_false_path -hold. scan_out takes only the output load, because the stitch's
test_mode gate holds it at 0 (section 10) and the port has no path to bound on any
database. In ``shift``, only scan_clk is defined, and every functional port takes
the shift budget against it, because the scan flip-flop keeps its D check when
scan_en is high. The gate passes the chain there, so scan_out takes the shift
budget like the other outputs.

8 Clock trees and skew schedule
===============================

8.1 Insertion delay
-------------------

Each functional clock gets a tree with at most 350 ps of insertion delay and 80 ps of
skew among unscheduled sinks at SS and at FF. Insertion counts from the clock's
arrival at its pin. The trunk wire and every cell inside the block are part of it, and
only the driving cell that the port constraints assume is left out. Flip-flops are
LVT, and clock wires are estimated on M5.

The farthest core sinks lie about 250 um from the core_clk pin. An LVT BUFx12 tree of
this reach measures about 300 ps, and RVT is 1.26 times slower at SS, so RVT is not
used in the trees. The tree buffers, the clock gates and the root muxes are SLVT. They
are a few hundred cells, far inside the 25% SLVT limit. core_clk runs a trunk from its
east pin to the centre of the core before the tree fans out. dsp_clk and reg_clk enter
next to their logic on the south and west edges and have shorter reach.

The core_clk budget at SS is written term by term on the clock path of the latest
register, each term measured. The following table gives the terms of release 1.1's
tree (run r15, latest register u_solver.window_next[28] behind the solver's gate) at
the tree step, with placement estimates, and on the routed base, with extracted
parasitics, in ps from the pin.

=================================================================== ========= ==========
Term                                                                Tree step Routed base
=================================================================== ========= ==========
Trunk wire, pin to root mux                                         26.2      26.8
Root mux and its wire to the root buffer                            29.4      29.0
Root buffer and top net to the solver's gate                        49.8      45.7
Solver's clock gate                                                 23.7      22.8
Solver's gate tree, four buffer levels and their nets               186.3     190.6
Leaf buffer                                                         32.3      33.2
Leaf wire                                                           4.5       36.1
Latest register                                                     352.2     384.2
=================================================================== ========= ==========

Routing added 32.0 ps, and 31.6 ps of it is the leaf wire. That leaf reaches one
register on the far side of the vector macro column and routes 134 um against 51 um of
Steiner length. The gate tree's nets also carry the wires to the solver's five macros,
which the skew schedule hangs on them after balancing (section 8.2).

The fifth construction (section 8.5) takes the sink drivers' wires off the tree nets,
keeps the large trees' sink clusters on one side of a macro and stops two overshoots of
the balance. The following table gives each change with its term at SS, each read on run
r17's builds on r15's placement, where two tree steps differ in that change alone.

=============================================================== ==================== =========
Change                                                          Measured on          Term (ps)
=============================================================== ==================== =========
Feed buffer ahead of each SRAM sink driver                      tree step            -25.2
No own-register buffer for registers less early than it         tree step            -12.5
First balance step of 30 ps, not 18 ps                          balance log          -12.8
=============================================================== ==================== =========

The balance-step term is read at the first balance depth, ahead of the schedule, where
the two tree steps differ in the step alone. With 18 ps the solver's gate, 10.9 ps early,
took one buffer of 39.5 ps and the depth ended at 366.1 ps, and with 30 ps it took none
and the depth ended at 353.3 ps. The
clustering gave the builder's tree another shape and has no term of its own at the
tree step. r17's tree step places the latest register at 321.2 ps, 31.0 ps below r15's.
On its routed base the latest register reads 366.2 ps. Routing added 45.0 ps, and
49.7 ps of that register's arrival is the wire of a leaf of a small gated tree that
reaches ten registers across the vector macro column, the builder's clustering not
reaching trees of that size. Without such leaves r15's routing added 15.4 ps (367.6
against 352.2 ps), so a tree placed at 321 ps is expected at about 337 ps once routed.
The trunk keeps the default rule. A rule of twice the width and spacing read 20.2
against 26.8 ps on r17's routed base, but left router violations at the pin (section
8.5).

A tree whose latest register is placed above 318 ps is not expected to meet the limit
once routed, because routing added 32.0 ps in r15. The tree step of the flow measures
its database and prints the latest register of core_clk and dsp_clk against that
figure.

In shift mode every tree hangs on scan_clk through its root mux. The functional paths
from dsp and reg registers into core synchronizer first stages then have a hold check,
and so do the outputs against the mean scan_clk arrival. The reg_clk tree is therefore
built to the latency of the core_clk tree, and the dsp_clk tree to that latency but no
more than 320 ps. Neither tree's latency matters in functional mode, because the port
budgets count from each clock's mean register arrival and the crossings are bounded
without clock latency.

8.2 Scheduled sinks
-------------------

The clock pins of the nine macros are scheduled sinks. The following table lists
them.

================== ============================ ==========
Macro              Clock pin                    Domain
================== ============================ ==========
capture banks      wclk                         dsp
capture banks      rclk                         core
vector macros      clk                          core
matrix macro       clk                          core
results macro      clk                          core
================== ============================ ==========

Scheduled sinks are kept off the tree builder's macro tree. They are joined after the
tree at a planned latency relative to the mean register arrival of their domain. The
first schedule clocks every macro 60 ps early at SS. This covers most of the macros'
50 ps input hold, an estimate from their typical view, and gives the read paths more
time. An offset built from buffer delay was taken to shrink at FF to about 0.55 of its
SS value, so 60 ps early at SS is about 33 ps early at FF. The construction as built
measures about 0.67 (section 8.6). Each scheduled sink therefore has its
own planned latency at SS and at FF, and hold at the macro inputs is checked at FF
against the FF plan.

The placed timing of the first full pass sets the final offsets. An accumulator group
is scheduled only where a path needs it. Every offset stays within 200 ps, and every
scheduled sink lies within 15 ps of its plan at each corner. The skew schedule, a
hand-off view, lists each scheduled sink, the paths it serves, and its planned and
achieved latency at SS and FF.

The planned offsets are listed in the flow's skew plan. Every macro is planned 60 ps
early at SS and 33 ps early at FF. The placed timing of the trial netlist left every
write and address path into a macro 310 ps or more of setup slack, and every read path
out of one 265 ps or more, so the early clock costs no path. No accumulator group is
scheduled, because none of the paths that missed at placement passes through the MAC
accumulators.

8.3 Tree construction
---------------------

The tree builder is run without its own delay chains between the macro and register
trees, and the scheduled sinks are off the nets while it runs. Each root mux is an
SLVT x2 cell. It is placed beside its clock pin before the build, but the builder
moves the core_clk and dsp_clk muxes beside their root buffers, so each of those pins
drives its trunk wire directly (core_clk about 117 um and 25 fF). The trunk wire
counts toward the insertion delay (28.1 ps of core_clk's 379.2 ps at SS in run r12),
and the pin's load in the timing and layout views is the trunk.

Synthesis nests the gates that it infers behind the unit gates of the solver and the
noise unit, which put two gates and two trees on a register's clock path (492 ps at
SS in run r08). Before the tree is built, each nested gate is folded onto its parent's
clock, and the parent's enable joins its own through an AND gate. Both gates take
scan_en on their test enable, so shift is unchanged. Each gate is placed at the centre
of the registers that it clocks.

The builder treats a clock gate as a leaf, so each gate would add a whole tree to the
latency. After the build the tree buffers are swapped to SLVT, and each gate is hooked
by latency. A gate's own delay runs from its clock pin to its latest register (67 ps
for 15 registers, 192 ps for the solver's 3,564). The aim is the latest arrival that
any gate reaches from the top net with its own delay, and the root registers are
delayed to it. Up to four gates of the largest own delay within 60 um of the root
buffer hang on the top net. Every other gate gets a driver of its own, an SLVT
BUFx24: half way from the root buffer for a gate that needs an early clock, or shared
by up to four nearby gates under a trunk buffer. Gates are never hung on the inner
nets of the register tree, because the load they add there slows every register
below. The branches are then balanced against the latest register. A gate whose
registers all arrive early gets LVT buffers ahead of its clock pin, and the registers
of a gate's own tree get them ahead of that tree. Last, each scheduled sink is joined
to the net of its own gate's tree that reaches nearest below its planned latency,
through an x12 driver for the macro's 25 fF clock pin and any delay buffers that are
needed.

After routing, the ECO round trims the tree on the extracted parasitics at SS and FF
by driver size and by delay cells beside existing pins only.

8.4 Fourth design
-----------------

A fourth construction was built to the budget of section 8.1 and judged at the tree
step and at global route (run r13). It is not part of the release flow. Its root mux
was fixed beside the pin with an SLVT BUFx24 trunk driver, so the pin's load was 0.9
fF. Gates of several hundred registers were cloned by location after global placement
(at most 400 registers within 100 um each) and the chains were stitched by clone.
Clone families hung on drivers at the end of the trunk, and the other gates shared a
driver by region, eight at most, on the top net.

Its latest core_clk register was placed at 363.6 ps from the pin at SS, with 60.5 ps
of skew, against the 295 ps that a tree may have before routing. At global route the
long arms from the region drivers read about twice their placed delay. On the path
into u_solver.diag_q[45], the region driver and the delay buffer behind it took 150.3
and 78.0 ps at FF with the global-route parasitics, against 71.5 and 32.3 ps with the
placed estimate. That path's hold slack went from +24.1 to -104.9 ps at FF, and its
capture register's clock reached 484 ps at SS. The clock wires of the tree step are
estimated on M5, and the platform's own clock wire resistance, 2.7 times that of M5,
predicted the capture side within 17 ps but the launch side 71 ps late, so neither
estimate tracks global route on long unbuffered arms.

8.5 Fifth design
----------------

The fifth construction is the third (section 8.3) with the following changes. It is
the flow's tree, and release 1.2 (run r18) is built with it.

* The builder clusters register sinks within 20 um, 16 sinks at most. Without a size or
  a diameter it had clustered by its buffers' load alone, and 14 leaf nets of r15 took
  sinks on both sides of the vector macro column, which is blocked up to M4 and about
  21 um wide with its halos. The builder clusters only trees of about 300 sinks or
  more, so this reaches the large gates' trees alone.
* Each scheduled sink's driver stays at its macro pin and is fed by an SLVT BUFx12
  beside the driver of the tree net it hangs on, so that net carries one input pin. A
  feed wire longer than 90 um gets an SLVT BUFx12 repeater for each further 90 um. With
  feeds the gate's own output net may take a sink, which is how the solver's far
  macros reach their plan. A delay buffer ahead of a sink driver is counted at 26 ps,
  and capture bank 1's read clock is aimed 15 ps ahead of its plan.
* The balance counts a first buffer at 30 ps and adds one only while it brings the
  branch nearer the aim, and a gate's own registers get their own buffer, about 25
  ps, only when they are at least 17 ps early.
* The ECO round's trim has a budget of moves for each clock, and the round's route
  reads both corners' Liberty, so a rerouted leaf clock net keeps the layers of the
  base route. The route step lists every rerouted clock net with its layers before
  and after.

Run r17 routed the construction with a trunk rule of twice the width and spacing as
well. Its latest core_clk register read 366.2 ps at SS on the routed base, and 16
leaves routed at 1.5 to 3.6 times their Steiner length, each with registers across the
vector macro column from its driver, in gated trees of fewer than 300 sinks and two
leaves of the correlator's tree. The trunk rule left 6 router violations near the pin
after 64 iterations, so the trunk keeps the default rule. The round's session brought
every scheduled sink within 15 ps of its plan and core_clk's spread to 94.4 ps at SS.
A regrouping of the leaves that reach registers across a macro from their driver was
tried on r17's placement. With a buffer of their own for the far registers where no
leaf of the same gate lay on their side, the tree step placed the latest register at
358.5 ps instead of 321.2 ps, because the buffers raised the gates' own delays and with
them the aim, so it is not part of the flow.

Release 1.2 (run r18) built the construction without the trunk rule. Its routed base
read core_clk's latest register at 364.9 ps and the skew at 116.7 ps at SS. The ECO
round's trim sized the late leaves' drivers up and delayed the early branches, and the
closed database reads 343.0 ps and 66.5 ps at SS (240.6 and 54.4 ps at FF), within the
350 ps and 80 ps limits. Eleven of the twelve scheduled sinks are within 15 ps of
their plan. The lane 2 vector memory is 16.6 ps early at FF, because the round's route
rerouted the repeater net ahead of its resized sink driver from 111.2 um to 60.4 um
after the trim had timed it on the base route.

Run r19 split each clock gate of at most 600 registers whose registers face each other
across a macro or the vector macro column, after global placement and ahead of the
scan stitch, so that each side has a gate of its own (flow/gate_split.tcl,
LTO_GATE_SPLIT = 1). At global route the leaves that detour across the column fell from
16 to 4, none of them a small gated tree's, and core_clk's skew from 137.7 ps to 107.3
to 123.1 ps in two trials. The latest register stayed near 380 ps at global route, set
by the solver's own tree, since the split removes detours and not a level of the tree.
Run r21 routed the split to a routed base after release 1.3. The detoured leaves
fell from 13 to 3, while core_clk's latest register (374.6 ps) and skew (125.2 ps) at
SS lay 9.7 and 8.5 ps above r18's base, inside the placement spread, so the split
stays off in the release flow.

8.6 Sinks on the final wires
----------------------------

The ECO round's trim times its moves with the base route's parasitics, and the
round's route then lays every wire again. A trim move that changes a sink driver's
footprint therefore lands on wires that the trim never timed. In release 1.2 the
round's route removed a detour of the repeater net ahead of the lane 2 vector
memory's resized driver (111.2 to 60.4 um), and the pin arrived about 15 ps earlier
than the trim had timed it.

The closing step therefore ends with a sink pass on the round's extracted
parasitics, in the session that mends the last setup and slew misses. It reads every
scheduled sink at SS and FF against the mean register arrival of its clock. A sink
whose larger corner miss is 12 ps or more (within 3 ps of the tolerance, or over it)
is taken up. For each one, every combination of threshold-voltage flavours on its
chain is timed: the sink driver, its repeaters and its feed, up to five clock buffers
that drive nothing else. The flavours share one footprint and pin layout, so no wire
changes. The combination whose larger corner miss is smallest is kept, with fewer
swaps first on a tie. A sink's swaps are undone when a path into or out of its macro
falls below 3 ps of setup at SS or 2 ps of hold at SS, TT or FF in func, shift or
capture mode, and every swap on a clock is undone when its latest register arrival
or its register spread rises by more than 0.5 ps. The step prints every sink before
and after at both corners.

The chains are SLVT, so the pass can only make a sink later. A sink that comes out of
the round late stays where it is and is listed as open.

The FF/SS ratio of the construction was characterized from its cells and wires at
both corners (scripts/feed_ratio.tcl, one corner a session, and
scripts/feed_ratio_table.py) on the routed base of run r18, where the chains are as
the tree step built them. The following table gives each chain from the tree net to
the macro pin. Stages are F (feed), R (repeater) and D (sink driver), and Tree is the
ratio of the delay from the same tree net to the mean register arrival.

============= ====== ========= ======= ======= ===== ===== ==== ====
Sink          Stages Wire (um) SS (ps) FF (ps) FF/SS Cells Wire Tree
============= ====== ========= ======= ======= ===== ===== ==== ====
u_bank_0/wclk FD     67.2      66.1    43.3    0.66  0.61  0.97 0.69
u_bank_1/wclk FRD    88.9      89.0    58.4    0.66  0.62  1.01 0.67
u_bank_2/wclk FRD    106.4     93.1    61.7    0.66  0.62  0.99 0.67
u_bank_0/rclk FD     42.1      62.7    41.2    0.66  0.61  0.98 0.64
u_bank_1/rclk FD     87.2      73.1    48.3    0.66  0.60  0.97 0.68
u_bank_2/rclk FD     65.6      67.3    44.7    0.66  0.62  0.96 0.64
u_results/clk FRD    107.0     95.9    63.9    0.67  0.62  0.98 0.68
u_lane[0]/clk FD     86.5      79.3    54.6    0.69  0.61  0.98 0.69
u_lane[1]/clk FD     95.2      79.9    54.9    0.69  0.61  0.98 0.69
u_lane[2]/clk FRD    170.8     121.7   84.2    0.69  0.61  0.97 0.68
u_lane[3]/clk FRD    146.9     112.8   76.3    0.68  0.61  0.97 0.68
u_matrix/clk  FRD    203.7     132.9   93.5    0.70  0.61  0.97 0.68
============= ====== ========= ======= ======= ===== ===== ==== ====

The chains' cells scale at 0.61 and their wires at 0.97, and whole chains at 0.66 to
0.70 (0.675 over all twelve). The tree from the same taps to the register mean scales
at 0.64 to 0.69, so an offset, the difference of the two, also scales at about 0.67. A
sink on its -60 ps SS plan then lies about 7 ps earlier than its -33 ps FF plan, which
the 0.55 of section 8.2 assumed. The plan is kept as it is in release 1.3, and an FF
plan from this table, checked against the served paths' FF hold, is left to the next
clock job.

Release 1.3 (run r20) rebuilt release 1.2's base and ECO round exactly, and the pass
took up two sinks. It set the lane 2 vector memory's sink driver to RVT and its
repeater to LVT, which took the sink from 16.6 to 8.6 ps off its plan, and the
matrix memory's sink driver to RVT, from 14.1 to 7.5 ps. Every register figure of
both clocks stayed within 0.1 ps, and all twelve sinks lie within 15 ps of their
plans, the largest miss 12.0 ps (capture bank 1's write clock, late at SS).

9 Floorplan
===========

9.1 Outline and size
--------------------

The outline is an L. Its bounding box is W x H with W = 1.6 H, and the northeast
corner of the die, 0.4 W by 0.45 H, is a notch for the port PLL that holds no cells,
wires or pins. The core sits m = 1.08 um inside the die on every side, so the
L-shaped core has the area

.. math::

   A_{core} = (W - 2m)(H - 2m) - (0.4 W - m)(0.45 H - m) \approx 0.82 \cdot 1.6 H^2 = 1.312 H^2 .

The core is sized so that standard cells and macros fill 54% of it at the floorplan,
counted after the flip-flops are swapped for scan flip-flops (every flip-flop taken as
SDFHx1, 0.3645 um2) and without the synthesis buffers, which the floorplan step
removes. Counting the scan swap matters because it adds about 733 um2 for 10,053
flip-flops, and a core sized before the swap would start near 56.7%. The flow solves

.. math::

   A_{core}(H) = \frac{A_{cells} + A_{macros}}{0.54}

for H and snaps the core to whole sites and rows. The following table gives the
derivation in run r07.

========================================= ==================================
Quantity                                  Value
========================================= ==================================
standard cells kept                       85,986 (5,815 buffers left out)
flip-flops, counted as SDFHx1             10,053
A_cells after the swap                    11,278.1 um2
A_macros, nine macros                     4,052.9 um2
A_core needed at 54%                      28,390.8 um2
box W x H                                 238.086 x 148.770 um
notch                                     95.256 x 66.960 um from
                                          (142.830, 81.810)
core                                      (1.080, 1.080) to (237.006, 147.690),
                                          4,369 sites x 543 rows
A_core of the L                           28,384.8 um2
utilization, derived                      54.01%
cells after the swap, measured            86,324, 11,292.9 um2
utilization after the swap, measured      54.06%
========================================= ==================================

The plan's box of about 195 x 122 um no longer holds, because it was derived from an
estimated 6,440 um2 of cells. The measured utilization is taken right after the scan
swap, without tap and end cells, and the final utilization will be reported beside
it. A check in CI fails the floorplan if the measured figure is more than 1.5% from
54%.

9.2 Pins
--------

Pins are placed by edge and interface, as given in the following table. The pitch is
derived from the tracks that each edge offers and is at least 4 tracks.

============= ============================================================ ===== ===== ==========
Edge          Pins, in order                                               Count Layer Pitch
============= ============================================================ ===== ===== ==========
south         tap bus (tap_valid, tap_data, tap_ready), far_status,        265   M5    0.768 um
              dsp_clk and dsp_rst_n, capture bus (cap_valid, cap_data,
              cap_ready), west to east in four groups, centred
west          reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,    82    M4    0.576 um
              reg_irq, reg_clk, reg_rst_n, from the core top down
east          core_clk, core_rst_n, test_mode, scan_en, scan_clk,          21    M4    1.920 um
              scan_in[0] to [7], scan_out[0] to [7], from the notch down
notch, north  none                                                         0
============= ============================================================ ===== ===== ==========

Buses are placed in ascending bit order. The south groups are 0.96 um apart, so the
south pin centres span 203.3 um of the 235.9 um core width. The west pins lie above the
matrix macro. Signals route on M2 to M7, and M8 and M9 carry only power.

9.3 Macro placement
-------------------

The macros follow the data flow from west to east. A script places them by master and
instance name, as given in the following table. Locations are the lower left corners
in the flow run of the committed configuration.

================ =========================================== ========= ========= ====== =====
Macro            Instance                                    x (um)    y (um)    Orient Pins
================ =========================================== ========= ========= ====== =====
matrix           u_solver.u_matrix.u_macro                   1.080     12.960    MY     east
vector, lane 0   u_solver.u_lane[0].u_mac.u_vector.u_macro   59.940    12.960    R0     west
vector, lane 1   u_solver.u_lane[1].u_mac.u_vector.u_macro   59.940    38.880    R0     west
vector, lane 2   u_solver.u_lane[2].u_mac.u_vector.u_macro   59.940    64.800    R0     west
vector, lane 3   u_solver.u_lane[3].u_mac.u_vector.u_macro   59.940    90.720    R0     west
results          u_reg_bridge.u_results.u_macro              123.930   125.280   R0     west
capture bank 0   u_capture.u_bank_0.u_macro                  177.930   45.360    R0     west
capture bank 1   u_capture.u_bank_1.u_macro                  198.288   45.360    R0     west
capture bank 2   u_capture.u_bank_2.u_macro                  218.646   45.360    R0     west
================ =========================================== ========= ========= ====== =====

The matrix macro is flush with the west edge of the core, above a south strip of
about 11 um. The four vector macros stand in lane order 40 um east of it, which leaves
room for the MAC lane logic. The results macro stands at the north edge of the core,
against the west side of the notch. The capture banks stand under the notch in
bank order, 12 um apart, with the last bank 10 um from the east edge. Every macro has
a 2.16 um halo, and a channel narrower than 15 um between two macros gets a soft
blockage (five in this run).

Macros sit on the placement grid in R0 or MY only. The standard cells of every unit
are placed by the timing-driven placer without regions. The floorplan, pins, macros
and power grid are made by scripts that find objects by query. A script in CI holds
the placed design to this section (utilization, keep-outs, pin sides, macro
orientation, scan enables, chains and routing layers).

9.4 Power grid
--------------

The grid is given in the following table. Every strap layer covers the whole L, and
no strap enters the notch. The pitch is that of one rail, and the VSS strap of each
pitch lies next to the VDD strap.

========== ============ ========== ============== ===========================
Layer      Width        Pitch      Direction      Use
========== ============ ========== ============== ===========================
M1, M2     0.018 um     0.54 um    horizontal     standard-cell rails
M5         0.12 um      5.4 um     vertical       straps
M6         0.288 um     5.4 um     horizontal     straps
M7         0.544 um     5.4 um     vertical       straps
M8         1.6 um       5.4 um     horizontal     straps
M9         1.6 um       5.4 um     vertical       straps, supply pins
M5 (macro) 0.12 um      2.7 um     vertical       straps over each macro
========== ============ ========== ============== ===========================

The macros bring their supplies on horizontal M4 bars. The M5 straps over each macro
pick them up and connect to the core grid at M6. The block is one level, so it takes
the whole static IR-drop limit of 2% per rail. The sign-off analysis runs at TT,
where 2% of 0.7 V is 14 mV, and takes 2 mW for each 128 x 64 macro and 4 mW for the
256 x 128 macro (20 mW for the nine macros).

M8 and M9 carry only power, so their straps are as wide as the deck allows with room
to spare (1.6 um against 2.0 um) at the spacing of wide metal (1.1 um against 1.0 um).
With M7 to M9 at 21.6 um and 10.8 um pitch, the grid of run r08 dropped 6.7% on VSS
under the feed points below, most of it across the top two layers.

9.5 Supply feed points
----------------------

The block is fed from a micro-bump array over the die. Each rail has its bumps on a
square grid of 43.2 um pitch, with VDD bumps at (7.2 + 43.2 i, 32.4 + 43.2 j) um and
the VSS grid shifted by 21.6 um in x and in y, so bumps of opposite rails are 30.5 um
apart. A bump belongs to the block where the centre of its 16 um pad lies inside the
L, beside the notch as anywhere else, which gives 16 bumps for each rail. The pad
lands on every M9 strap of its rail that runs under it, and the IR-drop analysis feeds
each such strap at points 3 um apart within the pad. The rule is the same for both
rails over the whole die, and the points follow it, never the drop map. The pitch is
eight strap pitches, so each bump meets the straps of its rail in the same way.
scripts/bump_sources.py prints the feed points of the sign-off configuration from
this rule and the strap positions.

10 Scan
=======

All flip-flops are scanned in eight chains, each inside one domain. Chains 0 to 5
are in the core domain, chain 6 in the dsp domain and chain 7 in the reg domain, so
no chain needs a lockup latch. Chain k runs from scan_in[k] to scan_out[k]. The
project's own script inserts scan on the database, because the flow's scan_replace
fails on ASAP7. No chain ends on a synchronizer's first stage. In RTL scan_out is
tied to 0. In the netlist each bit is the AND of its chain's last flip-flop and
test_mode, ahead of the port buffer, so it is 0 in func mode as in the RTL. The
stitch adds the gate when it joins the chain to the port buffer, so every database
from placement on contains it. Five chains end on a flip-flop without reset, and
without the gate their bits were unknown after reset in func mode (the four-state
reset simulation of run r11's final netlist).

The swap runs after the power grid. It replaces every DFFHQNx1, x2 or x3 and
DFFLQNx1, x2 or x3 by the SDFH or SDFL flip-flop of the same drive and threshold
voltage, and ties every scan input to one tie-low net until the chains are stitched.
It runs after the grid, and not right after the floorplan, because replacing an
instance removes it from the loaded constraints, and every later step reads the
constraint file again by name. The synthesis clock gates with a tied test enable are
moved to scan_en.

The chains are stitched right after global placement. Each flip-flop takes the
domain of the one functional clock that reaches its clock pin. Within a domain the
flip-flops are grouped by the clock net that they share before the tree is built
(one group for each clock gate and one for the root), so that neighbours in a chain
share a branch of the tree and a link needs no hold buffer. The groups follow each
other in a serpentine order of their centres over horizontal bands, and each group is
walked in the same serpentine order. The six core chains are equal slices of the core
order. Each link runs from QN to the next SI, so a chain of odd length inverts. If a
chain would end on a synchronizer's first stage, the last other flip-flop is moved to
its end. Port buffering runs before the chains exist, so the stitch puts a buffer on
every scan_in and scan_out port that has none, and on test_mode, which the flow holds
by case analysis. The scan_out gates take test_mode from that buffer and are placed
at their port buffers. scan_en is free in the flow's constraints, so port buffering and
design repair build its tree. The lengths from the stitched placement are given in
the following table.

======= ========== =======
Chain   Domain     Length
======= ========== =======
0 to 5  core_clk   1,548 or 1,549 each
6       dsp_clk    651
7       reg_clk    113
======= ========== =======

A scan shift simulation of the placed netlist (``make scan-sim``) shifts a random
pattern through every chain and fails when a chain is broken or its length differs
from the stitch report. It then sets test_mode to 0 while every chain ends on a 1,
and fails unless every scan_out bit reads 0.

11 Points settled by this specification
=======================================

The Wellspring-LTO block architecture leaves the following points open, and this
specification settles them.

* Quantization is done in the solver's output stage, not in ``lto_tap_update``, so
  one unit (the sequencer) writes the results memory (section 5.7).
* The pass assumes that the far-end FFE was at its preset during capture, and it
  requests absolute coefficients (section 5.6).
* Windows are independent, and each window starts with a cleared symbol history
  (section 5.1).
* A lane's successive beats within a window carry consecutive symbols, and a
  selected-lane beat that finds no free window waits with cap_ready low
  (Wellspring-LTO Interface Specification, section 4).
* A transmit-solve quotient of 2 or more is clamped to 24 bits (section 5.3).
* The word map of the vector macros is fixed (section 4.4).
* The cycle budget counts the stall at each window change, about 130 cycles at one
  beat in eight (section 6.2).
* At the ports, the arming interval after START, the STATUS field of the end word,
  the effect of ABORT, the order of the results writes, a START during a dsp reset,
  the reset latencies and the first snapshot after a core reset are fixed in the
  Wellspring-LTO Interface Specification, sections 4.4, 5.2, 7.4, 8, 9.2, 9.3 and 6.

12 Functional ECO stage
=======================

Release 1.4 adds the PASS_ERROR interrupt cause and raises the ID revision to 02
(Wellspring-LTO Interface Specification, sections on the register map and its
revisions). The change was first built as an ECO on the closed database of
release 1.3. Release 1.4 is now laid out by the full flow from RTL that holds the
change, so the ECO stage is outside the Makefile and CI. Its files stay in the
tree (``flow/patch.mk``, ``flow/eco_patch.tcl``, ``eco/`` and
``signoff/lto_eco.toml``) and run at commit 93b63bf, whose RTL is release 1.3's.
``eco/pass_error.patch`` does not apply to the present RTL, which already holds
it.

12.1 Place in the flow
----------------------

At commit 93b63bf the ECO stage follows the release 1.3 flow (base run, ECO
round, closing step) and has these steps:

* ``eco/pass_error.patch`` is applied to a copy of ``rtl/`` and ``tb/`` in
  ``build/eco/src`` (``make eco-src``), and ``eco/design.json`` names that copy.
* The copy is synthesized with the release's synthesis script and settings as the
  flow variant ``patch_synth`` (``make eco-synth``). That netlist is the ECO
  configuration's synthesized netlist, and equivalence is proved against it.
* The netlist edit (``flow/eco_patch.tcl``) is written against the release
  database. New logic joins existing nets that already carry a needed term,
  and the edit stops if any of those nets is not driven as expected. It lists
  every cell added, removed and reconnected.
* The new cells are placed at the mean place of the cells they connect to and
  legalized with every start cell locked. Hold on the edited registers is
  checked in func, shift and capture before the route, on placement estimates
  for the edited nets, with the same margin as after it.
* Only the nets of new cells and of reconnected or removed pins lose their
  wires, and the route keeps every other wire. A net on which the router stops
  for a pin without access is routed again as well and listed. The router reads
  about 1,800 markers on the kept wires, mostly clock nets with the tree's
  non-default rule beside the supply rails, which no iteration clears, so it
  stops after iteration 2 and the sign-off deck judges the layout.
* After the route every endpoint is timed again in func, shift and capture at SS,
  TT and FF, each mode in a session of its own. Hold is repaired by new buffers
  wherever it fails, the edited registers keep a 10 ps margin, and setup at SS is
  repaired by sizing new cells alone. The buffers are routed the same way.
* The release's closing step (threshold-voltage swaps and the sink pass, section
  8.6) runs last on the final wires.

The sign-off configuration ``signoff/lto_eco.toml`` includes the same locked
limits and compares the final layout with the release 1.3 database. Ports, pins,
pin order, outline, placement and the clock tree are kept. The removed cell and
the two new flip-flops (new sinks on the clock leaf of ``irq_pass_q``) are the
only exceptions.

12.2 Netlist edit
-----------------

Register outputs in the database are inverted (QN), so the edit works on the
inverted state of each register. The new logic is listed in the following table.

=============================  ==============  ==================================================
Cell                           Type            Function
=============================  ==============  ==================================================
``lto_patch_error_set``        AO21            not (done and (DIVZERO or TAPSAT))
``lto_patch_error_or``         NAND2           PASS_ERROR or its set term
``lto_patch_error_keep``       NAND2           set term or not write data bit 2
``lto_patch_error_next``       OA211           next PASS_ERROR, cleared by core reset
``lto_patch_enable2_hold``     NAND2           enable bit 2 or IRQ_ENABLE write
``lto_patch_enable2_next``     OA211           next enable bit 2, cleared by core reset
``irq_error_q``                SDFH            PASS_ERROR, on the leaf of ``irq_pass_q``
``irq_enable_q[2]``            SDFH            enable of PASS_ERROR, on the same leaf
``lto_patch_level_error``      NOR2            PASS_ERROR and its enable
``lto_patch_level_any``        OR2             interrupt level terms with the new cause
``lto_patch_read0``            NOR2            read bit 0 without the ID's 1 (replaces an OAI21)
``lto_patch_read1``            OR2             read bit 1 with the ID select
``lto_patch_read2_enable``     NOR2            IRQ_ENABLE select and enable bit 2
``lto_patch_read2``            AO211           read bit 2 with IRQ_STATUS and IRQ_ENABLE terms
=============================  ==============  ==================================================

The existing terms reused are the core reset buffer, the IRQ_STATUS and
IRQ_ENABLE write strobes, the ID, IRQ_STATUS and IRQ_ENABLE address decodes,
write data bit 2 and the sequencer's done, DIVZERO and TAPSAT registers. No
address decode or read multiplexer is copied. The two flip-flops are the scan
flip-flop of the scan swap and follow ``irq_pass_q`` in its chain, which grows
from 1,548 to 1,550 flip-flops.

12.3 Goals
----------

The goals are set from the patch as written, before the route: 14 cells added
and one removed by the edit, at most 40 hold or slew buffers more, and no start
cell moved. The number of nets routed again is recorded without a bound.
