=====================
Sora-Pissodes runs
=====================

1. Runs
=======

Each run below took the RTL of its time through the whole flow with
``make eco`` (the routed and extracted database ``5_final``). Timing is the
worst over the slow and fast corners with 5 % derates and the specification's
uncertainties. For r01 to r05 it is the flow's final stage report, which was
timed without wire parasitics until run r09, so those figures are not on
extracted wires. Area is the standard-cell area without
fill. Overflow counts the congested gcell edges that global routing left, and
DRC the router's markers after detailed routing.

The table lists every run that decided something.

=====  ==============  ========  ===  =========  ===========  ===  ==========  ============================
Run    Stage reached   WNS (ns)  TNS  Hold (ns)  Overflow     DRC  Area (um2)  Decided
=====  ==============  ========  ===  =========  ===========  ===  ==========  ============================
r01    routed, ECO     +0.639    0    +0.094     not kept     0    1,578,856   core sizing share, CHANNELS
r02    routed, ECO     +0.667    0    +0.029     not checked  0    1,232,801   SRAM write port balance
r03    routed, ECO     +0.880    0    +0.067     153          0    1,246,491   routed clock tree repair
r04    routed, ECO     +0.858    0    +0.027     1            0    1,247,868   east macros off the edge
r05    GDS             +0.858    0    +0.077     0            0    1,241,411   channel mouth blockage
r06    full sign-off   +0.933    0    -0.064     0            0    1,248,917   SRAM clock on its own clock,
                                                                               shift hold, diodes, fill
r07    full sign-off   +0.924    0    +0.078     0            0    1,248,986   bond pad exit bridges
r08    SIGNOFF PASS    +0.924    0    +0.078     0            0    1,248,986   signed off
r09    SIGNOFF PASS    +0.924    0    +0.079     0            0    1,249,654   stages timed on extracted
                                                                               wires, clean checkout
r10    faults only     -         -    -          -            -    -           S-5 planted fault caught
r11    SIGNOFF PASS    +0.924    0    +0.079     0            0    1,249,654   locked limits compared,
                                                                               planted fault in the run
r12    extra DRC       -         -    -          -            -    -           TopVia2 under bond pads
r13    function only   -         -    -          -            -    -           time_mark after reset
r14    SIGNOFF PASS    +0.924    0    +0.079     0            0    1,249,654   bond pad vias, extra rules
                                                                               pass, signed off
r15    ECO trial       -         -    -          -            0    1,249,706   clock gate branch buffers,
                                                                               skew 0.526 ns
r16    SIGNOFF PASS    +0.924    0    +0.079     0            0    1,249,706   branch buffers signed off,
                                                                               extra rules pass
r17    function only   -         -    -          -            -    -           S-5 fault caught by
                                                                               seed_idle
r18    SIGNOFF PASS    +0.924    0    +0.079     0            0    1,249,706   clean checkout of 7fdcc72,
                                                                               faster machine, DEF = r16
r19    SIGNOFF PASS    +0.924    0    +0.079     0            0    1,249,706   clean checkout of f3e124c,
                                                                               DEF = r16, extra rules pass
r20    function only   -         -    -          -            -    -           shorter cases, stop at the
                                                                               first error, bench 46 s
r21    layout trial    +0.941    0    +0.099     0            0    1,249,436   sg13g2_buf_16 in the clock
                                                                               tree, skew 0.490 ns
r22    SIGNOFF PASS    +0.941    0    +0.099     0            0    1,249,436   clean checkout of 0e602f7,
                                                                               record, DEF = r21
r23    SIGNOFF PASS    +0.941    0    +0.099     0            0    1,249,436   release bars passed,
                                                                               release 1.0
r24    LVS time-out    -         -    -          -            -    -           extraction past 60 min,
                                                                               patience 3
r25    SIGNOFF PASS    +0.941    0    +0.099     0            0    1,249,436   clean checkout of fc33920,
                                                                               release 1.0.1
r26    layout trials   +0.862    0    +0.092     0            0    1,601,277   nine-channel regions and
                                                                               clock tree (flow figures)
r27    SIGNOFF PASS    +0.941    0    +0.099     0            0    1,249,436   clean checkout of 596de43,
                                                                               DEF = r22
r28    SIGNOFF PASS    +0.388    0    +0.021     0            0    1,601,277   nine-channel level signed
                                                                               off, outline goal met
r29    ECO trial       +0.862    0    +0.092     0            0    1,601,319   nine channels: port B delay
                                                                               buffer, equivalence x setting
r30    stopped         -         -    -          -            -    -           nine channels, stopped in LVS;
                                                                               its GDS for the extra rules
