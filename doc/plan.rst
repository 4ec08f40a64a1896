.. ---------------------------------------------------------------------------
.. plan.rst : units, memories, clocking, floorplan and budgets
.. ---------------------------------------------------------------------------

====================
Sora-Pissodes plan
====================

Sora-Pissodes is one flat chip, ``sora_pissodes``, with a pad ring around the
core ``sora_core``. The core takes 2-bit samples from the west side, tracks up
to CHANNELS satellites in lanes of three channels across the centre, closes the
loops in a shared loop engine in the south, detrends and accumulates
statistics in a filter engine in the north, and sends records and register
responses over the host link on the east side. The behaviour at the ports and
registers, and all arithmetic, are given in the interface specification. This
document gives the structure, the memories, the clocking and the physical plan,
and derives the main sizes and margins.

The chip is signed off flat. At its planned size it places and routes in
minutes, and the targets that carry the risk (skew and hold over every flop and
SRAM clock pin, insertion from the pad) span the whole core clock tree, which a
partition boundary would cut.

===================
1. Units
===================

1.1 Unit list
=============

Each unit is one module in its own file. SRAMs, clock gates, clock muxes,
synchronisers and pads sit behind wrapper modules. The units are listed below
with their cell estimates for nine channels, which add up to about 32,500, and
with the cells that synthesis gave for each unit at CHANNELS = 6 (run r07).

==================  =====================  ===============================================================  ==========  ===============
Unit                Clock                  Function                                                         Cells       Synthesized
==================  =====================  ===============================================================  ==========  ===============
clock_reset         all                    test clock muxes, reset synchronisers, core and sample holds     100         78
sample_if           smp_clk, core_clk      sample capture, sample FIFO                                      500         276
sample_bus          core_clk               frame sequencer, sample broadcast, timebase, PPS, time mark      600         699
lane (LANES)        core_clk, gated        three channel contexts, code and carrier NCOs, correlators       5,500 each  9,629 and 9,636
dump_queue          core_clk, gated        pending bits, FIFO of channel numbers                            300         809
loop_engine         core_clk, gated        discriminators, loop filters, L2 aiding, amplitudes, rates       4,500       4,970
slip_test           core_clk, gated        geometry-free phase, history fit, slip decision                  1,500       4,924
filter_engine       core_clk, gated        detrending, S4 and sigma-phi, divide and square root             4,000       13,002
record_writer       core_clk, gated        record assembly, record buffer port A, drop policy               1,000       703
host_link           host_clk               nibble receiver and transmitter, parser, FIFOs, port B           2,000       959
config_regs         core_clk, gated banks  registers, seeds, status counters                                1,500       6,170
==================  =====================  ===============================================================  ==========  ===============

The synthesis of run r07 comes to 52,710 cells and 12,183 flops in all,
including 784 cells at the top level, the 64 pads and the seven SRAMs.

CHANNELS is chosen after the first synthesis, within 6 to 12, to come nearest
to 31,000 cells, and the first synthesis set it to 6 (section 6.1). LANES =
ceil(CHANNELS / 3), and the last lane has fewer slots when CHANNELS is not a
multiple of three.

The lane's estimate is low. Each channel holds 959 flops of state, including
its dump register of 280, and the lane's own synthesis at the slow corner gave
15,695 cells (3,046 registers, 0.259 mm2) for three slots, of which about 9,000
are the hold multiplexers of the per-slot registers and the slot read selects.
The same synthesis gave 370 cells for ``sample_if`` and 802 for
``sample_bus``. The unit syntheses at CHANNELS = 9 gave 1,158 cells for
``dump_queue``, 4,907 for ``loop_engine`` and 4,303 for ``slip_test``, which
keeps its running sums and divider in flops. A first mapping of the host side
gave 73 cells for ``clock_reset``, 906 for ``host_link`` and 5,878 for
``config_regs`` (2,344 flops and 92 clock gates). Each channel holds 201 bits
of seed registers, 1,809 flops at nine channels. The filter engine's synthesis
gave 12,934 cells (2,115 registers, 0.202 mm2), of which the 100 Hz FIFO holds
628 registers, and the record writer 757 cells.

1.2 Data flow and pipeline
==========================

A frame is three core cycles. In phase 0 ``sample_bus`` pops one word from the
sample FIFO and broadcasts it, with its TB and a valid bit, for the whole frame.
Every lane registers the bus at its own input, so the wide broadcast net has a
whole cycle to reach the lanes, and serves slot 0, 1 and 2 in the three cycles
of the frame. The lane is pipelined in three stages over the frame: NCO update,
replica and carrier mix, and accumulation. Its channel contexts are flop banks
that are read and written once per frame.

At each C/A epoch the lane copies the channel's correlators and phases into the
channel's own dump register and raises a dump event. ``dump_queue`` holds only
channel numbers, so epochs of every channel may coincide without loss. The
loop engine reads one dump at a time through a multiplexer on the lanes' dump
registers, computes the three rates and writes them back through the lane write
port, which it shares with ``config_regs``. The slip test runs on the same dump
on its own datapath. Every tenth dump of a channel gives a 100 Hz sample, which
passes through a FIFO of four entries to the filter engine. The filter engine
and the slip test hand records to ``record_writer``, which writes them into the
record buffer for the host link.

1.3 Lane
========

A lane holds up to three channel contexts as flop arrays indexed by slot, and
one datapath serves them in turn. The datapath reads a slot through one-hot
AND-OR selects and writes it back under per-slot write enables. Every lane
registers the bus on its gated clock, and the slot in stage 1 is the frame
phase of that register. The three stages are listed below.

=====  ======================  ===================================================================
Stage  Work                    Channel registers read and written
=====  ======================  ===================================================================
1      NCO and replica         seed start, replica bits, history, taps, NCO update, chip step, dump capture, rate application
2      mix and W chip          carrier mix, L1 and L2 W-chip integration, holds, wipe sign
3      accumulation            correlators with the T1 chips, l1pw, l2i, l2q
=====  ======================  ===================================================================

The schedule of one frame F is shown below. The bus is loaded at the end of the
cycle before c0.

