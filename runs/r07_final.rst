========================================
r07 and r08: final layout and sign-off
========================================

1. Run
======

The frozen RTL (e859ae1) went through the flow of commit e949cc6, which carries
the fixes of run r06, to the sealed and filled GDS. The flow added 14 diodes at
the shared SRAM inputs and one hold buffer in the shift-mode round, and kept
both record buffer clock pins on their own nets:

.. code-block:: text

   SRAM clock pin u_core.u_record_buf.u_macro/A_CLK kept: no register of its clock reads or drives it
   SRAM clock pin u_core.u_record_buf.u_macro/B_CLK kept: no register of its clock reads or drives it
   diodes at shared SRAM inputs: 14
   5_shift      wns    3.984  tns      0.000  hold   -0.705  ...
   5_shift_eco  wns    2.422  tns      0.000  hold    0.073  ...

The sign-off command then ran in full, with ``--record``, and the project's
own checks ran on the same database. It passed 28 checks and failed only DRC,
on the recommended pad exit rule:

.. code-block:: text

   FAIL  drc          fail rule/Pad.fR_M2: 533 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um'
                      fail rule/Pad.fR_M3 to Pad.fR_TM1: 64 each, rule/Pad.fR_TM2: 106
   PASS  lvs          23 of 23 items passed
   SIGNOFF FAIL sora_pissodes (not signed off): 28 passed; failed: drc

The density rules passed with the kit's metal fill. The pad exit markers
stayed when the bond pads were placed as cells, and the kit's pad table on the
full layout, with the I/O cells drawn, gave the same 895 markers. The I/O cells
carry their pad metal on Metal3 to TopMetal1 only 3 um into the cell, then a
4 um gap, then the cell's own rails:

.. code-block:: text

   30/0 sg13g2_IOPadVss (2388.0, 2441.0)  (2445.0, 2448.0)    Metal3 in the cell
   30/0 bondpad         (2448.0, 2518.0)                      Metal3 of the bond pad

A bond pad that abuts the bond edge therefore leaves 3 um of exit metal. Run
r08 takes the same database with the bond pad 7 um off the bond edge and a
bridge of Metal2 to TopMetal2 across the gap, as wide as the bond pad's metal.
The kit's pad table on the merged layout then found no violation. Run r08 also
carries two new bench checks (a park value written to a global register, and
a core reset released with the core clock stopped).

The full sign-off of r08 passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   PASS  mutants      2 of 2 items passed (all 90.0 %, control 95.0 %)
   SIGNOFF PASS sora_pissodes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Before and after
===================

The figures below compare the first sign-off (r06) with r07 and r08. The
r06 DRC markers are the density and pad exit rules together.

=================================  ================  ================  ================
Figure                             r06               r07               r08
=================================  ================  ================  ================
verdict                            FAIL, 9 checks    FAIL, DRC only    PASS
setup slack, worst (ns)            +0.933            +0.924            +0.924
hold slack, worst (ns)             -0.064 (shift)    +0.078            +0.078
antenna nets over the limit        1 (227 / 200)     0                 0
final netlist against synthesis    B_CLK differs     equal             equal
gate-level bench, final netlist    6 runs fail       22 of 22 pass     22 of 22 pass
Metal1 and Metal2 density          28.9 %, 30.2 %    39.8 %, 43.7 %    rules met
DRC rule markers                   897               895 (Pad.fR)      0
idle power against full load       not measured      10.0 %            10.0 %
static IR drop                     not measured      0.32 %            0.32 %
mutants caught, all and control    90 %, 85 %        90 %, 85 %        90 %, 95 %
=================================  ================  ================  ================

3. Own checks
=============

The project's checks on the r07 database gave the results below.

==========================  ====================================================
Check                       Result
==========================  ====================================================
clock report                insertion 2.744 ns, skew 0.595 ns, SRAM lead at most
                            0.055 ns, all met (extracted parasitics)
hold buffer area            0.80 % of cell area, 813 cells
idle power                  2.422 mW against 24.205 mW (r08 workload), 10.0 %
scan shift simulation       4 chains of 3,045 to 3,046 flops, all pass
four-state check            RTL and final netlist, control outputs known for
                            20 us after reset
equivalence, final netlist  no difference at any output or macro pin
pinout                      the pad order of the plan on all four sides
==========================  ====================================================

4. Not checked
==============

The layout tool's hold report after routing still reads about -0.71 ns at the
SRAM data inputs (run r06), and the sign-off timer's figure is the one kept.
Run r09 traced it to stage timing without wire parasitics.
