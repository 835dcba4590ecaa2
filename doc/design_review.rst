========================
Shiraz-AWG design review
========================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and
each fault below is shown by its failing case. The plan was then fixed. A second reading of the
fixed plan found S1 to S3. A review of the signed-off layout of run 005 found C1 to C7, and a review
of release 1.0 found C8 and C9, and the ECO of release 1.1 showed C10. The plan of release 1.1, an
ECO on the routed layout of release 1.0, was reviewed before the ECO work and gave E1 to E10. The
plan of release 1.2, a change in metal only on the layout of release 1.1, was reviewed in the same
way and gave M1 to M10. The plan of release 2.0, the 1.2 GHz grade, was reviewed with the sign-off
command's help as well, and its findings R1 to R5 stand in a table of their own at the end, apart
from the R rows of the first plan.

Bench runs are named by their test (for example ``test=long``), checks of the sign-off command by
their name (for example ``signoff slack``), and the project's own checks by their script. A run or
check marked (passed in run 010) passed in the whole sign-off of that run, on the routed layout.
Run 012 is the bench, coverage and mutants on the patched RTL of release 1.1, run 013 the ECO
layout and its sign-off, and run 014 the whole sign-off of both releases from a clean checkout.
Run 015 is the bench, coverage and mutants on the patched RTL of release 1.2, run 016 its ECO and
sign-off, and run 017 the whole sign-off of the three releases.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - Segments of 16 - (TAPS - 1) samples that start on lane 1 span nine cycles. If an engine
       changes segments only at a cycle boundary, the segment due eight cycles later on the same
       engine finds both engines busy. With every start on lane 1, 10 of 30 segments are dropped.
     - serious
     - The engine stream is continuous, with TAPS - 1 tail slots between segments. Each lane
       carries its own tag, coefficient set and gain, so one segment can end on lane 0 and the next
       start on lane 1 of the same cycle.
     - ``test=workload``, mixed start lanes, with the goals of one segment every 4 cycles and two
       samples per cycle in ``signoff goals`` (passed in run 010). ``test=back_to_back``, back-to-back
       segments on one engine for every pair of lanes.
   * - R2
     - An idle engine's enable is set in the cycle its context is loaded. The gate has latched the
       old enable, so the loading edge never arrives and the first segment after idle is lost.
     - serious
     - Enables are raised with the descriptor read. Nothing is written into a gated region before
       its enable has been high for a full cycle, and the wake-up counts in the minimum lead.
     - ``test=wake``, the first segment after a long idle and heads placed at leads of exactly 9,
       10, 16 and 17 by a timebase load, with the latency spread goal in ``signoff goals`` (passed in
       run 010). The assertion ``write_into_open_gate`` of the sequencer in every bench run.
   * - R3
     - The sequencer's gate is opened only by its own assignments, so after reset or after the
       queue drains no command is examined again.
     - serious
     - ``u_cg_sequencer`` is set by the registered not-empty flag of the queue's free-running side
       and cleared when the queue is empty and the sequencer idle.
     - Every test that starts from idle. ``test=wake``, one command after the queue has drained.
   * - R4
     - Coefficient writes while the channel is idle go to flip-flops under a closed datapath gate
       and are lost, though the write answers OKAY.
     - serious
     - A register write into a gated region raises the region's enable and waits until the region
       is ready. ``u_cg_datapath`` has a write term.
     - ``test=load``, coefficients, descriptors and shapes loaded from idle with every region
       gated off, read back and used by segments.
   * - R5
     - With enables reset to 0, gated regions see no edge during reset. Their synchronous resets
       never act, and stale valid bits from random or scan values reach the mixer.
     - serious
     - The enable registers reset to 1 and clear only after release, once their region is idle.
       Each reset is held for at least four cycles of its clock.
     - ``signoff gatesim`` from three random starts and from all ones (passed in run 010).
       ``tests/four_state_reset_tb.sv`` (``make check-four-state``) on the RTL and the synthesized
       netlist. ``tests/scan_shift_tb.sv`` (``make check-scan-shift``) shifts every chain and
       then resets every domain, after which the control outputs must show their reset values
       (passed on the routed netlist).
   * - R6
     - A reset of one side clears only its own toggle of the clk_axi and clk_core request and
       acknowledge pair. An AXI reset then leaves a phantom access, and a core reset repeats the
       last one.
     - serious
     - Both toggles clear when either reset is asserted, each side taking the other's synchronized
       reset on a timed path. The AXI port takes nothing until both domains are out of reset, and a
       transfer caught by a core reset ends with SLVERR.
     - ``test=resets``, each reset alone in mid-transfer and an access in the first cycle after it
       ends, with no register changed.
   * - R7
     - Comparisons are unsigned modulo 2^32. A late command looks 4.29 s ahead and blocks the
       queue, an equality match never fires after a ``timebase_sync`` jump, and near the wrap an
       engine is booked twice.
     - serious
     - Comparisons of a start or end with the timebase are signed 32-bit differences. A lead
       below the minimum, past included, is late. A load drops the pending contexts and the held
       command (see S1).
     - ``test=errors``, late commands, starts in the past and 2^31 ahead. ``test=timebase``, loads
       forward and backward and starts and ends across the 2^32 wrap. ``test=wake``, heads at the
       edges of the lead window.
   * - R8
     - The bank block (94.9 um with 14 um channels) and a west third of 59 um leave 22 um for the
       interpolators, gain and mixer, about 84% local density.
     - serious
     - The west region is about 35 um with the small macros stacked. Engines and interpolators go
       in the band south of the banks, gain and mixer at the east edge. Regions are sized from the
       first synthesis to at most 60% local density. The regions were later dropped, because fences
       stopped global placement (see the specification, Floorplan), so the 60% limit is judged on
       the placed layout alone.
     - Density map and layout picture of the placed design in runs/. The placed utilization in
       ``checks/floorplan_targets.tcl``.
   * - R9
     - Bank channels of 14 um leave rows of 10 um after the halos. These rows get no taps, yet the
       hold buffers of the bank inputs must sit there.
     - serious
     - Channels are at least 18 um, so 14 um of row remains.
     - ``signoff placement`` (taps) in ``signoff run --early`` on the placed layout.
       ``checks/floorplan_targets.tcl``, channel widths, halos and blockages.
   * - R10
     - Idle power and IR drop are judged at the typical corner. Leakage at SS and 100 C is 6 to 14
       times that at TT, so an idle ratio of 10% at TT reads about 15.5% at SS.
     - serious
     - Both are judged at the slow corner, where the requirements state every target. The sign-off
       limits set the power corner to SS.
     - ``signoff power`` and ``signoff ir`` at SS (passed in run 010). ``checks/idle_power.py`` from
       ``test=idle`` and ``test=workload`` on the final netlist at SS (passed in run 010).
   * - R11
     - 32-bit AXI writes into 64-bit macros without a write mask wipe the other half of each
       descriptor or shape word.
     - minor
     - The low half is staged and the high-half write commits all 64 bits. A reader between the
       halves sees the old word.
     - ``test=regs``, staging and commit of both windows. ``test=load``, a sequencer read of a
       descriptor and an engine read of a shape word between the halves.
   * - R12
     - A crossing bound of 0.8 ns with ``-ignore_clock_latency`` leaves out up to 80 ps of launch
       skew, so two Gray pointer bits can arrive more than 800 ps apart.
     - minor
     - The bound is 0.7 ns (``max_delay_ns`` in the sign-off limits), which keeps the bits within
       0.78 ns.
     - ``signoff sdc``, ``signoff constrained`` and ``signoff exceptions`` in ``signoff run
       --early`` on the placed layout. ``signoff slack`` and ``signoff crossings`` (passed in run 010).
   * - R13
     - A size limit of 100,000 cells lets 150,000 synthesized cells pass.
     - minor
     - The requirements give 50,000 as an estimate, and synthesis settings alone move the count by
       half. ``TAPS`` was set from the first synthesis to the value nearest 50,000, which gave about
       40,000 cells, so the plan was corrected to that estimate and the specification's ceiling to
       80,000.
     - Cell count in runs/001-first-synthesis.rst. ``signoff size`` (passed in run 010). Shiraz-AWG
       releases, Targets and results.
   * - R14
     - No sign-off limit holds the clock insertion and skew, so a 420 ps tree could pass.
     - minor
     - None in the limits. The sign-off clock figures count registers only, not macro clock pins
       or the regional gates, so the project's clock report measures insertion, skew and gate
       arrival against 350, 80 and 120 ps and lists a miss as pending.
     - ``checks/clock_report.tcl`` (``make check-clocks``) on the routed layout (passed in run 010).
   * - R15
     - The block takes the whole 3% IR budget, though the drops of the chip levels add.
     - minor
     - None. The block has one level, so 3% is its own target, measured from its M9 pins.
     - ``signoff ir`` (passed in run 010). The integration notes give the chip that share.
   * - S1
     - After a timebase load, stored absolute end cycles lie in the old time. Idle engines look
       busy and commands are dropped as collisions for a long time, or playing engines look free and
       a new segment is put on top of one still playing.
     - serious
     - Booking is a down-counter of slots, not an absolute end cycle. A load drops every pending
       context and the held command, counted late, and sets each engine's booking to the remaining
       slots of its playing segment.
     - ``test=timebase``, including a held command dropped by a load.
   * - S2
     - With one next context per engine, a long segment on one engine and a 4-cycle segment every
       4 cycles on the other, the next context frees only when the previous segment starts. At least
       every other segment is dropped as late.
     - serious
     - Four pending contexts per engine beside the playing one, and a lookahead of 16 cycles.
     - ``test=long``, a segment of 8192 samples on one engine beside a short segment every 4
       cycles on the other.
   * - S3
     - The asynchronous assertion of one domain's reset reaches running logic of the other domain
       untimed (the AXI port sampling the core reset, the core sampling the AXI reset), so one
       flip-flop sees it and another misses it.
     - serious
     - Each asynchronous-clear synchronizer pair is followed by two plain flip-flops on the same
       clock, and only their output is used, in its own domain and by the other.
     - ``test=resets``. Bounds of the reset inputs in ``signoff constrained`` (``signoff run
       --early``). ``signoff crossings`` and the reset paths in ``signoff slack`` (passed in run 010).
   * - C1
     - Of the mutants drawn with ``--seed 1``, 8 of 30 survived, below the bar of 26, and the
       default draw left 1 of 30 and 3 of 20. The survivors had been argued unreachable, not
       tested.
     - serious
     - Bench checks sharpened and stimulus added from the specification, where an output can
       differ in any cycle. The argument is written for each that changes no output. The draw of
       ``--seed 1`` still catches only 25 of 30, because five survivors change only timing that
       the interface reference leaves open, and it stays listed as a miss.
     - runs/006-mutant-survivors.rst, four draws. ``signoff mutants``, default draw (passed in
       run 010).
   * - C2
     - In a simulation from a random start, the engine's assertions fired at the first edges,
       before reset had passed the synchronizer.
     - minor
     - Each assertion is judged from the fifth edge of its clock, and only while its domain's
       reset is released. The conditions are unchanged and the netlist is identical.
     - ``make bench-random``, seeds 1 to 20 (runs/007-assertions-from-random-start.rst).
   * - C3
     - Without logic regions, nothing showed that each unit is placed where the floorplan intends.
     - minor
     - ``make check-units`` maps every cell to its unit and judges the place of each unit's main
       cluster. Fences around the coefficient store were tried and added 12 to 15% of wire length,
       so none is used.
     - runs/008-unit-placement.rst. ``make check-units`` on the final layout (passed in run 010).
   * - C4
     - The sign-off counted 66.3 mW of macro power at the workload where the specification plans
       36 mW, because the planned powers were added on top of the power in the kit's SRAM views.
       The idle check divided by the standard-cell power of the workload, not the whole power that
       the target names.
     - minor
     - The sign-off reads the SRAM views without their power groups, so each macro draws its
       planned power. The idle check judges both ratios.
     - runs/009-power-accounting.rst. ``signoff power``, ``signoff ir`` and
       ``checks/idle_power.py`` (passed in run 010).
   * - C5
     - The specification did not say where the net-zero property of a pulse comes from, nor what
       rounding and saturation do to it.
     - minor
     - The loaded shape carries it. The specification gives the bound that the two rounding steps
       leave on a segment's sum and says that saturation breaks it.
     - ``make model-test`` (``model/test_net_zero.py``).
   * - C6
     - The hand-off constraints sourced a procedure of the sign-off installation, which chip
       integration does not have.
     - serious
     - Each mode's hand-off SDC is one file with every value resolved and every exception's reason
       kept.
     - ``make handoff-timing``, the stand-alone timing run against the sign-off's slacks.
   * - C7
     - The hand-off views had not been read as integration reads them.
     - minor
     - ``make check-views`` reads the LEF, both Liberty views, both SPEF files and the GDS, and
       fails on damaged copies.
     - ``make check-views`` and ``make check-views-fail`` on the final layout.
   * - C8
     - The shift constraints hold ``scan_en`` at 1 by case analysis at the port, and in a plain
       OpenSTA session that constant lets no clock edge through the five regional gates. In the
       hand-off views of release 1.0 the 8,705 registers behind the gates and 132 more endpoints fed
       only from them were untimed in shift, the worst shift hold endpoint among them.
     - serious
     - The shift constraints of release 1.1, a patch in eco/, let a plain session time every
       endpoint. The sign-off timed these endpoints in release 1.0 as well.
     - ``make check-handoff-timing`` on the hand-off views of release 1.1, with no untimed endpoint
       allowed (run 013).
   * - C9
     - The README named release 1.0 by a tag ``v1.0`` that the repository does not carry, so a
       checkout by that name fails.
     - minor
     - Releases are named by commit in a release table of the README.
     - The README.
   * - C10
     - The plan asks that the abstract of release 1.1 equal release 1.0's by its digest. The
       abstract carries the block's routed wires as obstructions on M2 to M7, so the ECO's routing
       changes it (run 013).
     - minor
     - Open. The size, the pins and their shapes are held equal line for line, and the
       obstructions that moved are counted by layer. The chip takes the abstract of release 1.1.
     - ``make eco-check-lef``, ``make eco-check-lef-fail`` (run 013).
   * - E1
     - Spare flip-flops left unclocked and off the chains break the rule that every flip-flop except
       the synchronizer stages is on a chain. A later metal-only change would then wire in a flop
       with no clock and no scan.
     - serious
     - Each spare flip-flop is a scan flip-flop with D tied, clocked from the nearest free-running
       clk_core leaf and stitched into the nearest clk_core chain. No chain passes 600 flip-flops.
     - ``checks/floorplan_targets.tcl``, ``checks/scan_chains.py`` and ``make check-scan-shift`` on
       the ECO layout (run 013).
   * - E2
     - With ``CTRL.offset_binary`` set, a core reset that cleared the bit would drive 0x0000, full
       negative scale in offset binary, through the reset and after it until software writes CTRL
       again. The flux line sees a full-scale step.
     - serious
     - The bit is cleared only while the core and AXI resets are both asserted, and a reset of one
       domain keeps it. The sign bits are inverted after the port register selects zero for reset
       and disable, so zero amplitude is 0x8000 on each lane in every cycle.
     - Bench runs with the bit set through a core reset alone and an AXI reset alone, judging
       ``dac_data`` in every cycle, and the four-state reset run (``make check-four-state``), both
       on the patched RTL (run 012).
   * - E3
     - A repair round like the ECO stage of release 1.0 locks only the cells whose master it did not
       change. A start cell that repair upsizes is then moved by detailed placement, and the frozen
       placement check fails.
     - serious
     - No start cell is moved or resized in any ECO round, repair included. Start cells are LOCKED
       and dont_touch, and repair buffers the nets it touches and sizes new cells only.
     - ``signoff frozen`` on the ECO layout, with 0 moved start cells as a goal (run 013).
   * - E4
     - A start database rebuilt from the history of the release commit cannot be shown in a clean
       checkout to equal release 1.0, and a start built with changed tools would pass unnoticed.
     - serious
     - The frozen RTL and scripts stay in place and every change of the ECO is a patch applied to a
       copy, so the start is the build of the unchanged tree. Digests of the database, DEF, GDS and
       LEF of release 1.0 are recorded with the tool versions and compared before any patch is
       applied.
     - The digest comparison, seen to fail once on a changed start. ``signoff frozen`` (run 013).
   * - E5
     - Copying the whole fan-in cones of the changed registers brings the AXI read-back tree into
       the ECO, with the coefficient select and both mixer adders.
     - minor
     - The cones are cut at nets that are equal in both netlists.
     - The cells added and removed in the run record of the ECO, against its goals (run 013).
   * - E6
     - Taken straight from the mixer at the east edge, the clip flag would reach the register file
       in the west through the mixer adder, about 140 um of wire and the counter adder in one cycle.
     - minor
     - The clip flags are registered beside the mixer. ``CLIP_COUNT`` and ``STATUS.clipped`` show a
       clip one cycle after its sample, as the interface reference states.
     - ``signoff slack``, and the worst paths through the new logic in the run record (run 013).
   * - E7
     - A release 1.0 driver that writes CTRL with reserved bits set now changes the DAC format, and
       no register tells release 1.1 from 1.0.
     - minor
     - Software writes the reserved CTRL bits as 0, by read-modify-write. Release 1.0 answers SLVERR
       at the address of ``CLIP_COUNT``, which tells the releases apart.
     - The interface reference (Register port, Address map).
   * - E8
     - The bench rule of release 1.0 that ``dac_data`` is 0 while ``dac_valid`` is 0 contradicts the
       zero of offset binary.
     - minor
     - In the patched bench the rule is zero amplitude in the selected format.
     - The patched bench in both formats (run 012).
   * - E9
     - Filler cells that the ECO removes and places again count as removed start cells in the frozen
       placement check.
     - minor
     - None needed: the frozen placement check does not count filler cells (a start with one
       filler cell moved showed no change), so the filler cells need no exception. The removed
       gates of the patch and the new clock sinks are the listed exceptions, with their reason.
     - ``signoff frozen`` (run 013).
   * - E10
     - The sign-off of an ECO configuration needs a locked limits file of its own name, and without
       one it cannot run on locked limits.
     - minor
     - ``shiraz_awg_eco1.limits.toml``, with the limits of ``shiraz_awg``, is in the lock.
     - ``signoff lock`` (run 013).
   * - M1
     - A write that changes ``CTRL[2]`` loads or releases the timebase. A version probe on a running
       channel with an active-high line holds the timebase at ``TIMEBASE_LOAD``, drops the pending
       segments as late and takes the channel off the chip's common time until the next pulse.
     - serious
     - The bit is written after the power-up reset and before the aligning ``timebase_sync`` pulse,
       with no command before it, and the probe runs in that window after the ``CLIP_COUNT`` probe.
       The interface reference gives the exact cycles, a CTRL write and a sync edge in one cycle
       included.
     - Bench parts of ``test=timebase``, ``test=regs`` and ``test=resets``: the bit changed with the
       line idle and mid-segment, the bring-up order, a write and a sync edge in one cycle (run 015).
   * - M2
     - After a scan shift the flip-flop of ``sync_active_low`` holds scan data, and a reset of one
       domain keeps it, so an active-high line stays held and a read-modify-write driver never
       clears the bit. ``offset_binary`` has the same gap since release 1.1.
     - serious
     - After a shift ``rst_core_n`` and ``rst_axi_n`` are asserted together, as at power-up, as the
       interface reference and the integration notes state for releases 1.1 and 1.2.
     - ``make check-scan-shift-eco2``, which loads 1 into both bits, resets both domains together
       and sees both at 0, and ``check-scan-shift-eco2-fail``, where each domain's reset alone and
       no reset leave them at 1 (runs 016 and 017).
   * - M3
     - The finder drives a changed endpoint with a mux on its old D net, so ``CTRL[2]`` would add an
       AO22 level that no sizing can help behind the read-back of ``acknowledge_rdata[2]``, in the
       group whose worst slack is +12.6 ps.
     - serious
     - The term joins the clip count's select of bit 2 at its data input, with its select tied
       high, so nothing is added behind the read-back of release 1.0. Before the run bit 2's worst
       path had +76.7 ps at SS and the paths through the select and data inputs +226.5 ps and
       +651.9 ps, which cover one AO22 level and its detour.
     - ``signoff slack``, and bit 2's paths before and after in the run record: +76.9 ps at SS
       after, +139.6 ps through the new select (run 016).
   * - M4
     - The incremental router rips up neighbours and clock trunks (release 1.1 rerouted at least 51
       nets whose pins never changed), so a bound on rerouted nets and frozen upper layers would
       fail with nothing left to repair them.
     - serious
     - The changed nets are routed in a session of their own with every other net held as special
       wiring and the clock rule's spacing kept, and their wires are spliced into the release 1.1
       DEF. The bound is the 20 changed nets, tie nets included.
     - ``make eco2-check-final-wires`` and its failing case, ``signoff frozen`` with ``layers`` and
       the ``nets_rerouted`` goal at 20 (runs 016 and 017).
   * - M5
     - Start digests from a rebuild made now, with versions that omit the patch finder's interpreter
       and libraries and the GDS merge, would pass a release 1.1 rebuild that differs from the
       released one in one cell or wire.
     - serious
     - The digests of the database, DEF, GDS and abstract are taken from the release build of run
       014, with every tool and package version, and compared before patching.
     - ``make eco2-start-check`` and ``eco2-start-check-fail``, a DEF with one wire moved by a track
       (run 016).
   * - M6
     - A whole-layer covering abstract hides the M4 and M5 pin stubs from chip pin access, covering
       M9 blocks the chip straps at the supply pins, and leaving M1 to M7 open loosens the keep-out.
     - serious
     - M1 to M8 are covered, cut back by one pitch around each signal pin on its layer, with the
       minimum width as the covers' design rule width, M9 carries the supply pins alone, and the
       keep-out is unchanged. The integration notes list the abstract as changed.
     - ``make eco2-check-abstract`` and its eight failing cases, and ``make eco2-abstract-trial``,
       which routes all 261 signal pins of a chip trial (run 016).
   * - M7
     - An XOR at the port register's D pin, behind its synchronous reset, would load the timebase
       once after each core reset with the bit kept at 1.
     - minor
     - The inversion sits in front of the reset selection.
     - ``signoff equiv`` and ``signoff rtl``, the proof of the patch before routing, and the reset
       parts of ``test=resets`` (runs 015 and 016).
   * - M8
     - The nearest south cluster lies about 85 um from the port register, and a spare flip-flop's
       output reaches the 320 ps slew limit near 120 um of wire.
     - minor
     - The XOR2 is the spare next to the port register (west5, 5 um away), and the bit's true value
       is driven by a spare INVx2 beside the flip-flop.
     - ``signoff electrical`` and ``signoff slack`` (run 016).
   * - M9
     - Renaming the used spare flip-flop reads as one cell removed and one added, and spare masters
       and links may differ from the specification after the release 1.1 repair.
     - minor
     - The spare keeps its instance name, and the spare list and masters are read from the release
       1.1 layout.
     - ``signoff frozen`` with ``base_layers`` and the cell goals at 0 (run 016).
   * - M10
     - Patching the 1.1 copy in place would make the configuration of release 1.1 judge 1.2 sources.
     - minor
     - Release 1.2 has source and layout folders of its own (build/eco2).
     - ``make signoff`` of all three configurations (run 017).

