.. ---------------------------------------------------------------------------
.. verification.rst : testbench runs and what each one checks
.. ---------------------------------------------------------------------------

==================================
Sora-Pissodes verification plan
==================================

The self-checking testbench ``sora_tb`` drives the chip of either sign-off
level through its pins only. The levels are release 1.0 with six channels
(``sora_pissodes``) and the nine-channel derivative (``sora_pissodes_ch9``).
The testbench generates the antenna samples of a scenario with the algorithm
of the Sora-Pissodes test stimulus, seeds and configures the chip over the host
link, and compares every record that the chip sends with the records that the
reference model lists for the same scenario. It was written from the
Sora-Pissodes interface specification, without reference to the RTL beyond the
port list of the top level. Each run is selected by ``+test=NAME`` and ends
with the line ``BENCH PASS`` or ``BENCH FAIL``. A run stops at its first error,
so that a fault costs only the simulation that shows it, and ``+errors=N`` lets
a run go on to N errors.

=============
1. Testbench
=============

1.1 Structure
=============

The testbench is written in SystemVerilog and builds in Verilator with
``--binary --timing`` and in the four-state simulator. It uses no DPI, writes no
file, sets no parameter of the design and reads no signal inside it. Its parts
are listed below.

=========================  ===========================================================
File                       Contents
=========================  ===========================================================
tb/sora_tb.sv              top module ``sora_tb``, clocks, pins, run selection
tb/sora_stim.svh           package ``sora_stim_pkg``: sample generator, code generator
tb/sora_tb_samples.svh     sample pins, TB tracking, scenario files
tb/sora_tb_link.svh        request driver, transmit monitor, register access
tb/sora_tb_records.svh     scoreboard against the expected records
tb/sora_tb_checks.svh      port assertions and output watchers
tb/sora_tb_runs.svh        one task per run
=========================  ===========================================================

1.2 Clocks
==========

Each clock runs at its specified period. The core clock takes its period from
``+period_ns`` when given. The overrun run sets its own core period, and the
test-mode phase of the requests run stops ``core_clk`` and ``smp_clk``, as
does the reset_core run while it releases the core hold. The seed_idle run
stops ``smp_clk`` alone for its lane writes in empty frames, and the clock
restarts on its own phase grid. The phases below were
chosen so that edges of ``smp_clk`` and ``host_clk`` never coincide, which
makes the sample index of a reset release exact in every simulator.

===========  ===========  ===============  ==========================================
Clock        Period (ns)  First edge (ns)  Notes
===========  ===========  ===============  ==========================================
core_clk     8.333        4.167            ``+period_ns`` overrides the period
smp_clk      26.18        14.465           stopped until the run starts the samples
host_clk     40.0         23.1
===========  ===========  ===============  ==========================================

Host link inputs and sample pins are driven on the falling edge of their clock,
so the chip samples them half a period later. A request therefore starts in the
cycle right after the response that frees the link.

1.3 Stimulus and sample index
=============================

The sample generator repeats the integer algorithm of the test stimulus
exactly, including the W-bit draws, scintillation and the slip step. It was
compared word for word with the reference model over the first 300,000 samples
of the workload, 700,000 of the slip case and 20,000 of the seed_idle case,
with no difference.

The word on the pins at the third rising ``smp_clk`` edge after the sample
FIFO's reset is released has TB 0 after ``rst_n`` or a core reset (interface
specification, section 2.3). The testbench counts those edges itself and knows
the TB of every word that it drives. Runs that compare records keep
``smp_clk`` stopped while they configure the chip and write the seeds, then
start it, so that TB equals the stimulus sample index as the model assumes. Every seed is
computed from the bench's own code generator and compared with the seed words
of the scenario file before it is written.

1.4 Scoreboard
==============

The expected records are read from ``tests/cases/RUN.exp.hex`` and looked up by
channel, type and time, since these identify a record. A received record must
match all five words, and the records of one channel and type must arrive in
sequence order. A record with a time after the run length is not compared. At
the end every expected record up to the run length must have arrived. Runs in
which records may be lost by design accept gaps in the sequence, but never a
record that differs from the model. Every record, compared or not, must have
status 0, a channel below the count read from ID (section 1.6) and zero in its
unused fields.

1.5 Port assertions
===================

The assertions below hold in every run.

=================  ========================================================================
Assertion          Rule
=================  ========================================================================
a_tx_hold          While ``host_tx_valid`` is 1 and ``host_tx_ready`` is 0, both
                   ``host_tx_valid`` and ``host_tx_data`` keep their values at the next edge
a_host_defined     ``host_tx_valid``, and ``host_tx_data`` while valid, are never unknown
a_core_defined     ``slip_alarm`` and ``time_mark`` are never unknown at a ``host_clk`` edge
=================  ========================================================================

The hold rule is not checked while ``rst_n`` is low or a link reset may cut a
packet. Every run starts with ``rst_n`` high for four host cycles and then
lowers it for four more, because a reset that is low from time 0 gives the
simulator no edge for the flops behind the reset synchronisers. The unknown
checks and the transmit monitor start four host cycles into that reset, where
every output must have been reset.

1.6 Channel count and sized cases
=================================

The two levels share the RTL and differ only in the size package that sets
CHANNELS, 6 for ``sora_pissodes`` and 9 for ``sora_pissodes_ch9``. Channels are
grouped three to a lane, so the derivative has a third lane. The testbench sets
no parameter and is the same for both. Every run reads ID after power-on and
takes the channel count from bits 7:0 (0x5350_0006 or 0x5350_0009). Any value
outside 0x5350_0006 to 0x5350_000C fails the run.

