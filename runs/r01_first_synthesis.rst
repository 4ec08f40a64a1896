=====================================
r01: first synthesis and core size
=====================================

1. Run
======

The first synthesis of the complete RTL, at ``CHANNELS`` = 9, went through
every stage to the extracted ECO database. The core was sized from the
synthesis for 52 % utilization, with 17.5 % added to the standard cells for
clock tree, hold and repair.

2. Findings
===========

2.1 Size
--------

Synthesis gave 64,189 cells and 15,931 flops with the units kept as modules,
about twice the plan's 31,000 cells. The unit report showed where:

==================  =======  =======  ============
Unit                Cells    Flops    Plan (cells)
==================  =======  =======  ============
``lane`` (each)     9,650    3,011    5,500
``filter_engine``   13,071   2,118    4,000
``config_regs``     7,109    2,553    1,500
``loop_engine``     4,999    792      4,500
``slip_test``       4,541    496      1,500
==================  =======  =======  ============

``CHANNELS`` was then set to 6, which gives two lanes and smaller banks of
per-channel registers (51,422 cells, 12,149 flops).

2.2 Core size
-------------

The standard-cell area grew by 8 % from the scan netlist to the routed
design, not 17.5 %, so the routed utilization was 48.6 % in a core of
2,147 um. The flow now adds the measured 8 % (``repair_share``), and the core
of r05 (1,905 um) routes at 52.4 %.

=====================  ==============  ==============
Figure                 r01             r05
=====================  ==============  ==============
core side (um)         2,147.04        1,905.12
std cells, synthesis   1,230,466 um2   960,845 um2
std cells, routed      1,578,856 um2   1,241,411 um2
utilization, routed    48.6 %          52.4 %
=====================  ==============  ==============

2.3 Scan shift
--------------

The shift simulation of the routed netlist lost bits in three of the four
chains. In shift mode the soft reset holds and the link reset pulse of
``clock_reset`` still cleared the flops of the reset synchronisers, which lie
in the chains. The timer showed it in the shift mode:

.. code-block:: text

   core_hold   -> u_core.u_clock_reset.u_core_sync.stage1$_DFF_PN0_/RESET_B
   sample_hold -> u_core.u_clock_reset.u_smp_sync.stage2$_DFF_PN0_/RESET_B
   link_pulse  -> u_core.u_clock_reset.u_hfifo_core_sync.stage1$_DFF_PN0_/RESET_B

The RTL now clears these flops from ``rst_n`` alone in test mode, and the
simulation passes on all four chains.

3. Not checked
==============

The GDS of this run was not finished, and its global routing overflow was not
kept.
