=====================================================================
r29: equivalence and the host_clk SRAM clock lead at nine channels
=====================================================================

Two items of the nine-channel level were open after run r28: the project's
own equivalence check (``make equiv``) ended without an answer, which made
the CI script fail, and the clock hand-off report found the record buffer's
``host_clk`` read clock ``B_CLK`` 0.165 ns ahead of the one register that it
reads into, against 0.1 ns. Run r29 is the trials on the databases of r28
and of the CI script that decided both. The sign-off of the result is run
r32 (``runs/r30_r33_levels.rst``).

1. Equivalence at nine channels
===============================

The CI script on commit 06f16b9 ran the derivative's ``make equiv`` on its
placed netlist and stopped with exit 2 (no answer). The check's report
(the JSON report in ``build/sora_pissodes_ch9/flow/equiv``, its diagnosis
section) gives 266 failing compare points, all at the data inputs of
the loop engine's 280-bit ``dump`` register, and in every case shown the
two-bit lane select ``u_loop_engine.dump_sel_lane`` holds 3. The RTL reads
``lane_dump[dump_sel_lane[LANE_BITS-1:0]]`` (``rtl/sora_core.sv``), and at
nine channels ``LANE_BITS`` is 2 for three lanes, so index 3 reads past the
array. The reference netlist of the check holds a 280-bit multiplexer with an
x for that case; the six-channel reference has no such multiplexer (one
select bit for two lanes), and release 1.0 proves equal with every x free.

With every x of the reference as an input of its own (the setting of
release 1.0) no netlist value can match it, the search found
no relation between the lanes' dump registers and the loop engine's, and
the run ended without an answer; holding ``rst_n`` for two cycles did not
change that (r28). With an x of the RTL taken as any value, as it may be in
synthesis (the equivalence job in ``tools/tools.mk``):

=================================================  ==========  =========
Netlist                                            Verdict     Wall time
=================================================  ==========  =========
CI script's placed netlist (commit 4c9ad90)        equivalent  20 s
final netlist of the trial below                   equivalent  30 s
=================================================  ==========  =========

The setting holds at nine channels only, and the pass line names it. The
lane select is set from the channel number of the dump queue, whose entries
the RTL writes from channel indices below ``CHANNELS``; that is read from the
RTL and was not proved.

2. The record buffer's read clock
=================================

The record buffer's port B is clocked by ``host_clk``, outside the
``core_clk`` tree that the branch measure walked, and its one read register
sits behind the host link's clock gate, so the SRAM clock move after the tree
could not put the pin beside it. The branch measure now also takes SRAM
clock pins outside ``core_clk`` at the nine-channel level, with the lead
measured as the hand-off report measures it, and gives a pin that leads by
more than 0.07 ns the first cell of the branch delay list whose delay is no
larger than its lead (``flow/branch_measure.tcl``, ``sram_lead_max`` in
``flow/settings.tcl``).

The finishing stages (``5_eco`` to ``5_final``) were run again on a copy of
r28's routed database with this measure, 8 threads:

.. code-block:: text

   SRAM clock pins outside core_clk: lead over the registers read into (at most 0.070 ns kept)
   pin                                          late     regs     lead buffer
   u_core.u_record_buf.u_macro/B_CLK           3.403    3.570    0.166 sg13g2_buf_1

   5_skew       wns    0.965  tns      0.000  hold    0.016  cells   1598524.5 um2  hold buffers  0.58 %
   5_skew_eco   wns    0.965  tns      0.000  hold    0.090  cells   1601318.7 um2  hold buffers  0.74 %
   5_final      wns    0.862  tns      0.000  hold    0.092  cells   1601318.7 um2  hold buffers  0.74 %

The hand-off clock report on the final database, with its extracted wires:

.. code-block:: text

   SRAM clock pin       clock     clock gate                    early   late port   regs   lead  result
   u_record_buf/B_CLK   host_clk  ungated                       3.273  3.652 read      1  0.032     met

``core_clk`` insertion (2.809 ns) and skew (0.574 ns) and every
``core_clk`` SRAM clock pin's lead are those of r28. The 0.07 ns threshold
takes the fill shift of the ``core_clk`` branches measured in run r26 (up to
0.03 ns); the ``host_clk`` tree's own shift was not measured.

3. Registers behind repair buffers
==================================

Of the record buffer's 32 port B outputs at nine channels, 31 reach their
read registers (``u_host_link.rb_word``) through buffers that timing repair
added, so the hand-off report and the measure above, which took only the
registers that an SRAM output drives directly, averaged one register. Both
now trace an output through buffers and delay cells to the registers' D and
SCD pins (commit d4e551d). A probe on the trial's final database and on that
of run r27 (release 1.0) gave:

=========================  ===========  ==========  ==========  ===============
SRAM clock pin             Level        Direct      Through     Lead (direct
                                        registers   buffers     alone), ns
=========================  ===========  ==========  ==========  ===============
``u_record_buf/B_CLK``     nine         1           32          0.032 (0.032)
``u_detrend_l1/A_CLK``     release 1.0  35          64          0.096 (0.085)
``u_loop_state/A_CLK``     release 1.0  24          61          -0.003 (0.010)
``u_record_buf/B_CLK``     release 1.0  17          32          0.095 (0.095)
=========================  ===========  ==========  ==========  ===============

Every lead stays within 0.1 ns. The branch measure's list for the
nine-channel layout is the same with either count. The project's clock
report (``make clock-report``) still counts the direct registers only.
