.. ---------------------------------------------------------------------------
.. stimulus.rst : sample stimulus and scenario file formats
.. ---------------------------------------------------------------------------

===========================
Sora-Pissodes test stimulus
===========================

The testbench and the reference model generate the antenna samples of a
scenario with the same integer algorithm, so that the model's expected records
can be compared bit for bit with the chip's. Sample n of the stimulus is the
sample with TB n (interface specification, section 2.3), and the testbench
starts its generator at TB 0. Arithmetic follows the conventions of the
interface specification.

===================
1. Random streams
===================

Every random value comes from xorshift32. Its state x is never 0, and each call
performs x ^= x << 13, x ^= x >> 17, x ^= x << 5 on 32 bits and returns the new
x. The three streams and their seeds are listed below. The scenario seed is a
32-bit parameter with the default 1.

=============  ============================  =====================================
Stream         Seed                          Calls
=============  ============================  =====================================
noise          0x1234_5678 ^ scenario seed   four per sample
W code         0x9E37_79B9 ^ scenario seed   one per new W chip and satellite
scintillation  0x85EB_CA6B ^ scenario seed   one per 4096 samples
=============  ============================  =====================================

===============
2. Satellites
===============

Each satellite k (0 to S - 1) has the parameters below.

=====================  ======================================================
Parameter              Meaning
=====================  ======================================================
prn                    1 to 32
A1c, A1p, A2p          amplitudes of L1 C/A, L1 P(Y) and L2 P(Y), integers
r1, r2                 carrier rates, 2^-32 cycles per sample, two's complement
rc                     code rate, 2^-32 P chips per sample, unsigned
D                      L2 code delay, -4 to 3 samples
th1, th2               carrier phases at sample 0, 2^-32 cycles
=====================  ======================================================

The noise has a standard deviation of about 148, so amplitudes are given
against that figure. A satellite at zero IF has carrier rates of its Doppler
alone, which are negative for a negative Doppler. Phases are kept modulo 2^32,
so the generator treats a negative rate like any other rate word.

Each satellite has a true code generator with exactly the lane's state and
step rule (interface specification, section 6.3, steps 1 and 6, without the
history). At sample 0 it is in the default state: g1 = g2 = 0x3FF,
ca_cur = ca_prev = 0, ca_index = 0, pchip10 = 0, wpos = 0, code_frac = 0 and
pstate = 0xFFFFFF ^ (prn << 8). Its state S_n at sample n is therefore the
default state stepped by floor(n rc / 2^32) P chips. Its W bit is 0 for the
first W chip. Whenever wpos wraps to 0, a new W chip begins and the satellite
draws one value from the W code stream, whose low bit is the new W bit. Draws
within one sample are made in satellite order k = 0, 1 and so on. The W bit in
force at sample n belongs to the state S_n.

=====================
3. Sample generation
=====================

For each sample n the signal sums I1, Q1, I2 and Q2 start at 0, and every
satellite contributes from its state S_n as follows:

1. ca is the chip value of ca_cur, p the chip value of pstate[23] and w the
   value of the W bit (0 gives +1, 1 gives -1). {ca, p w} is pushed into an
   8-entry history hs, with hs[0] the newest. Entries from before sample 0 are
   zero. L1 uses ca and pw from hs[4], and L2 uses pw2 from hs[4 + D].
2. c1 = COS64[th1[31:26]] and s1 = SIN64[th1[31:26]], and c2, s2 likewise from
   th2, where COS64[k] = round(127 cos(2 pi (k + 0.5) / 64)) and
   SIN64[k] = round(127 sin(2 pi (k + 0.5) / 64)).
3. With each amplitude scaled by the scintillation gain g as (A g) >> 8,
   I1 += (A1c ca c1 - A1p pw s1) >>> 7,
   Q1 += (A1c ca s1 + A1p pw c1) >>> 7,
   I2 += (A2p pw2 c2) >>> 7 and
   Q2 += (A2p pw2 s2) >>> 7.

The carrier phases of sample n are th1 + n r1 and th2 + n r2, plus the
scintillation offsets and the slip of section 4, all modulo 2^32.

