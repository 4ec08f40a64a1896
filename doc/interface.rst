.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and processing of Sora-Pissodes
.. ---------------------------------------------------------------------------

=====================================
Sora-Pissodes interface specification
=====================================

Sora-Pissodes tracks host-seeded GPS satellites on L1 C/A, L1 P(Y) and L2
P(Y) from 2-bit I/Q samples of a dual-band front end. It closes its carrier and
code loops on chip and reports detrended 100 Hz phase and amplitude, S4 and
sigma-phi over a programmable interval, and cycle slips. Configuration and
records share a nibble-wide host link. The chip is ``sora_pissodes`` with its
pad ring around the core ``sora_core``, whose parameter ``CHANNELS`` (6 to 12,
planned 9) sets the number of channels. Channel ``c`` is served by lane
``c / 3`` in slot ``c % 3``. Channel numbers are 4 bits wide everywhere.

All arithmetic in this document is two's complement with a fixed width and
wraps, unless it is called saturating or clamped. ``>>>`` is an arithmetic
right shift (a floor), ``<<<`` a left shift, abs(x) an absolute value, and a
width in brackets such as [32] is the width in bits of the result. Products,
left shifts and the sums and differences inside one formula are formed at full
width, and only the result takes the width in brackets.

===========
1. Ports
===========

1.1 Signal pins
===============

The chip has 64 pads, sixteen on each side, of which 36 carry signals. The
signal pins are listed below by side, in pad order (west and east from south to
north, south and north from west to east). Inputs are sg13g2_IOPadIn cells and
outputs sg13g2_IOPadOut16mA cells.

=====  =================  ===  ==========  =========================================
Side   Pin                Dir  Clock       Function
=====  =================  ===  ==========  =========================================
west   smp_l2_q[1:0]      in   smp_clk     L2 quadrature sample
west   smp_l2_i[1:0]      in   smp_clk     L2 in-phase sample
west   smp_clk            in   -           forwarded sample clock, 38.192 MHz
west   smp_l1_i[1:0]      in   smp_clk     L1 in-phase sample
west   smp_l1_q[1:0]      in   smp_clk     L1 quadrature sample
east   host_tx_data[3:0]  out  host_clk    transmit nibble
east   host_tx_valid      out  host_clk    transmit nibble valid
east   host_clk           in   -           host clock, 25 MHz, also the scan clock
east   host_tx_ready      in   host_clk    host accepts a transmit nibble
east   host_rx_valid      in   host_clk    receive nibble valid
east   host_rx_data[3:0]  in   host_clk    receive nibble
south  scan_in[3:0]       in   host_clk    scan chain inputs, used in shift mode
south  scan_out[3:0]      out  host_clk    scan chain outputs, used in shift mode
south  test_mode          in   -           0 in functional mode, 1 in shift mode
south  scan_en            in   -           0 in functional mode, 1 in shift mode
south  rst_n              in   async       chip reset, active low
south  core_clk           in   -           core clock, 120 MHz
north  pps_in             in   async       pulse per second
north  time_mark          out  core_clk    square wave of MARK_PERIOD samples
north  slip_alarm         out  core_clk    OR of the SLIP_FLAGS bits
=====  =================  ===  ==========  =========================================

The 28 supply pads (eight VDD/VSS core pairs and six IOVDD/IOVSS pairs) are
spread over the sides as described in the plan.

1.2 Interface timing
====================

All budgets count from the clock edge at the clock pin of the chip. The timing
of the clocked pins is given in the next table.

===================================  ==========  ===========  ===========  =====
Pins                                 Clock       Min          Max          Load
===================================  ==========  ===========  ===========  =====
smp_l1_*, smp_l2_* (input delay)     smp_clk     2.0 ns       12.0 ns
host_rx_*, host_tx_ready (input)     host_clk    2.0 ns       18.0 ns
host_tx_* (clock-to-out)             host_clk    0.0 ns       12.0 ns      10 pF
scan_in[3:0] (input, shift mode)     host_clk    2.0 ns       18.0 ns
scan_out[3:0] (clock-to-out, shift)  host_clk    0.0 ns       12.0 ns      10 pF
slip_alarm, time_mark (clk-to-out)   core_clk    0.0 ns       16.667 ns    10 pF
===================================  ==========  ===========  ===========  =====

The samples are single data rate on the rising edge of ``smp_clk`` (26.18 ns).
The host link is system-synchronous on the rising edge of ``host_clk`` (40 ns),
so the 12 ns clock-to-out is an output delay of 28 ns. ``slip_alarm`` and
``time_mark`` are levels that the board reads through its own synchroniser, and
they are allowed two core periods to settle into the load. ``pps_in`` and
``rst_n`` are asynchronous. ``pps_in`` must stay high and low for at least
three core periods each. ``rst_n`` must be held low for at least three periods
of the slowest clock, and ``core_clk`` must be running when ``rst_n`` is
released (section 9).

1.3 Modes
=========

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1, the clock muxes at the roots of the ``core_clk`` and ``smp_clk`` trees select
``host_clk``, every clock gate is forced on, and the four chains shift on
``host_clk``. In shift mode ``rst_n`` drives every flop directly because the
reset synchronisers are bypassed. The SRAMs are not scanned.

============
2. Samples
============

2.1 Sample word
===============

Each rising edge of ``smp_clk`` delivers one sample word of 8 bits, taken
straight from the pins as ``{l2_q, l2_i, l1_q, l1_i}`` with ``l1_i`` in bits
[1:0]. Each 2-bit field is a code with bit 1 the sign and bit 0 the magnitude.
The values of the codes are given below.

====  =====
Code  Value
====  =====
0     +1
1     +3
2     -1
3     -3
====  =====

The word is captured on ``smp_clk`` and written into the sample FIFO (eight
words of 8 bits in flops). A word that finds the FIFO full is an overrun. It is
dropped and counted in SAMPLE_OVERRUNS. With ``core_clk`` and ``smp_clk``
within their tolerances the FIFO never overruns.

