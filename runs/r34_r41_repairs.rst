==========================================================================
r34 to r41: the repaired RTL laid out once and signed off at both levels
==========================================================================

The RTL of both levels was repaired in commits b639812 to 555f1d0: the slip
test's 77/60 ratio and least-squares prediction are exact, entries and
statistics intervals end once their count reaches or passes the setting, the
lane counts carrier cycles with signed rates, the sample hold and the link
pulse assert their FIFO resets in step with ``core_clk``, and
LOOP_LATENCY_MAX runs to the first sample with the new rates. Each commit
message gives its fault and the test that shows it. The runs below took that
RTL through the whole flow from synthesis at both levels. No ECO of an
earlier layout was carried over: every stage ran on the new netlist.

1. Layout trials (r34)
======================

Release 1.0's level closed at the first try (``make gds`` on a clone of
commit 19fada3). The nine-channel level stopped in global routing, which
left 5 gcell edges one track over. Four lay under the gap between
``u_slip_hist1`` and ``u_record_buf``: the slip test, 6,037 cells at
placement, sat on both sides of a band of loop channel logic at
about 60 % density (40 um bins of the placed database), and nets of its
datapath (``gf``, ``level``, ``prediction``, ``s0``) crossed that band on the
vertical layers. The fifth lay past the north-east corner of
``u_slip_hist1``, on wires between the centre band's configuration registers
and the loop channel. Each trial below changed one thing.

===================================================  ==============  =========  =========
Trial at nine channels                               Overflow edges  Setup      Hold
===================================================  ==============  =========  =========
first layout (commit 19fada3)                        5               -          -
routability-driven global placement                  1               -          -
and a soft blockage of 60 um east of u_slip_hist1    0               +0.878 ns  +0.098 ns
===================================================  ==============  =========  =========

The setup and hold figures are the flow's own at ``5_final``. The blockage is
the one that the record buffer's west mouth has had since run r04
(``channel_mouths`` in ``flow/settings.tcl``). Release 1.0's placement is
unchanged by both.

2. Runs that were stopped or failed
===================================

* r35: release 1.0 from commit 69a29c6, ``make signoff
  SIGNOFF_FLAGS=--record``. The sign-off command passed 28 checks and failed
  the goal ``die_area_um2`` with 6,762,496 um2 against 6,703,000, because the
  floorplan sized the core from the synthesis of the larger RTL (1,920.48 um
  against 1,908.96 um at freeze). Its clone stood where the command finds no
  lock to compare, so ``lock`` was not applicable. Of the own checks,
  ``make sram-hold`` failed (below), and every other one that ran passed.
* r36: the derivative from commit e516064, stopped during its kit fill, since
  its die of 2,766.56 um would fail its own outline goal for the same reason.
* Each level now keeps the core side of its RTL freeze (commit 95dc7a8). The
  trials at that outline closed at both levels, with +0.970 ns and +0.100 ns at
  six channels and +0.883 ns and +0.096 ns at nine (flow figures).
* r37: release 1.0 from commit 95dc7a8, stopped during its kit fill when
  ``make sram-hold`` failed on the same layout's trial:

.. code-block:: text

   flow minus sign-off slack  largest +0.137 ns (u_core.u_slip_hist1.u_macro/A_DIN[2])
   uncertainty needed         0.19 ns (the constraints' 0.05 and the largest difference)
   uncertainty set            0.17 ns
   FAIL the setting is below what the largest difference needs

The trials at the frozen outline and at the new setting belong to runs r37
and r39, and the number r38 is not used.

The SRAM clock pins' hold uncertainty of the last repair is now 0.20 ns
(commit cc8a269). On the trials at that setting the check passed at both
levels, with a largest difference of 0.136 ns (need 0.19 ns) and 0.084 ns
(need 0.14 ns), and the lowest sign-off hold slack at an SRAM input is
+0.189 ns and +0.198 ns. The project's equivalence check proved both trials'
final netlists equal to the RTL.

3. Sign-off of the results
==========================

Run r39 was release 1.0's level from commit cc8a269. The sign-off command
passed every check but one hold path in ``shift`` at the slow corner, and the
loop latency goal stood open:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 130 s
         fail hold/shift/slow_1p08V_125C: -0.038082 ns (at least 0), scan_in[3] to u_core.u_filter_engine.ratio[0][4]$_DFFE_PN0P_/SCD
   SIGNOFF FAIL sora_pissodes (not signed off): 28 passed; failed: slack; open: goals; not applicable: frozen, rebuilt, levels, record

The path runs from the ``scan_in[3]`` pad through 133 fF of wire to the head
of chain 3, a filter engine register behind that unit's clock gate, whose
clock arrives 3.05 ns after the edge. The flow's extracted wires gave it
+0.050 ns at ``5_shift``, above the shift repair's margin of 0.03 ns, so the
repair on the routed database did not run. Release 1.0's level now runs that
repair with a margin of 0.12 ns (commit 92ce152, ``shift_hold_margin``). Every
own check of r39 passed.

=========================================  ===============  ======================
Release 1.0's level                        r39              r41
=========================================  ===============  ======================
shift hold, slow corner (sign-off)         -0.038 ns        +0.153 ns
hold, every corner and mode (sign-off)     -0.038 ns        +0.145 ns (func, fast)
hold buffers (own check)                   0.82 %           1.75 %
setup, ``func`` (sign-off)                 +0.993 ns        +0.993 ns
=========================================  ===============  ======================

The nine-channel level keeps the margin of 0.03 ns, and the final DEF of its
flow at commit 92ce152 equals that of run r40 (md5 686d3e60...).

Both record runs were ``make signoff SIGNOFF_FLAGS=--record`` on fresh clones
with empty build folders, the derivative (r40, commit cc8a269, cores 7 to 14)
and release 1.0's level (r41, commit 92ce152, cores 0 to 6), on one machine
that they shared with each other and with the trials.

.. code-block:: text

   r41: PASS  lvs          23 of 23 items passed, 2523 s
        OPEN  goals        2 of 3 items passed, 0 s
        SIGNOFF OPEN sora_pissodes (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   r40: PASS  lvs          25 of 25 items passed, 2837 s
        OPEN  goals        2 of 3 items passed, 0 s
        SIGNOFF OPEN sora_pissodes_ch9 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

=================================  ======================  =======================
Figure                             r41 (1.0 level)         r40 (nine channels)
=================================  ======================  =======================
setup, ``func``                    +0.993 ns               +0.888 ns
setup, ``shift``                   +2.285 ns               +0.062 ns
hold, every corner and mode        +0.145 ns (func, fast)  +0.114 ns (shift, fast)
utilization                        53.4 %                  52.9 %
``core_clk`` insertion             2.493 ns                2.912 ns
``core_clk`` skew                  0.520 ns                0.607 ns
largest SRAM clock lead            0.053 ns                0.129 ns
hold buffers                       1.75 %                  0.78 %
idle power                         9.7 %                   8.8 %
workload standard-cell power       24.292 mW               35.745 mW
IR drop                            0.30 % (3.7 mV)         0.39 % (4.6 mV)
loop latency (workload)            807 cycles              804 cycles
cells at synthesis                 52,609                  65,070
lines, branches                    98.9 %, 96.8 %          99.0 %, 97.2 %
mutants, all and control           86.7 %, 95 %            90.0 %, 95 %
bench, eleven runs                 55 s                    64 s
LVS                                2,523 s                 2,837 s
=================================  ======================  =======================

4. What failed or went unchecked
================================

* At nine channels the project's clock report and the hand-off clock report
  fail two targets, so r40's ``make signoff`` ended with exit 1:

.. code-block:: text

   skew                                      0.607       0.60   MISSED
   u_record_buf/A_CLK   core_clk  u_record_writer.u_clock_gate  2.410  2.707 write    43  0.129  MISSED

  The latest sinks are the slip test's (its gated branch of 563 sinks spans
  2.342 to 2.912 ns), and the record buffer's write clock pin stands 0.129 ns
  ahead of the registers that write it. No layout change was tried for either,
  and both stand in ``signoff/pending``. The equivalence check, the last own
  check, did not run there. The trial of run r39 at the same commit, whose
  final DEF equals r40's, proved the final netlist equal to the RTL.

* The goal ``bench_loop_latency_cycles`` fails at both levels and stands in
  ``signoff/pending``: the lane applies new rates 256 samples after the dump
  sample, about 804 core cycles, against the 40 cycles of the requirements.
* The kit's extra DRC rules were not run on the new GDS. The run on the GDS
  of r34's release 1.0 trial was stopped after half an hour, when the
  derivative's kit fill needed its memory.
* In r41 chain 1 ends on the sample bus's frame phase register, so
  ``scan_out1`` toggles every frame in ``func`` and its pad draws 4.9 mW of
  the workload's 29.27 mW (0.03 mW of pad power in r35, whose chain 1 ended
  elsewhere). It is listed, not changed.
* The bench time stays over the 40 s aimed at (pending rows).
* The release bars were not run, since an item is open.