=====  ==============  ========  ==============  ==============  ==============
Cycle  Bus             Phase in  Stage 1         Stage 2         Stage 3
=====  ==============  ========  ==============  ==============  ==============
c0     F, phase 0
c1     F, phase 1      0         slot 0
c2     F, phase 2      1         slot 1          slot 0
c3     F+1, phase 0    2         slot 2          slot 1          slot 0
c4     F+1, phase 1    0         slot 0 of F+1   slot 2          slot 1
c5     F+1, phase 2    1         slot 1 of F+1   slot 0 of F+1   slot 2
=====  ==============  ========  ==============  ==============  ==============

Samples of one channel are at least three cycles apart, and an operation leaves
stage 3 two cycles after stage 1, so every register that an operation writes is
final before the same channel's next operation reads it. No stage stalls and
nothing is forwarded. The dump register takes the channel's accumulators,
cycle counts and phases straight from its bank in stage 1, before stage 3 of
the same operation restarts the accumulators. The dump event leaves the lane
one cycle after the capture edge. The sample with TB equal to the start time is
marked fresh, and a fresh operation reads every register that the seed load
clears as zero and writes it. The lane keeps no copy of the seed, so
``config_regs`` sends all six seed fields before every arm.

Writes into a lane from the host and from the loop engine land in a staging
register on the ungated clock. A write presented in cycle t is held in the
staging register in cycle t + 1 and applied at the lane edge that ends t + 1.
A write that lands on the same edge as a stage of its channel's operation is
ordered before that sample. The lane's gate enable is the OR of the terms
below, so no write is lost to an empty frame or a parked lane.

=================================  ===============================================
Term                               Reason
=================================  ===============================================
bus valid and a slot not parked    load the input register for a frame with work
input register valid               stage 1 of the frame
stage 2 valid, stage 3 valid       drain the pipeline
dump event                         return the dump event to zero
late rate                          return the late-rate pulse to zero
staged write valid                 apply a pending write
=================================  ===============================================

In a cycle clocked only for a write every stage is idle, so only the written
register changes. With every channel parked and no write pending, the lane
clock is stopped.

1.4 Loop engine
===============

The loop engine's schedule is fixed at 32 core cycles from the lane's capture
of a dump to the last rate write held in the lane's staging register. Its cycle
table is given in the interface specification. The lane applies the rates at
a fixed point 256 samples after the dump sample, so that every dump's rates
take effect at the same distance whatever the queue ahead of it, and the first
sample with the new rates on both bands comes about 804 core cycles after the
capture. That misses the 40 cycles allowed from a dump to new NCO rates.
The engine pops only when it is idle, no 100 Hz sample waits, the slip test is
idle and the filter FIFO has room, and then runs without stalls. One 32-bit
adder forms all loop sums in place. The aiding products (dcar1 x 51067 and
dcar1 x 27235) are radix-4 Booth multiplications on one 34-bit accumulator, and
the L2 amplitude is multiplied by its squaring gain on a 22-bit shift-add, one
gain bit per cycle. The engine's write port always wins the lane port, so its
three writes are never delayed.

``dump_queue`` stamps every capture with a 16-bit cycle counter on its gated
clock, which stays open from every capture to its pop, so the queue wait is
exact up to 65,535 cycles.

1.5 Slip test
=============

The slip test starts at step 4 of the engine's job, on the engine's copy of the
dump, and keeps the engine's step numbers. It keeps running sums of its fit, so
each history entry needs one read and one write of ``u_slip_hist0``. Its
schedule is given below.

=========  =============================================  ==============================================
t          Memory                                         Datapath
=========  =============================================  ==============================================
4          state address word 6                           generation check, fresh flag, divider loaded
5 to 12    read state words 6, 1, 0, 2, 8, 3, 4, 5, 7     divide from t5 to t18
8                                                         d2 = ph2 - prev2, entry decided
9 to 11                                                   gf + ph1 - prev1, t = 77 d2 + q
12 to 14   write words 0, 1 (prev1, prev2) at t13, t14    t / 60 estimate by shift-add
15 to 16                                                  gf -= R2 with its correction, new q, 33 S1
16 to 19                                                  99 S1 - 1023 (S0 mod 16), / 16368 estimate
17 to 18                                                  gsum += gf, less the level on an entry
19 to 20                                                  prediction with its correction
20 to 24   write words 2, 8 (gf, q) at t23, t24           floor(77 e2p / 60), gsum -= it (x)
24 to 26   read x[wp] at t24, write word 3 (gsum)         r, slip decision
27 to 29   write words 4, 5, 6 and x[wp], slip flag,      S0 and S1 updates, busy falls at t30
           record
=========  =============================================  ==============================================

The slip test is idle from t30, two cycles before the engine can pop again. On a
fresh job the reads are skipped and the same write slots store ph1, ph2 and
zeros. The constant ratios use a 48-bit shift-add accumulator that adds three
terms a step, so every partial sum keeps the exact floor. Each division by 60
or by 16368 is a short product series that lands within one of the quotient,
and a check on the low bits of its remainder then adds -1, 0 or +1 on the
32-bit adder a step later, which makes it exact. floor(77 e2p / 60) is
floor((656 e2p + D + 4) / 512) with D = e2p (1 + 2^-4)(1 + 2^-8), which
is exact for every 15-bit e2p. The L2 phase error is a restoring divide with one quotient bit per
cycle, and 14 steps give the whole quotient because abs(l2q) never exceeds the
divisor.

1.6 Filter engine and record writer
===================================

The filter engine processes each 100 Hz sample in place at the head of its
FIFO of four entries and pops it when the work is done, 58 cycles after the
head decision. Both bands run every step in the same cycle on identical
datapaths (a 33-bit adder with a shifter for the detrend filters, a serial
divide and multiply unit for the amplitude ratio and power, a serial multiplier
for the squared residual), and one 48-bit adder shared by both bands updates the
statistics sums as they leave the read register. A read issued in step s is in
the read register in step s + 3. A stale sample is dropped in one cycle, and a
fresh one takes three.