The samples are complex, so each carrier NCO rate is the signed residual
carrier frequency of its band at the samples, the intermediate frequency plus
the Doppler, which is the Doppler alone at zero IF. The slip test needs the L1
and L2 intermediate frequencies in the ratio 77/60, as zero IF gives, because
any other pair ramps the geometry-free phase.

2.2 Frames and the timebase
===========================

The core runs in frames of three core cycles. For every frame one word is
popped from the sample FIFO if it is not empty, and it is held on the sample
bus for the whole frame with the sample-valid bit set.
Otherwise the frame is empty and its sample-valid bit is 0. Frames run at
40 MHz against 38.192 MHz of samples, so about 4.5% of frames are empty. Every
channel processes the sample of a non-empty frame in one of its three cycles.

The timebase TB [32] is the index of the sample on the bus. The first word
popped after a core reset has TB 0, and TB steps by one for every popped word.
The TIMEBASE register shows the TB of the latest popped word. The sample bus
registers load only while at least one channel is not parked, but the TB
counter always counts.

2.3 Sample index alignment
==========================

The write side of the sample FIFO restarts whenever its reset is released. Its
reset is ``rst_n``, the core hold and the sample hold as seen on ``core_clk``
combined, so it is asserted while any of them is asserted. The sample hold
asserts it through a two-flop synchroniser on ``core_clk`` (section 9), two to
three ``core_clk`` edges after the ``host_clk`` edge that sets the hold, and
releases it on the ``host_clk`` edge that clears the hold. The capture
register is reset with it. The word at the
sample pins at the third rising ``smp_clk`` edge after that reset is released
is the first word after the release, and the word at edge 3 + n is the n-th
after it, with no gaps. The first two edges clock the reset synchroniser, and
the third enables writing while the capture register takes the pins. That
first word is written into the
FIFO at edge 4. After a core reset or ``rst_n`` it has TB 0. After a sample
reset alone it takes the next TB after the last word popped before the reset.
The core and sample holds change on the ``host_clk`` edge after the last nibble
of the reset request (section 3.6).

2.4 PPS and time mark
=====================

``pps_in`` passes a two-flop synchroniser on ``core_clk``. At every rising edge
of the synchronised level, PPS_TIME takes the TB of the latest popped word.

``time_mark`` is a registered output on ``core_clk``. A mark counter counts
popped words modulo MARK_PERIOD, and ``time_mark`` is 1 while the counter is
below MARK_PERIOD >> 1, which gives a square wave of MARK_PERIOD samples.
``time_mark`` is updated only when a word is popped, from the count that
includes that word. The counter restarts at 0 on a core reset and on every
write of MARK_PERIOD. ``time_mark`` is 0 while the core is in reset, and after
the release it stays 0 until the first word is popped. That word makes the
count 1, so the first high phase after the release is one sample shorter than
the later ones.

===============
3. Host link
===============

3.1 Nibble transfer
===================

The link moves nibbles on the rising edge of ``host_clk``, most significant
nibble first. A receive nibble is taken at every edge with ``host_rx_valid``
at 1, and gaps with ``host_rx_valid`` at 0 are allowed anywhere, also inside a
packet. A transmit nibble is transferred at every edge with ``host_tx_valid``
and ``host_tx_ready`` both at 1. ``host_tx_valid`` and ``host_tx_data`` come
straight from flops. ``host_tx_valid`` may rise at any edge, whatever the level
of ``host_tx_ready``, and once it is 1, ``host_tx_valid`` and ``host_tx_data``
hold until the edge that transfers the nibble.

3.2 Requests
============

Every request is exactly 12 nibbles: a command nibble n0, the address [11:0] in
n1 to n3 and the data [31:0] in n4 to n11. The commands are listed below.

=======  =========================================================
Command  Meaning
=======  =========================================================
0x1      write register
0x2      read register
0x3      reset (data[0] core hold, data[1] sample hold, data[2] link reset)
other    bad command, answered with an error
=======  =========================================================

3.3 Responses
=============

Every response is exactly 12 nibbles: a type nibble n0, the request's address
echoed in n1 to n3 and the data in n4 to n11. The response types are listed
below.

====  ============  =======================================================
Type  Meaning       Data
====  ============  =======================================================
0x1   write done    0
0x2   read data     register value
0x3   reset done    request data echoed
0x4   refused       0, the core domain is in reset
0x5   error         0
====  ============  =======================================================

An error (0x5) is given for a bad command, an unknown address, a write to a
read-only register, a seed write to a channel that is not parked, an unknown
channel command, an arm of a channel that is not parked, and an arm whose start
sample has passed or is too near (section 5.3). An arm of a channel that is not
parked changes nothing. A refusal (0x4) is given for a read or write of any address
outside 0xF00 to 0xF0F while the core domain is in reset, that is while the
core hold is set or while the core reset has not yet been released in
``core_clk`` as seen through a level synchroniser into ``host_clk``. The
request is then not forwarded to the core.

3.4 One outstanding request
===========================

A request is outstanding from the edge that takes its last nibble until the
edge that transfers the last nibble of its response. The host must start the
next request only after that edge. A request whose first nibble arrives while
another is outstanding is received and discarded as a whole packet of 12
nibbles, and REQUEST_DROPS counts it. It gets no response. A first nibble on
the same edge as the last nibble of a response is dropped in this way. The
request FIFO into the core holds one whole request of 48 bits, which is enough
because only one request can be outstanding.

A forwarded request never meets a core reset. The core hold is set only by a
reset request, which cannot be taken while another request is outstanding,
and ``rst_n`` resets the link as well.

3.5 Link-local registers
========================

Addresses 0xF00 to 0xF0F are answered by the host link itself, also while the
core domain is in reset. They are listed below. Any other address in that range
and every write to it is answered with an error. Addresses 0xF10 to 0xFFF are
core addresses.

