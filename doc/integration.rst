.. ---------------------------------------------------------------------------
.. integration.rst : package, clocks, resets, test and hand-off views
.. ---------------------------------------------------------------------------

===================================
Sora-Pissodes integration notes
===================================

Sora-Pissodes (``sora_pissodes``) is one flat die of 2,588.96 um square on
IHP SG13G2, with a core of 1,908.96 x 1,908.90 um inside a ring of 64 pads,
sixteen on each side. It is signed off flat at 120 MHz in two modes, ``func``
and ``shift`` (run r41, the repaired RTL at commit 92ce152). This document gives what the package and the
board must provide, how the chip starts and is tested, and the views handed
over with their limits. The behaviour at the pins is given in the interface
specification and the structure in the plan.

The figures below name the run or build that made them. The hand-off files,
the pinout, the clock report and the pictures are made by make targets from
the final database. Those in ``doc/`` come from the database of run r41, a
fresh clone of commit 92ce152 built from synthesis to GDS, and those of the
nine-channel level, with the suffix ``_ch9``, from run r42, a fresh clone of
commit 47c418c. Release 1.0 is
commit 0e602f7 (runs r22 and r23), with the RTL before the repairs that the
README lists.

==========================
1. Package and pad ring
==========================

1.1 Package
===========

The die goes face up into a 64-lead QFN, one lead for each pad, with the die's
north edge at the top of the package top view. Lead 1 is the top lead of the
west side, and the leads count counterclockwise, so the sides take the leads
below.

=====  ===========  ===============================
Side   Leads        Pads in lead order
=====  ===========  ===============================
west   1 to 16      north to south
south  17 to 32     west to east
east   33 to 48     south to north
north  49 to 64     east to west
=====  ===========  ===============================

The lead of every pad, its net, cell and bond pad centre are listed in the
pinout (``doc/pinout.rst``), which ``make pinout`` writes from the final DEF.
The script fails when a side has other than sixteen pads or when a pad is out
of the planned order of the flow settings, and ``make pinout-bad`` shows it
failing on a DEF with two pads swapped.

1.2 Pads
========

Signal inputs are ``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA``
cells. The four corners hold ``sg13g2_Corner`` cells, and the gaps between pads
hold the kit's I/O fillers, so the pad ring's supply rails run unbroken round
the die. The ring is sized as follows.

=================================  =============================================
Item                               Value
=================================  =============================================
pad cell                           80 um along the side, 180 um deep
pad pitch                          121.81 um, sixteen even slots between corners
I/O cell row                       140 to 320 um from the die edge
bond pad                           70 x 70 um, 7 um outside its pad cell
bond pad centre                    98 um from the die edge
bridge                             7 um, Metal2 to TopMetal2, two rows of 34
                                   TopVia2 outside the passivation opening
seal ring                          the kit's seal ring, 25.0 to 36.4 um from the
                                   die edge
core supply ring                   in the 20 um between the I/O row and the core
=================================  =============================================

The pitch is the side within the corner cells, 2,588.96 um less twice 320 um,
divided by sixteen. The bond pads stand 63 to 133 um from the die edge on the
west and south sides and 0.96 um further in on the east and north sides,
because the pad rows keep whole 1 um I/O sites. The seal ring was measured on
the sealed GDS of a build of commit 43dc6ef, whose pad ring the later layouts
keep.

1.3 Supply pads
===============

The 28 supply pads are spread over the four sides, and every side has at
least one core pair. They feed the rails below.

========  ==================  =====  ==================================================
Pad net   Cell                Pads   Rail
========  ==================  =====  ==================================================
VDD       sg13g2_IOPadVdd     8      core supply, 1.2 V: core ring, TopMetal mesh, rails
VSS       sg13g2_IOPadVss     8      core ground, the same grid
IOVDD     sg13g2_IOPadIOVdd   6      I/O supply of the pad ring, 3.3 V
IOVSS     sg13g2_IOPadIOVss   6      I/O ground of the pad ring
========  ==================  =====  ==================================================

The pads of each kind are joined by the pad ring's own rails, and the core
ring joins the core pads of all four sides. The sides carry the supply pads
below.

=====  ===  ===  =====  =====
Side   VDD  VSS  IOVDD  IOVSS
=====  ===  ===  =====  =====
west   2    2    1      2
south  1    1    1      1
east   1    1    1      1
north  4    4    3      2
=====  ===  ===  =====  =====

The static drop at the workload's power is 0.30 % (3.7 mV) on each core rail
(run r41), against 3 %.

==========
2. Clocks
==========

