========================================
r17 to r19: lane writes in empty frames
========================================

1. The step (r17)
=================

Review case S-5 of the specification is a lane write during an empty frame,
which opens the lane clock with no new sample in the pipeline. The design
gates every per-sample update by the sample-valid bit, and the sign-off
configuration plants the fault of the case: a lane that takes the held bus
word as a new sample whenever its clock opens. Until run r16 only the
workload caught that fault, and only through the lane writes that happened to
fall in empty frames.

Run r17 added a step to the seed_idle run that writes lane 0 in empty frames
on purpose. Channel 1 is armed and parked three times with ``smp_clk`` stopped
for 50 host cycles, and TIMEBASE must then read the last TB written. For all
21 dumps of channel 0 the samples are sparse (one edge every 18 sample
periods, for 8 samples either side of each predicted dump), so the loop
engine's rate writes land in empty frames. The run fails if fewer than five
dumps are treated so, and channel 1 must end parked with generation 3.

A probe bound into the lane counted the clock openings for a write alone, in
the four-state simulator on seed_idle:

=================  ==================  =================
seed_idle bench    Lane 0 clock opens  For a write alone
=================  ==================  =================
before the step    676,369             14
with the step      676,936             118
=================  ==================  =================

With the planted fault the run now fails, in both simulators:

.. code-block:: text

   ERROR 5613303.1 ns seed_idle: record not in the expected list: 80000000 00032656 00000000 00000000 160d8830
   ERROR 6507923.1 ns seed_idle: expected record channel 0 type 8 sequence 0 time 206448 never arrived
   BENCH FAIL seed_idle: 2 errors

Without the step it passed with the fault. The sign-off configuration now
names seed_idle as the run that must catch it, and the faults check of the
sign-off command on the new bench found it caught:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 132 s
   s5_write_reprocess: caught by bench:run/test=seed_idle: BENCH FAIL seed_idle: 2 errors

seed_idle grew from 5.83 to 6.04 ms simulated. Two bench checks with the
step passed all eleven runs in 130 and 132 s, seed_idle in 13.4 and 16.8 s.

2. Sign-off (r18)
=================

Run r18 was ``make signoff SIGNOFF_FLAGS="--record -j 10"`` on a fresh clone
of commit 7fdcc72 with an empty build folder, on a 15-core machine that ran
the flow and the simulations two to three times as fast as that of the earlier
runs: 54 minutes from synthesis to the verdict, and 71 minutes with every own
check. Its final DEF equals that of run r16 byte for byte, so timing, clock,
hold buffer and power figures are those of r16. Every check passed, both
planted faults were caught, and every own check passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  lvs          23 of 23 items passed, 1976 s
   PASS  faults       2 of 2 items passed, 52 s
   SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

The bench note read "the runs took 58 s in all", against 107 to 157 s in the
earlier sign-off runs; the 40 s aimed at is still not met. Coverage (lines
98.7 %, branches 96.5 %) and the four surviving mutants (10, 13, 18 and 103)
are those of r16.

3. Sign-off again (r19)
=======================

The machine of r18 was stopped while the kit's extra DRC rules ran on its GDS,
and the build folder was lost with it. Run r19 was the same ``make signoff``
on a fresh clone of commit f3e124c (the layout and RTL of r18, with records
only), followed by ``make drc-extra-rules``. The machine simulated and routed
at about the speed of that of r06 to r16: 2 hours 35 minutes from synthesis to
the last own check. The final DEF again equals that of r16 byte for byte, the
recorded figures equal those in ``runs/signoff.csv``, and every check and own
check passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 196 s
           note: the runs took 122 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2724 s
   PASS  lvs          23 of 23 items passed, 4266 s
   PASS  faults       2 of 2 items passed, 140 s
   SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks read insertion 2.744 ns, skew 0.526 ns, hold buffers 0.86 %
of cell area, idle power 10.0 % of full load (2.426 against 24.207 mW of
cells), all four chains shifting, control outputs known after reset in the
four-state simulator, and the final netlist equivalent to the RTL.

The kit's extra DRC rules then ran on the GDS of r19 (``make
drc-extra-rules``) and passed, in 134 minutes, most of it on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8062 s
   SIGNOFF PARTIAL sora_pissodes (not signed off): 1 passed; not run: lock, design, ...

The partial verdict is that of a run of the DRC check alone; the sign-off
verdict is the full run's above.
