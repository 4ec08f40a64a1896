======================================
r02, r03: SRAM clock pins and skew
======================================

1. Cause
========

The tree builder gives the SRAM clock pins short branches of their own, so
before any fix they arrived 0.3 to 0.8 ns ahead of their read registers. The
flow now moves each SRAM clock pin to a new buffer beside the leaf buffer of
its read registers (``flow/sram_clock.tcl``). In r02 the record buffer's port
A, which is only written, had no read registers and kept its early branch; it
now takes the leaf of the registers that drive its inputs. With that pin
balanced, the skew over all sinks rose just above the target:

.. code-block:: text

   insertion, latest (ns)                  2.546       3.50      met
   skew with derates (ns)                  0.608       0.60   MISSED
   spread of late arrivals (ns)            0.354

2. Attempts
===========

The skew with derates is the latest late arrival less the earliest early
arrival, so with 5 % derates about a tenth of the insertion delay is spent
before the tree's own spread. A tighter skew bound for the tree builder
(0.12 ns) padded the short branches and made the tree longer, which gave back
through the derates what it gained in spread. Repairing the placed tree
helped a little, and repairing the routed tree against extracted wires in the
ECO stage settled it.

===================================  ==========  ========  ==========
Attempt                              Insertion   Skew      Late spread
===================================  ==========  ========  ==========
r02, builder bound 0.25 ns           2.546       0.608     0.354
builder bound 0.12 ns                3.015       0.611     0.299
repair of the placed tree            2.504       0.590     0.344
r03, repair of the routed tree       2.472       0.524     0.277
===================================  ==========  ========  ==========

The bound stays at 0.25 ns, with both repairs in the flow. In r05, after a
new synthesis and floorplan, the figures are 2.761 ns and 0.577 ns, and every
SRAM pin lies between 0.075 ns behind and 0.051 ns ahead of its registers.
