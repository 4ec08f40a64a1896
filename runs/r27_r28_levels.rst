======================================================
r27 and r28: both levels from one clean checkout
======================================================

1. The runs
===========

Commit 596de43 (the size packages, the nine-channel layout settings and the
outline goal of ``sora_pissodes_ch9``) was cloned twice, each clone with an
empty build folder, and both runs started together on one 15-core machine,
which also ran the CI script and an equivalence trial:

* r27: ``make signoff SIGNOFF_FLAGS="--record -j 6"``, release 1.0 on cores
  0 to 7. Its kit fill was killed for want of memory while three fills ran at
  once, and the same ``make signoff`` was started again in the same build
  folder, which redid the GDS and everything after it.
* r28: ``make LEVEL=sora_pissodes_ch9 signoff SIGNOFF_FLAGS="--record -j 6"``
  on cores 7 to 14.

.. code-block:: text

   r27: SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record
   r28: PASS  lvs          25 of 25 items passed, 3477 s
        PASS  goals        3 of 3 items passed, 0 s
        SIGNOFF PASS sora_pissodes_ch9: 30 passed; not applicable: frozen, rebuilt, levels, record

The final DEF of r27 equals that of r22 (md5 57380932...), its record equals
the committed one byte for byte, and every own check passed. In r28 every
own check passed except the clock hand-off report, which found the record
buffer's host_clk read clock 0.165 ns ahead of its register (0.1 ns allowed),
so ``make handoff`` stopped there and the own equivalence check, which comes
last, was not reached (it ends without an answer at nine channels, see the
open items).

2. Figures of the nine-channel level
====================================

================================  ===================  ===================
Figure                            r27 (1.0)            r28 (nine channels)
================================  ===================  ===================
setup, worst of both modes        +0.941 ns            +0.388 ns (shift,
                                                       ``time_mark``)
setup, ``func``, slow corner      +0.941 ns            +0.979 ns
hold, every corner and mode       +0.099 ns            +0.021 ns (shift)
``core_clk`` insertion            2.465 ns             2.809 ns
``core_clk`` skew                 0.490 ns             0.574 ns
hold buffers                      0.81 %               0.73 %
idle power                        10.2 %               9.7 %
workload power                    24.39 mW             36.79 mW
IR drop                           0.32 %               0.34 %
die area                          6,702,714 um2        7,612,081 um2
utilization                       52.4 %               52.3 %
cells at synthesis (sign-off)     51,334               63,675
lines, branches                   98.7, 96.5 %         98.9, 97.0 %
mutants, control                  90, 95 %             93.3, 95 %
loop latency, overruns            32, 0                32, 0
bench, eleven runs                59 s                 72 s
LVS item                          2,565 s (r25)        3,477 s
================================  ===================  ===================

The sign-off counted 24 exceptions in both levels, covering 24,796 of 74,024
timed endpoints in release 1.0 and 32,360 of 96,690 in the derivative; the
difference is the shift-mode bound on ``rst_n``, which reaches every flop
(Sora-Pissodes plan, section 8).

3. Not checked here
===================

The release bars were not run on the derivative, whose outline is not yet a
locked limit. The kit's extra DRC rules were not run on its GDS. The commits
after 596de43 change documents, records and the document generators only.