At an interval end the sequencer marks the channel's statistics as pending and
goes on. A separate serial unit with a 28-bit adder computes the divides by N,
the squares of the means and the square roots in about 670 cycles per interval,
reading ``u_stats`` only in cycles in which the sequencer does not use it. The
sums are not zeroed in the SRAM. The count word carries a flag instead, and the
channel's next sample reads the sums as zero.

The record writer serves the filter engine and the slip test round robin and
writes a record in five consecutive cycles, then publishes the write pointer
one word per cycle while the next record may already be written. A record
occupies the port for six cycles.

=============
2. Memories
=============

2.1 Instances
=============

The seven SRAMs are kit macros behind wrappers that tie A_DLY (and B_DLY) to 1,
the bit masks to all ones and the BIST inputs off. They are listed below. Every
memory has sixteen channel slots, so its layout does not change over the
CHANNELS range.

==============  ===============================  =============  ===========================================
Instance        Macro                            Unit           Contents
==============  ===============================  =============  ===========================================
u_detrend_l1    RM_IHPSG13_1P_256x64_c2_bm_bist  filter_engine  L1 detrend state, 16 words per slot
u_detrend_l2    RM_IHPSG13_1P_256x64_c2_bm_bist  filter_engine  L2 detrend state, 16 words per slot
u_stats         RM_IHPSG13_1P_256x48_c2_bm_bist  filter_engine  S4 and sigma-phi sums, 16 words per slot
u_loop_state    RM_IHPSG13_1P_256x64_c2_bm_bist  loop_engine    loop filter and amplitude state, 16 words per slot
u_slip_hist0    RM_IHPSG13_1P_512x32_c2_bm_bist  slip_test      history entries x[0..31], 32 words per slot
u_slip_hist1    RM_IHPSG13_1P_512x32_c2_bm_bist  slip_test      fit state, 32 words per slot
u_record_buf    RM_IHPSG13_2P_512x32_c2_bm_bist  record_writer  record ring, port A on core_clk, port B on host_clk
==============  ===============================  =============  ===========================================

A slot c starts at word 16c of the 256-word memories and at word 32c of the
512-word single-port memories. Every SRAM output goes straight into a read
register with no logic in between, placed against the pins, and every SRAM
input comes straight from a register.

2.2 Word layouts
================

The words used in each slot are listed below, with their bit positions. Unused
bits are written as zero, and u_detrend_lb stands for both u_detrend_l1 and
u_detrend_l2.

==============  ====  ===========================================================
Memory          Word  Fields
==============  ====  ===========================================================
u_loop_state    0     pll [31:0], amp1sum [56:32], count10 [63:60]
u_loop_state    1     dll [31:0]
u_loop_state    2     l2int [31:0]
u_loop_state    3     amp2sum [27:0]
u_detrend_lb    0     favg [31:0], prev [63:32]
u_detrend_lb    1     aavg [31:0], resid [63:32]
u_stats         0..3  sp_1, spp_1, sr_1, srr_1 [47:0]
u_stats         4..7  sp_2, spp_2, sr_2, srr_2 [47:0]
u_stats         8     n [19:0], nseen is 2 [20], sums to be read as zero [21]
u_stats         9     time [31:0] and generation [35:32] of the sample that ended the interval
u_slip_hist1    0..3  prev1, prev2, gf, gsum
u_slip_hist1    4     S0 [31:0]
u_slip_hist1    5     S1 [31:0]
u_slip_hist1    6     S1 [40:32] in [8:0], S0 [36:32] in [13:9], nsum [17:14], wp [22:18], count [28:23]
u_slip_hist0    k     x[k], k = 0..31
==============  ====  ===========================================================

S0 and S1 are kept to 37 and 41 bits. S0 is a sum of at most 32 entries of 32
bits and S1 the same entries weighted 0 to 31 (496 in all), so the 40-bit and
48-bit values of the specification never use more bits. The record buffer is a
ring of 512 words. Records of five words follow each
other without alignment, and the pointers wrap at 512 with a wrap bit.

==============================
3. Clocks, modes and resets
==============================

3.1 Clocks
==========

Three clocks enter by pads and are mutually asynchronous. Their domains are
listed below.

==========  ========  =====================================================================
Clock       Period    Domain
==========  ========  =====================================================================
core_clk    8.333 ns  all processing, every SRAM port except the record buffer's port B
smp_clk     26.18 ns  sample capture registers, write side of the sample FIFO
host_clk    40 ns     host link, record buffer port B, configuration crossing, scan shift
==========  ========  =====================================================================

3.2 Modes
=========

The two modes are set by pins. In ``func`` both ``test_mode`` and ``scan_en``
are 0. In ``shift`` both are 1, the clock muxes at the roots of the
``core_clk`` and ``smp_clk`` trees select ``host_clk``, every flop shifts at
40 ns, and every clock gate is held open through its test enable. Scan is full
on four chains of equal length (within 1%), stitched by location after the first
global placement and ordered by clock gate group and then by location. A
lockup latch is placed wherever a chain passes from one clock tree to another,
and no chain ends on the first stage of a synchroniser. SRAMs are not scanned.

3.3 Resets
==========

``rst_n`` resets every domain. The core hold and the sample hold are flops of
``clock_reset`` on ``host_clk``, set and cleared only by a reset request and by
``rst_n``, never by the domain that they reset, so a domain is held for as long
as the host asks and released by a second request. The link reset is a pulse of
16 ``host_clk`` cycles generated in ``clock_reset`` from flops that the link
reset does not clear. Each reset is asserted asynchronously and released through
a two-flop synchroniser in its own domain. The reset of an asynchronous FIFO
combines the resets of both its sides, so the FIFO is reset as a unit. In
``test_mode`` the synchronisers are bypassed. The outcome of each reset is
specified in the interface specification.

3.4 Crossings
=============

Every signal that passes between clocks uses one of the schemes below. Each has
an entry in the sign-off configuration, and the constraints bound each crossing
by one core period with its hold check removed.

