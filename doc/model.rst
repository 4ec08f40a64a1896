.. ---------------------------------------------------------------------------
.. model.rst : reference model and generated test cases
.. ---------------------------------------------------------------------------

==============================
Sora-Pissodes reference model
==============================

The reference model in model/ computes, from a scenario, the records that
Sora-Pissodes must send to the host. It is written in Python with numpy and
uses integer arithmetic only, following the Sora-Pissodes interface
specification and the Sora-Pissodes test stimulus bit for bit. It works at the
level of samples and dumps and has no notion of core cycles. The generator
model/gen_cases.py writes each scenario file and its expected-record file into
tests/cases/, and the testbench compares the chip's records with them.

==================
1. Model coverage
==================

The units of the processing chain are modelled at the levels listed below.
Section numbers refer to the interface specification unless the test stimulus
is named.

=================  ======================================  ==================================
Unit               Specification                           Level
=================  ======================================  ==================================
stimulus           test stimulus, sections 1 to 5          every sample, exact
lane               sections 6.2 and 6.3                    every sample of a tracking channel
loop engine        section 7.3                             every dump
slip test          section 7.5                             every dump
filter engine      section 8                               every 100 Hz sample
records            section 4.1                             packed words, status good
=================  ======================================  ==================================

The model leaves out everything that depends on cycle timing or on the host.
The host link, the register file, the sample FIFO and its overruns, frames and
empty frames, the dump queue and its latency counters, the record buffer and
its drops, PPS, the time mark and every reset are not modelled. Channels are
seeded once from reset and never parked, so every record carries generation 0.
The model assumes that each rate write reaches the lane before its application
sample, 256 samples after the dump, so LATE_RATES stays 0.

Per-sample processing is vectorised between the points at which a channel's
rates change. model/test_model.py checks it against a plain sample-by-sample
implementation of the same sections. The stimulus is compared over the first
20,000 samples of the workload and over 32,000 samples with a slip, and the
lane over 2 to 4 dumps of four channels, one of them with the L2 code offset
d = -4 and one at zero IF with negative carrier rates. That check shares the
code generator and the random streams with the model, so it does not check the
reading of the specification itself.

The model follows the rules of the current interface specification that the
first release did not. Carrier rates are signed, so {car_cyc, car_phase}
advances by the sign-extended rate (sections 5.2 and 6.3). An entry of the
slip test is made when nsum reaches or passes SLIP_SPACING, and a statistics
interval ends when n reaches or passes max(2, STATS_INTERVAL), so a value
lowered below the count closes the entry or interval at the next dump or
100 Hz sample (sections 7.5 and 8). The slip test forms 77/60 of d2 with the
remainder q carried from dump to dump, 77/60 of e2p by floor division, and the
prediction as floor((33 S1 - 341 S0) / 5456), all at full width (section 7.5).
Host writes of STATS_INTERVAL, SLIP_SPACING and SLIP_THRESHOLD listed in a
scenario apply from the first dump or 100 Hz sample at or after their TB.

================
2. Signal plan
================

All scenarios use the signal plan below. The intermediate frequencies are in
the ratio 60/77, so that the geometry-free phase of the slip test carries no
intermediate-frequency ramp. Two satellites depart from it on purpose. PRN 11
of the workload is at zero IF with an L1 Doppler of -3,324 Hz, so both carrier
rates are negative (SEED_L1_RATE 0xFFFA_4BD0, SEED_L2_RATE 0xFFFB_8E31). The
unstepped satellite of the slip case (PRN 16, channel 1) has an L1 Doppler of
+12,000 Hz and no L2 Doppler, so its geometry-free phase ramps by about
212,000 units of 2^-16 cycle a dump and its history entries form a line that
reaches about 7 million by dump 34.

=========================  ===================================================
Quantity                   Value
=========================  ===================================================
sample rate                38.192 MHz
L1 intermediate frequency  4.62 MHz plus the L1 Doppler
L2 intermediate frequency  3.60 MHz plus 60/77 of the L1 Doppler
P code rate                3.7 x (10.23 MHz + L1 Doppler / 154)
C/A epoch                  about 10,322 samples
L1 Doppler                 -4,200 Hz to +4,800 Hz, and +12,000 Hz on PRN 16
=========================  ===================================================

The code runs 3.7 times faster than the real P code, at 0.991 P chips per
sample, so that a dump falls about every 10,322 samples instead of every 38,192
and the simulations stay short. Loop gains and the durations in dumps are
therefore not those of the real signal. Every rate is rounded to the nearest
2^-32 of a cycle or chip per sample, and each channel is seeded with the exact
rates of its satellite.

