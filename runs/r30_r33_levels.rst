=============================================================
 r30 to r33: both levels again, with every own check passing
=============================================================

1. The runs
===========

All four runs were ``make signoff SIGNOFF_FLAGS=--record`` on fresh clones
with empty build folders, on one 15-core machine that they shared with each
other, with the kit's extra DRC rules on the derivative's GDS and with a run
of ``.ci/run``.

* r30: the derivative (``LEVEL=sora_pissodes_ch9``) from commit 4fae355, cores
  7 to 14. Its layout and GDS were built and 27 sign-off checks had passed
  when it was stopped during LVS, to start again from commit d4e551d, which
  changed how the hand-off clock report counts an SRAM's read registers
  (``runs/r29_ch9_closure.rst``, section 3). Its GDS is the one that the
  extra DRC rules were run on (section 3).
* r31: release 1.0 from commit bc4edae, cores 0 to 7, stopped in its
  sign-off for the same reason.
* r32: the derivative from commit d4e551d, cores 7 to 14.
* r33: release 1.0 from commit d4e551d, cores 0 to 7, started when r32's kit
  fill had ended. Its kit fill was killed for want of memory beside r32's
  sign-off and the extra DRC run, and the same ``make signoff`` was started
  again in the same build folder once r32's LVS had ended, which redid the
  GDS and everything after it.

.. code-block:: text

   r32: PASS  lvs          25 of 25 items passed, 3385 s
        PASS  goals        3 of 3 items passed, 0 s
        SIGNOFF PASS sora_pissodes_ch9: 30 passed; not applicable: frozen, rebuilt, levels, record
   r33: PASS  lvs          23 of 23 items passed, 2786 s
        SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check of both runs passed, the derivative's hand-off and its own
equivalence check included (``make`` exit 0 in both). The final DEF of r32
equals that of r30 and of the trial of run r29 (md5 75700d3f...). The final
DEF of r33 equals that of r22 (md5 57380932...), and its record equals the
committed one.

2. Figures
==========

===============================  ===================  ===================
Figure                           r33 (1.0)            r32 (nine channels)
===============================  ===================  ===================
setup, worst of both modes       +0.941 ns            +0.388 ns (shift,
                                                      ``time_mark``)
hold, every corner and mode      +0.099 ns            +0.021 ns (shift)
``core_clk`` insertion           2.465 ns             2.809 ns
``core_clk`` skew                0.490 ns             0.574 ns
largest SRAM clock lead          0.096 ns             0.048 ns
(hand-off report)                (``detrend_l1``)     (``slip_hist1``)
record buffer port B lead        0.095 ns             0.032 ns
hold buffers                     0.81 %               0.74 %
idle power                       10.2 %               9.7 %
workload power                   24.39 mW             36.80 mW
SRAM hold need (make sram-hold)  0.16 ns (largest     0.16 ns (largest
                                 difference 0.109)    difference 0.103 ns)
lines, branches                  98.7, 96.5 %         98.9, 97.0 %
mutants, control                 90, 95 %             93.3, 95 %
loop latency, overruns           32, 0                32, 0
bench, eleven runs               74 s                 88 s
LVS item                         2,786 s              3,385 s
===============================  ===================  ===================

The derivative's sign-off figures are those of r28 but for 40 um2 more
cells (the delay buffer and its hold repair), 0.4 uW of workload power and
30 um of wire. The equivalence check of its final netlist proved equal with
the reference's x as any value (``runs/r29_ch9_closure.rst``).

3. The kit's extra DRC rules on the derivative
==============================================

``signoff run signoff/sora_pissodes_ch9.extra_rules.toml --only drc`` ran
on the GDS of r30 with 2 jobs. The GDS of r32 has the same size and the
same 18,535,749 records as that of r30, which differ only in the dates of
729 library and structure headers.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10792 s
   (deck: ran 863 KLayout rules, density; 0 violations; the SRAMs, I/O cells,
   corner and filler cells of the kit are black boxes)

4. Not checked here
===================

The release bars were not run on the derivative, whose outline is not yet a
locked limit. The commits after d4e551d change documents, records and the
document generators only.