===================  ==========  ==================================================================
From                 To          Scheme
===================  ==========  ==================================================================
smp_clk              core_clk    sample FIFO, eight words of 8 bits in flops, Gray pointers, two-flop synchronisers
smp_clk              core_clk    sample overrun event, toggle flop and two-flop synchroniser into a counter
core_clk             host_clk    record buffer (two-port SRAM), Gray write pointer stepped one word per core cycle
host_clk             core_clk    record buffer Gray read pointer, published after the word is captured
host_clk             core_clk    request FIFO, one request of 48 bits in flops, toggle pointers
core_clk             host_clk    response FIFO, one response of 48 bits in flops, toggle pointers
core_clk             host_clk    core reset state (LINK_STATUS bit 2), level synchroniser
host_clk             core_clk    request and response FIFOs, reset state of the host side, level synchroniser
core_clk             host_clk    request and response FIFOs, reset state of the core side, level synchroniser
host_clk             core_clk    core hold into the core_clk reset synchronisers
host_clk             smp_clk     core hold into the sample FIFO write side reset synchroniser
host_clk             core_clk    sample hold and link pulse, two-flop synchronisers
core_clk             smp_clk     sample hold as seen on core_clk into the smp_clk reset synchronisers
core_clk             host_clk    link pulse as seen on core_clk into the host side FIFO reset synchroniser
pps_in               core_clk    two-flop synchroniser
rst_n                each clock  reset synchroniser, asynchronous assertion, and a direct clear of the two synchronisers above
===================  ==========  ==================================================================

=================
4. Clock tree
=================

4.1 Structure
=============

The ``core_clk`` pad is on the south side, above the gap in SRAM row S1. The
tree runs from the pad through the test clock mux to a root buffer just inside
the core. The unit gates sit at the first level below the root, so that a
closed gate stops its whole subtree. The lanes and ``config_regs`` have a
second level of gates below their unit gate. The branches are listed below.
Each SRAM clock pin is a sink of the branch that holds its read registers.

=====================  ===========================================================  ==========================================
Branch                 Gate enable                                                  SRAM clock pins
=====================  ===========================================================  ==========================================
lane (one per lane)    sample frame with an armed or tracking channel, or a write
loop_engine            pop, job busy, 100 Hz sample waiting, park                   u_loop_state
slip_test              start, busy, park                                            u_slip_hist0, u_slip_hist1
filter_engine          sample offered or queued, busy, statistics pending, record   u_detrend_l1, u_detrend_l2, u_stats
                       offered, park, SRAM enable registers
dump_queue             dump event, pending bit or queue not empty
record_writer          record offered, writing, pointer publishing, port enable     u_record_buf port A
config_regs            request waiting or in progress, slip flag set, late rate
ungated                                                                             none (frame phase, PPS synchroniser and
                                                                                    edge flop, time_mark and slip_alarm
                                                                                    registers, lane write staging, request
                                                                                    FIFO read pointer, record buffer read
                                                                                    pointer copy, FIFO live and ready flags,
                                                                                    FIFO and reset synchronisers)
=====================  ===========================================================  ==========================================

Each lane has 37 gates. Below the lane gate, each of its three slots has one
gate for each of the NCOs and code generator, the chip counters, the P code
generator and the dump register in stage 1, the W-chip integrals in stage 2 and
the accumulators in stage 3, and one for each of its three rates and three
pending rates. In ``config_regs`` the parent gate (``u_register_gate``) feeds
71 gates at CHANNELS = 6, one for the request sequencer, the request register,
the decode register, each of the seven read-write global registers, each
squaring table entry, the channel states, each seed register of each channel,
SLIP_FLAGS and LATE_RATES. Its enable covers the enable of every gate below it,
because an edge that the parent stops is lost to all of them.

The registers of ``sample_bus``, ``sample_if`` and ``host_link`` have gates of
their own, each opened by the condition that loads its registers. They are
listed below.

==========================  ==========  ======================================================
Registers                   Clock       Gate enable
==========================  ==========  ======================================================
TB and mark counter         core_clk    word popped, MARK_PERIOD written
sample bus registers        core_clk    word popped with a channel active, valid frame ending
PPS_TIME                    core_clk    PPS edge
sample FIFO read pointer    core_clk    word popped from a FIFO that is not empty
SAMPLE_OVERRUNS             core_clk    overrun seen while the count is not saturated
response FIFO entry         core_clk    response pushed
sample FIFO entry (each)    smp_clk     word pushed into that entry
receive registers           host_clk    nibble valid
record word and pointer     host_clk    word captured from port B
transmit registers          host_clk    packet loaded, nibble moved
==========================  ==========  ======================================================

The ``smp_clk`` tree serves the capture registers and the write side of the
sample FIFO only. The capture register, the write pointer, the overrun toggle
and the synchronisers are ungated. The ``host_clk`` tree serves the host link
and the record buffer's port B in ``func``, and every flop through the test
clock muxes in ``shift``. The holds, the link reset pulse and the link's
control flops and synchronisers are ungated.

4.2 Insertion and skew budget
=============================

The targets are an insertion delay of at most 3.5 ns from the ``core_clk`` pad
and a skew of at most 0.6 ns over every flop and SRAM clock pin, at the slow
corner with the 5% derates. The planned insertion delay is built up as follows,
from the slow Liberty at typical slews and loads. The figures are estimates.

=======================================  ========
Stage                                    Delay
=======================================  ========
pad (sg13g2_IOPadIn, rising)             0.25 ns
test clock mux and root buffer           0.45 ns
trunk to the farthest region             0.90 ns
clock gate (sg13g2_slgcp_1)              0.30 ns
leaf tree, four levels at fanout 8       0.80 ns
sum                                      2.70 ns
with the 5% late derate                  2.84 ns
margin to 3.5 ns                         0.66 ns
=======================================  ========

Skew is counted below the root buffer, which every sink shares, so the pad,
mux and root add no derate difference. With L the latency below the root (2.0
ns as planned), the derates spread the latest and earliest sinks by 0.1 L. The
skew budget is shared out as follows.

=====================================================  ========
Share                                                  Skew
=====================================================  ========
derates, 0.05 L late plus 0.05 L early, L = 2.0 ns     0.20 ns
SRAM clock pins scheduled early, at most               0.10 ns
nominal spread over flops and gated branches           0.30 ns
total                                                  0.60 ns
=====================================================  ========