=======  =============  ======  ===========  ==========================================
Address  Name           Access  Reset        Fields
=======  =============  ======  ===========  ==========================================
0xF00    LINK_STATUS    RO      0x0000_0000  [0] core hold, [1] sample hold, [2] core domain in reset
0xF01    REQUEST_DROPS  RO      0x0000_0000  [15:0] dropped requests, saturating
0xF02    LINK_ID        RO      0x4C4E_4B01  link identifier
=======  =============  ======  ===========  ==========================================

LINK_STATUS bit 2 is set from the edge that sets the core hold until two
``host_clk`` edges after the core reset has been released in ``core_clk``.

3.6 Reset requests
==================

A reset request is handled by the host link and never reaches the core. On the
``host_clk`` edge after its last nibble, data[0] and data[1] become the new
levels of the core hold and the sample hold, and a reset-done response (0x3) is
queued. The holds are flops on ``host_clk`` that only a reset request and
``rst_n`` change, so a domain stays in reset for as long as its hold is set and
is released by a second request with the bit cleared. If data[2] is 1, the
link is reset once the last nibble of that response has been transferred. With
r the edge that transfers that nibble, the link is held in reset at edges r + 1
to r + 16, exactly 16 edges, and edge r + 17 takes a nibble normally. Section 9
states what each reset does.

3.7 Transmitter
===============

The transmitter sends two kinds of packet: responses of 12 nibbles and records
of 40 nibbles. It never splits a packet, and only ``host_tx_ready`` stalls it.
At every packet boundary a pending response is sent before a record. A record
is started only when all five of its words are visible to the host side of the
record buffer.

A record that is in flight when the record buffer is reset (by a core reset)
is not cut off. The transmitter sends 0xF for every remaining nibble, so the
record keeps its 40 nibbles and its last nibble, the status, reads 0xF
(aborted). Only after that last nibble does its read pointer follow the buffer
reset.

=============
4. Records
=============

4.1 Formats
===========

A record is five words of 32 bits sent word 0 first, each word most
significant nibble first. Word 0 holds the type in [31:28], the channel in
[27:24], the low 4 bits of the channel's generation in [23:20] and a field of
the type in [19:0]. Word 4 holds a status in [3:0], which is 0x0 for a good
record and 0xF for an aborted one. Only the transmitter writes 0xF. The record
types are given below.

====  ===============  =============  ====  ==================  ==================  =============================
Type  Name             w0[19:0]       w1    w2                  w3                  w4[31:4]
====  ===============  =============  ====  ==================  ==================  =============================
0x8   100 Hz sample    0              time  resid1 [31:0]       resid2 [31:0]       {u1[13:0], u2[13:0]}
0x9   statistics       N [19:0]       time  {s4_1, s4_2}        {sig_1, sig_2}      0
0xA   cycle slip       0              time  entry x [31:0]      residual r [31:0]   0
====  ===============  =============  ====  ==================  ==================  =============================

The 16-bit halves of w2 and w3 of a statistics record hold the L1 value in
[31:16] and the L2 value in [15:0]. The time of a record is the TB of the
epoch sample of the dump that produced it. That is the tenth dump for types 0x8
and 0x9 (section 7.3) and the dump that completed the history entry for type
0xA.
Records of one channel and type leave in the order in which they were made.
The order across channels and types is free.

4.2 Record buffer
=================

Records pass to the host through a two-port SRAM of 512 words of 32 bits.
Port A is written on ``core_clk`` and port B is read on ``host_clk``. Both
pointers are 10 bits wide (with a wrap bit) and cross as Gray codes.

The writer stores a record only if 512 - (wp - rp) >= 5, where rp is the read
pointer as seen on the core side. Otherwise the record is dropped and
RECORD_DROPS counts it. Records are also dropped and counted while the core
side of the buffer is in reset (section 9). The five words are written one per cycle, and
the published write pointer then steps by one word per core cycle up to the
end of the record, so that exactly one Gray bit changes per core edge. The
reader advances its read pointer, and publishes its Gray copy to the core side,
only after port B's output word has been captured in the transmit register,
so port A never writes the word that port B is reading.

===============
5. Registers
===============

5.1 Global registers
====================

The core registers are 32-bit words at 12-bit word addresses. They take their
reset values on a core reset. Unused bits read 0 and ignore writes. A read of
an unknown address and a write to a read-only register are answered with an
error. The global registers are listed below.

=============  ================  ======  ============  ===============================================================
Address        Name              Access  Reset         Fields
=============  ================  ======  ============  ===============================================================
0x000          ID                RO      0x5350_00nn   nn = CHANNELS
0x001          CONTROL           RW      0x0000_0007   [0] 100 Hz records on, [1] statistics records on, [2] slip records on
0x002          TIMEBASE          RO      0             TB of the latest popped word
0x003          PPS_TIME          RO      0             TB at the latest PPS edge
0x004          STATS_INTERVAL    RW      6000          [15:0] 100 Hz samples per statistics interval, 0 and 1 act as 2
0x005          MARK_PERIOD       RW      38192000      [31:0] samples per time mark period, values below 2 act as 2
0x006          SLIP_THRESHOLD    RW      0x0001_0000   [31:0] unsigned, in units of the history entry x
0x007          SLIP_FLAGS        RW1C    0             [CHANNELS-1:0] slip seen, per channel
0x008          LOOP_GAINS        RW      0x000B_0A0A   [3:0] KP1, [7:4] KI1, [11:8] KPD, [15:12] KID, [19:16] KP2, [23:20] KI2
0x009          FILTER_GAINS      RW      0x0000_0686   [3:0] KF, [7:4] KR, [11:8] KA
0x00A          SAMPLE_OVERRUNS   RO      0             [15:0] saturating
0x00B          LOOP_LATENCY_MAX  RO      0             [11:0] largest uncontended dump latency, core cycles, saturating
0x00C          QUEUE_WAIT_MAX    RO      0             [15:0] largest wait in the dump queue, core cycles, saturating
0x00D          RECORD_DROPS      RO      0             [15:0] saturating
0x00E          LATE_RATES        RO      0             [15:0] rate writes that missed their application sample, saturating
0x00F          SLIP_SPACING      RW      10            [3:0] dumps per history entry, 0 acts as 1
0x010..0x01F   SQUARING_TABLE    RW      256           [15:0] L2 amplitude gain for index k = address - 0x010, Q8
=============  ================  ======  ============  ===============================================================