The workload, record_full and slip cases fill the chip, so each is generated
for each channel count by the same generator. At six channels the bench loads
them under their own names, and at any other count it appends the count
(``workload_ch9``). The runs that start from the workload case (workload,
reset_core, reset_sample, reset_link and reset_por) therefore track nine
satellites at nine channels. The other runs use the seed_idle case or no case
and take their channel numbers from the count. The cases differ as listed
below.

============  ==========================================  ==========================================
Case          Six channels                                Nine channels
============  ==========================================  ==========================================
workload      six of the nine planned satellites, spread  all nine planned satellites, on channels
              over the Doppler range                      0 to 8
record_full   the satellites of the workload case         the satellites of the nine-channel
                                                          workload case
slip          channels 0, 2, 4 and 5 (lanes 0 and 1)      the same, and channels 6 and 7 (lane 2)
============  ==========================================  ==========================================

Two checks guard against a case made for the wrong count. The workload and
record_full runs fail unless the case seeds exactly one satellite on each
channel, and the slip run fails unless the case lists a slip record in every
lane. A missing case file fails the run as well. In the development runs at
nine channels these checks failed with the six-channel cases put in place of
the nine-channel ones, and the run failed with a case file missing.

Every case file in tests/cases/ is written by the model's generator, as its
first line states, and the files of both levels come from the same generator
run.

=======
2. Runs
=======

2.1 List of runs
================

The runs are listed below with the review findings (Sora-Pissodes design
review) that each one covers.

=====================  ======================================================================  ====================
Run                    Checks                                                                  Findings
=====================  ======================================================================  ====================
workload               every channel tracking, records bit-exact, latency and overrun          DR-1, DR-3, DR-13,
                       figures, no drop, no late rate write, zero-IF channel                   DR-15, S-2, S-5
idle                   samples running with every channel parked, reset values, errors,        DR-8
                       PPS, time mark, a quiet window for idle power
requests               one outstanding request, drops counted, gaps, ready toggling            DR-4
reset_core             core hold in mid-record, padded record, refusals, first access          DR-5, DR-11, DR-12,
                                                                                               S-4
reset_sample           sample hold in mid-traffic, TB stops and resumes, channels kept         DR-5
reset_link             link reset as records are written, 16-cycle pulse, first nibble         DR-5, DR-12
reset_por              ``rst_n`` in mid-response, reset values, reseed                         DR-5, DR-11
record_full            buffer overflow with ``host_tx_ready`` low, then toggling               DR-9, S-3
epochs_park_reseed     coincident epochs, park with the dump queued, reseed                    DR-2, DR-3, DR-10,
                                                                                               S-6
seed_idle              one channel seeded from full idle, records bit-exact, lane writes in    DR-1, DR-11, S-2,
                       empty frames                                                            S-5
slip                   L1 phase step, slip record in every lane, alarm and flag clearing,      S-1
                       fit at a large level, SLIP_SPACING and STATS_INTERVAL lowered
overrun                core_clk too slow for the samples, every word popped or counted
=====================  ======================================================================  ====================

The rules that the first release broke are covered as listed below. Every
check but the last failed on the RTL of the first release (section 3.2).

====================================================  ==================  ===============================================
Rule (interface specification)                        Run                 Check
====================================================  ==================  ===============================================
SLIP_SPACING lowered below nsum (7.5)                 slip                record of dump 43 on every channel
STATS_INTERVAL lowered below n (8)                    slip                statistics record of dump 50 with N = 4
exact 77/60 and fit (7.5)                             slip                no record from channel 1 before the step,
                                                                          every slip record bit-exact
signed carrier rates (5.2, 6.3)                       workload            channel 1 at zero IF, -3,324 Hz, no slip
                                                                          record, statistics record bit-exact
LOOP_LATENCY_MAX to the first sample with new rates   workload            801 to 808 cycles
(7.2)
STATS_INTERVAL 1 acts as 2 (5.1)                      seed_idle           no statistics record with the 100 Hz record
====================================================  ==================  ===============================================

2.2 workload
============

The workload case places one satellite on each channel with the scenario's
gains. At six channels these are six of the nine planned satellites, and at
nine channels all nine. PRN 11 is at zero IF with an L1 Doppler of -3,324 Hz,
seeded with SEED_L1_RATE 0xFFFA_4BD0 and SEED_L2_RATE 0xFFFB_8E31 (channel 1
at six channels, channel 2 at nine). The run lasts the scenario's run length
of 413,500 samples at both levels, to dump 40 of the channels, so entries 34
to 40 of the slip test are tested with a full history. STATS_INTERVAL is 2, so
each channel sends 100 Hz records at dumps 20, 30 and 40 and a statistics
record over two samples at dump 30, 24 records at six channels and 36 at
nine. The run fails if the case lists any slip record, so the zero-IF channel
must raise none. A cycle count that ignores the sign of the rate adds one
cycle per sample and gives that channel a slip record at every tested entry. Every expected record must arrive and match. Once every channel has made
its first dump, the run writes 1 to SLIP_FLAGS. The value is the park command
and the address has bits 7:4 at 0, as the registers of channel 0 do, so a write
that was taken as a park of channel 0 would restart its engines from their
fresh state and its records would no longer match. No slip has occurred by
then, so the write must change nothing. The run then reads LOOP_LATENCY_MAX and
SAMPLE_OVERRUNS and prints them as ``FIGURE loop_latency_cycles`` and
``FIGURE sample_overruns``. The overrun count must be 0.

The latency runs from the dump event to the cycle in which the lane processes
the sample 256 after the dump sample, so it spans the pops of two words
written 256 sample periods apart, 256 x 26.18 / 8.333 = 804.3 core cycles. A
word's write pointer is seen a fixed number of core edges after the write,
which spreads the pop by less than one cycle, and the word is popped 0 to 2
cycles later at the start of the next frame. The FIFO holds no backlog,
because a frame of 25.0 ns is shorter than a sample period. Each pop therefore
lies within 3 cycles of its nominal place, and the largest latency must lie
between floor(804.3) - 3 = 801 and ceil(804.3) + 3 = 808 cycles at both
levels. The bench forms the bounds from its own clock periods.
RECORD_DROPS and LATE_RATES must be 0, and SLIP_FLAGS and ``slip_alarm`` must
agree with the slip records of the model. The run also prints
``FIGURE load_from_ns`` and ``FIGURE load_to_ns`` around the stretch in which
every channel tracks, as the window for full-load power.