r31    stopped         -         -    -          -            -    -           release 1.0, stopped in
                                                                               sign-off
r32    SIGNOFF PASS    +0.388    0    +0.021     0            0    1,601,319   nine channels, every own
                                                                               check passes
r33    SIGNOFF PASS    +0.941    0    +0.099     0            0    1,249,436   release 1.0 again, DEF = r22
r34    layout trials   +0.878    0    +0.098     5, 1, 0      0    1,628,431   repaired RTL; nine channels:
                                                                               routability, slip mouth
r35    SIGNOFF FAIL    +0.817    0    +0.065     0            0    1,271,274   core sized from synthesis,
                                                                               die over its outline
r36    stopped         -         -    -          -            -    -           nine channels, same outline
r37    stopped         +0.970    0    +0.100     0            0    1,271,731   frozen outlines; SRAM hold
                                                                               uncertainty 0.17 too low
r39    SIGNOFF FAIL    +0.993    0    -0.038     0            0    1,272,361   one shift hold path at the
                                                                               slow corner
r40    SIGNOFF OPEN    +0.062    0    +0.114     0            0    1,624,853   nine channels signed off,
                                                                               loop latency open
r41    SIGNOFF OPEN    +0.993    0    +0.145     0            0    1,284,457   release 1.0's level signed
                                                                               off, loop latency open
r42    SIGNOFF OPEN    +0.009    0    +0.113     0            0    1,620,504   nine channels: routed tree
                                                                               balanced, skew 0.509 ns
r43    extra DRC       -         -    -          -            0    -           r41's GDS passes the kit's
                                                                               extra rules
r44    extra DRC       -         -    -          -            0    -           r42's GDS passes the kit's
                                                                               extra rules
=====  ==============  ========  ===  =========  ===========  ===  ==========  ============================

From r06 on, WNS and hold are the sign-off command's figures, the worst over
every corner and both modes. Up to r08 the routed stages' own reports timed
the design without wire parasitics and read about -0.71 ns of hold at the SRAM
data inputs, which the sign-off timer never found (run r09).

2. Records
==========

The runs are described in the following files.

=========================  ====================================================
File                       Runs
=========================  ====================================================
``r01_first_synthesis``    r01: first synthesis, core size, scan shift fault
``r02_clock_skew``         r02 and r03: SRAM clock pins and tree skew
``r04_east_congestion``    r04 and r05: global routing overflow at the east edge
``r06_first_signoff``      r06: first full sign-off of the frozen RTL
``r07_final``              r07 and r08: the final layout and its sign-off
``r09_extracted_wires``    r09: routed stages on extracted wires, sign-off
                           from a clean checkout; r10: a planted fault
``r11_bond_pad_vias``      r11 to r14: sign-off with the locked limits, the
                           kit's extra DRC rules, bond pad vias, time_mark
``r15_branch_delay``       r15 and r16: a buffer behind the clock gates of
                           early branches, skew from 0.595 to 0.526 ns
``r17_lane_write_step``    r17: seed_idle writes a lane in empty frames,
                           the planted fault of S-5 caught; r18, r19:
                           sign-off
``r20_bench_time``         r20: testbench cases cut to what their checks
                           read, a run stopped at its first error
``r21_lane_skew``          r21: lane 0 as the latest clock branch, larger
                           buffers in the tree, skew 0.490 ns
``r22_release``            r22 and r23: sign-off with the record and with
                           the release bars, release 1.0
``r24_lvs_time``           r24 and r25: LVS extraction time-out, patience,
                           release 1.0.1
``r26_ch9_layout``         r26: outline, placement regions and clock tree of
                           the nine-channel level
``r27_r28_levels``         r27 and r28: both levels signed off from one
                           clean checkout
``r29_ch9_closure``        r29: the derivative's equivalence check and its
                           record buffer read clock
``r30_r33_levels``         r30 to r33: both levels signed off again with
                           every own check passing
``r34_r41_repairs``        r34 to r41: the repaired RTL laid out once at
                           both levels and signed off
``r42_ch9_clock``          r42 to r44: the nine-channel tree balanced on
                           the routed database and signed off, the kit's
                           extra DRC rules on both levels' GDS
=========================  ====================================================

3. Reproducing a run
====================

``make eco`` rebuilds every stage whose inputs changed, and ``make gds`` adds
the GDS. The figures of each stage are in ``build/flow/reports/summary.txt``,
the clock figures in ``build/flow/reports/clock_report.txt`` (``make
clock-report``), and the tools that ran each step are listed in
``tools/README.rst``.