The three clocks enter by input pads and are mutually asynchronous. The board
must give each the frequency below, with edges no slower than the 1.0 ns
transition that the constraints assume at every input. The constraints take
0.25 ns of setup uncertainty and 0.05 ns of hold uncertainty on every clock in
both modes. They name no separate jitter figure, so the board's clock jitter
must fit within that 0.25 ns.

==========  =====  ===============  ==========  ====================================================
Clock       Lead   Frequency        Period      Domain
==========  =====  ===============  ==========  ====================================================
core_clk    27     120 MHz          8.333 ns    processing, every SRAM port but the record buffer's B
smp_clk     8      38.192 MHz       26.18 ns    sample capture, write side of the sample FIFO
host_clk    40     25 MHz           40 ns       host link, record buffer port B, scan shift
==========  =====  ===============  ==========  ====================================================

The core serves one sample every three core cycles, so ``core_clk`` must stay
above three times ``smp_clk`` for the sample FIFO never to overrun. At the
nominal frequencies frames run at 40 MHz against 38.192 MHz of samples, a
margin of 4.7 %. The insertion delay from the ``core_clk`` pad and the skew of
each tree are given in the clock report (section 6.2).

===========================
3. Power-up and resets
===========================

3.1 Start-up
============

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. The
chip is started as follows.

1. The chip has no power-on reset of its own, so ``rst_n`` is held low while
   the supplies come up.
2. The three clocks are started, and ``rst_n`` is held low for at least three
   periods of the slowest clock (120 ns with ``host_clk`` at 25 MHz).
   ``core_clk`` must be running when ``rst_n`` is released, because the core
   sides of the sample FIFO and the record buffer must leave reset before
   their other sides (Sora-Pissodes interface specification, section 9).
3. ``rst_n`` is released. Each domain leaves reset through its own two-flop
   synchroniser, two edges of its clock later.
4. The first sample taken is the one at the third ``smp_clk`` edge after the
   release, and it has TB 0. ``time_mark`` stays 0 until that sample is popped.

After ``rst_n`` every channel is parked and every register holds its reset
value. The host link answers at once, and a request to a core address is
refused (response 0x4) until LINK_STATUS bit 2 clears.

3.2 Soft resets
===============

The host asks for the three soft resets with a reset request (command 0x3),
one bit each. Their effect at the pins is given below.

====================  ========================================================================
Reset                 At the pins
====================  ========================================================================
core hold, bit 0      ``time_mark`` and ``slip_alarm`` go to 0, core addresses are refused
                      (0x4) while the hold is set, a record in flight is finished with 0xF
                      nibbles, TB restarts at 0 on release
sample hold, bit 1    samples at the pins are ignored and TB stops, channels keep their state
link reset, bit 2     after the reset-done response, ``host_tx_valid`` is 0 and received
                      nibbles are ignored for exactly 16 ``host_clk`` edges
====================  ========================================================================

The core and sample holds stay set until a second request clears them.
``rst_n`` clears both.

==============
4. Test mode
==============

Scan shift is entered with ``test_mode`` and ``scan_en`` both at 1. The clock
muxes at the roots of the ``core_clk`` and ``smp_clk`` trees then select
``host_clk``, every clock gate is held open, and every flop shifts on
``host_clk`` at 40 ns. The reset synchronisers are bypassed, so ``rst_n``
reaches every flop directly and must be held high while shifting. Scan is full
on the four chains below (run r41).

=====  ========  ==========  ======  =======================================================
Chain  Input     Output      Flops   Lockup latch
=====  ========  ==========  ======  =======================================================
0      scan_in0  scan_out0   3,063   ``scan_lockup_0_0``, from the smp_clk tree to core_clk
1      scan_in1  scan_out1   3,063   none
2      scan_in2  scan_out2   3,064   none
3      scan_in3  scan_out3   3,064   ``scan_lockup_3_1``, from the core_clk tree to host_clk
=====  ========  ==========  ======  =======================================================

A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from one
clock tree to another, and no chain ends on the first stage of a
synchroniser. The seven SRAMs are not in the chains and are not tested by
scan. The scan inputs are timed at 2.0 to 18.0 ns after ``host_clk`` and the
scan outputs at 12 ns clock-to-out into 10 pF, as the host link is. In
``func`` each scan output follows the last register of its chain. Chain 1
ends on the sample bus's frame phase register, so ``scan_out1`` toggles every
frame and its pad draws 4.9 mW into 10 pF in the workload (run r41), which the
board can avoid by leaving the pin unloaded.

========================
5. Interface budgets
========================