Release 2.0 plan review
=======================

Run 018 is the bench, coverage and mutants of the grade, run 019 its trial and run 020 its layout
and whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - The sign-off adds the first clock's period to every bench run, and the locked bench runs
       clk_cmd at 4/3 of the core period, 1.111 ns. With clk_cmd declared at 1.333 ns no run
       applies it within 1%, so the bench check would fail on every landing.
     - serious
     - clk_cmd is declared and timed at 1.111 ns (900 MHz), tighter than the 750 MHz of the chip.
       The command port keeps 1111 - 600 - 40 = 471 ps and the 0.7 ns bound stays below the
       period. The bench is as locked, and the chip's own ratio of 1.6 is not simulated, as
       Shiraz-AWG releases lists under Open items.
     - ``signoff design`` and ``signoff bench`` on ``shiraz_awg_fast``, whose runs applied 0.834,
       1.668 and 1.111 ns (runs 018 and 020); the grade's constraints and design description give
       1.111 ns.
   * - R2
     - 0.833 and 1.667 ns have no common period, so the timer pairs core edge 2 with axi edge 1
       and gives core-to-axi paths a window of about 1 ps, and 1.667 ns lies above the limit of
       1.6667 ns.
     - serious
     - The constraints derive clk_axi as twice clk_core from one variable (833.3 and 1666.6 ps),
       and the request paths from clk_axi into clk_core joined the trial's classes.
     - ``make fast-request-path``: the request toggle into ``u_regs`` is timed over 833.3 ps with
       no warning, and ``fast-request-path-fail`` fails with clk_axi at 1666.7 ps (run 018);
       ``signoff sdc`` and ``signoff slack``, where the requests keep +226.6 ps (runs 019 and 020).
   * - R3
     - The view check judges clock-to-output arcs from the clock pin with the far side at 0, so
       they hold the insertion delay. At 1.2 GHz the DAC arc must fit 408 ps and the command
       output arc 471 ps, and release 1.1 gave 451.8 and 523.7 ps.
     - serious
     - The check keeps its rule. The tree uses SLVT buffers, the mixer and DAC registers have a
       short free-running branch of their own held at about 220 ps, clk_cmd keeps its own short
       tree, and the cells from each DAC register and from ``timebase_sync`` to their pins or
       registers are SLVT. A first tree with 1.x's buffers left the DAC arc at 437 ps, and hold
       buffers that repair put on the shared scan link kept it at 427 ps until the next scan
       flop was moved behind a buffer of its own.
     - ``make check-views`` on the grade's Liberty: DAC 313.3 ps, command output 278.1 ps,
       ``timebase_sync`` setup at the latest insertion 284.2 ps against 308.3 ps; ``make
       fast-clock-report``: ``u_mix`` registers at 220.5 to 222.1 ps, clk_cmd port registers at
       130.0 to 131.7 ps, clk_core skew 72.3 ps (run 020).
   * - R4
     - A locked pending row ``*`` has no colon, so it was thought to open no item.
     - minor
     - Not a fault. The locked row matches every key of the grade, and the grade closed with no
       pending row of its own.
     - ``signoff lock`` on ``shiraz_awg_fast`` (run 020).
   * - R5
     - The outline stays, so cells that the grade adds raise the starting utilization above the
       54% of release 1.x, and the floorplan check read only the flow's setting, which the fixed
       die overrides.
     - minor
     - The floorplan check measures the starting utilization from the grade's first synthesis on
       the fixed outline and prints a figure above 54% as a note. The trial's classes closed by
       threshold swaps and sizing at placement (12,653 threshold swaps against 1,357 cells sized
       up), with no register added.
     - ``make fast-check-floorplan``: 54.6%, listed (runs 019 and 020).