2.3 idle
========

The samples run from power-on with receiver noise only and every channel
parked. The run reads every register against its reset value, provokes each
kind of error response, writes and reads back every read-write register, and
arms and parks a channel to check its status and generation. A PPS pulse must
give a PPS_TIME within 8 samples before the TB at the pins. With MARK_PERIOD at
40, ``time_mark`` must have a period of 40 samples within 0.1 sample and a high
time of 20 samples within 40 ns, and values 1 and 0 must act as 2. The run then
restores MARK_PERIOD and holds the link quiet for 8,000 samples, between
``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns``, during which no packet, no
slip alarm and no ``time_mark`` edge may appear.

2.4 requests
============

With ``host_tx_ready`` low, three requests are sent back to back. Only the
first may be answered once ready rises, the write among the dropped ones must
have no effect, and REQUEST_DROPS must read 2. A request that begins two cycles
after the end of an outstanding one and pauses for 80 cycles after its third
nibble, so that it ends long after the response, must be dropped whole, and the
request right after it answered. A request whose first nibble falls on the
edge that transfers the last response nibble must also be dropped (interface
specification, section 3.4). The run then sends requests with random gaps and
reads responses under a toggling ready. Last, ``test_mode`` is raised during a
``rst_n`` pulse, and ``core_clk`` and ``smp_clk`` are stopped. With every clock
taken from ``host_clk`` the link and the registers must still answer. The
sample domain then captures a word at every ``host_clk`` edge and the core pops
one per frame of three, so two TIMEBASE reads 300 cycles apart must differ by
the number of frames between them. Because the core samples TIMEBASE between
the last nibble of a request and the last nibble of its response, the
difference is bounded by those cycles divided by three, plus and minus one. A
domain left without a clock in test mode stops the timebase. The next
``rst_n`` in functional mode must return CONTROL to its reset value.

2.5 reset_core
==============

The workload is run until the first records are sent at the twentieth epoch.
Part way through the first record, ``host_tx_ready`` is held low so that more
records queue behind it, and the core hold is set. The stalled record must
still be offered. When ready rises, its remaining nibbles must all be 0xF,
apart from the one already on the pins, so that the record keeps its 40
nibbles and ends in status 0xF. The nibbles sent before the hold must match
the model's record. No other record may appear after it. While the core is
held, core addresses must be refused with 0x4, LINK_STATUS must read 0x5 and
``time_mark`` and ``slip_alarm`` must be 0. The hold is then cleared with
``core_clk`` and ``smp_clk`` stopped, so that the core reset cannot be released
in ``core_clk``. LINK_STATUS must still read 0x4 and a TIMEBASE read must be
refused with 0x4 (interface specification, sections 3.3 and 3.5). Once the
clocks run again the release takes two core cycles, so the first LINK_STATUS
read must find bit 2 clear, and the next request, a seed write, must be
accepted (interface specification, section 9). Every register
must then hold its reset value, and a channel seeded again must track without
raising a slip through its first dump.

In every run, after each release of ``rst_n`` or the core hold, ``time_mark``
must stay 0 until the TB 0 word has been written into the sample FIFO, one
sample period after it reaches the pins. With MARK_PERIOD at its reset value it
must then rise within one sample and six core periods of TB 0 at the pins. The
bound allows two core cycles for the write pointer's synchroniser, three for
the end of a frame and one for the registered output. For the release in test
mode in the requests run, both periods are those of ``host_clk`` and TB 0 is on
the pins at the first ``host_clk`` edge. The planted fault
``mark_before_pop``, a mark that follows its count in every cycle, fails this
run at its first release.

2.6 reset_sample
================

After the first epoch of the workload, the sample hold is set. TIMEBASE must
stop and LINK_STATUS must read 0x2, while every channel stays tracking and the
core registers keep their values. The first request after the hold is cleared
reads TIMEBASE, which must lie between the held value and the held value plus
the samples driven since the release. Later TIMEBASE must follow the samples at
the pins within 12 samples, and SAMPLE_OVERRUNS must stay 0.

The RTL assertions of ``clock_reset`` (``sfifo_fall_step`` and its siblings)
require the core-side resets of the sample FIFO and of the host link's FIFOs to
change only in the time step of a rising ``core_clk`` edge, outside ``rst_n``,
the core hold and test mode. A zero-delay run cannot show a reset that lands
inside a core cycle, but these assertions fail where a hold or the link pulse
asserts such a reset on a ``host_clk`` edge. On the RTL of release 1.0 they
fail in this run and in reset_link.

2.7 reset_link
==============

Before the reset, one request is dropped so that REQUEST_DROPS reads 1, and
MARK_PERIOD is set to 1000. At the twentieth epoch of the workload, as the first
records are written, the link reset is requested. ``host_tx_valid`` must stay
0 for the 16 cycles after the last nibble of the reset response, and a request
whose first nibble is taken on the first edge after them must be answered, with
REQUEST_DROPS reading 0. The holds, MARK_PERIOD, CONTROL and the channel states
must be unchanged. At least one record must be delivered after the pulse, every
delivered record must match the model, and RECORD_DROPS must not exceed the
number of records lost.

2.8 reset_por
=============

