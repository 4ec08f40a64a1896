==========================================
r04, r05: overflow at the east core edge
==========================================

1. Cause
========

In r03 global routing ended with 153 gcell edges over their adjusted capacity,
92 on Metal4 and 61 on Metal2, all along the east edge of the core:

.. code-block:: text

   [INFO GRT-9010] 153 gcell edges exceed the adjusted capacity by 153 tracks; all have free tracks.
   Metal2          761730        119921           15.74%             0 /  1 / 61
   Metal4          761344        184072           24.18%             0 /  1 / 92

The three east macros (``u_stats``, ``u_record_buf``, ``u_slip_hist0``) stood
flush with the core edge, so the wires of the host link pads had only the
20 um between core and pads to run north and south past them.

2. Fix
======

The east macros now stand 60 um in from the core edge (``east_edge_gap``).
That left one congested edge at the north-west corner of the record buffer in
r04, where the open part of row S2 meets the macro. A soft placement blockage
of 60 um beyond the halo on the record buffer's west side (``channel_mouths``)
cleared it, and ``flow/route.tcl`` now stops before detailed routing when any
overflow remains.

=====  ===================  ========  ===========
Run    Change               Overflow  WNS (ns)
=====  ===================  ========  ===========
r03    macros flush east    153       +0.880
r04    60 um east gap       1         +0.858
r05    soft blockage        0         +0.858
=====  ===================  ========  ===========
