=====================================
r24 and r25: LVS extraction time-out
=====================================

1. The failure (r24)
====================

A ``make signoff`` on a fresh clone of commit e32679c (release 1.0 and its
records), with an empty build folder, on a 15-core machine with nothing else
running, rebuilt the layout exactly (final DEF md5 57380932..., as in runs
r21 and r22) and passed every own check and 29 sign-off checks, but not LVS:

.. code-block:: text

   ERROR lvs          17 of 18 items passed, 4340 s
           error run: magic had not finished after 60 minutes (...); see build/signoff/sora_pissodes/lvs/extract.log
   SIGNOFF FAIL sora_pissodes (not signed off): 29 passed; failed: lvs; not applicable: lock, frozen, rebuilt, levels

The extraction log ended on the line that starts the top cell. The LVS item
had taken 1,976 to 4,537 s in runs r11 to r22, so the extraction ran near its
60-minute time-out on every machine, and on a slower one it passes it.

2. Where the time goes
======================

The extraction's input is the GDS as the sign-off writes it for LVS
(``lvs/extracted.gds``, 260 MB for the 167 MB GDS of the flow). Read with
KLayout, the one of run r22 holds 77 cells. The database's metal fill and the
kit's fill cells are not in it, and no Metal2 or Metal3 rectangle in its top
cell has the size of a fill shape. The I/O cells, the I/O fillers and corners,
the SRAMs and the standard cells (the 134,818 filler cells among them) stay
subcells, each extracted once, under 197,388 instances in all. The vias and
the routed wires are flattened into the top cell, about 4.5 million
rectangles (Metal2 817,130, Metal3 496,944, Metal1 245,085, Via1 293,498).

The extraction script of r22 was run again on one core beside other runs,
with a time stamp at each step:

=======================================  ==========
Step                                     Time
=======================================  ==========
reading the GDS                          1,579 s
extracting the subcells and the top      234 s
=======================================  ==========

Reading the top cell's flattened wires and vias takes seven eighths of the
time. The time therefore grows with the routed wire and via count, which
follows the number of cells and nets, and not with the fill or the pad ring.
In run r22 the extraction took 39 minutes from its start to the top cell's
file, with run r23 beside it, and the whole LVS item 2,946 s.

3. The fix (r25)
================

The sign-off configuration gives every tool three times its time-out
(``patience = 3`` in ``signoff/sora_pissodes.toml`` and in the extra rules'
configuration), so the extraction has 180 minutes, 2.4 times the longest LVS
item seen. The check, the GDS and the design are unchanged. The nine-channel
level, with about 14 % more die and 25 % more cells, takes ``patience = 4``.

Run r25 was ``make signoff SIGNOFF_FLAGS="--record -j 7"`` on a fresh clone
of commit fc33920 with an empty build folder. The machine was shared with the
timed extraction above and with layout runs of the nine-channel level. The
final DEF again equals that of r22 (md5 57380932...), the record equals the
committed one byte for byte, every own check passed, and the verdict was:

.. code-block:: text

   PASS  lvs          23 of 23 items passed, 2565 s
   SIGNOFF PASS sora_pissodes: 30 passed; not applicable: frozen, rebuilt, levels, record

The extraction took 34 minutes (29.5 to the subcells' files, 4.4 more for the
top cell). Commit fc33920 is release 1.0.1.

4. Not checked here
===================

The failure of r24 was not reproduced, and no machine slower than the one of
r24 was tried. The release bars (``--release``) were not run on 1.0.1, whose
design, GDS and record equal those of release 1.0.
