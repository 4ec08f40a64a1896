=============================================================================
r42 to r44: the nine-channel tree balanced on the routed database, signed off
=============================================================================

Run r40 signed off the nine-channel layout of the repaired RTL, but the
project's clock reports missed two targets there (``runs/r34_r41_repairs.rst``):

.. code-block:: text

   skew                                      0.607       0.60   MISSED
   u_record_buf/A_CLK   core_clk  u_record_writer.u_clock_gate  2.410  2.707 write    43  0.129  MISSED

The runs below balanced that level's tree in its own scripts, signed it off
again in full (r42), and ran the kit's extra DRC rules on the GDS of both
levels (r43 and r44). Release 1.0's level was not laid out again: the flow
of commits 47c418c and 4c2fcc8 gives its final DEF byte for byte as run
r41's (md5 a8cd213f...), since every new setting applies at nine channels
only. Commit 4c2fcc8 changes only a log line and comments of the branch
measure, and its flow gives r42's final DEF byte for byte too.

1. Cause
========

The slip test's gated branch holds 563 sinks, from the read registers of
``u_slip_hist1`` at x = 400 to 570 um in the west to those of
``u_slip_hist0`` at x = 2,000 to 2,330 um in the east, with most of them
between 1,000 and 1,600 um. Its gate stands at x = 913 um, and the tree
builder put the subtree's first buffer at the sinks' centre, 550 um east of
it, so the subtree took 1.45 ns from the gate's output to the western
registers in six levels. The branch spanned 2.342 to 2.912 ns (early and
late, with derates), wider than the skew target by itself, and held the
latest sink of the tree, so the branch measure found no room for a buffer
behind its gate. Those figures are from the final database of run r40, read
by a scratch session of the layout tool.

The record buffer's write clock ``A_CLK`` hangs beside a leaf buffer of the
registers that drive it, but its 43 registers spread over the record
writer's branch and arrived 0.122 ns after it at r40's routed stage. The
branch measure held only SRAM clock pins outside ``core_clk`` to their
registers.

2. Trials (r42)
===============

Each trial ran the whole flow of the nine-channel level (about three minutes
at eight threads) and then ``make LEVEL=sora_pissodes_ch9 clock-report`` on
its final database. The first row repeats r40 for reference.

==================================================  ============  =========  ========  ==================
Change, on top of the row above                     Skew          Latest     Earliest  Record buffer lead
==================================================  ============  =========  ========  ==================
none (run r40)                                      0.607 ns      2.912 ns   2.305 ns  0.129 ns
routed tree repair; SRAM pins held to registers     0.637 ns      2.917 ns   2.279 ns  not read
leaf buffers; measure with the fill in place        0.607 ns      2.901 ns   2.294 ns  -0.009 ns
lead threshold -0.01 ns; 0.07 ns of room kept       0.569 ns      2.863 ns   2.294 ns  -0.009 ns
two buffers for a lockup latch                      0.509 ns      2.863 ns   2.354 ns  -0.009 ns
==================================================  ============  =========  ========  ==================

The record buffer's lead of the second trial was not read before the next
trial overwrote its database; its branch measure gave the pin a buffer for a
lead of 0.121 ns.

* The layout tool's repair of the routed tree, judged by skew, took the
  slip test's latest sink from 2.876 to 2.824 ns at the routed stage, and its
  earliest sinks 0.068 ns earlier, so the skew grew until the early leaves
  were delayed.
* Measured before the metal fill, an ``sg13g2_buf_1`` behind lane 0's gate
  fitted 0.001 ns below the latest sink, but the fill then moved the lanes'
  late arrivals by 0.055 to 0.081 ns on average and the slip test's by only
  0.042 ns, so lane 0 became the latest branch at 2.917 ns.
* With the fill in the measure, an ``sg13g2_buf_2`` behind lane 1's gate
  still took that lane's latest sink 0.143 ns later where 0.08 ns was allowed
  for, to 2.901 ns. The branch threshold of -0.03 ns at nine channels stood
  for the fill's movement, which the measure now includes, so it is -0.01 ns
  as at six channels, and every branch buffer keeps 0.07 ns of room below the
  latest sink.
* The lockup latch ``scan_lockup_3_1`` in the slip test's branch led the
  floor by 0.136 ns, and one ``sg13g2_buf_1`` took 0.076 ns of it away. A
  delay cell would have served, but the clock reports trace the tree through
  buffers only and counted 15,719 sinks with it; two ``sg13g2_buf_1`` in a
  chain took the whole lead away, with all 15,720 sinks counted.

