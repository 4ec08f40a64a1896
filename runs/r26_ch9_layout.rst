===========================================
r26: first layout of the nine-channel level
===========================================

1. Outline
==========

The first synthesis of ``sora_pissodes_ch9`` (commit 851593a) gave 65,932
cells and 15,965 flops with the units kept as modules. The floorplan's own
formula (Sora-Pissodes plan, section 6.1) gives the outline below, and the
four SRAM rows, the pad order and sixteen pads a side follow from it as in
release 1.0.

================================  ===================  ===================
Item                              sora_pissodes        sora_pissodes_ch9
================================  ===================  ===================
standard cells, synthesis         969,045.6 um2        1,237,152.3 um2
scan swap                         176,838.7 um2        231,735.2 um2
macros                            660,481.4 um2        660,481.4 um2
core                              1,908.96 x 1,908.90  2,078.88 x 2,079.00
die side                          2,588.96 um          2,759.00 um
die area                          6,702,714 um2        7,612,081 um2
================================  ===================  ===================

2. Placement
============

The units were judged at global placement by the picture by unit, the
legalized wire length (HPWL), the placer's routing estimate (the worst 1 %
of the routing grid against its target, and the worst 5 % across and
upward) and the placed setup slack. The trials ran at four threads on the
filter channel of release 1.0 (230 um), except where eight are stated.

=====  ==========================================  ========  ==================  ========
Trial  Regions                                     HPWL (m)  Estimate 1 / 5 %    WNS (ns)
=====  ==========================================  ========  ==================  ========
1.0    none (release 1.0, eight threads)           4.127     1.05 / 0.81, 0.91   +0.859
0      none                                        5.494     1.04 / 0.84, 0.87   +0.828
A      engines, kept through both placements       5.763     2.28 / 1.04, 1.33   +0.473
B      engines and three lane rows, kept (8 thr.)  6.829     5.72 / 2.69, 3.42   +0.555
C      as B, rows at 80 % instead of 65 %          6.587     6.30 / 2.67, 3.47   +0.586
D      as B at 70 %, configuration registers west  6.897     7.03 / 3.41, 4.90   +0.467
E      engines and three lane columns, first only  5.829     1.12 / 0.95, 0.91   +0.872
F      as E, kept through both placements          6.773     5.76 / 2.51, 3.43   +0.505
=====  ==========================================  ========  ==================  ========

Without regions (trial 0) the lanes lay in two or three pieces each, partly
in the loop channel south of row S2, as in release 1.0. The layout tool
closes a region that holds cells to every other cell, so a region must hold
every cell of its units, the logic between the registers included, and be
made after the scan swap, which makes new flop instances. Regions kept
through the timing-driven placement (A, B, C, D, F) left the space inside
them unused by other units and raised the routing estimate up to seven
times its target, and trial B failed global routing. Trial E holds the
regions for the first global placement only: each lane stays in one column
of the centre band, the loop engine and slip test in the west of the loop
channel and the open part of row S2, at 6 % more wire than no regions and
the best slack. It is the flow's setting.

With E, global routing left 13 tracks of overflow at the east mouth of the
filter channel, between the two detrend SRAMs, where wires of the filter
engine pass. The channel was made 30 um taller for this level (260 um), and
global routing then left none.

3. Clock tree
=============

The first full layout met timing (flow WNS +0.862 ns, hold +0.085 ns) and
missed two clock targets:

====================================  ========  ========  ========
Figure                                first     second    target
====================================  ========  ========  ========
``core_clk`` skew with derates        0.685 ns  0.574 ns  0.60 ns
record buffer write clock lead        0.169 ns  0.023 ns  0.10 ns
insertion, latest                     2.891 ns  2.809 ns  3.50 ns
====================================  ========  ========  ========

Before the branch buffers the skew was 0.567 ns. The branch measure had given
a buffer to lane 2's own clock gate and also to nine gates below it, so those
branches were delayed twice (up to +0.216 ns) and lane 2 became the latest.
The measure now takes the gates from the top down and counts the buffers
above each one. The earliest sinks were a lockup latch and the record
buffer's write clock, 0.07 ns before the ungated floor, which no gate
buffer reaches; at nine channels such single sinks get a buffer of their own.

The two settings of release 1.0 that rest on one sample each were measured
on this layout:

* The fill moved the ungated floor 0.054 ns later and the earliest sink of
  each of the 214 gated branches 0.026 ns less to 0.028 ns more than the
  floor. A branch within 0.03 ns of the floor therefore counts as leading at
  nine channels (1.0 keeps 0.01 ns). The buffers' added delays on this
  layout, 0.08 to 0.107 ns for ``sg13g2_buf_1`` and 0.024 to 0.075 ns for
  ``sg13g2_buf_2``, stay within the table's 0.11 and 0.08 ns.
* At every one of the 426 timed SRAM inputs the hold slack under the
  sign-off's fast parasitics was compared with that under the flow's
  (``make sram-hold``). The sign-off gave up to 0.103 ns less (record buffer
  ``A_DIN[23]``, median 0.030 ns), so 0.16 ns covers it. Release 1.0 needs
  the same 0.16 ns (0.109 ns at the loop state SRAM, run r25 database), and
  both keep 0.17 ns.

4. Not checked here
===================

Placement trials with other lane orders, or with the lanes in one region of
the band, were not run. The derivative's full sign-off is run r28.