Release 3.0 plan review
=======================

Run 022 is the trial of release 3.0 on the release 1.2 layout, run 023 the function of its RTL,
and run 024 its layout and whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - P1
     - The idle target does not close with ``u_regs`` alone: its gateable registers save about
       0.16 mW against the 0.17 mW needed to bring 1.70 mW to 1.53 mW, and the trial bounded the
       workload only.
     - serious
     - The trial bounds idle too. The free-running registers outside ``u_regs`` are gated (the
       descriptor table's read data and read-back, the queue's head register), and the spare
       flip-flops' clock pins are tied off. The trial found lever 1 still short in idle (0.149 mW,
       0.19 mW with the spares), because leakage is a quarter of the idle power, so threshold
       recovery became an idle lever before the layout.
     - the trial's idle bound (run 022); the idle check with its limit of 1.53 mW on the final
       layout (run 024)
   * - P2
     - The bound of lever 1 used the share of cycles in which a register changes, but a gate
       follows the load condition. The coefficient stage, the carried gain and the lane phase and
       gain load at every edge and change once a segment, so the bound was about 0.46 mW too high.
     - serious
     - Lever 1 is bounded by the share of cycles with the load condition false, and the share of
       value changes bounds a lever 2 of its own, which gives those registers a load condition
       that keeps every cycle's value.
     - the trial's census of 7,328 register bits and its table of bounds by lever and unit
       (run 022: lever 1 4.89 mW, lever 2 0.54 mW at the workload)
   * - P3
     - A leaf gate adds 45 to 52 ps at SS, and a tree that balances branch means and treats its
       clock pin as a plain sink lets skew grow past 80 ps. Hung high, a gate is clocked early
       against its enable, and a later clock at the ``u_regs`` interface registers eats the
       +16.2 ps FF hold of the request paths.
     - serious
     - Each leaf gate keeps its size, stands among its registers and drives a buffer of its own
       for each group of at most 20 registers, hung where their arrival matches their branch. The
       request capture and acknowledge registers stay ungated. The clock report lists each leaf
       gate with its clock, its registers' arrival and its enable check.
     - the clock report with the leaf gates judged and the sign-off's gating, setup and hold
       checks (run 024)
   * - P4
     - About a hundred new enables enter the mutant draws, a mutant that only adds loads is
       replaced only by a proof decided within about a minute, and the locked bench allows no new
       test.
     - serious
     - Gated registers lose their hold mux, counters are gated only where the draws leave no
       survivor, and the four draws ran on the 3.0 RTL before the layout. One survivor of seed 2
       lies in a new enable (the coefficient stage's comparison in bit 12) and is listed, since
       the bench is locked.
     - the default draw 30/30 and 17/20, seeds 1 to 3 26, 29 and 27 of 30 (run 023)
   * - P5
     - CI took 957 s with release 2.0, and 3.0's coverage and a mutant draw would bring it to
       about 23 minutes.
     - moderate
     - CI runs the lock, design, bench and coverage of ``shiraz_awg_lp``, its flow through
       placement with the equivalence of both netlists and the early check. Its mutant draw and
       the comparison with the 1.2 RTL run with ``make function-lp``, as the README says.
     - CI on a fresh clone with an empty HOME passed in 1,073 s on commit 0a8f418 and in 1,112 s on
       commit 41e3b97, each with a sign-off run sharing the machine (runs 024 and 025)


Release 4.0 plan review
=======================

Run 026 is the function of the long-shape derivative (bench, coverage, mutants, the two-kind smoke
test and equivalence), run 027 its trial on the first synthesis, run 028 its first full pass to
GDS, run 030 its closure and run 031 its release.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - L1
     - The insertion hazard counted straight-line distance. The clock pin of ``fakeram_256x128``
       is at its north end (y 83.57 of 84 um), so with the banks in R0 or MY the end banks' clock
       pins are about 238 um from the root by routed distance, against 162 um in release 3.0.
       That adds about 40 ps to release 3.0's latest sink at 323 ps and passes 350 ps.
     - serious
     - The specification derives the insertion budget from routed distance to every bank clock
       pin before the tree is built and names two remedies, a faster trunk to the bank block or
       the banks flipped in y. The trial measured both placements and flipped the banks (MX),
       which brings their clock pins from y 152 to 69 um, because the time went on the wire north
       of the trunk and not on the trunk itself. The read buses grow by 47 um on a path with
       471 ps of slack.
     - the trial's clock distance to every bank and first tree (run 027); the clock report on
       the closed layout, every sink 278.7 to 317.4 ps and clk_core skew 77.2 ps (run 030)
   * - L2
     - A prefix on module names does not let both channel kinds compile together. Both source
       sets declare the package ``shiraz_pkg`` with the widths that change, and both ship the
       project's models of ``fakeram7_128x64`` and ``fakeregfile_64x64``, which must keep the
       kit names. A chip simulation stops on the duplicates or runs one kind with the other's
       widths.
     - serious
     - make renames every module and package of the derivative (``shiraz_long_*``, top
       ``shiraz_awg_long``), the macro models keep the kit names and are compiled once from one
       place, and a smoke test elaborates and runs one channel of each kind together.
     - ``make long-two-kinds`` and its failing case ``make long-two-kinds-fail`` (run 026), in
       CI on the release commit (run 031)
   * - L3
     - The read path was given as about 100 um after 218 ps. From the end channels' ``rd_out``
       pins to engines in the middle of the band it is 120 to 185 um routed, and the SRAM's
       typical-only 218 ps is 240 ps with the specification's 10% margin.
     - lesser
     - The trial timed the read path with that margin and the routed distances. The channel
       register stage takes the word at the channel, so the long haul to the engines has a
       cycle of its own and the read latency stays 3.
     - the trial's placed timing by class (run 027); the bank read data's +238.8 ps of setup
       at SS on the closed layout (run 030)
   * - L4
     - The toggle hazard was overstated. Bits read per cycle are unchanged (2 x 128 bits every 4
       cycles against 2 x 64 every 2), and SRAM-driven nets count in the macro group. What grows
       is the length of the buses from the channels to the engines.
     - lesser
     - The hazard names the bus length and the drivers of the first select stage. The channel
       and read data registers of the derivative load through leaf gates.
     - the power by unit of the first full pass against release 3.0 (run 028), the shape store
       unchanged at 0.762 mW on the closed layout (run 030)
   * - L5
     - The derivative's CI list left out its mutant draw, which the requirements ask for from its
       first passing landing, and at release 3.0's increment CI reaches about 1,270 s before it.
     - lesser
     - The derivative's default mutant draw joins CI, and the flows of the frozen releases
       through placement move to ``make signoff``, as the README says.
     - CI's time on a fresh clone of the release commit (run 031)

Release 3.1 plan review
=======================

Run 032 is the trial of the second low-power layout (branch stitch, release 3.0's tree and release
4.0's balance stage as it stands), run 033 its closure and run 034 its release.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - H1
     - Skew of 70 ps is out of reach of release 4.0's balance stage. The clock report takes the
       latest late arrival less the earliest early one, and the early arrival is about 0.86 of
       the late, so at 283 ps of earliest insertion about 40 ps is OCV alone. Release 4.0's stage
       judges leaf means with a 10 ps tolerance and steps of 19 to 30 ps, which leaves about
       25 ps between leaf means alone.
     - serious
     - The target is at most 75 ps, derived in the specification (Layout of release 3.1). The
       balance stage judges each leaf's earliest and latest sink inside a window of 21 ps, with
       threshold swaps of the leaf cell (5 to 15 ps) as its finest step and a tolerance of 5 ps.
     - the trial, 78.4 ps with a spread of late arrivals of 34.9 ps (run 032); the closure runs
       at half windows of 12 and 10.5 ps, 72.9 and 70.1 ps; the clock report on the hand-off
       SPEF of the closed layout, 70.2 ps with a spread of 22.7 ps (run 033)
   * - H2
     - The idle target of 1.07 mW left 3.8 uW over release 3.0's 1.066 mW, while release 4.0's
       stage added 19 uW in idle. A split costs more than a delay buffer (about 2.9 uW for a
       ``BUFx12`` clone against 0.7 uW for a ``BUFx2``).
     - serious
     - The idle target is at most 1.10 mW and the workload target at most 12.96 mW, with release
       3.0's goals of 16.6 and 1.53 mW kept. The stage prefers swaps, which add no cell, and
       counts the cells that it adds and swaps by branch; the clock group is reported against
       release 3.0's.
     - the sign-off's power and the idle check on the closed layout, by group against release
       3.0 (run 033)
   * - H3
     - The balance stage undoes release 3.0's hold guard at the macros, whose clock pins the tree
       aims 6 ps ahead of their registers for the SRAM inputs' 50 ps of hold. In release 4.0 it
       delayed the descriptor table's clock by 22 ps and FF hold fell to +6.9 ps, and the timing
       rounds after it repair only negative slack.
     - serious
     - The stage brings each macro clock pin to 6 ps ahead of the mean of its branch's registers
       and refuses a move that takes a macro input below +10 ps of FF hold. The timing rounds
       after it repair FF hold to 10 ps on every endpoint.
     - the trial's +9.6 ps at FF on a scan link whose capture leaf the stage moved (run 032);
       sign-off hold at FF on the closed layout and the worst macro input (run 033)
   * - H4
     - Measured on the remaining scan links, the hold estimate's error would include the stage's
       own moves of 15 to 30 ps and return 20 ps again.
     - lesser
     - ``make lp2-hold-estimate`` compares the estimate before routing with the extracted FF hold
       only on links whose launch and capture clocks the stage left alone, and reports the
       optimism among links within 5 and 10 ps of the margin. The margin after the stage is set
       apart (H3).
     - the trial: at most 7.0 ps of optimism within 10 ps of the margin, so 17 ps (run 032); the
       closed layout at 17 ps: at most 5.4 ps, worst FF hold +16.3 ps (run 033)
   * - H5
     - The plan quoted run 028's 4,357 and 373 hold buffers as counts before repair. They are
       after the tree's repair, and with release 3.0's tree the branch stitch left 447 buffers on
       scan links and 387 driving a scan input.
     - lesser
     - The figures are corrected and the target of at most 500 driving a scan input stands.
       ``checks/hold_buffers.py`` counts all hold buffers, those driving a scan input and those
       on scan links.
     - the trial, 1,606, 367 and 423 (run 032); the closed layout, 1,618, 201 and 232, against
       release 3.0's 4,093, 2,282 and 2,967 (run 033)

Reset entry review of releases 3.2 and 4.1
==========================================

Run 035 gives the function runs of the mend on RTL, run 036 the first layouts of both releases, and
run 037 the corrected reset vectors and the sign-off of both releases, and run 038 release 4.1's
sign-off on the layout that meets the skew target.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The plan moved the core's reset entry to the next clk_core edge that is also a clk_axi edge.
       Two core resets of the locked run ``resets`` enter between clk_axi edges, where
       ``dac_valid`` then falls a cycle later and a CTRL write lands at the later edge. A
       ``rst_core_n`` pulse shorter than the specified four cycles could also hold the core in
       reset for one clk_core cycle that no clk_axi edge saw, and the core performed the last
       write again.
     - serious
     - The entry stays at the second edge. A clk_core copy of the core's reset closes the readies
       at that edge, in mid clk_axi cycle when it falls between clk_axi edges.
     - the reset entry bench, core test, on both copies and on release 3.0 (run 035)
   * - R2
     - The readies' gate from the clk_core copy switches 1 ns before the clk_axi edge at which the
       master samples, against 0.8 ns of output budget, which leaves about 140 ps for the
       register, the gate and the wire to the pin.
     - serious
     - The tree step clocks the register through a buffer of its own on the net above its leaf
       (``lp3/flow/early_sinks.tcl``), about 20 ps ahead of its branch, and the balance stages
       leave it there.
     - sign-off of both releases: slack PASS, +22.0 ps at SS on the readies in release 3.2
       (run 037) and +25.1 ps in release 4.1 (runs 037 and 038); the trial missed by 22.2 ps
       with the leaf 46 ps late (run 035). The Liberty view check, which counts from the clk_axi
       pin, fails on the arc, and no tree within the skew target can meet it (runs 036 to 038,
       open).
   * - R3
     - The locked run ``resets`` expected a CTRL write offered as the core enters reset between
       clk_axi edges to be taken and answered SLVERR, which the mended port refuses.
     - serious
     - None in the design, because the requirement forbids the transfer. The lock's corrected
       vectors of release 3.2's copy expect the write held until the release and answered OKAY.
       Release 3.2's generator and release 4.1's (``tests/cases/long2``) give the same vectors
       by the same rule.
     - the locked bench on both copies, 17 of 17 runs, with gate-level runs, coverage and
       mutants in the sign-off of each; the corrected run fails on release 3.0's RTL; ``make
       lp3-cases long2-cases`` and their ``-fail`` targets (run 037)
