=================================
r22 and r23: release 1.0
=================================

1. The runs
===========

Commit 0e602f7 holds the shorter testbench cases of run r20, the clock tree
of run r21, the hand-off generators and the outline goal of the locked limits
(``die_area_um2`` at most 6,703,000 um2). It was cloned twice, each clone with
an empty build folder, and both runs started together on one 15-core machine:

* r22: ``make signoff SIGNOFF_FLAGS="--record -j 7"`` on cores 0 to 7, 90
  minutes from synthesis to the last own check;
* r23: ``make signoff SIGNOFF_FLAGS="--release -j 7"`` on cores 8 to 14, with
  the release bars, which count the design's own bench alone for coverage
  and mutants and leave the kit's extra DRC rules out at this size.

Both final DEFs equal the DEF of run r21 (md5 57380932...). The record that
r22 wrote is byte for byte the one committed from r21's database and the r20
bench, so r23, which compared its figures with it, saw the same layout. The
verdicts were:

.. code-block:: text

   r22: SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record
   r23: SIGNOFF PASS sora_pissodes: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed in both runs, each bad-input test failed as it must,
and the equivalence check found the final netlist equal to the RTL.

2. Figures
==========

The figures of r22 are listed below against those of run r19, the last
sign-off before them.

======================================  ===============  ===============
Figure                                  r19 (f3e124c)    r22 (0e602f7)
======================================  ===============  ===============
setup, ``func``, slow corner            +0.924 ns        +0.941 ns
setup, ``shift``, slow corner           +2.201 ns        +2.373 ns
hold, every corner and mode             +0.079 ns        +0.099 ns
``core_clk`` insertion (clock report)   2.744 ns         2.465 ns
``core_clk`` skew (clock report)        0.526 ns         0.490 ns
SRAM clock pin lead, most               0.052 ns         0.085 ns
hold buffers                            0.86 %           0.81 %
idle power                              10.0 %           10.2 %
workload power                          24.21 mW         24.39 mW
die area                                6,702,714 um2    6,702,714 um2
cell area                               1,249,706 um2    1,249,436 um2
bench, eleven runs                      122 s            59 s
mutants item                            2,724 s          1,858 s
LVS item                                4,266 s          2,946 s
lines, branches, mutants, control       98.7, 96.5,      98.7, 96.5,
                                        90, 95 %         90, 95 %
======================================  ===============  ===============

The bench and mutants times of r22 and r23 (64 s and 1,780 s) were taken
with both runs on the machine at once, and the bench took 46 s in run r20
with the machine otherwise idle. The sign-off command's notes in both runs
give coverage and mutant scores by the design's own bench alone equal to the
totals above.

3. Not checked here
===================

The kit's extra DRC rules ran on the GDS of r22 alone (``make
drc-extra-rules``, 135 minutes, mostly on one core) and passed, not on that of
r23, whose DEF is the same:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8113 s

The CI of the release commit was run on
the same machine, not on the CI machine, with the extra rules running beside
it: ``.ci/run`` passed in 563 s (mutants item 562 s, bench item 48 s).