Every budget counts from the clock edge at the chip's clock pin. The board
load is 10 pF on every output, which is above the output pad's Liberty limit
but within its delay tables. The budgets of the sample and host interfaces are
listed below, and the sign-off timed them all with positive slack (setup
+0.993 ns over the design, hold +0.145 ns, run r41).

=====================================  ==========  ======  =========  =====
Pins                                   Clock       Min     Max        Load
=====================================  ==========  ======  =========  =====
smp_l1_*, smp_l2_* (input delay)       smp_clk     2.0 ns  12.0 ns
host_rx_*, host_tx_ready (input)       host_clk    2.0 ns  18.0 ns
host_tx_* (clock-to-out)               host_clk    0.0 ns  12.0 ns    10 pF
slip_alarm, time_mark (clock-to-out)   core_clk    0.0 ns  16.667 ns  10 pF
=====================================  ==========  ======  =========  =====

The samples are single data rate on the rising edge of ``smp_clk``. The host
link is system-synchronous on the rising edge of ``host_clk``, so the 12 ns
clock-to-out is an output delay of 28 ns. ``slip_alarm`` and ``time_mark`` are
levels that the board must read through its own synchroniser, and they may take
two core periods to settle into the load. ``pps_in`` and ``rst_n`` are
asynchronous, and ``pps_in`` must stay high and low for at least three core
periods each.

=================
6. Hand-off views
=================

6.1 Views
=========

``make handoff`` writes every view into ``build/handoff`` from the final
database, and ``make handoff-readback`` reads them back. Timing views are of
``func``. The views are listed below.

==========================  ================  ===============================================================
File                        Corner and mode   Source and what it leaves out
==========================  ================  ===============================================================
sora_pissodes.gds           none              merged layout with bond pads, seal ring and the kit's fill of
                                              every layer; the SRAMs, I/O and corner cells are the kit's GDS
sora_pissodes.v             none              signed-off netlist of the final database with every instance,
                                              fill, I/O filler and corner cells included, without supply
                                              connections
sora_pissodes.spef          one extraction    the flow's extraction of the routed and filled database with
                                              the IHP platform's rules; the sign-off extracts afresh with
                                              maximum RC at the slow corner and minimum RC at the fast one
sora_pissodes_func.sdc      func              the constraints as signed off: clocks, board budgets and loads,
                                              crossings and asynchronous inputs
sora_pissodes_shift.sdc     shift             scan shift on host_clk at 40 ns, with every port on host_clk
sora_pissodes_slow.lib      slow, func        timing model written from the extracted database at 1.08 V,
                                              125 C, clocks propagated; no power and no shift-mode arcs
sora_pissodes_fast.lib      fast, func        the same at 1.32 V and -40 C, written in its own session so
                                              that no slow-corner latency enters it
sora_pissodes.lef           none              abstract of the die: outline, pins on the bond edges of the
                                              pads, obstructions bloated over every occupied layer; no
                                              bond pad or seal ring shapes
pinout.rst, pinout.csv      none              lead table of section 1 from the final DEF
clock_report.txt            slow, func        clock trees of section 6.2
==========================  ================  ===============================================================

The Liberty models and the LEF abstract serve a chip or board integrator who
places the die as one block. Nothing else in the flow reads them.

6.2 Clock report
================

``make clock-handoff`` writes the clock report (``doc/clock_report.txt``) from
the final database: the ``core_clk`` tree from its pad at the slow corner with
the derates and extracted parasitics, one row for each SRAM clock pin and each
gated branch against the 3.5 ns insertion and 0.6 ns skew targets, and the
``smp_clk`` and ``host_clk`` trees with their own figures. It fails when a
target is missed, and ``make clock-handoff-bad`` shows it failing against a
skew target of 0.3 ns. The main figures are given below (run r41).

=====================================  ========  ========  ========
Figure                                 core_clk  smp_clk   host_clk
=====================================  ========  ========  ========
sinks                                  11,934    95        235
insertion, latest late arrival         2.493 ns  1.257 ns  2.908 ns
earliest early arrival                 1.973 ns  0.990 ns  2.525 ns
skew                                   0.520 ns  0.267 ns  0.383 ns
SRAM clock pin ahead of its registers  0.053 ns            0.046 ns
=====================================  ========  ========  ========

The sign-off command's own ``clock_latency_ns`` and ``clock_skew_ns``
(2.89 and 1.19 ns in run r41) measure other things, and the report's last
section reads them from the report of the full sign-off run.
``clock_latency_ns`` is the largest of the mean clock arrivals at the
registers on port paths, one for each clock, mode and corner.
``clock_skew_ns`` is one figure for the whole check, over the sinks of all
three trees together. Neither is held against the 3.5 ns insertion or the
0.6 ns skew target.