After the first epoch of the workload, ``rst_n`` falls while a response is on
the wire and stays low for 300 ns. During that time ``host_tx_valid``,
``slip_alarm`` and ``time_mark`` must be 0. The first request after release is
taken from the third ``host_clk`` edge after ``rst_n`` rises, since the first
two clock the reset synchroniser, and must be answered. All registers must then
hold their reset values, no record may appear, and a channel seeded again must
track without raising a slip through its first dump.

2.9 record_full
===============

The record_full case tracks the satellites of the level's workload case with a
statistics record after every second 100 Hz sample and SLIP_THRESHOLD at 0.
With SLIP_SPACING 1 the slip history is full after dump 33, and from dump 34 on
every entry is tested, passes the threshold and makes a slip record, one per
channel and dump. ``host_tx_ready`` is held low from the start of the samples.
The buffer of 512 words holds 102 records, so six records of the overflow
batch, the dump by which 108 records have been made, find it full at either
level (table below). Once they have been written, ``host_tx_ready`` toggles at
random and RECORD_DROPS is read behind the record waiting on the pins. It must
be at least 1 and must not exceed the number of records made beyond the 102
that fit.

After two records have been sent, ready is held low again until the next batch
of records (the late batch) is due. They therefore meet a buffer with about two
records of space while port B is reading, which is the case in which a read
pointer that moved too early would let port A overwrite the word being read.
From then on ready alternates in runs of 1 to 12 cycles until the buffer has
drained and the link has been quiet for 64 cycles.

Nine records a dump fill the buffer six dumps earlier at nine channels. The
run length of the six-channel case is kept, so that every record that arrives
while the buffer drains is compared, and records made after the run's end are
not. The batches of the two levels are listed below.

=======================================  ========================  ========================
Figure                                   Six channels              Nine channels
=======================================  ========================  ========================
records in 496,100 samples (slip)        114 (90)                  171 (135)
records made up to the overflow batch    108                       108
overflow batch                           dump 47, TB 485,145 to    dump 41, TB 423,212 to
                                         485,147, 6 records        423,214, 9 records
late batch                               dump 48, TB 495,467 to    dump 42, TB 433,534 to
                                         495,470, 6 records        433,536, 9 records
run ends                                 about TB 509,000          after dump 43
=======================================  ========================  ========================

Every delivered record must be a whole packet of 40 nibbles with status 0 and
must match the model's record of the same channel, type and time. The records
of one channel and type must arrive in sequence order, with gaps only for lost
records, and none may arrive twice. Every record made before the buffer filled
must arrive. At the end RECORD_DROPS must equal the number of expected records
that never arrived, and its rise at each of the two batches must equal the
number of records missing from that batch.

2.10 epochs_park_reseed
=======================

All channels but the last are seeded with the same satellite of the seed_idle
scenario at the same sample, so that their epochs coincide and their dumps
queue together. The second-last channel, which is served last, is parked while
its first dump waits in the queue, about 350 ns after the dumps are captured.
Channel k sits in slot k mod 3, and a slot captures in its own cycle of the
frame (Sora-Pissodes design plan, section 1.3), so the pending bits rise over
three cycles and the queue, which takes the lowest pending channel in each
cycle, receives the channels in order. Channel 0 is popped at t = 2 and every
later channel one job of 30 cycles after the one before, so channel k waits
2 + 30k - (k mod 3) cycles. QUEUE_WAIT_MAX must then be exactly 121 at six
channels (channel 4, after five coincident dumps) and 211 at nine (channel 7,
after eight). That channel and the last one, never used before, are then
seeded identically. The channels started together must send
identical 100 Hz records apart from the channel number, and the reseeded
channel must send the same record as the fresh one apart from channel and
generation (1 against 0), which it would not if the old dump had written its
state or rates. LATE_RATES and RECORD_DROPS must be 0.

2.11 seed_idle
==============

The seed registers of the seed_idle channel are written before the samples
start. The arm is sent after 100 samples, while every channel is parked and
every lane gated, so the seed reaches the lane through its staging register.
The channel must then be armed, tracking from its start sample, and its record
must match the model. STATS_INTERVAL is 1, which acts as 2, so the 100 Hz
sample of dump 20 is the first of an interval and must not come with a
statistics record.

While channel 0 tracks, the run also writes lane 0 in empty frames. In such a
cycle the lane clock opens for the write alone, and the channel must not
process the held bus word again (interface specification, section 6.3). Two
kinds of write are placed there:

* Host writes. Half an epoch before the first, eleventh and twentieth dumps of
  channel 0, ``smp_clk`` is stopped for 50 host cycles, so that the sample FIFO
  drains and every frame is empty. TIMEBASE must then read exactly the TB of
  the last word written into the FIFO. Channel 1, which shares lane 0 with
  channel 0, is seeded with a SEED_START 50,000 samples ahead, armed and parked
  again. It must read armed and then parked with its generation stepped, and
  channel 0 must still read tracking. The samples then resume. Channel 1 never
  reaches its start sample, so the model's records stay valid, and at the end
  it must read parked with generation 3.
* Rate writes. The loop engine writes the three rates to the lane 29 to 31
  core cycles after a dump (interface specification, section 7.4). The
  testbench predicts each dump of channel 0 from the epochs of its own code
  generator. The lane holds the code state one sample behind the generator and
  correlates with history tap 3, so the dump falls 5 samples after the
  generator's epoch. From 8 samples before to 8 samples after each predicted
  dump, every rising ``smp_clk`` edge is followed by a stop, and the next edge
  comes 18 sample periods later. One word then enters the FIFO every 471 ns
  (about 56 core cycles), so the rate writes of the dump reach an idle lane in
  empty frames. This is done for all 20 dumps within the run length, and the
  run fails if fewer than 5 were treated.

The records are indexed by TB and the generator keeps its phase grid while the
clock is stopped, so the stops change no record. The stopped time is added to
the watchdog. LATE_RATES and RECORD_DROPS must read 0 at the end.