STATS_INTERVAL and MARK_PERIOD read back as written even where a small value
acts as 2. ``slip_alarm`` is the OR of the SLIP_FLAGS bits and follows them
within two core cycles, so a bit that stands for a single cycle may not show on
the pin. Reads of TIMEBASE,
PPS_TIME and the status counters depend on cycle timing. Every other read is
exact.

5.2 Channel registers
=====================

Channel c (c < CHANNELS) has 16 addresses from 0x100 + 16c. Addresses of
channels at or above CHANNELS and offsets 9 to 15 are unknown. The channel
registers are listed below.

======  ==============  ======  =====  ==================================================================
Offset  Name            Access  Reset  Fields
======  ==============  ======  =====  ==================================================================
0       CH_COMMAND      WO             1 park, 2 arm, any other value is an error
1       CH_STATUS       RO      0      [1:0] state (0 parked, 1 armed, 2 tracking), [11:8] generation
2       SEED_CODE       RW*     0      [9:0] G1, [19:10] G2, [24:20] PRN - 1, [28:25] P chip in C/A chip (0..9), [29] C/A chip current, [30] C/A chip previous
3       SEED_CHIP       RW*     0      [9:0] C/A chip index (0..1022), [14:10] P chip in W chip (0..19), [18:16] L2 code offset d (-4..+3)
4       SEED_PCODE      RW*     0      [23:0] P generator state, 0 acts as all ones
5       SEED_L1_RATE    RW*     0      L1 carrier NCO rate, signed, 2^-32 cycles per sample
6       SEED_L2_RATE    RW*     0      L2 carrier NCO rate, signed, 2^-32 cycles per sample
7       SEED_CODE_RATE  RW*     0      code NCO rate, 2^-32 P chips per sample
8       SEED_START      RW*     0      TB of the sample at which the seed takes effect
======  ==============  ======  =====  ==================================================================

RW* registers can be read at any time and written only while the channel is
parked. A write in any other state is answered with an error and changes
nothing. A read of CH_COMMAND is an error.

5.3 Seeding a channel
=====================

A channel is parked after a core reset, with generation 0. The host writes the
seed registers of a parked channel and then arms it with CH_COMMAND = 2. The
arm is refused with an error, and the channel stays parked, if
(SEED_START - TB) taken as a signed 32-bit value is below 64, where TB is the
timebase two core cycles after the core takes the request from the request
FIFO. Otherwise the seed is sent to the
channel's lane and the channel is armed. When the sample with TB equal to
SEED_START reaches the lane, the lane loads the seed before it processes that
sample (section 6.2). The channel is tracking from that sample on, and
CH_STATUS shows 2.

The seed must describe the code state at the start sample T in the lane's own
terms. The lane correlates with history tap 3 (section 6.3), so the seed is the
true code generator state of sample T - 1. The carrier NCO phases start at 0 at
sample T.

A park (CH_COMMAND = 1) is accepted in every state. It increments the channel's
4-bit generation (wrapping), parks the channel and sets its three fresh flags,
one for each of the loop engine, the slip test and the filter engine. Every
dump carries the generation of its channel, and the lane and all three engines
drop a dump or a write whose generation differs from the channel's current one.
A fresh flag makes its engine write initial state on the channel's first dump
instead of reading the channel's SRAM words, and each engine clears only its own
flag.

===================================
6. Lane processing
===================================

6.1 Channel context
===================

Each channel slot of a lane holds the context below in flops. Accumulators are
20-bit signed unless stated.

========================  ====================================================================
Group                     Contents
========================  ====================================================================
carrier NCOs              car1_phase [32], car1_rate [32], car1_cyc [16], and the same for L2
code NCO                  code_frac [32], code_rate [32]
code state                pchip10 (0..9), ca_index (0..1022), g1 [10], g2 [10], prn (0..31), ca_cur, ca_prev, pstate [24], wpos (0..19), wstart, epoch
code history              h[0..7], each {ca_e, ca_p, ca_l, p, wstart, epoch}, and the L2 offset d (-4..3)
correlators               ie, qe, ip, qp, il, ql, l2i, l2q, and l1pw [20, unsigned]
W-chip integrals          w1, w2i, w2q [12, signed]
holds                     s1 (+1 or -1) with s1_valid, h2i, h2q [12] with h2_valid
rates pending             p1, p2, pc with a valid bit each, apply counter [9] with a running bit
========================  ====================================================================

6.2 Seed load
=============

At the sample whose TB equals SEED_START, before that sample is processed, the
lane sets both carrier phases and cycle counts to 0, sets car1_rate, car2_rate
and code_rate from the seed rates and code_frac to 0, loads the code state from
the seed fields (with a P state of 0 loaded as all ones), and clears the
history, accumulators, W integrals, holds, valid bits, wstart, epoch and pending
rates. The sample is then processed as in section 6.3.

6.3 Processing of one sample
============================

The carrier tables are indexed by k = phase[31:29] and given below.

====  ====  ====  ====  ====  ====  ====  ====  ====
k     0     1     2     3     4     5     6     7
====  ====  ====  ====  ====  ====  ====  ====  ====
COS   2     1     -1    -2    -2    -1    1     2
SIN   1     2     2     1     -1    -2    -2    -1
====  ====  ====  ====  ====  ====  ====  ====  ====

