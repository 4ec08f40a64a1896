=======================================
r15 and r16: clock gate branch buffers
=======================================

1. The skew of r14
==================

On the final layout of r14 the clock report met the 0.6 ns skew target by
5 ps (0.595 ns). The skew is the latest late arrival less the earliest early
arrival over the 11,864 flops and SRAM clock pins of ``core_clk``, at the slow
corner with the derates. A report of every sink's arrival on that database
showed the early side set by a few branches below clock gates:

=============================================  =====  =======  =======
Branch                                         Sinks  Early    Late
=============================================  =====  =======  =======
slip test (lockup latch, ``u_slip_hist0``)     525    2.149    2.622
control registers                              3      2.172    2.451
slip flags                                     6      2.197    2.483
loop engine                                    790    2.214    2.666
ungated registers                              151    2.218    2.667
=============================================  =====  =======  =======

Every other branch's earliest sink came at 2.224 ns or later, and the latest
sinks were lane 0 registers at 2.744 ns. The tree builder balances the
registers below each gate among themselves, and the gates as sinks of the
tree above them, but not one gate's branch against another's or against the
ungated registers.

2. Trial on the r14 database (r15)
==================================

One buffer between a gate and the root buffer of its branch delays the whole
branch. With wires estimated from placement, ``sg13g2_buf_1`` added 0.085 to
0.094 ns early and 0.091 to 0.106 ns late at the slow corner, and
``sg13g2_buf_2`` 0.066 and 0.071 ns. Two new layout stages follow the routed
ECO: ``branch_measure.tcl`` times the routed tree at the slow corner alone and
lists each gate whose branch leads the earliest ungated register, with the
first cell that keeps the branch within the latest sink of the tree;
``branch_delay.tcl`` inserts those buffers in an incremental route and repairs
hold. Run r15 ran these stages, the shift hold repair and the finishing stage
on the routed database of r14.

With a lead of 0.02 ns required, three gates got a buffer and the skew came
to 0.547 ns. The slip flags' branch then led: on the database before metal
fill it stood level with the ungated registers (2.164 ns), while the fill
moved the ungated registers 0.054 ns later and that branch only 0.033 ns.
Counting a branch within 0.01 ns of the floor as leading added its gate, and
the skew came to 0.526 ns. The measuring stage's report for that setting:

.. code-block:: text

   core_clk branches at the slow corner with derates: 11864 sinks, earliest ungated 2.164 ns, latest 2.676 ns
   u_core.u_config_regs.u_control_gate.u_cell     2.139    2.415    0.025 sg13g2_buf_1
   u_core.u_config_regs.u_slip_gate.u_cell        2.164    2.446   -0.000 sg13g2_buf_1
   u_core.u_loop_engine.u_clock_gate.u_cell       2.136    2.582    0.028 sg13g2_buf_2
   u_core.u_slip_test.u_clock_gate.u_cell         2.085    2.534    0.079 sg13g2_buf_1

The same trial also profiled the r14 bench binary (the verification plan,
section 3): one time step per clock edge, 365 per simulated microsecond,
82 % of the instructions in Verilator's active region, 31 % of them on the
triggers of the gated clocks.

3. Sign-off (r16)
=================

Run r16 was ``make signoff SIGNOFF_FLAGS="--record -j 10"`` on a fresh clone
of commit c098ce5 with an empty build folder, where the locked limits are
found, in 154 minutes from synthesis. Its database before the new stages
equalled that of r14, and its final DEF equalled that of r15 byte for byte.
Every check passed, both planted faults were caught, and every own check
passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 728 s
   PASS  lvs          23 of 23 items passed, 4537 s
   PASS  faults       2 of 2 items passed, 90 s
   SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

   insertion, latest (ns)                  2.744       3.50      met
   skew with derates (ns)                  0.526       0.60      met
   hold buffers pass  0.86 % of cell area, limit 8.0 %
   idle power pass  10.0 % of full load, limit 15 %

The kit's extra DRC rules then ran on the GDS of r16 (``make
drc-extra-rules``) and passed, in 112 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6741 s

4. Before and after
===================

=================================  ================  ================
Figure                             r14 (1dfc7c7)     r16 (c098ce5)
=================================  ================  ================
verdict                            PASS              PASS
skew with derates (ns)             0.595             0.526
insertion, latest (ns)             2.744             2.744
SRAM clock pin lead, most (ns)     0.052             0.052
setup, hold slack (ns)             +0.924, +0.079    +0.924, +0.079
standard-cell area (um2)           1,249,654         1,249,706
workload power (mW)                24.24             24.24
bench, eleven runs (s)             154               157
=================================  ================  ================

The earliest sinks are now ungated registers of the sample bus, beside the
root, at 2.218 ns, and the latest are still lane 0 registers. Further gain
needs a shorter path to lane 0 or a later one to those ungated registers.

5. Not checked
==============

The lead threshold of -0.01 ns was set from this one layout's fill shift; a
layout that moves more under fill could leave a branch slightly ahead of the
floor, which the clock report would show. The SRAMs, I/O cells and corner
cells stay black boxes to DRC and LVS.