Noise is then added to I1, Q1, I2 and Q2 in that order. For each, one call of
the noise stream gives four bytes b0 to b3, the noise is
b0 + b1 + b2 + b3 - 510, and v is the signal plus the noise. The 2-bit code is
{sign, magnitude} with the sign (v < 0) and the magnitude (abs(v) >= 148). The
four codes form the sample word as at the pins.

================================
4. Scintillation and cycle slips
================================

Scintillation is optional (scenario flag). The gain g starts at 256 and the
phase offset po at 0. At samples 4096, 8192 and every further multiple of 4096,
one value r is drawn from the scintillation stream, and from that sample on
g = clamp(g + (((r & 0xFF) - 128) >>> 3), 64, 448) and
po += (((r >> 8) & 0x3FF) - 512) <<< 16 (32 bits). The offset po is added to
the L1 phase and (po x 84104) >>> 16 to the L2 phase, because L2 phase
scintillation is 77/60 of L1's.

A cycle slip is injected at a given sample s as a step of 0x4CCC_CCCD (0.3
cycle) in the L1 phase only, made in the phase step after sample s, so sample
s + 1 is the first to carry it. Every satellite is stepped unless bit 0 of its
scenario word 50 + 20k is set (section 6). The Costas loop then relocks at its
other stable point, and the L1 NCO moves by -0.2 cycle, which is a loop slip on
L1 alone.

=============
5. Seeding
=============

To start a channel at sample T, the host writes the seed registers with the
true generator state S_(T-1), because the lane correlates with history tap 3
where the stimulus uses tap 4, and sets SEED_START to T. SEED_CHIP also carries
the L2 code offset d = D. The seed rates are the satellite's rates r1, r2 and
rc. The lane starts its code fraction at 0, which the seed cannot carry, so T
is chosen where the fraction of the true generator at S_(T-1) is below 1/64 of
a chip. The lane's carrier NCO phases are 0 at sample T, and the scenario sets
th1 = -T r1 and th2 = -T r2 (modulo 2^32), so that the signal phase is also 0
at T when no scintillation step has come before it. Scenario satellites use D
from -3 to 3, because the lane's offset d = -4 reads h[7] and does not match
the stimulus tap hs[0].

=================
6. Scenario file
=================

A scenario file ``<run>.scn.hex`` in tests/cases/ is read with ``$readmemh``.
It holds one 32-bit hex word per line after a first comment line that names
its generator. Its words are listed below, with satellite k at words 32 + 20k
to 51 + 20k.

================  =================================================================
Word              Content
================  =================================================================
0                 magic 0x53434E31
1                 scenario seed
2                 S, the number of satellites
3                 flags, [0] scintillation on
4                 cycle slip sample s (TB), 0xFFFF_FFFF for none
5                 LOOP_GAINS
6                 FILTER_GAINS
7                 STATS_INTERVAL
8                 SLIP_SPACING
9                 SLIP_THRESHOLD
10                CONTROL
11                run length in samples from TB 0
12..31            up to six register writes during the run, each as TB, address and
                  value, the list ending with a TB of 0xFFFF_FFFF, then 0
32 + 20k          channel that the satellite is seeded into
33 + 20k          prn (1 to 32)
34..36 + 20k      A1c, A1p, A2p
37..39 + 20k      r1, r2, rc
40 + 20k          D, signed 32 bits
41, 42 + 20k      th1 and th2 at TB 0
43 + 20k          start sample T
44..46 + 20k      SEED_L1_RATE, SEED_L2_RATE, SEED_CODE_RATE
47..49 + 20k      SEED_CODE, SEED_CHIP (with d), SEED_PCODE, the state S_(T-1)
50 + 20k          [0] satellite not stepped by the cycle slip
51 + 20k          reserved
================  =================================================================

The testbench writes words 5 to 10 into their registers before it seeds the
channels. It makes each listed register write once the pins reach its TB.

=======================
7. Expected-output file
=======================

An expected-output file ``<run>.exp.hex`` has the same layout. Word 0 is the
number of records M, and M records of six words follow, each
{tag, w0, w1, w2, w3, w4}. The tag is {channel[7:0], type[7:0],
sequence[15:0]}, where the sequence counts the records of that channel and type
from 0. Records of one channel and type must arrive in sequence order, while
the order across channels and types is free. Records whose time lies beyond the
run length are not listed, and the testbench stops comparing at the run length.