The settings stand in ``flow/settings.tcl`` (``routed_tree_repair``,
``branch_measure_fill``, ``branch_delay_leaves``, ``branch_room_margin``,
``lockup_delay_cells``) and the rules in ``flow/branch_measure.tcl``; the
repair of the routed tree is the layout tool's, in ``tools/hooks/eco.tcl``.
In the final layout 59 delay buffers went in: 7 behind gates, 47 ahead of
leaf buffers (25 of them in the slip test's branch), one each at three SRAM
clock pins that led the floor, and two at the lockup latch.

3. Sign-off (r42)
=================

Run r42 was ``make LEVEL=sora_pissodes_ch9 signoff SIGNOFF_FLAGS=--record
THREADS=8 CPUS=0-7`` on a fresh clone of commit 47c418c with an empty build
folder. Its final DEF equals that of the last trial (md5 222418b5...). It
shared the machine with run r43. The sign-off command passed every check but
the goal that the chip misses by design:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 3376 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN sora_pissodes_ch9 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every own check passed, and ``make signoff`` ended with exit 0. The clock
reports meet their targets, and the equivalence check proved the final
netlist equal to the RTL:

.. code-block:: text

   insertion, latest (ns)                  2.863       3.50      met
   skew with derates (ns)                  0.509       0.60      met
   u_record_buf/A_CLK   core_clk  u_record_writer.u_clock_gate  2.472  2.769 write    43 -0.009     met
   Verdict: EQUIVALENT (exit 0)

==================================  ======================  ======================
Figure                              r40                     r42
==================================  ======================  ======================
setup, ``func``                     +0.888 ns               +0.927 ns
setup, ``shift``                    +0.062 ns               +0.009 ns
hold, every corner and mode         +0.114 ns (shift, fast) +0.113 ns (func, fast)
utilization                         52.9 %                  52.8 %
``core_clk`` insertion              2.912 ns                2.863 ns
``core_clk`` skew                   0.607 ns                0.509 ns
largest SRAM clock lead             0.129 ns                0.030 ns
hold buffers                        0.78 %                  0.79 %
idle power                          8.8 %                   8.7 %
workload power, all                 35.79 mW                35.12 mW
IR drop                             0.39 % (4.6 mV)         0.38 % (4.5 mV)
SRAM hold, flow minus sign-off      0.084 ns                0.086 ns
loop latency (workload)             804 cycles              804 cycles
lines, branches                     99.0 %, 97.2 %          99.0 %, 97.2 %
mutants, all and control            90.0 %, 95 %            90.0 %, 95 %
bench, eleven runs                  64 s                    89 s
LVS                                 2,837 s                 3,376 s
==================================  ======================  ======================

The SRAM lead is the hand-off clock report's. The function figures repeat
r40's, as the RTL is the same; the bench took longer beside the DRC run of
r43.

4. Extra DRC rules (r43 and r44)
================================

``signoff run signoff/LEVEL.extra_rules.toml --only drc`` ran on three cores
beside the other runs, each in a folder of its own: r43 on the GDS of run
r41 (a clone of commit 92ce152 whose build folder held r41's results), and
r44 on the GDS of run r42.

.. code-block:: text

   r43: PASS  drc          3 of 3 items passed, 4208 s
        deck: ran 863 KLayout rules, density (GDS sha256 b3c36964...)
   r44: PASS  drc          3 of 3 items passed, 5223 s
        deck: ran 863 KLayout rules, density (GDS sha256 22b71a62...)

Both found no marker, and both checked that the GDS holds every shape and
cell of its database. The SRAMs, I/O cells and corner cells are black boxes
to the deck.

5. What stays weak
==================

* The scan shift path from the ``time_mark`` register to its pad meets its
  setup budget into the 10 pF board load by 0.009 ns at the slow corner,
  against 0.062 ns in r40. The register is an ungated sink, whose clock in
  scan shift arrives 0.042 ns later than in r40 after the routed tree's
  repair, with 0.011 ns more of clock-to-output. The flow's own timing reads +0.432 ns on
  that path, so no repair acts on it. It is listed in the README, not
  changed.
* The branch buffers' delays are estimates (0.11 ns for ``sg13g2_buf_1``,
  0.08 ns for ``sg13g2_buf_2``), and a buffer behind a lane's gate added
  0.063 ns more; the room of 0.07 ns covers what these trials saw, not a
  bound.
* The loop latency goal stays open (804 cycles against 40), and the bench
  time over the 40 s aimed at (pending rows).