The PRN is selected by two G2 stages (s1, s2), numbered from 1, for PRN 1 to 32
in order: (2,6) (3,7) (4,8) (5,9) (1,9) (2,10) (1,8) (2,9) (3,10) (2,3) (3,4)
(5,6) (6,7) (7,8) (8,9) (9,10) (1,4) (2,5) (3,6) (4,7) (5,8) (6,9) (1,3) (4,6)
(5,7) (6,8) (7,9) (8,10) (1,6) (2,7) (3,8) (4,9). The register field holds
PRN - 1. A chip bit of 0 has the value +1 and a chip bit of 1 the value -1.

For every sample with the sample-valid bit set, a tracking channel takes the
sample values i1, q1, i2, q2 (section 2.1) and performs these steps in order:

1. Current chip. ``ca_next = g1[9] ^ g2[s1-1] ^ g2[s2-1]``. ``ca_e`` is
   ``ca_next`` if pchip10 >= 5 and ``ca_cur`` otherwise. ``ca_p = ca_cur``.
   ``ca_l`` is ``ca_prev`` if pchip10 < 5 and ``ca_cur`` otherwise.
   ``p = pstate[23]``. Together with wstart and epoch these form the entry x.
2. History. h[7..1] = h[6..0] and h[0] = x. The L1 tap is T1 = h[3] and the L2
   tap T2 = h[(3 + d) mod 8], so d = -4 reads h[7].
3. Mix. With k1 = car1_phase[31:29], mi1 = i1 COS[k1] + q1 SIN[k1] and
   mq1 = q1 COS[k1] - i1 SIN[k1]. mi2 and mq2 are formed the same way from i2,
   q2 and car2_phase.
4. Dump, if T1.epoch is set. The channel's dump register takes ie, qe, ip, qp,
   il, ql, l2i, l2q, l1pw, ph1 = {car1_cyc, car1_phase[31:16]},
   ph2 = {car2_cyc, car2_phase[31:16]}, the TB of this sample and the
   generation. All correlators are cleared, a dump event is raised, and the
   apply counter is loaded with 256 and runs. The values are those before this
   sample's contribution, and the phases those before this sample's NCO update.
5. Correlate with T1. ie += e mi1 and qe += e mq1, with e the chip value of
   T1.ca_e. ip, qp use T1.ca_p and il, ql use T1.ca_l in the same way.
   The L1 W chip uses the Q arm because P(Y) is in quadrature with C/A. With
   P1 the chip value of T1.p, if T1.wstart is set then s1 = +1 if w1 >= 0 else
   -1, s1_valid = 1, l1pw += abs(w1) and w1 = P1 mq1, and otherwise
   w1 += P1 mq1. For the L2 W chip, with P2 the chip value of T2.p, if
   T2.wstart is set then h2i = w2i, h2q = w2q, h2_valid = 1, w2i = P2 mi2 and
   w2q = P2 mq2, and otherwise w2i += P2 mi2 and w2q += P2 mq2.
   After both, if s1_valid and h2_valid are set, l2i += s1 h2i,
   l2q += s1 h2q, and both valid bits clear.
6. NCO update. The carrier rates are signed. car1_phase += car1_rate, and
   car1_cyc changes by the carry out of bit 31 less car1_rate[31], so
   {car1_cyc, car1_phase} advances by the sign-extended rate and a negative
   rate counts the cycles down. L2 is updated the same way. code_frac += code_rate, and wstart and
   epoch clear. On a carry out of code_frac, one P chip is stepped:
   pstate = {pstate[22:0], pstate[23] ^ pstate[22] ^ pstate[21] ^ pstate[16]},
   wpos = (wpos + 1) mod 20, wstart = (wpos == 0) with the new wpos, and
   pchip10 = (pchip10 + 1) mod 10. If the new pchip10 is 0, one C/A chip is
   stepped as well: ca_prev = ca_cur, ca_cur = ca_next,
   g1 = {g1[8:0], g1[2] ^ g1[9]},
   g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]},
   ca_index = (ca_index + 1) mod 1023, and epoch = (ca_index == 0) with the new
   ca_index.
7. Rates. While the apply counter runs it counts down by one, in this step of
   every sample including the dump sample. At the sample where it reaches 0,
   each pending rate with its valid bit set replaces car1_rate, car2_rate or
   code_rate, the valid bits clear and the counter stops. The new rates are
   used from the next sample on, which is the sample 256 after the dump sample.
   A rate write that reaches the lane by the cycle in which the channel
   processes that sample takes effect there. A rate write that arrives after
   it waits for the next dump's point, and LATE_RATES counts it.

W-chip windows are counted from the P-code phase and run across C/A epochs,
because 1 ms holds 511.5 W chips. A parked channel changes nothing and dumps
nothing. An armed channel waits for its start sample. In an empty frame, and in
a cycle in which the lane clock runs only for a write, steps 1 to 7 do not
happen and only the written registers change.

=======================================
7. Dump queue, loop engine, slip test
=======================================

7.1 Dump queue
==============

Each dump event sets a pending bit for its channel, and the dump stays in the
lane's dump register for that channel until the channel's next epoch. One
channel number per cycle moves from the pending bits into a FIFO of CHANNELS
entries, lowest pending channel number first, together with the cycle count of
its capture. A channel that dumps again while it is still pending or queued is
not queued a second time, and the engine reads the newer dump. The loop engine
takes one entry at a time in FIFO order, when no job is running, no 100 Hz
sample waits, the slip test is idle and the FIFO of 100 Hz samples into the
filter engine (four entries) is not full.

7.2 Latency
===========

The latency of a dump runs from the cycle in which the lane raises its dump
event (t = 0, the second stage of the dump sample) to the same stage of the
channel's first sample with the new rates on both bands. That is the sample 256
after the dump sample (section 6.3, step 7), whose first stage updates both
carrier NCOs with the new rates, so the latency is three times the number of
frames between the two samples, empty frames included. At 38.192 MHz of
samples and 120 MHz it is about 804 core cycles. The engine's part, to the
cycle in which the last of its three rate writes is held in the lane's staging
register, is exactly 32 core cycles for an uncontended dump, slip test
included, because the engine's writes always win the lane write port. A dump
is uncontended when, in its capture cycle, no other dump is pending or queued,
the engine is idle and no lower channel is captured in the same cycle.

