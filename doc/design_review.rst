.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their cover
.. ---------------------------------------------------------------------------

=============================
Sora-Pissodes design review
=============================

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below states the failing case, its severity, the fix now
in the plan or the interface specification, and the testbench run or flow
check that covers it. Serious findings would have broken the chip or a target,
and minor ones a check or a figure.

=================
1. Plan review
=================

The findings of the review of the plan are listed below.

=====  ============================================  ========  ====================================  ======================
Id     Failing case                                  Severity  Fix                                   Covered by
=====  ============================================  ========  ====================================  ======================
DR-1   With every channel parked the lane clocks     serious   Writes land in an ungated staging     seed_idle, workload
       are stopped, so a seed written into a lane              register of the lane, and the lane
       is lost and no channel can start from idle.             gate opens while a write is pending.
       While tracking, a rate write that falls in
       an empty frame updates one band and not the
       other.
DR-2   All lanes work on the same slot in the same   serious   Each channel has its own dump         epochs_park_reseed
       cycle, so up to LANES dumps arrive at once.             register in the lane, and the queue
       A queue of whole dumps would need about                 holds channel numbers only.
       2,000 ungated flops.
DR-3   A dump that finds the queue empty but the     serious   The latency counter takes only dumps  workload,
       engine busy waits up to 40 cycles, so a                 that find the queue empty, the        epochs_park_reseed
       latency counter over such dumps reads about             engine idle and the write port free.
       70 in any sustained run.                                QUEUE_WAIT_MAX keeps the longest
                                                               wait.
DR-4   Every pad is used, so the host link has no    serious   One request may be outstanding. The   requests
       receive ready. With host_tx_ready low,                  request FIFO holds whole requests,
       requests beyond the FIFO are lost without               and a dropped request is counted in
       trace.                                                  REQUEST_DROPS.
DR-5   A core reset bit in the core registers        serious   The core and sample holds are flops   reset_core,
       either clears itself at once or can be                  on host_clk set and cleared by reset  reset_sample,
       released only by a write that the core,                 requests, and the link itself         reset_link, reset_por
       being in reset, cannot take.                            refuses requests while the core is
                                                               in reset.
DR-6   The north row of two 256x64 macros needed     serious   Four SRAM rows of at most 1,381 um    floorplan check in CI
       1,609 um with halos against a core of about             of macros, which fit any core of
       1,549 to 1,617 um, so a slightly smaller                1,450 um or more.
       cell area broke the floorplan.
DR-7   A 0.4 ns early clock on the SRAMs, with 5%    serious   The SRAM lead is capped at 0.1 ns,    clock report
       derates on a 2 ns branch, already gives 0.62            and skew is measured over flops and
       ns of skew against 0.6 ns.                              SRAM pins with the derates.
DR-8   The record writer, dump queue and registers   serious   Those units are gated, register       idle power script
       (about 3,100 cells) were ungated, which put             banks are clocked only on writes,     (workload and idle
       idle power at 21 to 25% of full load.                   and idle power is measured on the     runs)
                                                               placed netlist.
DR-9   With a full record buffer the read pointer    serious   The read pointer advances and is      record_full
       advanced when the read address was issued,              published only after port B's output
       so port A overwrote the word that port B was            word is captured.
       about to sample.
DR-10  A channel parked and reseeded while its old   serious   A 4-bit generation per channel,       epochs_park_reseed
       dump was still queued had its seed and SRAM             incremented on park and carried by
       state overwritten by the engine's result for            every dump, and stale writes are
       the old satellite.                                      dropped.
DR-11  After a reset a seeded channel started from   serious   Fresh flags make each engine write    seed_idle, reset_core,
       random or stale SRAM state, so the first                initial state on a channel's first    reset_por, sign-off
       rate jumped, the slip alarm rose and outputs            dump, and the slip test waits for a   run
       were unknown in four-state simulation.                  full history.
DR-12  A link reset while the writer was blocked     serious   The record buffer is reset as a       reset_link, reset_core
       mid-record, or a core reset during                      unit, the record is published only
       transmission, left a record fragment for the            once it is whole, and a record in
       host.                                                   flight is padded to its full length.
DR-13  1 ms holds 511.5 W chips, so restarting       minor     W-chip windows count from the P-code  workload (bit-exact
       W-chip windows at every epoch split a W chip            phase across epochs.                  against the model)
       on every other millisecond.
DR-14  The sample overrun event and the reset state  minor     Both are in the crossing table with   sign-off run
       of each FIFO side had no crossing scheme.               their schemes.                        (crossings)
DR-15  Reading 32 history entries through one SRAM   minor     The fit keeps running sums, so each   workload
       port took until about cycle 35, leaving no              entry needs one history read and one  (loop_latency_cycles)
       room in 40 cycles.                                      write.
DR-16  The SRAM clock-to-output figures were         minor     Corrected from the slow Liberty, and  sign-off run (timing)
       misquoted as 5.2 to 6.7 ns.                             the read slack is derived in the
                                                               plan.
=====  ============================================  ========  ====================================  ======================

========================================
2. Review of the specification
========================================

The specification, written from the reviewed plan, was reviewed in the same
way. Each of the six cases below held for the plan as it stood and is fixed in
the interface specification.

=====  ============================================  ========  ====================================  ======================
Id     Failing case                                  Severity  Fix                                   Covered by
=====  ============================================  ========  ====================================  ======================
S-1    An L1 cycle slip cancels in the               serious   The L2 phase is its NCO phase plus    slip (an L1-only phase
       geometry-free phase, because the aiding                 the L2 discriminator phase error,     step that makes the L1
       moves the L2 NCO by 60/77 of the L1 step.               and history entries are spaced by     loop slip)
                                                               SLIP_SPACING dumps.