6.3 Views read back
===================

``make handoff-readback`` reads the views of ``build/handoff`` in fresh
sessions: the LEF abstract and both Liberty models in OpenROAD 26Q2, and the
netlist, SPEF and the SDC of each mode in OpenSTA 3.1.0 with the kit's slow
Liberty. A view that cannot be read fails the target, and ``make
handoff-readback-bad`` shows it failing on a slow Liberty model cut in half.
On the views of run r41 every session ended without error and printed the
results below.

=========================  ===================================================================
View                       Read back
=========================  ===================================================================
LEF abstract               macro sora_pissodes, class BLOCK, 2,588.96 x 2,588.96 um, 40 pins
                           (36 signals and the four supplies), 7 obstruction shapes
Liberty, slow and fast     libraries sora_pissodes_slow and sora_pissodes_fast, 44 pins each
                           (the 36 signal bits and 8 buses), no LEF signal pin missing
netlist                    199,775 instances and 36 ports, with the I/O fillers and corner
                           cells as black boxes, which have no Liberty view
SPEF                       every driver annotated but 35 SRAM outputs that drive nothing
                           (u_record_buf port A and u_loop_state bits 57 to 59)
func SDC                   clocks core_clk, host_clk and smp_clk; worst setup slack
                           +0.967 ns, hold +0.421 ns at the slow corner, no negative slack
shift SDC                  clock host_clk; worst setup slack +2.151 ns, hold +0.230 ns
=========================  ===================================================================

Two warnings of ``check_setup`` were printed. In ``func`` it counts 12,029
register and latch pins with multiple clocks, the sinks of the ``core_clk`` and
``smp_clk`` trees. In a session with the same views the case analysis
disables the test inputs of both clock muxes and no path through the
``core_clk`` mux's test input is found, and the layout tool's own
``check_setup`` on the database with the same SDC is clean. In
``shift`` it counts two inputs without an input delay, ``test_mode`` and
``scan_en``, which the mode holds by case analysis. The slack above is on the
flow's own extraction and the slow Liberty alone. The signed-off figures are
the sign-off command's (setup +0.993 ns and hold +0.145 ns over every corner,
run r41).

6.4 DRC and LVS
===============

The sign-off's DRC and LVS treat the SRAMs, the I/O cells and the corner
cells as black boxes, so the insides of these kit cells are not checked here. The full sign-off leaves the kit's extra DRC
rules out at this size. They run on their own with ``make drc-extra-rules``
(70 to 135 minutes, mostly on one core), and all 863 rules passed on the GDS
of runs r16, r19 and r22, and on the GDS of the repaired RTL of runs r41
(run r43) and r42 (run r44). A new GDS needs that run of its own.

6.5 Pictures
============

``make image`` draws the two pictures below from the final database. The
first shows the placement with the standard cells coloured by unit and the
SRAMs outlined. Registers and clock gates keep their unit's name in the
netlist, and the logic between them, which synthesis flattened, is given the
unit of the nearest named cell over nets of at most 24 pins. Samples enter at
the sample interface on the west edge beside ``u_slip_hist1`` and are
broadcast by the sample bus to the two lanes, which fill the west of the centre
band and spread south into the loop channel. The slip test, the dump queue and
the loop engine lie at the centre of the core, with ``u_loop_state`` and the
slip test's memories in the south rows. The filter engine fills the filter
channel in the north between its three memories, the configuration registers
the east of the centre band, and the record writer and host link sit at the
east edge beside ``u_record_buf`` and the host link pads.

.. image:: layout_units.png
   :width: 640px
   :alt: Placement of sora_pissodes with standard cells coloured by unit

The second shows the routed ``core_clk`` tree alone, from its pad on the south
side through the root buffer and the clock gates to every sink.

.. image:: layout_clock.png
   :width: 640px
   :alt: Routed core_clk tree of sora_pissodes

Both pictures were made by ``make image`` at commit 92ce152 from the database
of run r41.

====================
7. Known limitations
====================

The known limitations of the signed-off chip are listed below, each with the
run that measured it.