2.12 slip
=========

The four stepped satellites of the six-channel slip case are tracked on
channels 0, 2, 4 and 5, in both lanes. At nine channels two more are tracked on
channels 6 and 7, slots 0 and 1 of the third lane, so that every slot is tested
in two of the three lanes. The run fails at its start unless the case lists a
slip record in every lane. An L1 phase step of 0.3 cycle is applied at the
scenario's sample. SLIP_SPACING is 0, which acts as 1, so the history is full
after dump 33, and entries 34 and 35 are tested clean before the step, which
comes right after dump 35. Entries of one dump carry about half the step of
two-dump entries, so SLIP_THRESHOLD is 10,000. The slip records fall on dump
39. ``slip_alarm`` must stay low until the sample of the first expected slip
record and must be high when a slip record arrives.

Channel 1 at both levels tracks a satellite that the step leaves alone, with
an L1 Doppler of +12,000 Hz and no L2 Doppler. Its geometry-free phase ramps
by about 212,000 units a dump, so its entries form a line that reaches about
7 million by dump 34. The exact fit predicts such a line, and the channel must
raise no slip record before TB 418,000. The fit constants of the first release
are 0.2 to 0.3 % off at that level, which gave records at dumps 34 and 37.

At TB 418,000, between dumps 40 and 41, the run writes SLIP_SPACING 3,
SLIP_THRESHOLD 0 and STATS_INTERVAL 2, and at TB 439,000, between dumps 42 and
43, SLIP_SPACING 1. Dumps 41 and 42 add to an entry without testing it, and
dump 43 finds nsum = 3 above the new spacing and closes that entry. From dump
43 on every dump makes an entry and, with the threshold at 0, a slip record
on every channel. The record of dump 44 rests on the oldest history word, read
at dump 43, which a history write enabled at dump 41 or 42, dumps without an
entry, would have overwritten. STATS_INTERVAL is 4 from the start, so the
100 Hz samples of dumps 20, 30 and 40 count 1 to 3, and the write of 2 lies
below that count. Dump 50 must then close the interval with N = 4 on every
channel, and the run fails at its start unless the case lists such a record
for each. The run ends after dump 50, at 516,700 samples. All records must
match the model, 69 at six channels and 97 at nine.
SLIP_FLAGS must show the channels that slipped, a write of 1 to the other bits
must leave it unchanged, and a write of 1 to its set bits must clear it and
drop ``slip_alarm``.

The case's register writes are listed in scenario words 12 to 19 as TB,
address and value, and the model applies each from the dump at that TB on.
In the model's own checks, seed 1 gives exactly one slip record per stepped
channel for the step. Without a step, one dump per entry gave residuals of at most
5,869 (1,690 rms) over 1,600,000 samples of seeds 1 to 7, against the
threshold of 10,000. The model's checks of two steps and of seeds 2 to 7
keep two dumps per entry and a threshold of 12,000, because with one dump
per entry a step is sometimes flagged one entry late or split over two
records.

2.13 overrun
============

The core clock runs at 9.5 ns, so frames come at 35.1 MHz against 38.19 MHz
of samples and about one word in twelve finds the sample FIFO full. The
samples carry receiver noise and every channel is parked. After 20,000
samples, two TIMEBASE reads 400 host cycles apart must differ by one word per
frame, bounded as in the requests run. The sample clock is then stopped and the
FIFO drains. The word of the last ``smp_clk`` edge is still in the capture
register (interface specification, section 2.3), so SAMPLE_OVERRUNS must equal
exactly the words captured before that edge minus the TIMEBASE + 1 words
popped, and must be above 0.

The core clock then returns to its normal period, and the sample clock is
given single edges with the core running until the popped count (TIMEBASE + 1)
has the wanted value modulo 4. The first of these edges bring the write side's
view of the read pointer up to date, since it is taken only on ``smp_clk``.
``core_clk`` is then stopped for nine ``smp_clk`` edges, which offer nine
words to the empty FIFO. Once the core runs again, exactly eight words must be
popped and exactly one overrun counted. This is repeated for each of the four
values, because a write side that misjudges the fill takes seven or nine words
only at some pointer values, and a ninth word overwrites one that has not been
read. The overrun count is checked only where the core clock runs or a single
word is dropped, since a stopped core cannot see two overruns as two.

==========
3. Results
==========

The results below come from Verilator 5.046 on the RTL with CHANNELS = 6, the
workload case of 413,500 samples, the slip case of 454,800 samples, the
seed_idle case of 207,000 samples and the record_full case of 496,100 samples.
The wall times are those of the sign-off bench's own build in run r20
(``signoff run signoff/sora_pissodes.toml --only bench -j 6`` on six cores of a
15-core machine, with nothing else running), and record_full's is that of the
same build run alone on one core. They vary by about 20 % from run to run on
one machine (runs r14 and r16).

=====================  ==========  ========  ======  ==========================================================
Run                    Simulated   Wall      Result  Notes
=====================  ==========  ========  ======  ==========================================================
workload               10.96 ms    10.9 s    pass    24 of 24 records, loop_latency_cycles 32,
                                                     sample_overruns 0, QUEUE_WAIT_MAX 150
idle                   0.40 ms     0.3 s     pass
requests               0.10 ms     0.1 s     pass    TIMEBASE 57 then 168 in test mode
reset_core             5.94 ms     5.9 s     pass    record of channel 4 aborted after 20 nibbles
reset_sample           0.49 ms     0.6 s     pass
reset_link             5.56 ms     5.4 s     pass    4 records after the pulse, 2 lost, RECORD_DROPS 1
reset_por              0.74 ms     0.7 s     pass
record_full            13.40 ms    13.9 s    pass    111 records on the pins, 9 of the 114 expected missing
                                                     (6 of the overflow batch, 3 of the 6 late records),
                                                     RECORD_DROPS 6 after the overflow and 9 at the end