LOOP_LATENCY_MAX keeps the largest latency of uncontended dumps. One dump is
measured at a time. An uncontended dump whose job writes its rates is measured,
from its capture, if its job ends while no other dump is being measured, and
the measurement ends with that channel's first sample with the new rates. A park of the channel
ends it without a result, and it saturates at 4095, which a sample hold during
the measurement can reach. QUEUE_WAIT_MAX keeps the largest wait from capture
to pop of any dump. Jobs can follow each other every 30 cycles.

7.3 Loop engine
===============

For a dump D of channel c, the loop engine does the following. If D's
generation differs from the channel's current one, the dump is dropped
entirely, with no SRAM write, no rate write and no 100 Hz sample. If the loop
fresh flag of c is set, the state (pll, dll, l2int, amp1sum, amp2sum, count10)
starts at 0 and the flag clears. Otherwise the state is read from slot c of
``u_loop_state``. In both cases the dump is then processed as below, so the
first dump of a channel counts toward its first 100 Hz sample.

The gains come from LOOP_GAINS. A gain term is
term(x, K) = (x <<< K) >>> 8, with x sign-extended to 48 bits and the result
truncated to 32 bits. seed1, seed2 and seedc are the channel's SEED_L1_RATE,
SEED_L2_RATE and SEED_CODE_RATE registers. The engine computes:

1. L1 carrier. e1 = qp if ip >= 0, else -qp [21]. pll += term(e1, KI1) [32].
   dcar1 = pll + term(e1, KP1) [32]. rate1 = seed1 + dcar1.
2. Code. E = abs(ie) + abs(qe), L = abs(il) + abs(ql), ed = E - L [22].
   dll += term(ed, KID).
   rate_c = seedc + ((dcar1 x 27235) >>> 22) + dll + term(ed, KPD), with the
   product 48 bits wide.
3. L2 carrier, aided from L1 by 60/77. e2 = l2q if l2i >= 0, else -l2q.
   l2int += term(e2, KI2).
   rate2 = seed2 + ((dcar1 x 51067) >>> 16) + l2int + term(e2, KP2).
4. Amplitudes. a1 = abs(ip) + abs(qp) [21]. idx = min(15, l1pw >> 14).
   a2 = ((abs(l2i) + abs(l2q)) x SQUARING_TABLE[idx]) >> 8, kept to 24 bits.
   amp1sum += a1 [25], amp2sum += a2 [28], count10 += 1. When count10 reaches
   10, a 100 Hz sample {c, generation, time, ph1, ph2, amp1sum, amp2sum} goes to
   the filter engine, and amp1sum, amp2sum and count10 return to 0.
5. Writes. rate1, rate2 and rate_c go to the lane with D's generation, and the
   state is written back to slot c.

The reset value of LOOP_GAINS gives KP1 = 10, KI1 = 0, KPD = 10, KID = 0,
KP2 = 11 and KI2 = 0.

7.4 Loop engine schedule
========================

The schedule of an uncontended dump is given below. t counts core cycles from
the capture. A value registered in cycle t is used from cycle t + 1, and an
SRAM access listed in cycle t takes place at the edge that ends t. Words 0 to 3
are the channel's words of ``u_loop_state``.

====  ==========================================  ============================================
t     Control and memory                          Datapath
====  ==========================================  ============================================
0     lane raises the dump event (capture)
1     pending bit set, channel moved into the
      queue FIFO
2     pop, channel and dump select registered,
      state address word 0
3     read word 0, QUEUE_WAIT_MAX updated         dump copy and seed register load
4     generation check, loop fresh flag read and  term(e1, KI1), squaring gain loaded
      cleared, slip test started, read word 1
5     read word 2                                 pll, amp1sum and count10 from word 0,
                                                  term(ed, KID), L2 amplitude product (t5 to
                                                  t20)
6     read word 3                                 dll from word 1, term(e2, KI2)
7     write word 0                                l2int from word 2, term(e1, KP1)
8     write word 1                                amp2sum from word 3, dcar1 = pll + term,
                                                  term(ed, KPD)
9     write word 2                                dll + term(ed, KPD), term(e2, KP2), 60/77
                                                  product (t9 to t17)
10                                                l2int + term(e2, KP2)
18                                                add (dcar1 x 51067) >>> 16, 1/154 product
                                                  (t18 to t25)
21                                                amp2sum += a2
22    state address word 3                        100 Hz sample valid on the tenth dump
23    write word 3                                100 Hz sample pushed
26                                                add (dcar1 x 27235) >>> 22
28                                                rate1 = dcar1 + SEED_L1_RATE
29    rate write, field 8 (RATE_L1)               rate2 = L2 sum + SEED_L2_RATE
30    rate write, field 9 (RATE_L2)               rate_c = code sum + SEED_CODE_RATE
31    rate write, field 10 (RATE_CODE),
      latency measurement started, job ends
32    lane staging register holds field 10        next pop possible
====  ==========================================  ============================================

A stale dump ends its job at t = 4 with no state write, no rate write and no
100 Hz sample, and the next pop can follow at t = 5. A fresh channel uses zero
in place of every word that it reads. The slip test starts at t = 4 and finishes
by t = 30 (plan, section 1.5). A slip record that waits for the record writer
keeps the slip test busy, and the engine then takes no new dump. LOOP_GAINS is
read between t = 4 and t = 9, the seed rates between t = 27 and t = 29,
SLIP_SPACING at t = 8, and SLIP_THRESHOLD and CONTROL[2] at t = 26.

7.5 Slip test
=============