Every 0.1 ns added to L costs 0.01 ns of skew. The SRAM clock pins are
balanced with the flops and are never more than 0.1 ns early, because a larger
lead would use up the skew window under the derates. The project's clock report
places each SRAM clock pin and each gated branch against both targets.

On the layout of runs r07 to r14 (extracted parasitics) the latest sink was
2.744 ns from the pad and the skew over 11,864 sinks 0.595 ns, 5 ps inside the
target. The earliest sinks were the slip test's branch (a lockup latch of
chain 3, ``u_slip_hist0`` and its registers, from 2.149 ns) and the control
registers at 2.172 ns, against 2.218 ns for the earliest register on no clock
gate. The tree builder balances the registers below each clock gate among
themselves, and the gates as sinks of the tree above them, but not the
branches below different gates against each other and against the ungated
registers.

The routed database therefore gets one buffer behind each clock gate whose
branch reaches its first register before the first ungated register does, or
within 0.01 ns of it. The lead is measured at the slow corner alone with the
derates, after routing and before the shift hold repair, and the cell is the
first of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` whose delay keeps the branch's
latest sink within the latest of the tree. The database's
metal fill, which comes after, moved the ungated registers 0.054 ns later and
the slip flags' registers only 0.033 ns, hence the 0.01 ns. The settings
and the measured leads stand in ``flow/settings.tcl`` and the stage's report
``branch_delay.txt``.

On the layout of runs r16 to r19 four gates had such a buffer, the latest
sink was 2.744 ns from the pad and the skew 0.526 ns. The latest sinks were
lane 0 registers. Lane 0 is the gated unit farthest from the root, and its
registers hang below two gates whose branches each span several hundred um.
With ``sg13g2_buf_8`` and ``sg13g2_buf_4`` as the only tree cells each level
of those spans took 0.2 to 0.26 ns, and the tree builder padded every other
branch, the ungated registers of the sample bus among them, toward that
latency.

The tree is therefore built with ``sg13g2_buf_16`` as well, inside the tree
and not only at its root (run r21). At this level the routed tree is not
repaired by the layout tool, because on this tree its repair made the latest
branch later, and the branch buffers alone balance it; the nine-channel
level repairs it (section 9). A moved SRAM clock pin can leave the
tree net above its leaf with nine loads, one over the limit. The driver of
such a net is then copied at its own level after the placed tree repair, and
the copy takes the SRAM buffers.

On the final layout of runs r21 and r22 ten gates have a branch buffer. The
latest sink is 2.465 ns from the pad and the skew is 0.490 ns, which leaves 110
ps to the target. The spread of the late arrivals alone is 0.243 ns. The
earliest sink is a lockup latch in the slip test's branch, whose own latest
registers leave no room for a buffer, and the latest are lane 1 registers. No
SRAM clock pin is more than 0.085 ns ahead of its registers.

====================
5. SRAM timing
====================

5.1 Read slack
==============

The slow-corner clock-to-output of each macro was read from the kit's slow
Liberty (1.08 V, 125 C) over its whole table of clock slews and loads. The read
slack at 8.333 ns is derived below for an SRAM and its read register on one leaf
of the clock tree, with the largest clock-to-output derated by 5%, 0.25 ns of
setup uncertainty, 0.10 ns of register setup and 0.05 ns of wire.

==============  ==================  =================  ==========  ========
Macro           Clock-to-output     Derated maximum    Period      Slack
==============  ==================  =================  ==========  ========
256x64          5.04 to 5.46 ns     5.73 ns            8.333 ns    2.20 ns
256x48          5.15 to 5.57 ns     5.85 ns            8.333 ns    2.08 ns
512x32          6.27 to 6.69 ns     7.02 ns            8.333 ns    0.91 ns
2P 512x32, B    6.45 to 6.86 ns     7.20 ns            40 ns       32.40 ns
==============  ==================  =================  ==========  ========

The 512x32 read leaves 0.91 ns, so no logic may be placed between its output
and the read register. An SRAM clock pin scheduled early adds its lead to this
slack. Port A of the record buffer only writes, so its output is unused.

5.2 Hold on SRAM inputs
=======================

The SRAM inputs have long hold times. At a clock slew of 0.1 to 0.2 ns and a
data slew of 0.06 to 0.11 ns, the kit's Liberty gives the figures below, against
the clock-to-output of a flop (sg13g2_dfrbp_1) and the delay of one hold cell
(sg13g2_dlygate4sd3_1), both with the 5% early derate.

==============================  ===============  ===============
Item                            Slow corner      Fast corner
==============================  ===============  ===============
hold, address and data pins     0.85 to 1.09 ns  0.28 to 0.42 ns
hold, enable pins               0.37 to 0.53 ns  0.16 to 0.25 ns
hold uncertainty                0.05 ns          0.05 ns
flop clock-to-output, derated   0.34 ns          0.15 ns
delay cell, derated             0.63 ns          0.28 ns
address and data, delay needed  0.80 ns          0.32 ns
enable, delay needed            0.24 ns          0.15 ns
==============================  ===============  ===============

An address or data pin therefore needs one or two delay cells and an enable pin
one. The SRAMs have 404 address and data pins and 22 enable pins that are
driven from flops (the bit masks and delay selects are tied). That gives 426 to
830 delay cells of 16.3 um2, or 7,000 to 13,600 um2, which is 0.7 to 2.3% of a
standard-cell area of 0.6 to 1.0 mm2 and well under the 8% limit for hold
buffers. An early SRAM clock reduces the need.

Sign-off timed the hold of the SRAM inputs up to 0.137 ns tighter than the
flow's extracted wires did on the layout of the repaired RTL (run r37; 0.062 ns
at the record buffer's write data in run r21). The last func repair on
extracted wires therefore gives the SRAM clock pins 0.15 ns of hold
uncertainty beyond the constraints' 0.05 ns. The shift paths are repaired on
the routed database with a margin of 0.12 ns at six channels, where a scan
input's path to its chain head was 0.088 ns tighter in sign-off than in the
flow (run r39), and 0.03 ns at nine.

================
6. Floorplan
================

6.1 Core and die size
=====================

The core is square and sized for 52% utilization, counting standard cells and
macros over the core area at RTL freeze. The seven SRAMs cover 0.6605 mm2
(three 256x64 of 0.0932 mm2, one 256x48 of 0.0708 mm2, two 512x32 of
0.0797 mm2 and the two-port 512x32 of 0.1507 mm2). The core side is

    side = sqrt((0.6605 mm2 + 1.08 A) / 0.52)

where A is the synthesized standard-cell area after the scan swap and 8% is
added for the clock tree, hold cells and repair (``repair_share`` in the flow
settings). The plan first assumed 17.5%, and the first synthesis measured 8%
(run r01). The core height is rounded to whole rows of 3.78 um and the width
to whole sites of 0.48 um, so the two sides differ by less than one site. The
die adds 340 um on each side: 70 um of bond pad, 70 um of seal ring offset,
180 um of I/O cells and a 20 um gap that holds the core supply ring. The
architecture's estimate of the final standard-cell area (0.6 to 1.0 mm2,
repair included) gave the sizes below.

===============================  ==========  ==========  ==========
Item                             Low         Nominal     High
===============================  ==========  ==========  ==========
standard cells, repair included  0.60 mm2    0.80 mm2    1.00 mm2
core area                        2.424 mm2   2.809 mm2   3.193 mm2
core side                        1,557 um    1,676 um    1,787 um
die side                         2,237 um    2,356 um    2,467 um
===============================  ==========  ==========  ==========

**First synthesis.** The first full synthesis at CHANNELS = 9 gave 64,189
cells and 15,931 flops with the units kept as modules, about twice the 31,000
cells aimed at (run r01). CHANNELS was therefore set to 6, the value within 6
to 12 that comes nearest to 31,000 cells, which gave 51,422 cells and 12,149
flops. The same run measured the growth of the standard-cell area from the
scan netlist to the routed design, which gives the 8% of the formula above.

The RTL at freeze gives the figures below (run r07). The routed utilization
counts standard cells and macros over the core.

================================  ========================
Item                              r07
================================  ========================
standard cells, synthesis         969,045.6 um2
scan swap                         176,838.7 um2
macros                            660,481.4 um2
core side from the formula        1,910.5 um
core                              1,908.96 x 1,908.90 um
die side                          2,588.96 um
standard cells, routed, no fill   1,248,859 um2
utilization, routed               52.4%
================================  ========================

Each level keeps the core side of its freeze (``frozen_core_sides`` in
``flow/settings.tcl``). The repaired RTL of a later commit synthesizes to
about 14,000 um2 more, which the formula would turn into a core of
1,920.48 um and a die beyond the outline goal (run r35), so it fills the same
core at 53 % (run r41).

The standard cells came out above the architecture's estimate (section 1.1), so
the core is larger than the range above. The SRAM rows fit every core of
1,450 um or more (section 6.2), so the larger core keeps the same arrangement
with a wider centre band.

The die is not pad-limited. Sixteen pads of 80 um and two corners of 180 um need
1,640 um per side, against 1,957 um or more inside the seal ring.

6.2 SRAM rows
=============

The SRAMs stand in four rows, each pair of rows facing a channel of logic that
uses them. The regions are listed below from north to south.

==============  ===================================================================================
Region          Contents
==============  ===================================================================================
row N1          u_detrend_l1 (west) and u_stats (east), R0, pins facing south, on the north edge
filter channel  filter engine and the read registers of the three filter SRAMs
row N2          u_detrend_l2 at the west end, MX, pins facing north into the filter channel
centre band     sample interface on the west edge, the lanes stacked eastward, then dump queue and registers
row S2          u_slip_hist1 (west) and u_record_buf (east), R0, pins facing south into the loop channel
loop channel    loop engine and slip test in the west, record writer and host link in the east
row S1          u_loop_state (west) and u_slip_hist0, MX, pins facing north, gap of 100 um or more below the core_clk pad
==============  ===================================================================================

SRAMs are placed only in R0, MX, MY or R180, so that their Metal2 pins stay on
the routing grid. Every SRAM keeps a halo of 40 um on its pin edge and 20 um
elsewhere, and no logic is placed in a channel narrower than 60 um. The widths
of the rows, with a 20 um halo at each end and between macros, are derived
below from the macro sizes in the kit's LEF.

======  ===================================================  ==========
Row     Macros (width)                                       Row width
======  ===================================================  ==========
N1      256x64 (784.48 um), 256x48 (596.48 um)               1,441 um
N2      256x64 (784.48 um)                                   824 um
S2      512x32 (416.64 um), 2P 512x32 (685.49 um)            1,162 um
S1      256x64 (784.48 um), 512x32 (416.64 um), gap 100 um   1,341 um
======  ===================================================  ==========

The widest row needs 1,441 um, so the arrangement holds for every core of
1,450 um or more, which covers the whole range above. The heights add up as
follows, with the channels measured from macro edge to macro edge, so that each
includes the 40 um pin-edge halos on both sides.

===============================  ==========
Item                             Height
===============================  ==========
row N1 (256x64)                  118.78 um
filter channel (150 um placed)   230 um
row N2 (256x64)                  118.78 um
row S2 (2P 512x32)               219.77 um
loop channel (200 um placed)     280 um
row S1 (512x32)                  191.34 um
sum of rows and channels         1,158.67 um
===============================  ==========

The centre band keeps the rest, 398 um at the low core side, 517 um at the
nominal and 628 um at the high one, less a 20 um halo above and below. The
open ends of rows N2 and S2 add placement area next to the band.

6.3 Pads
========

The pads of each side face the units that use them. The pad order is given
below, west and east from south to north, south and north from west to east.
Supply pads are spread along each side, and every side has at least one core
pair.

=====  ==========================================================================================================
Side   Pads in order
=====  ==========================================================================================================
west   VSS VDD IOVSS IOVDD smp_l2_q[1] smp_l2_q[0] smp_l2_i[1] smp_l2_i[0] smp_clk smp_l1_i[0] smp_l1_i[1] smp_l1_q[0] smp_l1_q[1] IOVSS VDD VSS
east   IOVSS host_tx_data[3] host_tx_data[2] host_tx_data[1] host_tx_data[0] host_tx_valid VDD host_clk VSS host_tx_ready host_rx_valid host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3] IOVDD
south  scan_in[0] scan_out[0] scan_in[1] scan_out[1] IOVSS IOVDD test_mode scan_en rst_n VDD core_clk VSS scan_in[2] scan_out[2] scan_in[3] scan_out[3]
north  VDD VSS IOVDD VDD VSS IOVSS IOVDD VDD pps_in time_mark slip_alarm VSS IOVSS IOVDD VDD VSS
=====  ==========================================================================================================

6.4 RTL freeze
==============

The RTL is frozen at commit e859ae1 ("Re-level the slip fit after a slip
instead of restarting it, and scale the L2 error"). It gives the core of
1,908.96 x 1,908.90 um and the die of 2,588.96 um square of section 6.1, and
it routes at 52.4% utilization (run r07). After the freeze an RTL change needs
a reason from a report, a review or a failing test, and the reason is written
in its commit message.

=============
7. Power
=============

7.1 Grid
========

The grid has Metal1 rails (0.44 um) along the standard-cell rows, Metal5
straps over each SRAM joining its Metal4 supply pins, and a core mesh of
2.2 um straps at a pitch of 75.6 um on TopMetal1 and TopMetal2, fed from a core
ring on the same layers. The core ring joins the core supply pads on all four
sides. Signals route on Metal1 to Metal5 only. Fill and the seal ring are added
to the GDS, and the density rules are checked.

Each bond pad stands 7 um off its I/O cell and is joined to it by a bridge on
Metal2 to TopMetal2, which keeps the kit's recommended 7 um of metal where the
pad leaves its passivation opening. The bond pad's TopVia2 lie in the bridge,
two rows of 34, and none lies under the opening, where bonding can crack
them (kit rule Pad.kR).

7.2 Idle power
==============

Idle is the state with samples running and every channel parked. The limit is
15% of the standard-cell power at full load. The lanes, the engines, the dump
queue, the record writer and the configuration registers are behind gates at
the top of the tree, and the timebase, the sample bus registers, the sample
FIFO, the status counters and the host link registers are gated by the
conditions that load them (section 4.1). At idle the clock therefore reaches
only the ungated registers, and on each popped word the timebase and the sample
FIFO. The budget below counts clocked cells, weighted by their clock rate
against 120 MHz and by the share of cycles in which their clock runs, with the
cell counts of the unit syntheses at CHANNELS = 9 (section 1.1). It was made
while the sample path, the timebase, the status counters and the host link were
still ungated. It assumes the same power for every clocked cell and is
therefore an estimate.

====================================================  ==========  ==========
Cells                                                 Full load   Idle
====================================================  ==========  ==========
lanes, 3 x 15,695 cells, clocked in 95.5% of cycles   44,970      0
engines, queue and writer, 24,059 cells, 0.3%         72          0
sample_bus, sample_if read side, clock_reset          1,060       1,060
sample_if write side at 38.192 MHz                    59          59
ungated status counters, about 100 cells              100         100
host_link, 906 cells at 25 MHz                        189         189
sum                                                   46,450      1,408
ratio to full load                                                3.0%
====================================================  ==========  ==========

With the architecture's cell estimates instead (5,500 cells per lane and
1,750 ungated cell equivalents) the same count gives 10.0%. The remainder of
the limit covers the clock trunk above the gates and leakage, which are the
same at both loads. Idle and full-load power are measured on the placed
netlist with the testbench's activity (the workload and idle runs) by the
project's idle power script. The measured idle figure is given in the README
and in the run records, with the run that made it.

7.3 IR drop
===========

The static drop limit is 3% of the 1.2 V supply, 36 mV, on each of VDD and VSS.
The chip is flat, so the whole limit belongs to one level. About 9,100 flops
are clocked in a cycle at full load (the three lanes have 9,138 registers in
their synthesis, and the ungated units about 350). Each takes 35 fJ per cycle
(the typical Liberty's internal energy of sg13g2_dfrbp_1 at its clock pin, plus
the pin's charge), and 40% is added for the clock buffers and logic. That gives
about 55 mW, and the budget takes the full-load core current as 50 mA. The
budget is shared out below, against the drop that this current gives on the
grid of section 7.1.

=====================================================  ==========  ==========
Share                                                  Budget      Estimate
=====================================================  ==========  ==========
core ring, one core pad on the east and south sides    12 mV       11 mV
TopMetal mesh, 0.6 ohm/sq equivalent, centre of core   12 mV       4.4 mV
via stacks, rail to TopMetal1 and TopMetal1 to 2       6 mV        1.6 mV
Metal1 rails between straps 75.6 um apart              2 mV        0.1 mV
reserve                                                4 mV
total                                                  36 mV       17 mV
=====================================================  ==========  ==========

The ring figure is I R / 8 for a quarter of the current drawn along one side
of 1.7 mm of 5 um TopMetal1 (7.1 ohm) fed by one pad at its middle. The mesh
figure is the centre drop of a square sheet fed on its edges, 0.074 R I,
doubled for the density of the lanes. The rail figure is i r s^2 / 8 for a
rail of 0.307 ohm/um fed at both ends. The sign-off run states the drop
from the pads with the workload's power.

================
8. Constraints
================

Both levels use the same two SDC files. The sign-off command counts 24
exceptions in each: the four case analyses that set the mode (``test_mode``
and ``scan_en``), sixteen path exceptions in ``func`` and four in ``shift``.
The endpoints that each path exception covers, as the sign-off's audit of the
slow corner counts them, are given below.

==================================================  ============  ============  ==================================
Exception (SDC line)                                1.0 (r25)     ch9 (r28)     Reason
==================================================  ============  ============  ==================================
multicycle to ``slip_alarm``, ``time_mark``         2 + 2         2 + 2         levels read by the board's
(func 49, 50)                                                                   synchroniser, held for many cycles
``pps_in`` bound and no hold (func 88, 89)          2 + 2         2 + 2         two-flop synchroniser
``rst_n`` bound and no removal (func 93, 94)        32 + 32       32 + 32       reset synchronisers only
``smp_clk`` to ``core_clk`` (func 101, 103)         14 + 14       14 + 14       Gray pointers and toggle
``core_clk`` to ``smp_clk`` (func 106, 108)         8 + 8         8 + 8         read pointer and reset state
``host_clk`` to ``core_clk`` (func 111, 113)        70 + 70       70 + 70       request FIFO pointer, reset holds
``core_clk`` to ``host_clk`` (func 116, 118)        71 + 71       71 + 71       record and response pointers
``host_clk`` to ``smp_clk`` (func 121, 123)         5 + 5         5 + 5         sample hold request
``pps_in`` bound and no hold (shift 74, 75)         2 + 2         2 + 2         two-flop synchroniser
``rst_n`` bound and no removal (shift 79, 80)       12,192 +      15,974 +      ``rst_n`` reaches every flop's
                                                    12,192        15,974        reset pin directly in test mode
total endpoints                                     24,796 of     32,360 of
                                                    74,024        96,690
==================================================  ============  ============  ==================================

The crossing exceptions cover the same endpoints at both levels, since the
channel count changes no crossing (section 3.4). Only the shift-mode bound on ``rst_n`` grows, with the
flop count (12,183 and 15,965 flops, and their lockup latches and
synchronisers). The multicycle paths to the two status outputs rest on the
RTL assertions ``alarm_two_cycles`` and ``mark_two_cycles``.

=============================
9. Nine-channel derivative
=============================

The derivative ``sora_pissodes_ch9`` takes CHANNELS = 9 from its size
package (``rtl/size``) and is laid out by the same scripts, with sizes and
regions taken from its own netlist. Its first synthesis gave 1,237,152 um2 of
standard cells and 231,735 um2 of scan swap, so the formula of section 6.1
gives a core of 2,078.88 x 2,079.00 um and a die of 2,759 um square
(7,612,081 um2, run r26), held as the goal ``die_area_um2`` of its sign-off
configuration. The pad pitch is 132.4 um, and the rows of section 6.2 keep
their order and orientations, with a filter channel of 260 um, 30 um more
than in release 1.0, against the overflow that run r26 found at its east
mouth.

The loop engine and slip test are placed in the west of the loop channel and
the open part of row S2, and each lane in a column of the centre band, lane 0
westmost, by placement regions that take every cell of their units
(``flow/regions.tcl``). The regions hold the first global placement only,
which keeps each lane in one piece at 6 % more wire than no regions; kept
through the timing-driven placement, they raised the routing estimate up to
seven times its target (run r26).

With the larger slip test of the repaired RTL, the slip test's cells sit on
both sides of a band of loop channel logic under the gap between
``u_slip_hist1`` and ``u_record_buf``, and global routing left five gcell
edges one track over there and past the north-east corner of
``u_slip_hist1`` (run r34). At this level global placement is therefore
routability-driven, and a soft blockage of 60 um stands east of
``u_slip_hist1``, as at the record buffer's west mouth.

The fill moved the early sinks of the 214 gated branches of this level
between 0.026 ns less and 0.028 ns more than the ungated floor (run r26), and
the lanes' late arrivals up to 0.04 ns more than the slip test's (run r42),
so the branch measure at this level runs with the database's metal fill in
place, as the final database has it, and the fill is not saved. The
sign-off's parasitics gave up to 0.086 ns less hold slack than the flow's
at the 426 SRAM inputs (run r42), which the 0.20 ns that release 1.0's level
needs covers (``make sram-hold``).

In the layout of the repaired RTL the slip test's gated branch, 563 sinks
from ``u_slip_hist1`` in the west to ``u_slip_hist0`` in the east, spreads
wider than the skew target by itself under the derates and holds the latest
sink of the tree, so no buffer behind its gate fits (2.342 to 2.912 ns, run
r40). The tree of this level is therefore balanced further on the routed
database (``flow/settings.tcl``, run r42):

* The layout tool evens out the routed tree once more, judged by skew, which
  took the latest sink, the slip test's, 0.052 ns earlier.
* Below a gate, a leaf buffer whose earliest sink leads the floor gets a
  buffer ahead of it, as a gate does (47 in run r42, 25 of them in the slip
  test's branch).
* A lockup latch that leads the floor takes a chain of two buffers where one
  does not take its lead away: one ``sg13g2_buf_1`` took 0.076 ns of the
  0.136 ns lead of chain 3's latch in the slip test's branch.
* Every branch buffer keeps 0.07 ns of room below the latest sink, since an
  ``sg13g2_buf_2`` behind a lane's gate took that lane's latest sink 0.143 ns
  later where 0.08 ns was allowed for.
* Single SRAM clock pins that lead the floor get a buffer of their own (in
  run r42 those of ``u_record_buf`` port A, ``u_slip_hist0`` and
  ``u_detrend_l1``), and every other SRAM clock pin is held to the
  registers that its port reads into, or for a port that only writes, to
  those that drive it, with the lead of the clock reports: a pin that leads
  them by more than 0.07 ns gets a delay buffer no slower than its lead
  (``sram_lead_max``). In a trial measured without the fill, the record
  buffer's write clock, 0.121 ns ahead of its 43 registers, took its buffer
  by this rule.

On the final layout of run r42 the latest sink is the slip test's, at 2.863
ns from the pad, the earliest are ungated registers at 2.354 ns, and the
skew is 0.509 ns. The record buffer's write clock trails its registers by
0.009 ns, and no SRAM clock pin leads its registers by more than 0.030 ns in
the hand-off clock report (0.043 ns for ``u_stats`` in the project's clock
report, which counts 30 of the 48 registers that the hand-off report finds
through the repair buffers).

The record buffer's port B is clocked by ``host_clk``, and its one read
register sits behind the host link's clock gate, so the SRAM clock move after
the tree cannot put the pin beside it; in run r28 the pin led that register by
0.165 ns, and the same rule keeps it within 0.07 ns at this level (0.032 ns
after it in run r29, and -0.012 ns in run r42).

At nine channels the dump read's two-bit lane select can name a fourth lane
that the RTL array lacks, where the RTL reads x. The project's equivalence
check takes that x as any value at this level (run r29), and proves the
netlists equal to the RTL. The results of the sign-off are in the README's
targets table.
