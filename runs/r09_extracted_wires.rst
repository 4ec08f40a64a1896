=========================================
r09: routed stages on extracted wires
=========================================

1. Cause
========

The routed stages' own reports had shown about -0.71 ns of hold at the SRAM
data inputs since run r06, while the sign-off timer found the same pins met.
The path in the stage report carried the slow corner's SRAM hold time
(1.04 ns) against clock and data delays too short for that corner:

.. code-block:: text

   Corner: slow
   1.598    1.598   clock network delay (propagated)
   0.310    1.908 ^ u_core.u_loop_engine.sram_write_data[22]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.040    2.736   library hold time
           -0.710   slack (VIOLATED)

A session that loaded the final database, extracted it and reported the pin
reproduced the figure, and the timer warned that the placed design had no
parasitics. The extractor fills the database only. The timer sees the wires
once the SPEF is written and read back, and with that the same pin read
+0.585 ns at the slow corner and +0.210 ns at the fast one, in a session with
one corner and in one with both. The ECO, shift hold and final stages had
therefore timed the routed design with no wire load. The false miss started
an ECO round in ``func`` that had nothing to repair, and the shift round
repaired hold against wireless delays.

2. Fix
======

Each routed stage now writes its SPEF and reads it back before timing
(``extract_wires`` in the flow's common procedures, commit e8e9a94). The routed
clock tree repair names its extraction rules itself (commit 06d5968). With
true wires the func database needs no ECO round, and the shift round finds a
real miss of -0.032 ns and repairs it with 79 hold buffers:

.. code-block:: text

   5_routed     wns    0.893  tns      0.000  hold    0.067  ...  hold buffers  0.80 %
   5_shift      wns    2.438  tns      0.000  hold   -0.032  ...  hold buffers  0.80 %
   5_shift_eco  wns    2.438  tns      0.000  hold    0.080  ...  hold buffers  0.86 %
   5_final      wns    0.852  tns      0.000  hold    0.094  ...  hold buffers  0.86 %

3. Sign-off from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record`` then ran on a fresh clone of commit
122c228 with an empty build folder, from synthesis to the sealed and filled
GDS, the full sign-off command and every own check. Synthesis to the final
database took about 4 minutes on 8 threads, the GDS merge, seal ring and the
kit's fill 45 minutes, and the sign-off run 69 minutes on 10 cores. The clone
stood outside the project's folder, so the sign-off command had no locked
limits to compare and left ``lock`` not applicable. ``signoff run --only
lock`` on the same commit in the project's folder passed (2 of 2 items).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2617 s
   PASS  mutants      2 of 2 items passed, 2826 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sora_pissodes: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The databases, netlists and SPEF of the clone equalled those of the working
build at every stage that was compared (4_route, 5_final), so the layout
repeats from committed files at 8 threads.

4. Before and after
===================

The table compares the sign-off and own-check figures of r08 with r09.

=================================  ================  ================
Figure                             r08               r09
=================================  ================  ================
verdict                            PASS              PASS
setup slack, func, slow (ns)       +0.924            +0.924
setup slack, shift, slow (ns)      +2.201            +2.201
hold slack, worst (ns)             +0.078            +0.079
stage report hold, 5_final (ns)    -0.710            +0.094
hold buffer area                   0.80 %, 813       0.86 %, 891
standard-cell area (um2)           1,248,986         1,249,654
insertion, skew (ns)               2.744, 0.595      2.744, 0.595
workload power (mW)                24.24             24.24
static IR drop                     0.32 %            0.32 %
=================================  ================  ================

5. Planted fault (r10)
======================

Run r10 added the fault of specification review case S-5 to the sign-off
configuration, a lane that takes the held bus word as a new sample whenever
its clock opens for a write or a late rate, and ran the sign-off command's
faults check alone (``--only faults``) on the commit that adds the entry.
The workload run caught it:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 218 s
   s5_write_reprocess: caught by bench:run/test=workload: BENCH FAIL workload: 17 errors

A probe bound into the lane counted, in the workload run in the four-state
simulator, 39 cycles per lane in which the clock opened for a write alone.
The full sign-off of r09 ran before the fault entry existed, so it reported
``faults`` as not applicable.

6. Not checked
==============

The clone's sign-off did not compare the locked limits (section 3). The
skew margin stays at 5 ps, since the clock tree came out as before.
