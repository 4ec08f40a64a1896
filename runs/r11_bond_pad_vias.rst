==============================================
r11 to r14: extra DRC rules and bond pad vias
==============================================

1. Sign-off in the project's folder (r11)
=========================================

Run r11 was ``make signoff SIGNOFF_FLAGS="--record -j 10"`` on a fresh clone
of commit 7ae675f with an empty build folder, placed where the locked limits
can be found, so the sign-off command compared them. It passed every check,
the planted fault of review case S-5 and the four-state testbench runs
included, in 148 minutes from synthesis:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 75 s
   SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

The final DEF equalled that of r09 byte for byte, and every figure of
``runs/signoff.csv`` came out unchanged.

2. The kit's extra DRC rules (r12)
==================================

The full sign-off leaves the kit's extra rules out at this size, as a release
does. Run r12 ran them alone on the layout of r09 and r11
(``signoff/sora_pissodes.extra_rules.toml``, ``--only drc``), which took
6,736 s, most of it on one core. Of 863 rules one failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6736 s
         fail rule/Pad.kR: 9216 of 'TopVia2 under Pad not allowed (TopVia2 may
         be damaged during packaging process, we recommend not to use them
         below Passiv.)'

The 9,216 markers are the 144 TopVia2 of each of the 64 bond pads. The flow
platform's bond pad cell joins TopMetal2 to TopMetal1 with an array of
TopVia2 under its passivation opening.

3. Fix
======

The GDS merge now clears TopVia2 from its copy of the bond pad and draws two
rows of 34 in the 7 um bridge between bond pad and I/O cell, outside the
opening, with the bridge's TopMetal1 and TopMetal2 around them (commit
1dfc7c7). Each bond pad's TopMetal2 still reaches TopMetal1 through these 68
vias. The database, netlist and every stage before the merge are unchanged.

4. Function checks of the time_mark rule (r13)
==============================================

Commit f752d11 added the testbench check that ``time_mark`` stays 0 after
every core reset release until the TB 0 word can have been popped, and rises
within one sample and six core periods of TB 0 at the pins, with the planted
fault ``mark_before_pop``. Run r13 ran the function checks on that commit with
the netlists of r11:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 450 s
   PASS  gatesim      22 of 22 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 3042 s
   PASS  faults       2 of 2 items passed, 136 s

Mutant scores, coverage and the four survivors were those of r09.

5. Final sign-off (r14)
=======================

Run r14 repeated r11 on a fresh clone of commit 1dfc7c7, which holds both
changes, in 142 minutes, and then ran the extra rules on its GDS. Every own
check passed as in r11 (insertion 2.744 ns, skew 0.595 ns, hold buffers
0.86 %, idle power 10.0 %, four chains shifted, netlist equivalent to the RTL).

.. code-block:: text

   PASS  lvs          23 of 23 items passed, 3942 s
   PASS  faults       2 of 2 items passed, 98 s
   SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

   PASS  drc          3 of 3 items passed, 6998 s
         deck pass ran 863 KLayout rules, density

6. Before and after
===================

The table compares the runs where they differ.

=================================  ================  ================
Figure                             r11 (7ae675f)     r14 (1dfc7c7)
=================================  ================  ================
verdict                            PASS              PASS
checks passed                      30                30
planted faults caught              1 of 1            2 of 2
extra rules, markers               9,216 (r12)       0
TopVia2 under passivation          9,216             0
setup, hold slack (ns)             +0.924, +0.079    +0.924, +0.079
=================================  ================  ================

7. Not checked
==============

The extra rules still run outside the full sign-off, so a later layout needs
``make drc-extra-rules`` on its own. The SRAMs, I/O cells and corner cells stay
black boxes to DRC and LVS.