* A dump reaches new NCO rates on both bands about 804 core cycles after its
  capture, against the 40 cycles of the requirements (LOOP_LATENCY_MAX reads
  807 at six channels and 804 at nine in the bench's workload, runs r41 and r42). The
  loop engine has written all three rates 32 cycles after the capture, but the
  lane applies them at a fixed point 256 samples after the dump sample
  (Sora-Pissodes interface specification, section 6.3), so that every dump's
  rates take effect at the same distance whatever the queue ahead of it.

* The ``core_clk`` skew target is met with 80 ps to spare (0.520 ns against
  0.6 ns, run r41), with ``sg13g2_buf_16`` inside the tree and a buffer
  behind each clock gate whose branch led the ungated registers. The
  buffers' threshold was set from one layout's shift under metal fill (run
  r15). The largest lead of an SRAM clock pin over its registers is
  0.053 ns (``u_slip_hist0/A_CLK``), against 0.1 ns (run r41).
* Nine registers of ``config_regs`` are listed as retimed. The register
  comparison with the RTL finds states in which their next states differ, and
  the equivalence check of the final netlist against the RTL proves every
  output and macro pin equal (run r41). In the sign-off's comparison
  9 of 38510 compare points rest on 20000 random cycles (u_core.u_slip_test.remainder[10], u_core.u_slip_test.remainder[2], u_core.u_slip_test.remainder[3] and 6 more).
* The bench catches 86.7 % of the mutants over all modules and 95 % of
  those in control logic by its own eleven runs, with lines at 98.9 % and
  branches at 96.8 % (run r41). Five mutants survive, each argued to be
  unobservable at the pins.
* The first ``time_mark`` rise after a core reset must come within one sample
  and six core periods of the TB 0 word at the pins. The tightest release
  met the bound by 1.2 ns in run r13, which was not measured again.
* The multicycle paths to ``slip_alarm`` and ``time_mark`` rest on the RTL
  assertions ``alarm_two_cycles`` and ``mark_two_cycles``, which the bench
  runs.
* The kit's extra DRC rules run outside the full sign-off (section 6.4). On
  the layout of r09 they found TopVia2 under the passivation opening of every
  bond pad (rule Pad.kR, 9,216 markers, run r12), and all 863 rules passed on
  the GDS of runs r16, r19 and r22, and on the GDS of runs r41 and r42 (runs
  r43 and r44).
* ``scan_out1`` toggles every frame in ``func`` (section 4), 4.9 mW of pad
  power into 10 pF in the workload of run r41. Which register ends a chain
  follows the placement. In the layouts of runs r35, r40 and r42 all pads
  together drew under 0.04 mW.
* The bench's eleven runs take 55 s together in run r41, against the 40 s
  aimed at. This does not change the chip.
* At nine channels the scan shift path from the ``time_mark`` register to its
  pad meets its setup budget into the 10 pF board load by 0.009 ns at the
  slow corner (run r42).

=============================
8. Nine-channel derivative
=============================

The derivative ``sora_pissodes_ch9`` is a second die of the same design with
nine channels in three lanes. Its ports, pads and their order, package, lead
numbering, clocks, modes, resets, test mode and interface budgets are those
of sections 1 to 5. What differs at integration is listed below, from run r42
(commit 47c418c).

==================================  ======================  ======================
Item                                ``sora_pissodes``       ``sora_pissodes_ch9``
==================================  ======================  ======================
die                                 2,588.96 um square      2,759.00 um square
pad pitch                           about 121.8 um          about 132.4 um
bond pad centres                    ``doc/pinout.rst``      ``doc/pinout_ch9.rst``
``ID`` register                     0x5350_0006             0x5350_0009
channels, lanes                     6, 2                    9, 3
workload power (bench workload)     29.27 mW                35.12 mW
``core_clk`` insertion, skew        2.493 ns, 0.520 ns      2.863 ns, 0.509 ns
==================================  ======================  ======================

Every hand-off view carries the level's name: the GDS top cell, the LEF
macro, the Liberty libraries and cell (``sora_pissodes_ch9_slow`` and
``_fast``), the netlist's top module and the SPEF design, written by ``make
LEVEL=sora_pissodes_ch9 handoff`` into ``build/sora_pissodes_ch9/handoff``.
The signed-off GDS keeps the RTL top's name as its top cell, since the
sign-off reads the cell by that name; the hand-off GDS is the same layout
with the top cell renamed. In run r42 the hand-off wrote every view and its
clock report, which meets every target: a ``core_clk`` skew of 0.509 ns, and
no SRAM clock pin more than 0.030 ns ahead of its registers (the record
buffer's write clock ``A_CLK`` trails the registers that write it by
0.009 ns, and the ``host_clk`` read clock its register by 0.012 ns). The
committed ``doc/clock_report_ch9.txt`` is that report with the sign-off
command's clock figures. The views were read back: the LEF macro
``sora_pissodes_ch9`` of 2,759 um square with 40 pins, both Liberty libraries
with every LEF signal pin, and the netlist of 244,647 instances.

Channels 6 to 8 take the register addresses that the interface specification
gives for channel numbers up to 15.