epochs_park_reseed     5.75 ms     5.6 s     pass    QUEUE_WAIT_MAX 121 after 5 coincident dumps
seed_idle              5.69 ms     5.1 s     pass    1 of 1 record, 20 dumps with sparse samples
slip                   12.02 ms    11.4 s    pass    28 of 28 records
overrun                0.59 ms     0.4 s     pass    1,684 overruns of 20,747 words, 8 popped after
                                                     each of the four stalls
=====================  ==========  ========  ======  ==========================================================

The workload and slip lines are those of release 1.0, and section 3.2 gives
them with the repairs. The record_full line was compared with the logs of the
same run in the unmutated bench in the sign-off's mutants check and in ``make bench-4state``
of run r27, which print the same counts and 13.396 ms simulated. The count of
records on the pins takes every record that the link delivered, aborted
records and those after the last compared time included, so it is not the
expected records less the missing ones.

The bench of section 1.6 was run at both levels in development runs on four
cores of a machine shared with layout and sign-off runs. These are not the
sign-off results of either level (runs r27 and r28). The runs at nine
channels whose figures differ from those above are listed below. Every other
run passed as well.

=====================  ======  ==========================================================
Run                    Result  Notes at nine channels
=====================  ======  ==========================================================
workload               pass    36 of 36 records, loop_latency_cycles 32,
                               sample_overruns 0, QUEUE_WAIT_MAX 317
reset_core             pass    record of channel 6 aborted
record_full            pass    11.8 ms simulated, 114 records delivered, RECORD_DROPS 12
                               (6 of the 9 late records lost)
epochs_park_reseed     pass    QUEUE_WAIT_MAX 211 after 8 coincident dumps
slip                   pass    42 of 42 records
=====================  ======  ==========================================================

The record_full line equals the log of the unmutated bench in the sign-off's
mutants check of run r28 (114 records on the pins, 12 of the 171 expected
missing, 6 of the overflow batch and 6 of the 9 late records, 11.817 ms
simulated).

The figures of the sign-off checks and of ``make bench-4state`` in the same
runs are compared below.

===================================  ====================  =======================================
Figure                               Six channels          Nine channels
===================================  ====================  =======================================
items of the bench check passed      16 of 16              16 of 16
eleven runs of the sign-off bench    66 s                  77 s (69 s with the bench check alone)
lines, branches                      98.7 %, 96.5 %        98.9 %, 97.0 %
mutants, all and control             90 %, 95 % (r20)      93.3 % (28 of 30), 95 % (19 of 20)
planted faults caught                2 of 2                2 of 2
runs passed, four-state simulator    12 of 12              12 of 12
===================================  ====================  =======================================

At nine channels mark_before_pop was caught by reset_core and
s5_write_reprocess by seed_idle, as at six. The surviving mutants are numbers
10, 18 and 103. Mutant 13 is a different mutant at nine channels, because the
draw depends on the design, and it is caught.

3.1 Run time
============

Verilator spends almost all of a run in the design. A profile of the workload
run in run r20 (perf, 2,000 samples per second, on the bench of commit
43dc6ef) gave the shares below. The clock gates' edge triggers and the logic
that they wake take most of it, and the testbench's own share lies within the
timed-process scheduling, most of which the three clock generators need in any
case. A change of the testbench's monitors or processes can therefore gain
little. The design's 168 clock gates cannot be changed from the testbench.

=====================================================  ======
Part                                                   Share
=====================================================  ======
trigger evaluation (``eval_triggers``)                 21 %
active region logic outside the lanes                  38 %
lane logic                                             16 %
nonblocking updates                                    13 %
timed processes, coroutines and their allocation       9 %
other                                                  3 %
=====================================================  ======

The simulated time was cut instead. A record needs 20 epochs, about 206,000
samples, because the filter engine's first 100 Hz sample, at dump 10, only
initialises its state. The runs that see a record (reset_core, reset_link,
epochs_park_reseed and seed_idle) are therefore at that bound, and the cases
were shortened to what their checks read. A run also stops at its first
error, which shortens every run of a caught mutant or fault that fails before
the run's end. The changes and their effect in run r20 are listed below, with
the bench of commit 43dc6ef run in the same way just before.

==========================================================  ==================  ==================
Change                                                      Before              After
==========================================================  ==================  ==================
workload: STATS_INTERVAL 3, ends after dump 40              14.27 ms, 13.8 s    10.96 ms, 10.9 s
slip: SLIP_SPACING 0, then 2 with SLIP_THRESHOLD 0          19.31 ms, 18.4 s    12.02 ms, 11.4 s
seed_idle: ends after its record of dump 20                 6.04 ms, 5.4 s      5.69 ms, 5.1 s
record_full: SLIP_THRESHOLD 0, ends after dump 48           38.24 ms, 38.9 s    13.40 ms, 13.9 s
eleven runs of the sign-off bench                           56 s                46 s
sign-off mutants item (``-j 6``)                            1,184 to 1,306 s    624 s
==========================================================  ==================  ==================

The mutants item before the change is that of the sign-off runs up to r18,
at ten jobs. Of the 46 mutants caught in run r20, 21 failed their last run
before 90 % of its simulated time, where the stop at the first error ends
it, and 25 failed in the checks at or near the run's end. The eleven runs
still take more than the 40 s aimed at, and the four runs at the 20-epoch
bound alone take about 22 s.

At nine channels the lanes hold half as much logic again, and the eleven runs
took 77 s in the development runs of section 3, against 66 s for the
six-channel bench in the same runs. Workload, slip and reset_link took about
17 s each. The machine was shared, so these times cannot be set against the
46 s of run r20. The causes found above hold at both levels, and no further
change was tried at nine channels. The 40 s aim is missed at both levels and
stands in the open items of the sign-off as bench_time and bench_time_ch9.