S-2    A seed's code phase was tied to no            serious   SEED_START names the sample at which  seed_idle, workload
       particular sample, so the host could not                the seed is loaded, and an arm too    (bit-exact against the
       place the replica on the signal.                        close to it is refused.               model)
S-3    The record buffer's Gray write pointer        serious   The published pointer steps one word  assertion in the
       jumped by a whole record at once, so more               per core cycle up to the end of the   record writer,
       than one bit changed in a crossing.                     record.                               record_full
S-4    A core reset cut off a record on the wire,    serious   The transmitter pads the record with  reset_core
       so the host lost packet framing.                        0xF nibbles to its full length, and
                                                               its status nibble reads 0xF.
S-5    A lane write during an empty frame opened     serious   Every per-sample update is gated by   seed_idle, workload
       the lane clock and reprocessed the held                 the sample-valid bit.                 (bit-exact against the
       sample.                                                                                       model), planted fault
S-6    A single fresh flag per channel was used up   serious   Each engine has its own fresh flag    epochs_park_reseed
       by the loop engine before the filter engine             per channel.
       saw the channel.
=====  ============================================  ========  ====================================  ======================

Every fix is made at the cause of its case, and each case has a directed
check: S-1 an L1-only phase step in the slip run, S-2 an arm too close to its
start in the idle run, S-3 an assertion on the published pointer in the record
writer, S-4 a core hold in mid-record in reset_core, S-5 host writes and loop
engine rate writes to a tracking lane in empty frames in seed_idle, and S-6 a
reseed in epochs_park_reseed. The sign-off faults check plants the fault of
S-5, and seed_idle must catch it (Sora-Pissodes verification plan, section 3).

==================================================
3. Review of the changes after the specification
==================================================

The RTL and the plan, as changed after the specification, were checked in the
same way. The findings are listed below.

=====  ============================================  ========  ====================================  ======================
Id     Failing case                                  Severity  Fix                                   Covered by
=====  ============================================  ========  ====================================  ======================
RC-1   After a detected slip the slip fit restarted  serious   The slip's residual is added to the   slip (bit-exact
       from an empty history, so a second slip                 level L and the fit goes on, so it    against the model),
       within the history span went unseen.                    is re-levelled instead of restarted.  the model's check of
                                                                                                     two slips
RC-2   The L2 discriminator phase error was added    minor     The error is scaled by 10430 (about   slip (bit-exact
       to the L2 NCO phase in the wrong unit.                  65536 / 2 pi), so that it counts      against the model)
                                                               2^-16 cycle, before it joins the L2
                                                               phase.
RC-3   The specification left ``time_mark`` after a  minor     It stays 0 until the first word is    reset_core (0 while
       core reset open.                                        popped after the release, and the     held only)
                                                               first high phase is one sample
                                                               shorter.
RC-4   The plan still gave one level of clock gates  minor     The plan gives the gates as built     idle power script,
       and the architecture's cell estimates.                  and the synthesized unit sizes.       unit report
RC-5   The plan gave the first synthesis figures as  minor     The plan states the first synthesis   floorplan check in CI
       not yet stated, and sized the core with                 figures and the measured 8%.
       17.5% growth.
=====  ============================================  ========  ====================================  ======================

====================================
4. Review of the nine-channel plan
====================================

The plan of the nine-channel derivative ``sora_pissodes_ch9`` (Sora-Pissodes
architecture, section 9) was checked against the build of release 1.0 before
its first synthesis. The findings are listed below.

=====  ============================================  ========  ====================================  ======================
Id     Failing case                                  Severity  Fix                                   Covered by
=====  ============================================  ========  ====================================  ======================
DR-17  Kept under ``sora_pissodes``, the             serious   A sign-off level of its own, with     sign-off of the
       derivative would be held to the 1.0 cell                its locked limits, configuration,     derivative (r28, r32),
       count and outline, overwrite the 1.0                    design description and build folder,  release 1.0 rebuilt
       database in the one build folder, and hand              and its name on every hand-off view.  with its final DEF
       off a GDS cell and LEF macro of the same                                                      unchanged (r27, r33)
       name.
DR-18  With the same RTL and no parameter in the     serious   A size package for each level         ``ID`` reads
       design description, the bench, coverage,                (``rtl/size``), listed by its design  0x5350_0009 in the
       mutants and equivalence would all run at                description, read by the top as the   derivative's bench,
       six channels.                                           default of CHANNELS and by the        the nine-satellite
                                                               build. The six-channel netlist is     workload, the
                                                               byte-equal to that of the frozen      equivalence check of
                                                               RTL.                                  each level
DR-19  The centre band budget left out the loop      minor     The loop engine and slip test start   placement picture by
       engine and slip test, which would raise it              in the west of the loop channel,      unit
       to 73 % and split the lanes again.                      each lane in a column of the band,    (``doc/layout_units_ch9.png``),
                                                               by regions found by query.            the floorplan check
DR-20  Idle power was said to grow with the          minor     The plan states the cause: the third  idle power check of
       sample bus fan-out.                                     lane's ungated write staging          the derivative (run
                                                               register and its trunk.               r28)
DR-21  Two configurations on every landing would     minor     In CI mutants run on release 1.0      CI time of the
       break the CI time aim.                                  only; the derivative's run in its     landing
                                                               own ``make signoff``.
=====  ============================================  ========  ====================================  ======================