The slip test runs for every dump that the loop engine accepts, under the same
generation rule and with its own fresh flag. Its state per channel is prev1,
prev2, gf, gsum [32 each], the remainder q (0..59), nsum (0..15), S0 [40],
S1 [48], count (0..32), wp (0..31) and the level L [32], and a history
x[0..31] of 32-bit entries. The L2 discriminator phase is

    e2p = ((l2i >= 0 ? l2q : -l2q) x 10430) / (abs(l2i) + abs(l2q))

truncated toward zero [16], and 0 when the divisor is 0. The factor 10430 is
about 65536 / 2 pi, so e2p counts 2^-16 cycle like the NCO phases. It is close
to the true L2 phase error only for small errors. It reads 8% low at 5 degrees,
14% low at 10 degrees and 30% low at 30 degrees. The result lies within plus or
minus 10430. A dump is handled as
follows.

If the slip fresh flag is set, prev1 = ph1, prev2 = ph2, and gf, gsum, q,
nsum, S0, S1, count, wp and L are set to 0. The flag clears and no entry is made.
Otherwise:

1. d1 = ph1 - prev1 and d2 = ph2 - prev2 (signed, wrapping), then prev1 = ph1
   and prev2 = ph2.
2. With t = 77 d2 + q, R2 = floor(t / 60) and q = t - 60 R2,
   gf += d1 - R2 [32]. Then gsum += gf - floor(77 e2p / 60) [32], and
   nsum += 1. The remainder q carries the fraction of 77/60 d2 from dump to
   dump, so in geometric motion gf does not drift. The L2 phase is its NCO
   phase plus its discriminator error. Without the error term an L1 slip would
   cancel, because the aiding moves the L2 NCO by 60/77 of it.
3. When nsum reaches or passes SLIP_SPACING (0 acts as 1), x = gsum - L [32],
   gsum = 0 and nsum = 0, and the entry x is tested:

   * xold = x[wp] if count = 32, else 0.
   * pred = floor((33 S1 - 341 S0) / 5456) [32], r = x - pred [32]. pred is
     the least-squares straight line through the last 32 entries, extrapolated
     one entry ahead, and is exact for entries on any constant or straight
     line.
   * If count = 32 and abs(r) > SLIP_THRESHOLD, a slip is found. SLIP_FLAGS[c]
     is set, and a slip record {x, r, time of D} is made if CONTROL[2] is set.
     Then L = L + r and x = x - r [32 each], which makes x equal to pred. The
     step is taken out of every later entry, so one slip gives one record and
     the fit tests the next entry as usual.
   * S1 = S1 - (S0 - xold) + 31 x, using the old S0, then S0 = S0 - xold + x,
     x[wp] = x, wp = (wp + 1) mod 32 and count = min(32, count + 1).

Each entry needs exactly one history read (x[wp]) and one history write, so the
test fits the loop engine's schedule.

=================
8. Filter engine
=================

The filter engine handles every 100 Hz sample from the loop engine, under the
same generation rule and with its own fresh flag. For each band b (1 and 2) it
keeps prev, favg, resid, aavg [32 each] and nseen (0..2) in slot c of
``u_detrend_l1`` or ``u_detrend_l2``, and sp_b, spp_b, sr_b, srr_b [48 each]
and n [20] in slot c of ``u_stats``. The gains KF, KR and KA come from
FILTER_GAINS, whose reset value gives KF = 6, KR = 8 and KA = 6. Divisions of
non-negative values are floor divisions, and isqrt is the floor square root.

If the filter fresh flag is set, each band takes prev = ph_b,
aavg = amp_b <<< 4, favg = resid = 0 and nseen = 1, the statistics sums and n
are set to 0, the flag clears and nothing is emitted. Otherwise each band
performs:

1. d = ph_b - prev (wrapping), prev = ph_b.
2. If nseen = 1, favg = d and nseen = 2, else favg += (d - favg) >>> KF, with
   the difference formed exactly (33 bits) before the shift.
3. resid += d - favg, then resid -= resid >>> KR.
4. A = amp_b <<< 4 (the amplitude sums are unsigned, A is 32 bits), and
   aavg += (A - aavg) >>> KA, again with the difference formed exactly.
5. u = min(16383, (A <<< 12) / aavg) as an unsigned Q12 value, and 0 if aavg is
   0.
6. P = (u x u) >> 12, then sp += P, spp += P x P, sr += resid and
   srr += resid x resid, each wrapping at 48 bits. sr is signed, and sp, spp
   and srr are unsigned.

Then n += 1, and a 100 Hz record {c, generation, time, resid1, resid2, u1, u2}
is made if CONTROL[0] is set when the record is loaded. When n reaches or
passes max(2, STATS_INTERVAL), each band computes with N = n:

* mp = sp / N, mpp = spp / N, v = max(0, mpp - mp x mp), and
  s4 = min(65535, (isqrt(v) <<< 12) / mp), or 0 if mp is 0.
* mr = sr / N (signed, truncated toward zero), vr = max(0, srr / N - mr x mr),
  and sig = min(65535, isqrt(vr)).

A statistics record {c, generation, n, time, s4_1, s4_2, sig_1, sig_2} is then
made if CONTROL[1] is set at the interval's last sample, with the time and
generation of that sample, and the statistics sums and n return to 0.

============
9. Resets
============

Every reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. ``rst_n`` and the core hold reach the reset
synchronisers directly. The sample hold and the link reset pulse first pass a
two-flop synchroniser on ``core_clk``. The resets that they assert are
asserted from that synchronised level and released when the request itself
ends, so every ``core_clk`` register that they reach changes only in step with
``core_clk``. The same level stops the pop
from the sample FIFO and the record writer's hand-over in the cycle in which
the reset lands. Each asynchronous FIFO is reset as a unit, so both sides are
reset together, and each side is released by its own synchroniser.

The request and response FIFOs refuse transfers until both their sides are out
of reset. The other two FIFOs do not wait for the far side. The write side of
the sample FIFO starts at the third ``smp_clk`` edge after its own reset is
released, whatever the state of its core side, and the core side leaves reset
two ``core_clk`` edges after the release, so it is always out first. The record
writer takes records from the second core cycle after the core side of the
record buffer leaves reset, before the host side is out, and those records are
sent once it is out. Both orders rely on ``core_clk`` running when the reset is
released (section 1.2). What each reset does when it is applied alone is given
below.

