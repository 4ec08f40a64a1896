==================================
r21: lane 0 and the core_clk skew
==================================

1. Why lane 0 was latest
========================

On the layout of run r16, rebuilt from commit 43dc6ef, the ``core_clk`` skew
was 0.526 ns against 0.6 ns. The latest sinks were the registers of lane 0
below the code gate of slot 2 (``car1_cyc_reg``, 2.744 ns) and the earliest
were ungated registers of the sample bus (``pop_delayed``, ``pps_previous``,
``time_mark``, 2.218 ns). The path of the latest register is listed below,
late arrivals at the slow corner on extracted wires, positions in um.

=====================================  ==============  ================  =======
Cell input                             Cell            Position          Late
=====================================  ==============  ================  =======
test clock mux                         sg13g2_mux2_2   1598.9, 344.0     0.112
root buffer                            sg13g2_buf_16   1597.4, 355.3     0.336
trunk                                  sg13g2_buf_16   1469.8, 1111.3    0.525
leaf above the lane gate               sg13g2_buf_4    840.5, 1202.0     0.735
lane 0 gate                            sg13g2_slgcp_1  842.4, 1198.3     0.911
four levels below the lane gate        sg13g2_buf_8    836.2, 1194.5     1.701
code gate of slot 2                    sg13g2_slgcp_1  801.1, 1546.0     1.805
three levels below the code gate       buf_8, buf_4    771.4, 1546.0     2.518
``car1_cyc_reg[11]``                   sg13g2_sdfrbpq  1119.8, 1428.8    2.744
=====================================  ==============  ================  =======

Lane 0 is the gated unit farthest from the root: its code registers lie in the
north-west of the centre band, about 2,000 um from the root buffer along the
axes, against 1,660 um for those of lane 1. Its registers hang below two
gates, and both branches are wide. The lane gate feeds 36 gates and 154
registers over 783 by 1,130 um, and the 195 registers of the code gate spread
over 680 by 500 um. With only ``sg13g2_buf_8`` and ``sg13g2_buf_4`` in the
tree, each level over such a span took 0.2 to 0.26 ns, so that the code gate
was reached 0.89 ns after the lane gate and its registers 0.94 ns after the
code gate. The tree builder padded every other branch toward that latency.

The ungated registers of the sample bus stand about 1,250 um from the root
and pass no gate. The builder gave them their latency with padding, ten
buffers after the trunk of which the last five stand within 30 um of each
other, and left them 0.26 ns of late arrival ahead of lane 0 (2.484 against
2.744 ns), within its own skew bound. The skew therefore followed from the
length of the lane 0 branch, through the spread and through the derates,
which grow with the insertion delay.

2. Fix
======

The tree builder may now use ``sg13g2_buf_16`` inside the tree, not only at
the root. It then places the lane 0 gate 490 um nearer the root along the
axes and reaches it one level after the root buffer (0.704 ns late, against
0.911 ns), the code gate at 1.442 ns, and the same register at 2.385 ns, even
with a branch buffer behind that gate. The whole tree is padded to a lower
latency. Each trial was judged first on the placed tree, where wires are
estimated, and then on the routed tree with extracted wires:

==========================================  ==============  ==============  ==============
Trial                                       Tree stage      Routed          Final
==========================================  ==============  ==============  ==============
r16 flow, rebuilt                           2.754 / 0.556   2.649 / 0.602   2.744 / 0.526
``sg13g2_buf_16`` in the tree               2.514 / 0.471   2.420 / 0.510   2.548 / 0.537
and no repair of the routed tree            2.514 / 0.471   2.420 / 0.510   2.490 / 0.480
and the fanout and SRAM hold fixes (r21)    2.515 / 0.472   2.421 / 0.509   2.465 / 0.490
==========================================  ==============  ==============  ==============

The figures are the latest arrival and the skew in ns, from the clock report
of each database. With the new cell the layout tool's repair of the routed
tree made the latest branch later. It took two buffers of the branch below
the sum gate of lane 0, slot 2, from ``sg13g2_buf_8`` to ``sg13g2_buf_4``, and
those registers from 2.319 to 2.450 ns, so the skew went from 0.510 to
0.543 ns. The tool's own skew figure for ``core_clk`` fell at the same time
(1,179 to 1,132 ps), so it does not follow the skew that the target
counts. Judging its rounds by skew in place of worst
slack gave the same figures. The repair of the routed tree is dropped, and
the branch buffers alone balance the routed tree. The repair of the placed
tree stays, since without it the placed tree came to 0.479 ns in place of
0.471 ns and took 11,000 um2 more cells.