Each channel starts at a sample T a few hundred samples into the run, chosen so
that the true code generator's fraction at sample T - 1 is below 1/64 chip,
because the lane restarts its code fraction at 0. The carrier phases at TB 0
are -T r1 and -T r2, which puts the signal phase at 0 at sample T.

============
3. Scenarios
============

The four scenarios are summarised below. Each writes the reset value of
LOOP_GAINS (0x000B_0A0A), FILTER_GAINS 0x0000_0686 and CONTROL 0x7. The slip
scenario also lists four register writes during the run, three at TB 418,000
and SLIP_SPACING 1 at TB 439,000.

===========  ========  =============  ==========  ==========  ================  ==============  ============================
Scenario     Channels  Scintillation  Run length  Stats       Spacing           Threshold       Expected records
===========  ========  =============  ==========  ==========  ================  ==============  ============================
workload     6         on             413,500     2           1                 0x10000         18 of type 8, 6 of type 9
record_full  6         on             496,100     2           1                 0               18 of type 8, 6 of type 9,
                                                                                                90 of type A
slip         5         off            516,700     4, 2 from   0, 3 from         10,000, 0 from  20 of type 8, 5 of type 9,
                                                  TB 418,000  TB 418,000, 1     TB 418,000      44 of type A
                                                              from TB 439,000
seed_idle    1         off            207,000     1           1                 0x10000         1 of type 8
===========  ========  =============  ==========  ==========  ================  ==============  ============================

Each run ends shortly after the last record that its testbench run reads.
In every scenario the first 100 Hz sample, at dump 10, only initialises the
filter engine, so the first type 8 record comes from dump 20 (TB 206,448 in
seed_idle). A STATS_INTERVAL below 2 acts as 2, and a SLIP_SPACING of 0 acts
as 1. The nine-channel cases have 36, 171 and 97 records.

The slip test's form and threshold below were chosen with two dumps per
history entry. The slip scenario now uses one dump per entry up to its step,
and model/test_model.py still checks the form, two steps and other seeds on
that two-dump variant of the scenario, with the step after sample 691,590
and a threshold of 12,000. The slip scenario of the testbench is described in
the Sora-Pissodes verification plan, section 2.12.

=================
4. Slip scenario
=================

4.1 Injected slip
=================

The L1 phase of both satellites is stepped by 0x4CCC_CCCD (0.3 cycle) after
sample 691,590, which is dump 67 of both channels. The Costas discriminator has
stable points half a cycle apart, so the L1 loop relocks at the nearer one and
its NCO moves by about -0.2 cycle, mostly in dumps 69 and 70. The L2 signal is
not stepped. The aiding first moves the L2 NCO by 60/77 of the L1 move, which
cancels in the geometry-free difference of the two NCO phases, and the L2
discriminator term R(e2p) carries the step while the L2 NCO is displaced. The
L2 loop pulls its NCO back over dumps 71 to 74.

With SLIP_SPACING 2 the history is full after dump 65. Entry 33 (dumps 66 and
67) is tested clean, so the subtraction of the oldest entry is exercised before
the slip. Entry 35 (dumps 70 and 71) raises the slip record of each stepped
channel, at TB 732,876 to 732,879. The slip is then taken into
the level L, so the later entries are tested against the unstepped fit and raise
no further record. The run ends 621 samples
after the later record, which leaves about 16 us for both records to leave the
chip.

4.2 Threshold
=============

SLIP_THRESHOLD was set from the residuals of the model with the constants of
the first release, taken over the scenario seeds 1 to 10. The clean figures
come from runs of 1,600,000 samples without a step, which give 45 entries with
a full history per channel. With the exact constants the checks of seeds 2 to
7 give a clean rms of 2,672 and a largest clean residual of 9,572 over 1,080
entries, and every seed still gives one record per channel for the step.

=====================================================  ===============
Residual abs(r)                                        Value
=====================================================  ===============
clean runs, rms (900 entries)                          2,233
clean runs, largest                                    6,607
slip record, entry 35, smallest                        16,543
slip record, entry 35, largest                         21,353
NCO phases only, entries 34 and 35, largest            12,017
=====================================================  ===============

A threshold of 14,000 is 6.3 times the clean rms and 2.1 times the largest
clean residual, and no seed gives a record before the step. Every seed gives
exactly one record per channel, at dump 71. The checks of model/test_model.py
run this two-dump variant at 12,000, which is 5.4 times the clean rms and
still below the smallest slip record. The testbench's slip scenario, with
one dump per entry, uses 10,000 (section 3).