Every run, with all of the checks above, also passes in the four-state
simulator (``make bench-4state`` at commit 546ab57, run r20), with the same
simulated times and records as in Verilator. There the bench fails an unknown
value on any output that it judges. The twelve runs took 118 s on four
threads, against about 8.5 minutes with the longer cases (commit 7690f34).
In the development runs of section 3 the target passed all twelve runs at
both levels. It fails the requests run on a copy of the design whose output
pad cell has an open input (``make bench-4state-bad``), now at its first
error:

.. code-block:: text

   ERROR 330.4 ns requests: time_mark is z as the core leaves reset

Those two checks were run in Verilator through the sign-off bench with all
eleven runs passing and the simulated times of that bench unchanged. Each was also run
once against a copy of the RTL with the fault that it targets. With a write
of 1 to any address setting the fresh flags of the channel in address bits
7:4, the workload run failed with four 100 Hz records and one statistics
record of channel 0 that the model does not list, in place of the five that it
expects. With LINK_STATUS bit 2 following the core hold alone, the reset_core
run failed with LINK_STATUS reading 0x0 while ``core_clk`` was stopped.

The seed_idle run writes lane 0 in empty frames on purpose (specification
review case S-5, section 2.11). A probe bound into the lane counts the cycles
in which the lane clock opens for a write alone, with no sample in its
pipeline. The counts below come from run r17, in the four-state simulator on
the seed_idle run, with the bench before and after that step (``make bench-4state
BENCH_RUNS=seed_idle 'BENCH_DESIGN=$(RTL_FILES)
$(ROOT)/tests/faults/lane_write_probe.sv'``). Lane 1 holds only parked
channels in this run, and its clock never opened.

=================  ==================  =================
seed_idle bench    Lane 0 clock opens  For a write alone
=================  ==================  =================
before the step    676,369             14
with the step      676,936             118
=================  ==================  =================

The same probe on the workload run counts 39 openings for a write alone in
each lane, out of about 1.7 million clocked cycles, none of them placed on
purpose.

The step came after run r16. It lengthens seed_idle from 5.83 to 6.04 ms
simulated. In two bench checks of run r17 of the sign-off command with the step
(``signoff run signoff/sora_pissodes.toml --only bench -j 6``) all eleven runs
passed in 130 and 132 s, seed_idle took 13.4 and 16.8 s, and ``smp_clk`` was
still reported applied at 26.18 ns. Run alone beside the bench before the step,
on separate cores, seed_idle took 11.2 to 13.7 s against 11.3 to 11.7 s, which
is within the spread between runs.

The sign-off configuration plants the fault of case S-5 as a ``[[fault]]``: a
lane that takes the held bus word as a new sample whenever its clock opens for
a write or a late rate. Before the seed_idle step the configuration named the
workload run, and the sign-off faults check, run alone (run r10), found the
workload catching it:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 218 s
   s5_write_reprocess: caught by bench:run/test=workload: BENCH FAIL workload: 17 errors

In the four-state simulator the same fault left none of the 30 records of the
workload matching the model.

With the fault applied to a copy of the RTL, the seed_idle run with the step
fails in Verilator and in the four-state simulator alike, because channel 0
has stepped its code too often and makes its record at TB 206,422 in place of
206,448:

.. code-block:: text

   ERROR 5613303.1 ns seed_idle: record not in the expected list: 80000000 00032656 00000000 00000000 160d8830
   ERROR 6507923.1 ns seed_idle: expected record channel 0 type 8 sequence 0 time 206448 never arrived
   BENCH FAIL seed_idle: 2 errors

Without the step, seed_idle passed with the fault in both simulators. The
sign-off configuration now names seed_idle as the run that must catch the
planted fault, and the sign-off faults check of run r17, on the bench with the
step (``signoff run signoff/sora_pissodes.toml --only lock,design,bench,faults -j 8``),
found it caught:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 132 s
   s5_write_reprocess: caught by bench:run/test=seed_idle: BENCH FAIL seed_idle: 2 errors

With the stop at the first error, the sign-off check of run r20
(``signoff run signoff/sora_pissodes.toml --only faults,coverage,mutants -j 6``)
found both planted faults caught, each at its first error. seed_idle now
stops at 5.6 ms, at the record that the model does not list:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 73 s
   mark_before_pop: caught by bench:run/test=reset_core: BENCH FAIL reset_core: stopped at the first error
   s5_write_reprocess: caught by bench:run/test=seed_idle: BENCH FAIL seed_idle: stopped at the first error
   ERROR 5613303.1 ns seed_idle: record not in the expected list: 80000000 00032656 00000000 00000000 160d8830

The same check gave lines at 98.7 % and branches at 96.5 %, 90 % of the
mutants over all modules (27 of 30) and 95 % in control logic (19 of 20), the
same figures with the eleven runs alone, without record_full. Its survivors
are the four of section 4. The mutant of the slip test's history enable held
on, which the earlier two-dump slip case caught, is caught by the record of
dump 44 (section 2.12).

3.2 Rule checks on the first release
====================================

The checks of section 2.1 were run in Verilator against the RTL of release
1.0 (commit 90fa33f), with the bench and cases that carry them, at both
levels. Every other run passed there. The first errors of the two runs that
failed are listed below, and the runs were repeated with ``+errors=200`` to
show every check.

.. code-block:: text

   ERROR 9263023.1 ns workload: record not in the expected list: a1000000 00055aef 87026318 a51764a3 00000000
   ERROR 10950483.1 ns workload: LOOP_LATENCY_MAX is 32, 256 sample periods of 26.18 ns give 801 to 808 core cycles
   ERROR 9249423.1 ns slip: slip_alarm raised where no slip may be seen
   ERROR 9251263.1 ns slip: record not in the expected list: a1000000 00055aeb 006b42ab 0000310e 00000000
   ERROR 14111883.1 ns slip: expected record channel 1 type a sequence 0 time 443854 never arrived

At six channels the workload run gave a slip record on the zero-IF channel at
each of the 7 tested entries, and the slip run gave records on channel 1 at
dumps 34 and 37, slip records of the step whose x differed from the model,
and none of the 45 records from dump 43 on. At nine channels the same runs
failed at the same places, on channel 2 in the workload. The seed_idle run
passed, because the first release already treats a STATS_INTERVAL of 1 as 2.

The reset assertions of ``clock_reset`` (section 2.6), added alone to the RTL
of release 1.0, fail in the reset_sample and reset_link runs, where the sample
hold and the link pulse assert their FIFO resets on a ``host_clk`` edge:

.. code-block:: text

   [371343000] %Error: clock_reset.sv:200: Assertion failed in sora_tb.dut.u_core.u_clock_reset.sfifo_fall_step.sfifo_fall_exempt: 'assert' failed.
   [5477223000] %Error: clock_reset.sv:210: Assertion failed in sora_tb.dut.u_core.u_clock_reset.hfifo_fall_edge: 'assert' failed.

With the repaired RTL every run passes at both levels, in the sign-off runs
r41 (six channels) and r40 and r42 (nine channels).

The figures that changed are given below. The simulated times are those of the
bench and do not depend on the machine.

=====================  ==================  ==================  ==================================
Run                    Simulated, before   Simulated, after    Notes at six and nine channels
=====================  ==================  ==================  ==================================
workload               10.96 ms            10.96, 10.99 ms     loop_latency_cycles 807 and 804,
                                                               24 and 36 records matched
slip                   12.02 ms            13.65, 13.67 ms     69 and 97 records matched
=====================  ==================  ==================  ==================================

The slip run is 1.6 ms longer, because it now ends after dump 50, where the
lowered STATS_INTERVAL closes its interval. The sign-off runs r41 and r40
reported 55 s for the eleven runs at six channels and 64 s at nine, on
a machine shared with the other level's runs, and run r42 89 s at nine,
beside a run of the kit's extra DRC rules. In runs r41 and r42 lines reached
98.9 % and 99.0 %, branches 96.8 % and 97.2 %, and mutants 86.7 % and 90.0 % over all
modules and 95 % and 95 % in control logic.

===========================
4. Faults without a check
===========================

The sign-off mutation runs of the repaired RTL leave the faults below alive,
all five at six channels (run r41) and all but the dump queue's queued bit at
nine (runs r40 and r42, with the same draw, which differs from run r41's
because it depends on the design). For each
of them no sequence of pin activity within the interface specification gives
a result that differs from the correct design, so no check is added.

========================================  ==========================================  ======================================
Location                                  Fault                                       Reason
========================================  ==========================================  ======================================
``u_dump_queue``, queued bit of channel   the bit is cleared at every cycle in which  channel 4 never dumps again while its
4                                         channel 4 is not popped                     entry waits in the queue
``u_smp_sync``, reset input               the sample-domain synchroniser never sees   the capture register is always
                                          its reset in functional mode                reloaded before it is written
``u_loop_state``, read enable             read enable also set during writes          every word is registered before the
                                                                                      job's first write
``u_dump_queue``, clock gate enable       gate enable held on                         the queue's state and every wait are
                                                                                      the same with the clock running
``u_slip_test``, state memory enable      the enable's step 13 term decodes step 5    a fresh job then reads words that it
                                                                                      never uses, and every other job has
                                                                                      the enable set already
========================================  ==========================================  ======================================

The queued bit only decides whether a dump of a channel whose entry is still
in the queue is queued again. Two epochs of one channel are at least 10,230
samples apart, because the code NCO steps at most one P chip per sample. A
faster second dump needs a park, a SEED_START write and an arm, which take at
least 48 host cycles of nibbles after the park (about 230 core cycles), and
the new start must then lie at least 64 samples (about 200 core cycles) ahead.
An entry waits behind at most the other channels, five at six channels and
eight at nine, and jobs follow every 30 cycles. The filter FIFO cannot fill in
that time, because the filter engine takes 58 cycles per 100 Hz sample
(Sora-Pissodes design plan, section 1.6), so a wait stays near the
QUEUE_WAIT_MAX that the workload reads, 150 cycles at six channels and 317 at
nine. With every clock taken from ``host_clk`` the same steps still take at
least 240 cycles.

The sample-domain synchroniser resets only the capture register. The capture
register is reset together with the write side of the sample FIFO, by a sample
hold or ``rst_n``, and the write side writes nothing before the fourth
``smp_clk`` edge after its release, by which time the capture register has
taken the pins at the third (interface specification, section 2.3). Its reset
value therefore never enters the FIFO.

In a write cycle with the read enable set, the SRAM also loads the written word
into its output register. The loop engine registers words 0 to 3 in cycles 4
to 7 of its schedule, and its first write takes place at the edge that ends
cycle 7 (interface specification, section 7.4), so the output register is
always reloaded by a read before the engine uses it again.

The slip test's state memory enable is set at the start of a job unless the
job is fresh, and set again at step 13 for the first write, so the fault changes
only fresh jobs, whose enable then rises at step 5 instead of step 13. Such a
job reads its slot's words at steps 5 to 12. Every value that a fresh job takes
from those reads is replaced by zero before it is written back or used, and a
fresh job makes no entry, so its records and written state are those of the
correct design.

With the clock gate of the dump queue held on, only the cycle counter keeps
moving while nothing is pending or queued. A wait is measured from a capture
to its pop, and the gate is on throughout that time in the correct design as
well, so QUEUE_WAIT_MAX and the queue order are unchanged. The fault costs
only clock power.