The sign-off checks of the third database found two things that it gave away,
and both are mended in the flow:

* A moved SRAM clock pin gets a buffer beside the leaf buffer of its
  registers, and on the new tree that left the net above the leaves of the
  two detrend SRAMs with 9 loads, against the limit of 8 (``fanout``,
  electrical check). After the placed tree repair the flow now copies the
  driver of such a net at its own level, and the copy takes the SRAM buffers
  (``clock tree nets split: 1``).
* Fast-corner hold fell to +0.052 ns in both modes, on the write data of the
  record buffer (``sram_write_data[2]`` to ``A_DIN[2]``), where the flow's
  own extracted timing gave +0.114 ns. The last func repair on extracted
  wires now gives the SRAM clock pins 0.17 ns of hold uncertainty in place of
  0.05 ns, and repairs hold to the usual margin. It inserted 308 hold cells
  at 188 SRAM inputs.

3. Result
=========

The branch measuring stage listed 10 gates for a buffer (4 before), eight of
them in the lanes and ``config_regs`` and the others those of the filter and
loop engines. With the whole tree earlier, more branches lead the ungated
floor, by 0.005 to 0.053 ns. The slip test's branch led by 0.050 ns but has
no room for a buffer, because its own latest sinks are within 0.08 ns of the
latest of the tree, and its lockup latch is now the earliest sink. The clock
report of the final database:

.. code-block:: text

   insertion, latest (ns)                  2.465       3.50      met
   skew with derates (ns)                  0.490       0.60      met
   spread of late arrivals (ns)            0.243
   scan_lockup_3_1/GATE_N                                           gated         1.975
   u_core.g_lane[1].u_lane.bank[1].dump_value[50]$_DFF_PN0_/CLK     gated         2.465

Run r21 then built the GDS (``make gds``) and ran the sign-off command's
checks of placement, electrical rules, slack, clocks and routing on it. All
passed. Hold at the fast corner is now set by a lane register path in both
modes, and the hold cell check passes:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 18 s
   PASS  electrical   19 of 19 items passed, 230 s
   PASS  slack        39 of 39 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  routing      6 of 6 items passed, 426 s
   pass hold/func/fast_1p32V_m40C: 0.09857 ns (at least 0), u_core.g_lane[1].u_lane.pending_valid[1][0]$_DFFE_PN0P_/Q
        to u_core.g_lane[1].u_lane.pending_valid[2][0]$_DFFE_PN0P_/SCD
   hold buffers pass  0.81 % of cell area, limit 8.0 %

4. Before and after
===================

The figures of both layouts are compared below.

=================================  ================  ================
Figure                             r16, at 43dc6ef   r21
=================================  ================  ================
insertion, latest (ns)             2.744             2.465
skew with derates (ns)             0.526             0.490
spread of late arrivals (ns)       0.260             0.243
SRAM clock pin lead, most (ns)     0.052             0.085
gates with a branch buffer         4                 10
setup slack, sign-off (ns)         +0.924            +0.941
hold slack, fast corner (ns)       +0.079            +0.099
hold cells, share of cell area     0.86 %            0.81 %
standard-cell area (um2)           1,249,706         1,249,436
overflow, router DRC               0, 0              0, 0
final DEF, md5                     bbc76fd6          57380932
=================================  ================  ================

5. Not checked
==============

Only the sign-off checks of slack, electrical rules, clocks, routing and
placement ran on the new layout. Of the own checks the clock report, the hold
cell check, the equivalence check of the final netlist (``EQUIVALENT``) and
the scan shift simulation (all 4 chains pass) ran and passed. The rest of the
sign-off, the other own checks (idle power among them), the kit's extra DRC
rules and the workload power were not run. The ECO stages, run again from the
committed scripts, gave the same final DEF. The SRAM hold uncertainty comes from one path's difference
between sign-off and the flow's extracted wires. The copy that splits the
detrend SRAMs' net drives two buffers only, so those pins come earlier, and
their lead over their registers rose to 0.085 ns, inside the 0.1 ns
allowed. Whether the builder's tree with ``sg13g2_buf_16`` stays as good on
another placement is open, and the lead threshold of the branch buffers is
still the one set in run r15.