========================  ========================================================================================
Reset                     Outcome
========================  ========================================================================================
``rst_n``                 Every domain is reset. Both holds clear, all registers take reset values, every channel is parked with generation 0, TB restarts at 0.
core hold (data[0])       The ``core_clk`` domain is reset for as long as the hold is set: lanes, engines, dump queue, registers, sample bus and timebase, the read side of the sample FIFO, the record writer and the core sides of the request FIFO, the response FIFO and the record buffer. Every channel is parked with generation 0 and its fresh flags set. TB restarts at 0. A record in flight is padded (section 3.7). The link answers 0x4 to every core address while the domain is in reset.
sample hold (data[1])     The ``smp_clk`` domain (capture and the write side of the sample FIFO) is reset, with the sample FIFO as a unit, from two to three ``core_clk`` edges after the hold is set until the hold is cleared (section 2.3). No samples arrive, frames are empty and TB stops. Channels keep their state.
link reset (data[2])      The host link is reset for 16 ``host_clk`` cycles: receiver, parser, transmitter and REQUEST_DROPS. The request FIFO, the response FIFO and the record buffer are reset as units from two to three ``core_clk`` edges after the pulse starts until it ends, and their host sides leave reset on the same edge as the link. ``host_tx_valid`` is 0 and received nibbles are ignored. The holds are kept. Records already in the record buffer are lost and not counted in RECORD_DROPS. A record offered while the core side is in reset, including one whose words were being written, is dropped and counted.
========================  ========================================================================================

After each reset the first access behaves as follows. A nibble on the first
``host_clk`` edge after the link reset pulse is received normally. After the
core hold is cleared, requests to core addresses are refused until LINK_STATUS
bit 2 clears, and the first request after it clears is handled normally. After
a sample reset or a core reset, the first sample is the one at the third
``smp_clk`` edge (section 2.3). After a core reset or ``rst_n``, ``time_mark``
stays 0 until that first sample is popped (section 2.4). A record made in the
first core cycle after the core side of the record buffer leaves reset is
dropped and counted in RECORD_DROPS. In ``test_mode`` the reset synchronisers
are bypassed and ``rst_n`` reaches every flop directly.

=========================================
10. Requests that meet on one resource
=========================================

The outcome wherever two requests can meet on one address or resource is
stated below. Where no order is stated, the order is free and the result does
not depend on it.

================================  ==================================================================================
Resource                          Outcome
================================  ==================================================================================
lane write port                   One write per cycle. A loop engine write wins the cycle and a host write waits. A rate write with a stale generation, or to a channel that is not tracking, is dropped. Seed writes and arms are taken only while the channel is parked. A park and a rate write for the old generation therefore leave the seed in place, whatever their order.
lane write and sample             A write that reaches the lane in the same cycle as a stage of its channel's sample is ordered before that sample. A park cancels the rest of a sample in progress, and a dump captured before the park carries the old generation.
pending rates                     A rate write replaces an earlier pending rate of the same field. A write that reaches the lane by the cycle of its apply sample is included there. A later write waits for the next apply sample and is counted in LATE_RATES, as is a write before the channel's first dump.
dump register                     A dump stays in the lane until the channel's next epoch. Epochs of every channel may fall in one frame without loss. A channel that dumps again before the engine has read it is queued once, and the engine reads the newer dump.
dump queue                        Dumps pending in the same cycle enter the queue lowest channel first. The engine serves them in queue order, one at a time.
loop engine, slip test            One dump at a time. The slip test works on the same dump in parallel, and a slip record waiting for the record writer holds the engine.
registers read by a job           A host write to LOOP_GAINS, SQUARING_TABLE, SLIP_SPACING, SLIP_THRESHOLD or CONTROL takes effect at the step where a job reads it (section 7.4), so a job in progress may see the old or the new value.
park and loop engine              The loop engine and the slip test check the generation at t = 4 (section 7.4). A job past that point completes under the old generation. The lane drops its rate writes, the filter engine drops its 100 Hz sample if the sample reaches the FIFO head after the park, and a slip record that it makes is sent with the old generation. The fresh flags reinitialise the channel's SRAM state at its next dump.
filter FIFO                       When it is full the loop engine does not start the next dump. No 100 Hz sample is lost.
park and filter engine            The filter engine checks the generation when a sample reaches the head of its FIFO. A sample already in progress when its channel is parked completes, with its state write and its 100 Hz record under the old generation, and a pending statistics record is still sent. The fresh flag then reinitialises the channel at its next sample.
fresh flags                       A park sets all three flags of the channel. Each engine clears only its own flag on its first dump. A park in the same cycle as a clear leaves the flag set.
SLIP_FLAGS                        A slip that sets a bit in the same cycle as a host write of 1 that clears it leaves the bit set.
record writer                     A record is written whole or dropped whole. When the filter engine and the slip test offer records in the same cycle, the writer alternates between them. Records of one channel and type keep their order.
record buffer                     Port A never writes the word that port B is reading (section 4.2). A full buffer drops the new record and counts it.
record transmitter                At a packet boundary a pending response goes before a record. A packet is never split.
request FIFO                      One request outstanding. A request that begins while one is outstanding is dropped and counted.
u_loop_state                      Used only by the loop engine, one dump at a time.
u_slip_hist0, u_slip_hist1        Used only by the slip test, one read and one write per entry.
u_detrend_l1, u_detrend_l2        Used only by the filter engine, one 100 Hz sample at a time.
u_stats                           Used only by the filter engine. The 100 Hz sample in progress has the port first, and the statistics of a finished interval are read only in cycles without it. A sample of a channel whose statistics are still being computed waits in the filter FIFO.
================================  ==================================================================================