4.3 Form of the geometry-free value
===================================

model/test_model.py also runs the scenario with a slip test that forms the
geometry-free value from the two NCO phases alone, without R(e2p). That form
raises no record within the run, because the L2 NCO has only started to
return at dump 71. Note that it does raise one at dump 73 if the run is extended,
because the L2 loop (KP2 = 11) has by then pulled its NCO back to the unstepped
L2 signal and the step of about -0.2 cycle remains in the NCO difference. The
discriminator term therefore makes the test find the slip one entry earlier,
and the scenario is cut between the two.

==============
5. Loop gains
==============

The reset value of LOOP_GAINS gives KP1 = 10, KPD = 10 and KP2 = 11 with the
integrators off. Weaker gains (KP1 = 4, KPD = 8, KP2 = 3) give a loop gain of
about 0.008 per dump on L1 with this signal plan and lose lock with a seed
error of 25 Hz, which the reset value holds. The tracking figures of the
workload are listed below, taken from the lane's NCOs against the true signal
at dumps 11 to 130 of every channel.

==================  ======================  ===========
Error               rms of each channel     largest
==================  ======================  ===========
L1 carrier phase    3.7 to 4.3 deg          16 deg
L2 carrier phase    6.1 to 8.1 deg          24 deg
code phase          0.012 to 0.066 P chip   0.14 P chip
==================  ======================  ===========

The mean prompt magnitude abs(ip) + abs(qp) is 8,000 to 12,200 and the
workload raises no slip record, with the largest residual at 9,934.

===============
6. Rule checks
===============

model/test_model.py checks the slip test and filter engine rules at the level
of their formulas, without samples. Each check also runs a variant with the
rule of the first release and must see it fail, which is its bad-input case.
The checks and their results are listed below.

===================================  ==================================================  ===============================
Check                                Input                                               Result, first release's rule
===================================  ==================================================  ===============================
R2 of d2 with remainder              20,000 steps of random and extreme d2, against      exact, q within 0 to 59
                                     floor(77 sum(d2) / 60)
77/60 of e2p                         every value from -10,430 to 10,430                  exact
prediction                           100,000 random S0 [40] and S1 [48]                  exact
lines through the fit                300 constant or straight lines of 40 entries at     residual 0, up to 3.9 million
                                     levels up to 2^30
SLIP_SPACING lowered                 3 lowered to 1 at nsum = 2                          entry at the next dump, none
STATS_INTERVAL lowered               4 lowered to 2 at n = 3                             N = 4, 2, 2, no record
geometric motion                     zero IF, L1 +4,500 Hz, L2 60/77 of it, one dump     no slip in 30 minutes (largest
                                     a millisecond, SLIP_SPACING 10, SLIP_THRESHOLD      residual 4), first slip at
                                     0x1_0000, no noise                                  15.30 minutes
zero IF (workload channel 1)         PRN 11 at -3,324 Hz                                 no slip record, 7 records with
                                                                                         a carry-only cycle count
level fit (slip channel 1)           entries to about 7 million, threshold 10,000        no record, records at dumps 34
                                                                                         and 37
===================================  ==================================================  ===============================

The geometric motion check takes the 48-bit NCO phase after each 38,192
samples and feeds {cyc16, phase16} to the slip test, 1.8 million dumps in
about 3 seconds. The zero-IF check also runs the same satellite at +3,324 Hz
and requires both sigma-phi values of the statistics record to be within a
factor of 3 of those at -3,324 Hz, which they are (355 and 367 against 728 and
215). The statistics record holds only two 100 Hz samples, so closer agreement
cannot be asked for. The carry-only cycle count is formed from the model's own
dumps by adding one cycle per processed sample to both phases, which is what a
count by the carry alone gives for negative rates on both bands.

================
7. Regeneration
================

``python3 model/gen_cases.py`` rewrites the fourteen case files in tests/cases/
in about 6 seconds, and ``python3 model/gen_cases.py slip`` rewrites one scenario.
``python3 model/gen_cases.py --length 400000 workload`` writes a shorter
workload with the records that fall within it (18 at that length). Each file
opens with a comment line naming its generator and options, which
``$readmemh`` skips. ``python3 model/test_model.py`` repeats the cross-checks,
the tracking figures, the rule checks of section 7 and the slip checks of
section 4 for the seeds 1 to 7 in about 35 seconds and ends with ALL PASS.
