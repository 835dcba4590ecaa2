========================
Shiraz-AWG specification
========================

Design
======

Shiraz-AWG is one flux and coupler pulse generator channel of the qubit control chip. It plays
stored pulse shapes at timestamped start cycles, shifted by a fraction of a sample and scaled by a
gain, and delivers two signed 16-bit samples per clk_core cycle to the DAC (2 GS/s at 1.0 GHz). The
block is one flat module, ``shiraz_awg``, in ASAP7 with about 39,000 cells and ten SRAM macros. It
is hardened once and placed 64 times on the chip. It has no hardened partitions, because the eight
shape banks feed both engines and a partition edge would cut the widest bus of the design.

Commands enter on the west edge in the clk_cmd domain and wait in a two-clock command queue. The
sequencer on clk_core takes each command shortly before its start cycle, reads its descriptor and
hands the segment to one of two engines. The engine prefetches shape words from eight
word-interleaved banks and, from the start cycle on, streams two samples per cycle into its
interpolator. The interpolator shifts the shape by the start phase, the gain stage scales it, and
the mixer adds both engines with saturation and drives the DAC bus on the east edge. Registers,
interpolator coefficients and shape memory are reached through a 32-bit AXI4-Lite port on clk_axi.

The ports, the register map, the command and descriptor fields and the outcome of requests that
meet on one resource are given in the interface reference. Chip-level use of the block is covered
by the integration notes. Additions of release 1.1 are marked (new in 1.1), and those of release 1.2
(new in 1.2). The 1.2 GHz grade of release 2.0, the low-power layout of release 3.0 and the
long-shape derivative of release 4.0 are given in sections of their own at the end.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - instance
     - module
     - clock
     - contents
   * - ``u_axi_port``
     - ``shiraz_axi_port``
     - clk_axi
     - AXI4-Lite channel registers, one transfer in flight
   * - ``u_regs``
     - ``shiraz_regs``
     - clk_core
     - control, status, error counters, timebase load value, staging registers of the descriptor
       and shape windows, clip counter (new in 1.1), sync polarity (new in 1.2)
   * - ``u_cmd_queue``
     - ``shiraz_cmd_queue``
     - clk_cmd and clk_core
     - 64x64 two-clock register file, Gray pointers, reset handshake and the two reset
       synchronizers of the queue
   * - ``u_timebase``
     - ``shiraz_timebase``
     - clk_core
     - ``timebase_sync`` port register, 32-bit cycle counter with synchronous load
   * - ``u_sequencer``
     - ``shiraz_sequencer``
     - gated (sequencer)
     - lookahead, descriptor read, engine choice, booking counters, late, bad and collision
       checks
   * - ``u_desc_table``
     - ``shiraz_desc_table``
     - clk_core
     - 128x64 single-port macro
   * - ``u_shape_store``
     - ``shiraz_shape_store``
     - gated (banks)
     - eight 256x64 banks (``u_bank0`` to ``u_bank7``), bank arbiter, two read buses
   * - ``u_engine0``, ``u_engine1``
     - ``shiraz_engine``
     - gated (one gate each)
     - playing context and four pending contexts, address generator, prefetch buffer, sample
       window, lane stream register
   * - ``u_interp0``, ``u_interp1``
     - ``shiraz_interp``
     - gated (datapath)
     - ``TAPS`` taps for each of two lanes
   * - ``u_coef_store``
     - ``shiraz_coef_store``
     - gated (datapath)
     - 16 phases of ``TAPS`` coefficients, 16 bits each
   * - ``u_gain0``, ``u_gain1``
     - ``shiraz_gain``
     - gated (datapath)
     - one multiplier per lane with rounding
   * - ``u_mix``
     - ``shiraz_mix``
     - clk_core
     - sum of both engines per lane, saturation, DAC output register, clip flags (new in 1.1)
   * - ``u_clock_enables``
     - ``shiraz_clock_enables``
     - clk_core
     - one enable register per regional gate
   * - ``u_cg_*``
     - ``shiraz_clock_gate``
     - clk_core
     - the five regional gates
   * - ``u_rst_core``, ``u_rst_axi``
     - ``shiraz_reset_sync``
     - per domain
     - reset synchronizers of the core and the AXI port

Cells that synthesis must not restructure sit behind wrappers. ``shiraz_sram_256x64``,
``shiraz_sram_128x64`` and ``shiraz_rf_64x64`` hold the macros ``fakeram_256x64``,
``fakeram7_128x64`` and ``fakeregfile_64x64`` as ``u_macro``. ``shiraz_clock_gate`` holds
``ICGx4_ASAP7_75t_R`` as ``u_icg``, and ``shiraz_sync`` is a two-flop synchronizer. The behavioural
models of the three macros in rtl/models are the project's own, because the kit's models are
missing or have other ports. They are used by simulation only.

Tap count
---------

The only top parameter is ``TAPS``, the interpolator tap count (allowed 3 to 5). It was set once
from the first synthesis to the value whose cell count comes nearest the estimate of 50,000 cells.
Nothing else was sized to reach a cell count.

=========  =========================
``TAPS``   cells, first synthesis
=========  =========================
3          30,252
4          35,320
5          38,943
=========  =========================

No allowed value reaches the estimate, and ``TAPS`` = 5 comes nearest, so it is the default of the
top and the tap count of the design. The current netlist at ``TAPS`` = 5 has 39,359 cells, and the
floorplan is sized from it.

The planned size is therefore corrected to about 40,000 synthesized cells. The specification's cell
ceiling is 80,000, twice that estimate, because synthesis settings alone move the count by half.
The outline was fixed at RTL freeze (181.062 x 129.33 um, 23,416.7 um2, from 54% starting
utilization) and is held as a goal on the die area between 23,410 and 23,420 um2.

Pipeline
--------

Cycle n is the interval after rising edge n of clk_core. The timebase reads V in cycle n when its
register holds V between edges n and n+1. If the timebase reads the start cycle S of a segment in
cycle c0, the segment's first sample reaches the DAC port in cycle c0 + 10.

=========  ======================================================  =====================
cycle      stage                                                   latency
=========  ======================================================  =====================
c0         timebase reads S, the engine matches the start
c0 + 1     the engine selects the first samples from its buffer
c0 + 2     engine lane stream register                             ``ENGINE_LATENCY`` 2
c0 + 6     interpolator output register                            ``INTERP_LATENCY`` 4
c0 + 9     gain output register                                    ``GAIN_LATENCY`` 3
c0 + 10    mixer output register, which is the DAC port            ``MIX_LATENCY`` 1
=========  ======================================================  =====================

The match latency ``L`` (``MATCH_LATENCY``) is therefore 10 cycles, within the 12 that the
requirements allow, and it is the same for all segments. Each unit meets its latency exactly. A
unit may move work between its stages to close timing but does not add one. The 16x16
multipliers take at least two stages, and no stage holds more than about 25 gate levels at the slow
corner. Bank conflicts and register traffic never move a sample in time.

The sustained workload is a segment of ``16 - (TAPS - 1)`` samples every 4 cycles, with mixed
start lanes, on alternating engines, so that both engines always play. With ``TAPS`` = 5 a segment
has 12 samples and gives 16 output samples (8 cycles). The workload gives two samples per cycle at
the DAC and one segment every 4 cycles.

Slots and segments
------------------

Each engine produces a stream of output slots, two per cycle. Slot s = 2c + l is lane l of cycle c,
and lane 0 is the earlier sample. A segment of length n that starts in cycle c0 on lane l starts at
slot s0 = 2 c0 + l and owns slots s0 to s0 + n + TAPS - 2, which is n + 4 slots with ``TAPS`` = 5.
Slot s0 + i carries sample i for i < n, and the last ``TAPS - 1`` slots carry a zero sample, so
that the interpolator's response to the last samples is played out. Each owned slot carries the
segment's tag (valid, phase, gain). A slot that no segment owns carries valid 0 and a zero sample.

The next segment on the same engine may start at slot s0 + n + TAPS - 1 or later. Each lane carries
its own tag, coefficient set and gain down the pipeline, so one segment can end on lane 0 and the
next start on lane 1 of the same cycle. Note that the rule is kept by slot, not by cycle. An
engine whose segment starts on lane 1 and owns 16 slots is booked up to lane 0 of the ninth cycle,
so it cannot take a segment that starts on lane 0 eight cycles later.

Formats
-------

Samples are signed 16-bit. Gains are signed Q1.15 and interpolator coefficients signed Q2.14 (unity
is 16384). A command carries a start cycle, a start lane, a descriptor index, a gain, a phase in
sixteenths of a sample and a flag that selects the descriptor's default gain. A descriptor carries
the first sample address, the length (1 to 8192) and the default gain. The bit fields are given in
the interface reference.

The shape memory holds 8192 samples. Sample address a has 13 bits, and word index w = a[12:2]
selects bank w[2:0] and row w[10:3]. Consecutive words therefore fall in consecutive banks, and a
segment's reads rotate through all eight. Sample i of a segment that starts at address a0 is at
address (a0 + i) mod 8192.

Releases
--------

Release 1.0 is commit 6e0def5 and is signed off. The RTL of release 1.0 was frozen at commit 436741d
with ``TAPS`` = 5, and a later RTL change needs a reason from a report, a review or a failing test.
The one change in release 1.0 after the freeze is to the assertions of the engine and the sequencer,
made because they fired from a random start before reset (run 007). It leaves the synthesized
netlist as it was.

The freeze of release 1.0 stands, and rtl/ stays at release 1.0. Release 1.1 changes the RTL only by
the ECO patch ``eco/patches/01-rtl.patch`` (new in 1.1), which is applied to a copy of the sources.
It is made because the chip's DAC takes its samples in offset binary, and because software needs to
see when the mixer saturates. The patch adds ``CTRL.offset_binary``, ``CLIP_COUNT`` and
``STATUS.clipped`` and changes nothing else. Any other change of release 1.1 to the frozen sources,
such as the testbench or the constraints, is a patch of its own in the same folder.

The layout of release 1.1 is an ECO on the routed layout of release 1.0, as described under
Floorplan. The layout figures in this specification are those of release 1.0.

Release 1.2 changes the RTL only by the patch ``eco/eco2/patches/05-rtl.patch`` (new in 1.2), which
is applied on top of the patches of release 1.1. It adds ``CTRL.sync_active_low``, which inverts
``timebase_sync`` ahead of the reset selection of its port register, and changes nothing else. It is
made so that a channel can take its aligning pulse from a ``timebase_sync`` line that is active low,
with every output as in release 1.1 while the bit is 0. The model, the vector generator and the
testbench of release 1.2 are the patches 06 and 07 in the same folder. The layout of release 1.2 is
an ECO in metal only on the layout of release 1.1, made from its spare cells, so that every cell of
release 1.1 stays as it is.

The patch of release 1.1 is found by ``eco/find_patch.py`` (new in 1.1). Both netlists, the final
netlist of release 1.0 and the synthesized netlist of the patched RTL, are simulated from the same
values on every register (by name), input port and macro output, with patterns aimed at the nets
that rarely take one of their values. A register, output port, macro input or clock gate enable
whose input differs, or that reads a new register, is a changed endpoint. Its cone is walked back
through the new netlist and cut at the first net that equals a net of release 1.0, so that only
the differing logic is copied. Where most of an endpoint's old input still holds, the endpoint is
driven by a mux on its old net instead, and the finder proves that mux with a solver. The gates of
release 1.0 that are left without a load are removed. The patched database is then proved equal
to the synthesized netlist of the patched RTL, register by register, before anything is placed.

The patch of release 1.2 (new in 1.2) is made from spare cells and wiring alone. The finder, run on
the final netlist of release 1.1 and the synthesized netlist of the 1.2 sources, finds three
changed endpoints, the new register ``sync_active_low``, the D input of the timebase port register
and that of bit 2 of the read data, and copies their cones as 71 new cells, which no spare set can
give. The patch is therefore written in the spare kinds in ``eco/eco2/patch.txt``, as seven gates on
nets of release 1.1 that carry the terms that it needs:
the CTRL write that loads ``offset_binary``, the term that is false only with both resets
asserted, ``access_wdata[2]``, and two decode nets that are both low exactly when a read of CTRL
ends. The spare flip-flop holds the bit, with a NOR2 and an AO22 for its clear and load, and a
spare INVx2 drives its true value to the XOR2 in front of the port register's reset gate and to
the read-back. The read-back joins the clip count's select of release 1.1, an AO22 whose B pair
carries the read-back of release 1.0: its A pair now takes a spare AO22 of both the clip count and
``CTRL[2]``, and its select input is tied high, so that no level is added behind the read-back of
the other registers. The whole patch is proved equal to the synthesized netlist before routing,
with the registers matched by function, because the unused spare flip-flops have no partner.

``eco/eco2/spare_patch.py`` reads the spare list and masters from the release 1.1 layout and gives
each patch cell the free spare of its kind with the least distance to the cells that it connects
to, where a connection to a net with less than 150 ps of setup slack counts four times. The
register takes a west cluster, next to the register file, and keeps its instance name, its place in
its chain and its clock leaf. The changed nets are routed in a session of their own, in which
every other net of the release 1.1 layout, the clock nets included, is held as special wiring and
each wire of a non-default rule is kept at that rule's spacing, and their wires are then put into
the release 1.1 DEF, so that no other net changes. The abstract of release 1.2 covers M1 to M8 over
the whole outline (integration notes, Release 1.2), so that the abstract no longer follows the
routed wires.

Release 2.0 is the function of release 1.2 at a clk_core of 1.2 GHz, laid out anew, and is given
under The 1.2 GHz grade.

Timing of a segment
===================

The timing constants stand in the package ``shiraz_pkg`` (rtl/shiraz_pkg.sv).

=======================  =======  =========================================================
constant                 value    meaning
=======================  =======  =========================================================
``MATCH_LATENCY``        10       cycles from the timebase reading S to the first sample
``MIN_LEAD``             10       a command taken with a lower lead is late
``LOOKAHEAD``            16       the head command is taken once its lead is at most this
``SEQ_INTERVAL``         4        cycles from taking one command to taking the next
``PENDING_DEPTH``        4        pending contexts per engine, beside the playing one
``DESC_READ_LATENCY``    2        a descriptor read issued in cycle r returns in cycle r + 2
``SHAPE_READ_LATENCY``   3        a bank read granted in cycle g returns, registered, in g + 3
=======================  =======  =========================================================

Taking a command
----------------

The timebase is a 32-bit counter on the free-running branch. It is 0 after reset, counts one per
cycle and is loaded by ``timebase_sync``. The lead of a command is the signed 32-bit difference
(start - timebase). All comparisons of a start or end with the timebase are taken this way. They
hold across the 2^32 wrap, and a start must lie less than 2^31 cycles ahead.

The sequencer examines the queue head in every cycle in which it holds no command and at least
``SEQ_INTERVAL`` cycles have passed since it last took one. A head is first examined in the cycle
after it is presented, once the sequencer's region has been ready for a cycle. A command whose lead
is below ``MIN_LEAD``, including one whose start has passed, is taken and dropped as late. A
command whose lead is at most ``LOOKAHEAD`` is taken. Any other command waits at the head, and the
commands behind it wait too, because the queue is in order. Commands are expected in
non-decreasing start order. One that is not is examined like any other.

In the cycle in which it takes a command, the sequencer starts the descriptor read and picks the
engine, because the choice depends on the segment's first slot alone. An engine is free for the
segment if its last booked slot lies before the segment's first slot and it holds fewer than
``PENDING_DEPTH`` pending contexts. If both engines are free, the one whose last booked slot is
earlier takes the segment, engine 0 on a tie. When the descriptor returns, a length of 0 or more
than 8192 makes it a bad descriptor, and the command is dropped and counted bad. Otherwise, if
neither engine was free, the command is dropped and counted as a collision. The checks run in the
order late, bad, collision, and a dropped command is counted once. The gain of the segment is the
descriptor's default gain if the command's flag is set, and the command's gain otherwise.

Booking is held per engine as a count of slots from the first slot of the current cycle, which runs
down by two each cycle, not as an absolute end cycle. A timebase load therefore leaves it correct.

Minimum lead
------------

The minimum lead covers the queue read, the descriptor read, the wake-up of the gated regions and
the first prefetch. The worst case is a command taken at a lead of exactly 10 in cycle t, for an
engine that is gated off, with a start address whose first two samples lie in two words (a0[1:0]
= 3, lane 0), and with one of those words losing a bank conflict.

========  ==============================================================================
cycle     event
========  ==============================================================================
t         head examined at lead 10 and popped, descriptor read started, engine chosen,
          enable registers set at edge t + 1
t + 1     descriptor read in the macro, the gates pass edges from t + 2
t + 2     descriptor returned, ``ready_engine`` is 1, context written at edge t + 3
t + 3     first word requested, loses a conflict with the other engine
t + 4     first word granted
t + 5     second word requested and granted, because the engine lost the last conflict
t + 8     second word returned, written into the prefetch buffer at edge t + 9
t + 9     earliest cycle in which the engine can select the first samples
t + 10    the timebase reads S, the engine matches the start
t + 11    the engine selects the first samples
========  ==============================================================================

The words must be in the prefetch buffer by cycle c0 + 1, so a segment could start as early as
c0 = t + 8, and ``MIN_LEAD`` = 10 keeps two cycles in hand. The two wake-up edges of the gate fall
inside the descriptor read. The bank and datapath enables are set at the same edge as the
engine's, so their regions are ready by cycle t + 2 as well. A request loses at most one cycle,
because the engine that lost the last conflict wins the next, and register accesses never delay
an engine read. The first segment after a long idle and a command taken at exactly ``MIN_LEAD``
therefore play at ``L``.

After the pop in cycle t the sequencer holds the command in cycles t + 1 and t + 2, writes the
context in cycle t + 2 and updates the engine's booking at edge t + 4. The next command can
therefore be taken in cycle t + 4 against the new booking, which sets ``SEQ_INTERVAL`` to 4 and
meets the rate of one segment every 4 cycles. The queue presents the next head 3 cycles after a pop
(cycle t + 3), so it is examined in cycle t + 4.

Lookahead and pending contexts
------------------------------

Two bounds fix ``LOOKAHEAD``. Two commands with one start are taken ``SEQ_INTERVAL`` cycles
apart, so the second is in time only if the first was taken at a lead of at least
``MIN_LEAD + SEQ_INTERVAL`` = 14. The same margin lets the sequencer take a command that reached the
window while it was busy with another. In the other direction, commands are taken at most one every
``SEQ_INTERVAL`` cycles and at most ``LOOKAHEAD`` cycles before their start, so at most
``LOOKAHEAD / SEQ_INTERVAL`` segments have been taken and not yet started. If they all go to one
engine, that engine must hold them all, or a command that the window took is refused for want of a
context. With 16 cycles and four pending contexts both bounds are met, and the pending count alone
does not refuse a command.

Two contexts per engine (the playing one and one next) are not enough. With a long segment on one
engine and a 4-cycle segment every 4 cycles on the other, the next context of the busy engine frees
only when its previous segment starts, 4 cycles before the following start. A command for that
engine can then be written only at a lead of 4, below ``MIN_LEAD``, and segments are dropped as
late. Each engine therefore holds its playing context and four pending ones.

Timebase load
-------------

A ``timebase_sync`` load makes the timebase jump. Segments that are playing finish. All pending
contexts of both engines are dropped and counted late. A command held by the sequencer (taken and
not yet written to an engine) is dropped and counted late if it would have been written, that is
if its descriptor is good and an engine was free for it. A held command with a bad descriptor, or
one that found no engine free, is counted bad or as a collision as it would have been without the
load. Each engine's booking becomes the remaining slots of its playing segment. Commands still in
the queue, including one taken in the load cycle itself, are examined against the new time, and in
that cycle the engine choice sees only the playing segments. The port timing of the load is given
in the interface reference.

The port register of ``timebase_sync`` in ``u_timebase`` samples the line XOR
``CTRL.sync_active_low`` (new in 1.2), which it reads straight from its flip-flop in ``u_regs``. The
XOR lies ahead of the register's synchronous reset, so the register reads 0 through a core reset in
either polarity, and the first edge after the release samples the line. Had the polarity been
applied behind the register, the cleared register would read as active with the bit at 1, and the
timebase would load once after every core reset. A line sampled active in consecutive cycles loads
the timebase in each of them, so a held load keeps dropping what the sequencer takes.

Underrun
--------

A slot whose sample is not in the prefetch buffer when it is needed outputs a zero sample and sets
the sticky underrun status bit. Under the stated workloads this must never happen, and the
engine's assertion ``no_underrun`` fails any bench run in which it does. The prefetch buffer of
each engine holds 8 words (32 samples, 16 cycles of play at two samples per cycle). Its fetcher
can request a word in every cycle, and a request waits at most one cycle for a conflict, so it
stays ahead of the two samples per cycle that the engine consumes.

Arithmetic
==========

The datapath is bit exact. Each unit selects zero for an invalid lane with a multiplexer instead
of relying on a multiplication by zero, because the coefficient registers have no reset and hold X in
four-state simulation until they are written.

=============  ================================================  ==========================  ===========
stage          operation                                         rounding                    result
=============  ================================================  ==========================  ===========
interpolator   acc = sum over t < TAPS of c[p][t] x[k - t]       add 2^13, shift right 14    saturate 16
gain           y g                                               add 2^14, shift right 15    saturate 16
mixer          z0 + z1                                           none                        saturate 16
=============  ================================================  ==========================  ===========

Products and the interpolator sum are exact, and the sum has 35 bits, which holds any sum for
``TAPS`` up to 5. The shifts are arithmetic, so rounding is half up (toward plus infinity).
Saturation clips to -32768 and 32767. In the interpolator, p is the phase of slot k, and x[k - t]
is whatever the engine's stream holds in the earlier slot. That is a sample of the same segment, a
tail zero, or the zero of an idle slot, and not stale data. The ``TAPS - 1`` tail slots keep two
segments on one engine apart in the window. In the mixer, z_e is 0 for a slot that engine e does
not own.

=====================================  ==============
inputs                                 result
=====================================  ==============
c[p] = (16384, 0, 0, 0, 0)             y[k] = x[k]
acc = 3 x 2^13                         y = 2
acc = -3 x 2^13                        y = -1
y = 32767, g = 32767                   z = 32766
y = -32768, g = -32768                 z = 32767
z0 = z1 = 20000                        d = 32767
=====================================  ==============

DAC port register
-----------------

The mixer output register is the DAC port register. It drives ``dac_data`` with the lane 1 sum above
the lane 0 sum, and it selects zero for both lanes while the core is in reset or the DAC output is
disabled. With ``CTRL.offset_binary`` (new in 1.1) set, bit 15 of each lane is inverted after that
selection, so that the zero of reset and disable is zero amplitude in offset binary as well (0x8000
on each lane). The port register reads ``CTRL.enable`` and ``offset_binary`` straight from their
flip-flops in ``u_regs``, so a CTRL write changes both at the port in the same cycle. The formats
and the port timing are given in the interface reference.

The mixer also registers a clip flag for each lane (``u_mix.clip``, new in 1.1) on clk_core, reset
by the core reset. The flag is the saturation term of the lane's 17-bit sum (bits 16 and 15 differ),
the same term that selects the lane's limit, and it is registered at the edge that loads the
saturated sample into the port register. The register file adds the flags into ``CLIP_COUNT`` and
sets ``STATUS.clipped`` at the next edge, so a clipped sample that the port carries in cycle n is
counted from cycle n + 1. Saturation in the interpolators and the gain stages is not counted.

The flags are registered beside the mixer because the mixer lies at the east edge and the register
file in the west region, about 140 um away. Without that register the path would run from the gain
output registers through the mixer adder, across the die and through the counter's adder in one
cycle.

Net-zero shapes
---------------

The net-zero property of a pulse comes from the loaded shape. Software loads each shape with a
sample sum of zero, and the block neither forces nor checks it. The datapath keeps the sum as
follows, for a segment of n samples x[0] to x[n-1] with sum S that plays alone on its engine.

Every slot of a segment uses the coefficient set of its own phase p, and the ``TAPS - 1`` tail
slots play out the whole response, so the interpolator sums over the segment's n + ``TAPS`` - 1
slots add to C[p] S, where C[p] is the sum of the set. A net-zero shape therefore leaves a zero
sum of accumulators with any coefficient set, unity or not. Each of the two rounding steps then
moves every output sample by less than half an LSB at its own scale. The sum of the segment's
samples at the DAC port is therefore within (n + ``TAPS`` - 1)(1 + \|g\| / 2^15) / 2 of zero, and it
is exactly zero where both roundings are exact (for example the unity set of phase 0 with
g = -32768). Saturation in the interpolator, the gain or the mixer clips samples, and the sum then
moves by the clipped amount. Only the mixer's clips are counted (``CLIP_COUNT``, new in 1.1), so a
count of 0 does not show that the interpolator and the gain stayed in range. A shape that stays
net-zero at the port must therefore keep every stage inside the 16-bit range, also where two
segments overlap in the mixer. The model's tests in
model/test_net_zero.py play a net-zero shape through a fractional set, a set off unity and a
saturating case, and hold the sum to this bound.

Clocking
========

=========  =========  =========================================================================
clock      period     relation
=========  =========  =========================================================================
clk_core   1.000 ns   main clock, half the DAC rate
clk_axi    2.000 ns   synchronous 2:1 with clk_core, rising edges coincide with every other
                      clk_core edge at the pins, paths between them timed
clk_cmd    1.333 ns   asynchronous to both
=========  =========  =========================================================================

Between clk_axi and clk_core a request toggles in clk_axi and its acknowledge toggles in clk_core.
Both are ordinary timed paths with no synchronizer, and the two trees are balanced against each
other at the interface registers. The only asynchronous crossings are the command queue's pointers
and reset handshake between clk_cmd and clk_core, which go through ``shiraz_sync``, and the reset
inputs. Their bounds are derived under Sizes and margins.

Regional gates
--------------

clk_core has one root buffer at its pin and five regional gates within a few microns of it. The
root drives the gates and the buffer of the free-running branch. The timebase, the queue read side,
the register logic (``u_regs``) and its handshake, the enable registers and the mixer stay on the
free-running branch. Anything that must change while its region is gated off lives outside that
region. Synthesis may add leaf gates under the regional gates for register banks with an enable
(coefficients, prefetch slots).

Each gate takes its enable from one register in ``u_clock_enables`` beside it, with no cell between
the register and the gate's enable pin. The register holds the sleep state, because the kit's
scan flip-flops have only an inverted output, and that output drives the enable directly.

.. list-table::
   :header-rows: 1
   :widths: 17 27 28 28

   * - gate
     - region
     - set by
     - cleared when
   * - ``u_cg_sequencer``
     - sequencer
     - the queue's registered not-empty flag on the free-running side, or the sequencer busy
     - the queue is empty and the sequencer idle, with no booking count running
   * - ``u_cg_engine0``, ``u_cg_engine1``
     - one engine
     - the descriptor read for a segment that goes to that engine
     - the engine holds no context and its pipeline is drained
   * - ``u_cg_banks``
     - shape store (arbiter, read buses, banks)
     - either engine's set term or enable, or a register access to the shape window waiting
     - both engine enables are 0 and no access waits
   * - ``u_cg_datapath``
     - interpolators, coefficient store, gains
     - either engine's set term or enable, or a coefficient write waiting
     - both engine enables are 0, the interpolator and gain pipelines are drained and no write
       waits

At every edge each enable register takes the OR of its set terms, so an enable falls at the first
edge at which none of them holds. The registers reset to the open state, so that all regions see
clock edges during reset, and a region closes only after reset release, once it is idle. The
booking counters sit in the sequencer, which is why its gate stays open while either of them runs.

An enable register that is set at an edge opens its gate for the next edge, because the gate's
latch takes the enable in the low phase before that edge. The ready signal of a region
(``ready_sequencer``, ``ready_engine``, ``ready_banks``, ``ready_datapath``) is 1 in a cycle in
which its enable register was open at the last two edges. Nothing is written into a gated region in
a cycle when its ready is 0, so the first write into a region that was gated off lands one edge
after its first gated edge. A register access into a
gated region raises that region's enable through its waiting term and goes ahead once the region is
ready. The wake-up cycles count in the minimum lead.

Clock tree
----------

Each gated branch, the free-running branch, clk_axi and clk_cmd get a tree of their own. The macro
clock pins join the register tree once it is built, each on a leaf buffer of its own that is tuned
to the mean register arrival of its branch, because a macro clock pin loads as much as 40 register
pins. An early branch then gets buffers at its root until its mean arrival is within about 10 ps
of the latest branch. clk_axi and clk_cmd are held to the same mean, because the clk_axi and
clk_core paths are timed as they stand.

Targets at the slow corner are an insertion delay of at most 350 ps at every sink, macro clock pins
included, a skew of at most 80 ps within each clock across the gated and free branches, and an
arrival within 120 ps of the clock port at every regional gate. The sign-off clock figures count
registers only. The project's clock report therefore measures all three, per regional gate. On
the signed-off layout the insertion is 252 to 280 ps, the skew 58.6 ps in clk_core, 33.6 ps in
clk_axi and 37.2 ps in clk_cmd, and every gate sees the clock 35.6 to 36.0 ps after the port.

Resets
======

Each clock has its own active-low reset (``rst_core_n``, ``rst_axi_n``, ``rst_cmd_n``), asserted
asynchronously. A reset must be held for at least four cycles of its clock, with the clock running.

``shiraz_reset_sync`` contains two flip-flops with asynchronous clear (cleared by the raw input,
D tied to 1) followed by two plain flip-flops on the same clock. Only the output of the last plain
flip-flop is used, both for the synchronous resets of its domain and by any other domain. The
plain pair makes assertion synchronous as well as release. Without it, the asynchronous assertion of
one domain's reset would reach running logic of the other domain untimed (the AXI port sampling the
core reset, the core sampling the AXI reset), and one flip-flop could see it a cycle before
another. Assertion reaches the domain at the second edge after the input falls, and release at the
fourth edge after it rises, or the fifth if the first stage misses the edge.

===============================  ========  ===================================  ==================
instance                         clock     input                                use
===============================  ========  ===================================  ==================
``u_rst_core``                   clk_core  ``rst_core_n``                       core logic
``u_rst_axi``                    clk_axi   ``rst_axi_n``                        AXI port
``u_cmd_queue.u_rst_cmd``        clk_cmd   ``rst_cmd_n`` and ``rst_core_n``     queue write side
``u_cmd_queue.u_rst_queue``      clk_core  ``rst_core_n`` and ``rst_cmd_n``     queue read side
===============================  ========  ===================================  ==================

The queue is therefore reset as a whole when either of its resets is asserted. Between clk_axi and
clk_core the request and acknowledge toggles are both cleared when either reset is asserted, each
side taking the other's synchronized reset over a timed path. The queue write side learns the read
side's reset state through a ``shiraz_sync``.

ASAP7 scan flip-flops have no asynchronous reset, so only the first pair of each reset synchronizer
uses asynchronous-clear flip-flops. All other control registers reset synchronously, and datapath
registers carry no reset because a reset valid bit qualifies them. The coefficient registers and
the memories keep their contents through any reset. What a reset of one domain alone does at the
ports is given in the interface reference.

``CTRL.offset_binary`` (new in 1.1) and ``CTRL.sync_active_low`` (new in 1.2) are the control bits
that a core reset keeps. Their flip-flops in ``u_regs`` are cleared at a clk_core edge at which the
core reset and the AXI reset are both asserted, each taken from the output of its synchronizer, the
AXI reset over the timed path on which the register file already samples it. Both are asserted in
the power-up reset. If a core reset cleared the format, the port would drive 0x0000, full negative
scale in offset binary, through the reset and after it until software wrote CTRL again, which is a
full-scale step on the flux line. If it cleared the polarity, an active-low line idling at 1 would
hold the timebase at ``TIMEBASE_LOAD`` after the reset and drop every segment taken until software
wrote CTRL again. A CTRL write lands only while the core reset is released.

Assertions
==========

The engine and the sequencer carry concurrent assertions on the clock of their own region.
Synthesis and the sign-off's mutants read the RTL without them, so they add no logic.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - module
     - assertion
     - holds that
   * - ``shiraz_engine``
     - ``pending_in_range``
     - at most ``PENDING_DEPTH`` contexts are pending
   * -
     - ``queue_not_overfilled``
     - a context is written only while fewer than ``PENDING_DEPTH`` are held, or while one of
       them starts
   * -
     - ``no_segment_overlap``
     - a segment starts only on slots that the playing segment no longer owns
   * -
     - ``no_underrun``
     - every sample that a slot takes is in the prefetch buffer
   * -
     - ``read_returned``
     - the data of a bank read granted in cycle g is valid in cycle g + 3
       (``SHAPE_READ_LATENCY``)
   * -
     - ``no_write_at_load``
     - no context is written in a cycle in which a timebase load drops the pending contexts
   * - ``shiraz_sequencer``
     - ``write_into_open_gate``
     - a context is written only into an engine whose region is ready
   * -
     - ``one_write_at_a_time``
     - at most one engine takes a context in a cycle
   * -
     - ``pop_only_with_head``
     - the queue is popped only while it presents a head

Each assertion is judged at every edge of its clock at which it samples the core reset ``rst_n``
(the output of ``u_rst_core``) as 1, from the fifth edge of that clock on. Edges in reset are
excused, as are the first four, because ``rst_n`` is the last of the four flip-flops of the
synchronizer and shows their start values until the reset input has passed through all of them.
The rule relies on ``rst_core_n`` being asserted from power-up, as the integration notes require
(Resets). The engines and the sequencer run on gated clocks, so their fifth edge comes no earlier
than the fifth edge of clk_core.

The bench runs on the RTL in four states and from random starts, in which every flip-flop, latch
and memory of the block begins with a drawn value (``make bench-random``, seeds 1, 2 and 3 by
default). Every run must pass in both with the assertions live. The results are in run 007.

Modes and scan
==============

There are two modes, ``func`` and ``shift``. In ``shift`` all three clock ports carry the 100 MHz
test clock and ``scan_en`` is 1. ``scan_en`` drives the test enable (SE) of each clock gate, and
the gated regions shift with the rest.

All flip-flops are on one of 20 chains except the synchronizer stages, which are all the flip-flops
of ``shiraz_sync`` and ``shiraz_reset_sync``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
and chains do not mix clocks.

=========  ========  ==================================================
chain      clock     flip-flops
=========  ========  ==================================================
0          clk_cmd   all 80 clk_cmd flip-flops
1          clk_axi   all 95 clk_axi flip-flops
2 to 19    clk_core  the clk_core flip-flops, about 384 a chain (at most 600)
=========  ========  ==================================================

The RTL has the scan ports with ``scan_in`` unused and ``scan_out`` tied low. Scan flip-flops take
the place of the plain ones before global placement, and the chains are stitched after it. Each
chain's last flip-flop reaches its ``scan_out`` through an AND with ``scan_en``, so that the port is
0 in functional mode as in the RTL, and a chain that ends on a register without reset shows no
unknown value after reset. The
clk_core flip-flops are split by position into 18 stripes from west to east, and each chain runs up
one half of its stripe and down the other, so that it starts and ends at its ports on the south
edge. The kit's scan flip-flop has only an inverted output, which feeds the next scan input, so a
chain inverts at every stage. After a shift the flip-flops hold scan data and the synchronizer
stages arbitrary values, and each domain must be reset before functional use. ``rst_core_n`` and
``rst_axi_n`` must then be asserted together, as at power-up, because only the two together clear
``CTRL.offset_binary`` (releases 1.1 and 1.2) and ``CTRL.sync_active_low`` (new in 1.2), which hold
scan data after a shift.

Floorplan
=========

The die is a 1.4:1 rectangle. The core is sized so that the standard cells of the current netlist
and the macros fill 54% of it, and its height solves the die ratio with that area fixed (derived
under Sizes and margins). The DAC bus is on the east edge, where the DAC serializer abuts the
block. The command stream and the AXI port are on the west edge, with the command pins beside the
command queue in the north part of that edge and the AXI pins below them. ``timebase_sync``, the
resets and the scan ports are on the south edge, with the clock pins within 2 um of its middle.
Each scan chain has its two ports below the stripe of the core that it serves.

The macros have all their signal pins on one vertical edge, on M4, and each macro is placed R0 or
MY with its pins facing a channel. The eight banks (16.72 x 42 um) form a block against the north
edge, in four columns of two. The first and third columns are mirrored, so that columns one and
two turn their pins to one channel between them and columns three and four to another. Each
channel is 18.36 um wide and keeps rows of 14.31 um between the 2 um halos of its two sides. Rows
shorter than 14 um get no taps, which is why the channel is that wide. Each channel holds the bank
address drivers, the hold buffers of the bank inputs and the first select stage of both read
buses.

The command queue (8.36 x 28 um) and the descriptor table (16.72 x 21.6 um) are stacked at the
north of a west region 35 um wide, with their right edges on its border and their pins facing the
ports. Taps stand every 14 um in every row. Gaps between two macros or between a macro and the
core edge that are too narrow for a tapped row are kept free of cells by blockages, and the macro
halos leave room for hold buffers on the SRAM inputs. The clock root and the five regional gates
are at the south middle, each gate with its enable register beside it to the west, and they are
fixed before placement.

No logic regions are used, which departs from the plan. The flat netlist names only its registers
by unit, and region fences stopped global placement for lack of room outside them. The units are
therefore placed by the macros, the pins and the fixed clock gates, with a target density of 50%
in global placement, and nothing holds the engines and interpolators to the band south of the
banks or the gain multipliers and mixer to the DAC edge. The local density is judged from the
density map of the placed design in runs/. The placed design reached 58% utilization and met
clk_core by 19 ps at the slow corner with ideal clocks.

``make check-units`` assigns every cell of a layout to a unit. Registers and macros take the
unit of their instance name, and every other logic cell takes the unit that owns most of the
registers and macros it reaches forward through logic. A unit's main cluster is the largest
8-connected group of 5 um bins in each of which the unit holds at least 20% of the logic cells.
Every register must belong to a unit and every unit must have registers. The centre of the main
cluster must lie west of the bank block for the queue, the AXI port with the registers, the
sequencer and the table, east of the bank block's west edge for the engines and interpolators,
and east of the bank block for the gains and the mixer. The share of a unit's cells outside its
main cluster is reported but not judged, because the shape store is split between the two
channels by design and a select tree counts to the unit it feeds while it is placed beside the
registers it selects from.

On the signed-off layout every unit is placed where the floorplan intends (run 008, on the final
layout of run 005, commit 883cead, which run 010 rebuilt unchanged). Each engine reaches from its start comparisons beside the
timebase in the west region to its prefetch buffer in the east column, and the coefficient stage
of interpolator 0 sits beside the coefficient store in the south-west corner, about 85 um from its
multipliers. A fence that held the coefficient registers between the interpolators raised the wire
length by 12 to 15% and moved other units off their places, so it is not used.

.. list-table::
   :header-rows: 1

   * - unit
     - main cluster x (um)
     - main cluster y (um)
     - cells
     - outside
   * - command queue
     - 10.5 to 26.7
     - 97.5 to 127.2
     - 1,007
     - 7.2%
   * - AXI port and registers
     - 2.3 to 39.0
     - 57.5 to 96.7
     - 2,398
     - 44.1%
   * - sequencer and timebase
     - 6.5 to 22.4
     - 88.0 to 112.0
     - 1,150
     - 51.7%
   * - descriptor table logic
     - 12.1 to 18.3
     - 72.4 to 81.8
     - 393
     - 73.8%
   * - shape store and read buses
     - 60.0 to 74.1
     - 42.1 to 96.9
     - 2,900
     - 67.4%
   * - engine 0
     - 146.9 to 165.0
     - 52.1 to 102.1
     - 4,700
     - 58.2%
   * - engine 1
     - 106.8 to 129.2
     - 5.4 to 106.1
     - 4,687
     - 36.2%
   * - interpolator 0
     - 126.8 to 178.6
     - 2.2 to 52.1
     - 9,319
     - 24.1%
   * - interpolator 1
     - 21.9 to 112.6
     - 2.2 to 56.2
     - 9,144
     - 8.6%
   * - coefficient store
     - 2.3 to 52.6
     - 2.2 to 67.2
     - 3,453
     - 3.0%
   * - gain 0
     - 164.3 to 178.8
     - 89.6 to 126.1
     - 1,449
     - 2.5%
   * - gain 1
     - 157.7 to 177.1
     - 52.1 to 90.7
     - 1,521
     - 2.6%
   * - mixer
     - 175.4 to 178.8
     - 57.2 to 67.2
     - 222
     - 50.9%
   * - clock enables and core reset
     - 65.1 to 65.3
     - 61.3 to 61.6
     - 137
     - 99.3%

The outline joins the sign-off limits: a die of 181.062 x 129.33 um (23,417 um2, 1.4:1) with a
core of 176.742 x 125.01 um, from 54% starting utilization.

Release 1.1 is placed and routed as an ECO on the routed layout of release 1.0 (new in 1.1). Every
cell of release 1.0 keeps its place and its size, except the filler cells, which are removed and
placed again around the new cells. The pins and the outline stay, and the cells of the patch are
placed in the free space.

Spare cells
-----------

Release 1.1 adds 462 spare cells (new in 1.1), 1.02% of the 45,078 standard cells of release 1.0,
in 42 clusters of 11, so that a later change can be made in metal only. Such a change most often
needs a register bit, a decode term, an inversion, a mux select or a term on a clock enable, so
every cluster holds the same mix.

=======  ===============  =====  ==============================================================
kind     cell             count  typical use
=======  ===============  =====  ==============================================================
inv      ``INVx2``        2      an inversion, the select of the mux, the true output of a flop
nand2    ``NAND2x1``      1      a decode term, a term on a clock enable
nor2     ``NOR2x1``       1      a decode term, a term on a clock enable
xor2     ``XOR2x1``       1      a controlled inversion, a compare bit
mux2     ``AO22x1``       1      a two-input mux with one inverter for the select
aoi22    ``AOI22x1``      1      a two-term decode or an inverting mux
oai22    ``OAI22x1``      1      a two-term decode
tiehi    ``TIEHIx1``      1      constants, and the tied inputs of the cluster
tielo    ``TIELOx1``      1      constants, and the tied inputs of the cluster
flop     ``SDFHx1``       1      a register bit, already clocked and on a scan chain
=======  ===============  =====  ==============================================================

The kit has no mux cell, so the mux is an AO22 with one of the
cluster's inverters on its select. The scan flip-flop has only an inverted output, so a new
register bit that must drive its true value also takes an inverter, which is why each cluster has
two. The inputs of each gate are tied so that its output rests at 0, its output is open and the
gate is dont_touch. The spare flip-flop has D tied low. Its clock comes from the nearest leaf of
the free-running clk_core branch, so that a register added on it runs whichever region is gated
off. SE is taken from the nearest ``scan_en`` buffer, and the flip-flop sits in the nearest
clk_core chain behind the flip-flop nearest to it, so a new register bit keeps scan coverage. The
spare flip-flops are not dont_touch, because they are live clock sinks and chain links whose nets
the repair may buffer.

A cluster takes about 5 um of row and is placed within 2 to 4 um of its grid point without moving
a cell of release 1.0. One cluster covers a change of a few gates and one register, the size of a
metal-only fix of one register or one control term.

=============  ====================================================  ==========  ==========  ========  ==========
region         contents                                              x (um)      y (um)      clusters  pitch (um)
=============  ====================================================  ==========  ==========  ========  ==========
south band     interpolators, coefficient store, engine 1            15 to 165   14, 32      12        30 x 18
bank channels  bank address drivers, first read-select stage         67, 119     54 to 120   8         22 in y
west region    AXI port, register logic, sequencer, queue, table     9, 23, 35   50 to 114   10        14 x 16
east edge      gains, mixer, DAC output register                     156, 170    50 to 114   10        14 x 16
clock gates    enable registers beside the five regional gates       84, 97      7           2         beside
=============  ====================================================  ==========  ==========  ========  ==========

A grid point whose cluster would come within 3 um of a macro halo is dropped, which removes five
points of the west region beside the command queue and the descriptor table. In the south band
every cell is within about 24 um of a cluster. The west region holds the register map, the status
counters and the sequencer's decode, where register-level changes land, and the east edge holds
the output format and saturation logic. Both have a pitch of 14 x 16 um, which puts every cell
within about 15 um of a cluster. A change to a region's clock gating needs a new term at the D
input of that region's enable register, which stays beside its gate with nothing between its
output and the gate, so two clusters stand beside the enable registers and the gates.

The free-running clk_core branch has few leaves in the south band and the bank channels, where
most flip-flops are gated, so the spare flip-flops there are up to about 70 um from their leaf
buffer and their clock arrives later than that of their chain neighbours. Their scan links take
hold buffers from the ECO's repair.

Release 1.2 uses seven spares of the west region (new in 1.2), and 455 stay free.

=========  ===========  ======================  ==============================================
cell       kind         spare                   use
=========  ===========  ======================  ==============================================
register   ``SDFHx1``   ``spare_west5_flop_0``  ``sync_active_low``
hold       ``NOR2x1``   ``spare_west5_nor2_0``  keeps the bit outside a CTRL write
next       ``AO22x1``   ``spare_west5_mux2_0``  loads ``wdata[2]``, clears with both resets
value      ``INVx2``    ``spare_west5_inv_0``   drives the bit's true value
polarity   ``XOR2x1``   ``spare_west5_xor2_0``  inverts ``timebase_sync`` when the bit is 1
select     ``NOR2x1``   ``spare_west4_nor2_0``  a read of CTRL ends
readback   ``AO22x1``   ``spare_west4_mux2_0``  clip count or ``CTRL[2]`` into bit 2
=========  ===========  ======================  ==============================================

The router found no clean pin access to ``spare_west2_mux2_0``, the read-back AO22 nearest to its
loads, among the held wires, so the patch takes the next one. The tie-low cell of cluster west5
keeps its net with no load.

Power grid
==========

VDD and VSS run on M1 rails doubled by M2 rails, as in the kit's own grid, with straps on M5
(pitch 5.4 um) and M6 (pitch 5.4 um) that join a mesh on M8 and M9 (1.6 um straps, pitch
10.8 um). The M4 supply pins of each macro join the M5 straps that cross it. Signals are routed on
M2 to M7 only, and the block's supply pins are its M9 straps.

Two details of the grid come from the design rules. The M2 rails exist because a power via from
M1 to M2 on a short M2 pad counts as a cut without an end cap, which then needs 30 nm to the
router's vias on the next track; inside a continuous rail the 27 nm rule applies and the tracks
meet it. The via stacks from the M5 straps to the M8 straps have eight rows of cuts, because a
stack as tall as the 1.6 um M8 strap makes M6 pads wider than the 640 nm that M6 allows across its
direction.

Static IR drop must stay within 3% on each rail at the slow corner (SS, 0.63 V, 100 C), which is
18.9 mV, measured from the block's M9 pins. The block has one level and takes the whole 3%.
The analysis takes 4 mW for each shape bank at full read rate and 2 mW each for the descriptor
table and the command queue, 36 mW for the macros in all (57 mA at 0.63 V). The standard-cell power
comes from the sustained workload run. The signed-off layout drops 14.2 mV (2.25%) on its worse
rail, an estimate because the macro powers are the plan's.

Sizes and margins
=================

Core area
---------

=================================================  ===========
item                                               area (um2)
=================================================  ===========
eight banks, 16.72 x 42 um                         5,618
descriptor table, 16.72 x 21.6 um                  361
command queue, 8.36 x 28 um                        234
standard cells, 39,359 cells at synthesis          5,716
total                                              11,929
core at 54% utilization                            22,091
=================================================  ===========

A margin of eight rows (2.16 um) surrounds the core. With w x h = 22,091 um2 and
(w + 4.32) = 1.4 (h + 4.32), the core is 176.7 x 125.0 um and the die about 181.1 x 129.3 um. The
bank block is 4 x 16.72 + 2 x 18.36 = 103.6 um wide and 84 um high, and it starts 39 um from the
west core edge (the 35 um region and two halos). Against the north edge it leaves a band of 41 um
to the south and a column of 34.1 um at the east edge.

Asynchronous crossings
----------------------

Each asynchronous crossing (the Gray pointers and the reset handshake of the command queue) and
each reset input to its synchronizer is bounded by ``set_max_delay 0.7 -ignore_clock_latency``
with ``set_false_path -hold``. No clock groups and no false paths between the clocks are used, and
a multicycle or false path inside one clock needs a proof or a bench assertion. The form follows the
reference on minimum and maximum delay exceptions (Min and Max Delay Exceptions, section Forms and
meaning).

The bound is below both destination periods (1.0 ns and 1.333 ns). ``-ignore_clock_latency`` leaves
out up to 80 ps of launch skew, so two Gray pointer bits arrive at most 0.7 + 0.08 = 0.78 ns apart,
within the 800 ps that the pointers allow. A bound of 0.8 ns would allow 0.88 ns.

The queue's register file is written on clk_cmd and read on clk_core, but its timing view has no arc
from the write side, so no path crosses inside it. A word is read only after its write pointer has
passed the synchronizer.

Enable path
-----------

An enable register is a leaf of the free-running tree, so it is clocked about 200 ps after the gate
it drives, which is close to the root. Of the 1.0 ns period, less 200 ps and the 30 ps setup
uncertainty, about 770 ps remain for the register's clock to output delay, the wire and the gate's
enable setup. That cost of a fifth of the period is the reason no cell stands between the register
and the gate. The net between them is kept from repair, and the register's other loads (the ready
logic and the next scan flip-flop) go behind a buffer.

Clock tree budget
-----------------

The gates sit within 120 ps of the clock port, so at least 230 ps of the 350 ps insertion remains
below each gate to balance its branch against the free-running one within 80 ps. The same 80 ps
bounds the launch skew that the crossing bound leaves out. The tree itself is given 40 ps of skew,
because the 80 ps target also holds about 25 ps of derates.

Timing is checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The setup uncertainty is
3% of each period (30, 60 and 40 ps) and the hold uncertainty 8 ps. The SRAM macros have a typical
view only, so their own delays take 10% either way, and figures that rest on them are estimates.
Port budgets are given in the interface reference.

Power
-----

Qubits sit idle between sparse flux pulses, and the per-qubit power budget of the control rack caps
idle supply current. The standard-cell power with no segment active and the ports idle must
therefore be at most 15% of the standard-cell power of the sustained workload. Both figures come
from testbench runs (``test=idle`` and ``test=workload``) on the final netlist at the slow corner,
where leakage is 6 to 14 times that at the typical corner and so weighs most in the idle figure.
SLVT cells must be at most 28% of all cells, so SLVT is kept for the paths that need it. On the
signed-off layout the idle standard-cell power is 1.58 mW against 18.33 mW for the workload
(8.6%), and SLVT cells are 6.1% of all cells.

The 1.2 GHz grade
=================

Release 2.0 is the function of release 1.2 with clk_core at 1.2 GHz, which gives the DAC
2.4 GS/s. It is a new layout of the block. Its sources are the copy of
release 1.2 that ``make fast-source`` builds, with the grade's own constraints from
fast/constraints, and its sign-off configuration is ``signoff/shiraz_awg_fast.toml`` (design
``shiraz_awg_fast``).

RTL and pipeline
----------------

The RTL of the grade is the RTL of release 1.2, unchanged. No unit's pipeline differs from
release 1.2, because the placed layout met setup at the slow corner without an RTL change (run
019): the timing repair of the placement, by thresholds and sizes, closed every class of failing
endpoints that the trial found. The RTL is frozen for the grade at the RTL of release 1.2, and a
later change would be listed here with its reason.

Every port and every register therefore behaves as in release 1.2, cycle for cycle, counted in the
cycles of its own clock. The match latency is 10 clk_core cycles, every AXI response takes the
clk_axi cycles that the interface reference gives, and every register reads, resets and answers
as in release 1.2. In time the match latency is 8.33 ns, against 10 ns in release 1.2. The bench of
release 1.2 passes on the grade at its clocks with a match latency of 10 cycles for every segment, a
segment every 4 cycles and two DAC samples per cycle (run 018).

Clocks of the grade
-------------------

=========  ==========  ======================  ===============================================
clock      period      setup uncertainty       relation
=========  ==========  ======================  ===============================================
clk_core   0.8333 ns   25 ps                   main clock, half the DAC rate
clk_axi    1.6666 ns   50 ps                   synchronous 2:1 with clk_core, paths between
                                               them timed
clk_cmd    1.111 ns    40 ps                   asynchronous to both, timed at 900 MHz
=========  ==========  ======================  ===============================================

The setup uncertainty of clk_core and clk_axi is 3% of the period, as in release 1.2, and clk_cmd
keeps its 40 ps. The hold uncertainty is 8 ps on every clock. Timing is checked at the corners of
release 1.2.

The constraints give clk_axi as exactly twice the clk_core period, both taken from one variable
of 833.3 ps. A clk_axi rounded on its own to 1666.7 ps has no common period with clk_core, and the
timer then pairs the nearest edges that it finds. The request toggle from clk_axi into clk_core is
then timed over 783.3 ps instead of one clk_core period. ``make fast-request-path`` reports the
worst setup path of that toggle on the placed layout at the slow corner and fails unless its setup
relation is 833.3 ps and the timer gives no warning about a missing common period. ``make
fast-request-path-fail`` runs it on a copy of the constraints with clk_axi at 1666.7 ps, where it
must fail (run 018).

The chip runs clk_cmd at 750 MHz (1.333 ns), 1.6 times the clk_core period of the grade. The
locked bench of release 1.2 runs clk_cmd at 4/3 of the core period, which is 1.111 ns here, and the
sign-off's bench check needs every period that the runs apply to lie within 1% of the period of
the design description. The design description and the constraints therefore give clk_cmd
1.111 ns (900 MHz), which times the command side tighter than the chip needs. The chip's ratio of
1.6 between clk_cmd and clk_core is not simulated. The bench runs of run 018 applied 0.834,
1.668 and 1.111 ns.

Margins of the grade
--------------------

The crossing bound stays at 0.7 ns, below both destination periods of the grade (0.8333 ns at
clk_core and 1.111 ns at clk_cmd). The port budgets of release 1.2 are kept in ns and are given in
the interface reference (The 1.2 GHz grade).

The macros are read at 1.2 times the rate of release 1.2, so the IR drop analysis takes their
planned power 1.2 times higher.

=================  =====  =========  ==========
macro              count  each (mW)  total (mW)
=================  =====  =========  ==========
fakeram_256x64     8      4.8        38.4
fakeram7_128x64    1      2.4        2.4
fakeregfile_64x64  1      2.4        2.4
=================  =====  =========  ==========

The macros draw 43.2 mW in all (68.6 mA at 0.63 V), against 36 mW in release 1.2. The IR drop
limit stays at 3% on each rail.

Layout of the grade
-------------------

The grade is a drop-in for release 1.2. Its die is the same 181.062 x 129.33 um, and every signal
pin is placed at the place, layer and size of the release 1.2 abstract from a table that
``fast/flow/pin_places.py`` writes from that abstract (``fast/flow/pins.tcl``). The power grid is
the grid script of release 1.x, so the supply pins on M9 are those of release 1.2. Macros stand as
in release 1.x. The grade's cells and macros fill 54.6% of the core at the start, above the 54% of
release 1.x, because the outline stays and the netlist of the grade is larger (run 019).

The ``timebase_sync`` port register (``u_timebase.sync_sampled``) stands in the lowest row below its
pin, since the input budget leaves it 833.3 - 500 - 25 = 308 ps from the pin.

The clock tree differs from release 1.x in three ways, all for the port arcs of the hand-off
Liberty, which count the insertion delay:

- The tree buffers are SLVT (``BUFx12_ASAP7_75t_SL``), which takes about a fifth off the
  insertion delay.
- The mixer and DAC registers (``u_mix``) have a short free-running branch of their own from the
  root buffer, held at about 220 ps and not balanced to the other branches. The DAC arc must fit
  833.3 - 400 - 25 = 408 ps, and each cell from a DAC register to its pin is SLVT and kept from
  repair, with its other loads (the next scan flop) behind a buffer of their own.
- clk_cmd keeps its own short tree, about 130 ps, since it meets the other clocks only in the
  bounded crossings. The command output arc must fit 1111 - 600 - 40 = 471 ps.

Every other branch of clk_core and clk_axi is balanced to the latest branch as in release 1.x,
within about two thirds of a buffer, and clk_core's skew stays under 80 ps with the east branch
included.

The low-power layout
====================

Release 3.0 is the function of release 1.2 at 1.0 GHz on a layout that draws less standard-cell
power, for the chip's 64 channels. It is a drop-in for release 1.2 with the same outline, pins,
clocks and port behaviour. Its sources are the copy of release 1.2 that ``make lp-source`` builds,
with one patch per RTL file in lp/patches, and its sign-off configuration is
``signoff/shiraz_awg_lp.toml`` (design ``shiraz_awg_lp``). Its constraints are those of release 1.2.

Power targets
-------------

The standard-cell power is the sign-off's ``power_mw - macro_power_mw - pad_power_mw``, at the slow
corner with the activity of the bench's runs on the final netlist.

============================  ===========  ===========
figure                        release 1.2  release 3.0
============================  ===========  ===========
workload (``test=workload``)  18.47 mW     <= 16.6 mW
idle (``test=idle``)          1.70 mW      <= 1.53 mW
idle share of the workload    9.18%        <= 15%
============================  ===========  ===========

Both limits are 90% of release 1.2. The macros draw 4 mW for each shape bank and 2 mW for each
other macro, as in release 1.x, and are left out of both figures.

Leaf clock gates
----------------

Registers that hold their value through most cycles get their clock through a leaf gate below their
regional gate, or below the free-running branch. A leaf gate is the ``shiraz_clock_gate`` wrapper
with a ``SIZE`` parameter that picks the kit's ``ICGx1`` to ``ICGx4``, so that a gate's clock pin
loads its branch no more than its registers need. Its test enable is ``scan_en``, so shift clocks
every flip-flop. Its enable is the load condition that the register's hold mux used, ORed with
the registers' synchronous reset where they have one, so that every register still sees its reset
edges. The hold mux is removed: a gated register takes its data input at every edge that its gate
passes. An enable stuck at 1 therefore corrupts the register at the next unrelated edge.

Three groups of per-segment values, which release 1.2 copied at every edge, get a load condition
of their own. They keep the same value in every cycle as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 30 28

   * - gate
     - gates
     - registers each
     - enable
     - reason
   * - ``u_coef_store`` ``u_leaf_word``
     - 80 (x1)
     - 16
     - register write to that coefficient word
     - written only from the register port; the store has no reset
   * - ``u_engineN`` ``u_leaf_entry``
     - 4 (x4)
     - 92
     - context write to that pending entry
     - loaded once a segment
   * - ``u_engineN`` ``u_leaf_slot``
     - 8 (x3)
     - 64
     - arrival of a bank word for that prefetch slot
     - written once per fill
   * - ``u_engineN`` ``u_leaf_playing``
     - 1 (x2)
     - 23
     - reset, or the start of a segment
     - phase, gain and tag of the playing context; its count bits change every cycle and stay
       ungated
   * - ``u_engineN`` ``u_leaf_lane``
     - 2 (x2)
     - 20
     - reset, a segment start in this or the last cycle, or the lane's valid changing
     - lane phase and gain, a per-segment value (new load condition)
   * - ``u_interpN`` ``u_leaf_coefficient``
     - 10 (x1)
     - 16
     - the selected coefficient differs from the held one
     - coefficient stage; changes with the lane phase and with a write to the phase that a lane
       holds (new load condition)
   * - ``u_interpN`` ``u_leaf_gain``
     - 8 (x1)
     - 16
     - stage 1: reset, or the lane gain differs from the held one; later stages: reset, or the
       registered change flag of the stage before
     - gain carried down the pipeline (new load condition)
   * - ``u_regs`` ``u_leaf_desc_staging``, ``u_leaf_shape_staging``
     - 2 (x3)
     - 32
     - reset, or a staging write of that window
     - free-running, so it also clocks in idle
   * - ``u_regs`` ``u_leaf_load_value``
     - 1 (x3)
     - 32
     - reset, or a write to ``TIMEBASE_LOAD``
     - free-running
   * - ``u_regs`` ``u_leaf_late_count``, ``u_leaf_collision_count``, ``u_leaf_bad_count``,
       ``u_leaf_clip_count``
     - 4 (x2)
     - 16
     - reset, a clear, or the counted event
     - free-running counters; no mutant draw left a survivor at them
   * - ``u_desc_table`` ``u_leaf_desc_data``, ``u_leaf_rdata``
     - 2 (x4)
     - 43, 64
     - the cycle after a descriptor read by the sequencer, or after a register read
     - free-running read data and read-back
   * - ``u_cmd_queue`` ``u_leaf_head_data``
     - 1 (x4)
     - 61
     - the cycle after a fetch from the queue macro
     - free-running head register
   * - ``u_sequencer`` ``u_leaf_held``, ``u_leaf_book``
     - 2 (x4, x2)
     - 62, 21
     - a take of the head command, a context write
     - loaded once in four cycles at the workload

The register counts are those of the synthesized netlist, where synthesis removes unused bits. The
request capture and acknowledge registers of ``u_regs`` stay ungated, because clk_axi and clk_core
are balanced at them and their hold margin at the fast corner is small. The sample windows,
products and sums change every cycle and stay ungated, as do counters whose next state holds
their value, the Gray pointers and the synchronizers. In all, 158 leaf gates drive about 3,900 of
the 7,158 registers.

Every port and every register therefore behaves as in release 1.2, cycle for cycle. The RTL of
release 3.0 is frozen with these gates, and a later change would be listed here with its reason.

Enable budget
-------------

A leaf gate is hung in the tree where its clock arrives one gate delay, about 45 to 50 ps at the
slow corner, before its registers' clock, so that its registers are balanced with the rest of their
branch. An enable is launched by a register of the same or a balanced branch, so it has the period
less that gate delay, the 30 ps setup uncertainty and the gate's own enable setup: about 880 ps
from the launching edge. The deepest enables are the coefficient stage's comparisons (a 16:1
select, a compare and a 16-input OR, about 660 ps before layout), so no enable is registered
ahead of its gate. Each gate's clock gating check is timed at the slow corner with OCV and
uncertainty like any setup path, and its hold at the fast corner.

Layout of release 3.0
---------------------

Release 3.0 is a drop-in for release 1.2. It takes the floorplan of release 2.0, whose die is the
181.062 x 129.33 um of release 1.2 with every signal pin at the place, layer and size of the release
1.2 abstract, and the power grid of release 1.x. The trial found at most 0.04 mW in shorter busy
nets (run 022), so no unit is placed anew. The cells and macros fill 52.2% of the core at the
start, below the 54% of release 1.x, because the hold muxes of the gated registers are gone.

Release 1.1's mix of 462 spare cells is placed after global placement in 42 clusters. Every input
of a spare is tied, and the 42 spare flip-flops have their clock, data, scan enable and scan input
tied low and sit on no chain, so they draw no clock power. A change that uses a spare flip-flop
connects its clock to the nearest leaf of its branch and its scan pins to a chain, in metal. The
shift constraints leave the spare flip-flops out of the constant on the scan enable pins.

The clock tree is built for power:

- Tree buffers are LVT, each sized by its load from ``BUFx4`` to ``BUFx12``. The 1.0 GHz period
  leaves room for their delay within the 350 ps insertion target, and no branch is held early.
- A leaf gate keeps the size that its RTL gives and stands among its registers. It drives one
  buffer for each group of at most 20 registers within 70 um, behind a ``BUFx12`` trunk where it
  has several groups, so that the clock slew at its registers stays within about 65 ps at the slow
  corner.
- Each gate is hung by arrival: the tree builder balances its groups with the delay behind the
  gate, and the gate is then moved one level up, or given a delay buffer in front, until its
  registers' mean arrival meets their branch's. Leaf gates of the free-running branch hang below
  its buffer, because on the root they would pull the regional gates' arrival past 100 ps.

After the tree's timing repair and again on global routes, cells move towards RVT where their
slack allows, and timing repair on global routes then touches only the failing paths. Cells that
are untimed under a mode's constant keep their threshold, because their slew is judged all the same.

Layout of release 3.1
---------------------

Release 3.1 is a second layout of release 3.0's synthesized netlist (34,309 cells), a drop-in for
releases 3.0 and 1.2 with the same outline, pins, ports, clocks, constraints, spare mix and 20 scan
ports. Its level is ``shiraz_awg_lp2``, its top module ``shiraz_awg``, and its sign-off
configuration ``signoff/shiraz_awg_lp2.toml``. Floorplan, placement, tree and routing are release
3.0's, the chains are stitched as in the long-shape derivative, and a balance stage follows
routing.

============================================  ============  ============
figure (SS, hand-off SPEF)                    release 3.0   release 3.1
============================================  ============  ============
clk_core skew, macro clock pins included      79.6 ps       <= 75 ps
hold buffers, all                             4,093         <= 2,300
hold buffers driving a scan input             about 2,280   <= 500
standard-cell area (``cell_area_um2``)        6,565.75 um2  <= 6,500 um2
standard-cell power, workload                 12.96 mW      <= 12.96 mW
standard-cell power, idle                     1.066 mW      <= 1.10 mW
worst hold at FF, func                        +15.0 ps      >= +10 ps
============================================  ============  ============

Every other target of release 3.0 stays.

Chains
~~~~~~

Release 3.0 ordered each chain by place, so neighbouring registers of different leaf gates, whose
clocks arrive tens of picoseconds apart, formed scan links that needed hold buffers. Release 3.1
orders each chain by the cell that drives its flops' clock: the registers of one leaf gate stay
together in groups of at most 20, and large branches are cut by place into clusters of 20. The
chain of clk_cmd holds 80 flops and that of clk_axi 95, as before. The 18 chains of clk_core hold
345 to 430 flops, against 385 or 386 in release 3.0, within the 600 that the shift time allows.
223 of the 7,092 scan links join two branches.

Clock balance
~~~~~~~~~~~~~

The tree is built on placement estimates, which miss the routed clock wires by up to 38 ps. The
balance stage after routing therefore judges every leaf net of clk_core by the late arrivals of
its earliest and latest sink on the extracted wires and brings them inside a window of 21 ps. The
window is placed once, in the first round, where it leaves the fewest leaves outside, and kept for
the later rounds. A leaf may be moved by these steps, finest first:

========================================================  ==============
step                                                      late arrival
========================================================  ==============
leaf buffer or gate from LVT to SLVT                      5 to 8 ps earlier
leaf buffer or gate from LVT to RVT                       8 to 15 ps later
LVT ``BUFx2`` in front of the leaf (with any swap)        19 to 30 ps later
leaf hung one level up                                    earlier
========================================================  ==============

A swap keeps the cell's footprint and wires, and each candidate is timed exactly on the extracted
wires before it is taken. A move is kept only if it leaves fewer sinks outside the window, with a
tolerance of 5 ps, then fewer added cells, then a leaf nearer the window's middle. The macro clock
pins are held at the tree's aim of 6 ps ahead of the registers of their branch (within 5 ps), which
guards the SRAM inputs' 50 ps of hold, and a move is refused where it would take a macro input
below +10 ps of hold at FF. The stage counts the cells that it adds and swaps by branch, the
free-running branch apart, because each of them sees every clock edge and those of the free branch
also run in idle.

After the stage, the timing rounds repair hold at FF up to a margin of 10 ps on every endpoint,
because the stage moves capture clocks after the tree's repair.

Skew
~~~~

The clock report takes skew as the latest late arrival less the earliest early arrival, and under
5% OCV the early arrival of a sink is about 0.84 of its late one (0.849 in the trial and 0.838 in
the closed layout, run 033). With ``L`` the earliest late arrival and ``S`` the spread of late
arrivals over every clk_core sink, macro clock pins included:

    skew = L + S - 0.84 L = 0.16 L + S

At release 3.0's earliest insertion of about 290 ps the first term is about 46 ps, so 75 ps of skew
needs a spread of at most about 29 ps, against 39.7 ps in release 3.0 and 34.9 ps after release
4.0's balance stage (run 032). The window of 21 ps and the tolerance of 5 ps keep the spread within
26 ps.

Hold margin before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair after the tree and on global routes keeps a margin above the flow's estimate. The
margin is set from how far that estimate at FF misses the extracted hold of the final layout, on
register links whose two clock leaves the balance stage left alone (``make lp2-hold-estimate``).
Among the compared links within 10 ps of release 3.0's margin of 20 ps, the estimate was at most
7.0 ps optimistic on the trial (run 032), so 10 ps of extracted hold needs a margin of 17 ps. The
repair on global routes uses the same margin, so the figure holds for the two repairs together.

The long-shape derivative
=========================

Release 4.0 is a channel for longer flux pulses. It is the function, the low-power RTL and the
clock tree of release 3.0 at 1.0 GHz with twice the shape memory, 16,384 samples or 8.2 us of pulse
at 2 GS/s. The banks are ``fakeram_256x128`` macros, which need an outline of their own, so the
derivative is a new block for the chip and not a drop-in for release 1.2. Its level and top module
are ``shiraz_awg_long``, its ports have the names and widths of release 1.2, and it can sit on one
chip beside channels of release 3.0. Releases 1.0 to 3.0 are still built and signed off from the
same checkout.

Sources and names
-----------------

``make long-source`` builds the sources of the derivative in build/long/src. It copies the release
3.0 sources that ``make lp-source`` builds, applies every patch in long/patches, copies long/rtl
over rtl/ and long/constraints over constraints/, and then renames every module and package. Each
patch changes one unit, is named after it (``long/patches/shiraz_engine.patch``) and is made with
``diff -u`` from the release 3.0 copy, so the patches and the new files use the release 3.0
names. A patch removes ``shiraz_sram_256x64``, because the derivative has no 256x64 bank.

The renaming turns the top into ``shiraz_awg_long``, the bench into ``shiraz_awg_long_tb`` and every
other module or package ``shiraz_X`` into ``shiraz_long_X``, file names included. Both kinds of
channel can therefore be compiled into one chip netlist and one chip simulation. Instance names
stay, and the units below are named by their release 3.0 modules. The macro models in rtl/models
keep the kit's names. The design description is long/shiraz_awg_long.json, and the sign-off
configuration is ``signoff/shiraz_awg_long.toml`` (design ``shiraz_awg_long``) with a build folder
of its own.

Two files are new. ``shiraz_sram_256x128`` holds a bank as ``u_macro``, like the other wrappers. The
model of ``fakeram_256x128`` is the project's own, as are those of the other macros, and its ports
are exactly the pins of the macro's LEF (``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``,
``wd_in[127:0]``, ``rd_out[127:0]``). It writes when ``ce_in`` and ``we_in`` are 1 and reads when
``ce_in`` is 1 and ``we_in`` is 0, and its read data is registered on the clock edge.

What stays as release 3.0
-------------------------

Everything that this section does not change is that of release 3.0, cycle for cycle. That covers
the command format, the match latency of 10 cycles for every segment, a segment every 4 cycles with
two samples per cycle, the timing constants of the package, the resets, the regional and leaf clock
gates, the clocks and the port budgets. The descriptor table and the command queue keep their
macros. The bank arbiter keeps its conflict rule, and register accesses never delay an engine read.
``ID`` and ``PARAMS`` read 0x5341_5705 and 0x100A_0A05.

Shape memory of the derivative
------------------------------

The shape memory holds 16,384 samples in eight word-interleaved banks of ``fakeram_256x128``
(``u_bank0`` to ``u_bank7`` in ``u_shape_store``), each 16.72 x 84 um. A word holds eight samples,
and consecutive words fall in consecutive banks.

==========  ============  ====================================
field       address bits  range
==========  ============  ====================================
lane        a[2:0]        sample within its word, 0 to 7
bank        a[5:3]        0 to 7, equal to w[2:0]
row         a[13:6]       0 to 255, equal to w[10:3]
word w      a[13:3]       0 to 2047
==========  ============  ====================================

Word w holds samples 8w to 8w + 7, and sample 8w + k lies in bits [16k + 15:16k]. Sample i of a
segment that starts at address a0 is at (a0 + i) mod 16,384, so a segment wraps at the end of the
memory. A descriptor's length is 1 to 16,384, and 0 or more than 16,384 makes it a bad descriptor.
A segment of 16,384 samples owns 16,388 slots with ``TAPS`` = 5, and the booking counts of the
sequencer and the sample counts of the engines hold that number.

A word is written over the register port in four 32-bit parts. Parts 0 to 2 go to the shape
staging register in ``u_regs``, now 96 bits, and part 3 writes the word with them in one macro
cycle. Each 32-bit part of the staging register has a leaf gate of its own, whose enable is its
load condition OR the reset, as for every leaf gate of release 3.0. A new read-only register,
``SHAPE_SIZE``, reads 16384, so that software can tell the derivative from release 3.0. The fields
and the window are given in the interface reference (The long-shape derivative).

Read path of the derivative
---------------------------

The banks stand in four channels. Channel c lies between banks 2c and 2c + 1, a mirrored pair whose
pins face each other across it. A read passes two stages of registers on its way to the engine.

=======  ==================================================================================
cycle    stage
=======  ==================================================================================
g        the arbiter grants the read and drives the bank's inputs, unregistered
g + 1    the bank reads at edge g + 1 and drives ``rd_out``
g + 2    per engine and channel, a registered one-hot select picks one of the channel's two
         banks, and the channel register in the channel takes the 128-bit word
g + 3    per engine, one of the four channel registers is loaded into the engine's read data
         register
=======  ==================================================================================

``SHAPE_READ_LATENCY`` therefore stays 3. The channel register keeps the long haul from the
channels to the engines out of the macro's cycle (Read bus budget). The placed timing of the trial
confirms the two stages or overturns them. If a third stage is needed, the latency becomes 4 and
is paid from the two cycles that ``MIN_LEAD`` keeps in hand, and ``MIN_LEAD`` and ``PARAMS`` stay
as they are.

Minimum lead of the derivative
------------------------------

The worst case of release 3.0 carries over with eight samples to a word. A command is taken at a
lead of exactly 10 in cycle t for an engine that is gated off. Its start address puts the first two
samples in two words (a0[2:0] = 7, lane 0), and one of those words loses a bank conflict.

========  ==============================================================================
cycle     event
========  ==============================================================================
t         head examined at lead 10 and popped, descriptor read started, engine chosen,
          enable registers set at edge t + 1
t + 1     descriptor read in the macro, the gates pass edges from t + 2
t + 2     descriptor returned, ``ready_engine`` is 1, context written at edge t + 3
t + 3     first word (lane 7 holds sample 0) requested, loses a conflict with the other
          engine
t + 4     first word granted
t + 5     second word (lane 0 holds sample 1) requested and granted, because the engine lost
          the last conflict
t + 8     second word returned, written into the prefetch buffer at edge t + 9
t + 9     earliest cycle in which the engine can select the first samples
t + 10    the timebase reads S, the engine matches the start
t + 11    the engine selects the first samples
========  ==============================================================================

The words must be in the prefetch buffer by cycle c0 + 1, so a segment could start as early as
c0 = t + 8, and ``MIN_LEAD`` = 10 keeps two cycles in hand, as in release 3.0. A request still
loses at most one cycle to a conflict, because the arbiter is unchanged. ``MIN_LEAD``,
``LOOKAHEAD`` and ``MATCH_LATENCY`` keep their values, so ``PARAMS`` is unchanged. With a third read
stage the second word would return in cycle t + 9, and one cycle would remain in hand.

Prefetch buffer of the derivative
---------------------------------

Each engine's prefetch buffer keeps its 8 slots, now of 128-bit words (64 samples, 32 cycles of
play), with one leaf gate per slot as in release 3.0. At two samples a cycle an engine reads one
word every 4 cycles, against one every 2 cycles in release 3.0. Its fetcher can still request a
word in every cycle, so it stays ahead of the engine after a lost conflict, and ``no_underrun``
holds under the stated workloads. The sample window selects the two samples of a cycle by a 3-bit
lane offset. A pair whose first sample is lane 7 takes its second from lane 0 of the next word.

Leaf gates of the derivative
----------------------------

The derivative has 170 leaf gates, twelve more than release 3.0 (three staging gates in place of
one, and ten on the read bus), under the rules of release 3.0 (the wrapper ``shiraz_clock_gate``,
test enable ``scan_en``, enable the load condition OR the reset where the registers have one).

=========================================  =====  ====  =========================================
registers                                  gates  size  enable
=========================================  =====  ====  =========================================
prefetch slot of an engine, 128 bits       16     x4    the slot's arrival (x3 in release 3.0)
shape staging part, 32 bits                3      x3    the write of its part, or the core reset
channel register, engine e, channel c      8      x4    a bank of the channel selected for e
read data register of an engine            2      x4    a channel register selected for it
=========================================  =====  ====  =========================================

Release 3.0 held the read bus registers with an enable mux. The derivative has four times as many
of them, so they load through leaf gates. Every other leaf gate is release 3.0's.

Scan chains of the derivative
-----------------------------

The derivative keeps release 3.0's 20 chains, scan ports and stripes, with the synchronizers off
the chains, but orders each chain by the cell that drives its flops' clock. The registers of one
leaf gate stay together in groups of at most 20, and large branches are cut by place into
clusters of 20, so that few scan links join two clock branches and need hold buffers.

RTL freeze of the derivative
----------------------------

The RTL of the derivative was frozen at commit 9bba224 after its first full pass (run 028), which
called for no RTL change. A later change of the derivative's RTL patches names its reason from a
report, a review or a failing test.

Size and outline of the derivative
----------------------------------

The core is sized as for release 1.x, so that the standard cells and the macros fill 54% of it at
the start, with a 1.4:1 die and a margin of eight rows (2.16 um). The plan estimated about 37,000
cells, and the cell ceiling is 74,000, twice that estimate. The first synthesis of the derivative's
RTL (commit 9bba224) gave 39,249 cells, and the outline is derived from it.

=====================================================  ===========================================
item                                                   area (um2)
=====================================================  ===========================================
eight banks, 16.72 x 84 um                             11,236
descriptor table, 16.72 x 21.6 um                      361
command queue, 8.36 x 28 um                            234
standard cells, about 37,000 cells (estimate)          5,750
standard cells at the first synthesis, 39,249 cells    6,252
total (first synthesis)                                18,083
core at 54% utilization (first synthesis)              33,487
=====================================================  ===========================================

With w x h = 33,487 um2 and (w + 4.32) = 1.4 (h + 4.32), rounded up to the site and row grids, the
first synthesis gives a core of 217.566 x 154.170 um (33,542.2 um2, a starting utilization of 53.9%)
and a die of 221.886 x 158.490 um (35,166.7 um2, 1.4000 to 1). The estimate gave a core of about
214.4 x 151.9 um and a die of about 218.7 x 156.2 um. The die's aspect ratio is a sign-off goal from
the start, and its area joins the limits at the derivative's RTL freeze.

=============  =================  =======================
outline        width x height     area (um2)
=============  =================  =======================
die            221.886 x 158.490  35,166.7
core           217.566 x 154.170  33,542.2
bank block     217.352 x 84.000   18,258 (banks 11,236)
=============  =================  =======================

Floorplan of the derivative
---------------------------

The eight banks form a block against the north edge in eight columns of one bank. The columns are
mirrored in pairs so that each pair turns its pins to one of four channels, and every bank is
flipped in y (bank 2c in R180, bank 2c + 1 in MX), so that its clock, address and enable pins lie
at its south end (Clock insertion of the banks). Each channel needs at least 18.36 um, and the
channels share the core's width that the banks leave, 20.898 um each, because a strip of 5 um
beside the block would be too narrow for tapped rows. The block is 8 x 16.72 + 4 x 20.898 =
217.352 um wide and 84 um high.

The band south of the bank block, about 66 um high, holds every other unit in the order of the
data flow from west to east:

- at the west end, next to the command and AXI pins on the west edge below the bank block, the
  command queue, the descriptor table, the AXI port with the registers, and the sequencer with the
  timebase
- in the middle, the engines, the interpolators and the coefficient store
- at the east end, next to the DAC pins, the gains and the mixer

The clock pins and the clock root stand at the middle of the south edge, with the five regional
gates and their enable registers beside the root as in release 1.x.

About 530 signals cross each channel from north to south, and its width follows them. They are
the pins of the channel registers (256 bits of read data for the two engines, with their selects
and outputs), the 128-bit write bus, and the addresses and enables of the channel's two banks. Across 18.36 um the channel has about 1,180 vertical tracks on M3, M5 and M7 (pitches of
36, 48 and 64 nm), from which the M5 straps and the pins of the channel's own cells are taken. The
width therefore stays that of release 1.x, which keeps a tapped row of 14.31 um between the halos.

Clock insertion of the banks
----------------------------

The clock pin of ``fakeram_256x128`` lies at the north end of its west edge (y 83.57 of 84 um). In
R0 or MY every bank clock pin is therefore at the top of the bank block, about 151.5 um above the
core's south edge, and the end banks are far from the root at the middle of that edge. The
insertion budget is taken from the routed distance between the root (core x 107.2) and every bank
clock pin before the tree is built. In release 3.0 the longest such distance is 162 um and the
latest sink arrives at 323 ps at the slow corner. By estimate, each micron beyond 162 um adds about
0.53 ps on release 3.0's LVT trunk.

==========  ==================  =====================  ======================  ===================
banks       clock pin x (um)    routed distance (um)   insertion, estimate     distance, MX (um)
==========  ==================  =====================  ======================  ===================
0, 7        20.3, 194.1         238                    363 ps                  155
1, 6        38.7, 175.7         220                    354 ps                  137
2, 5        72.1, 142.3         187                    336 ps                  103
3, 4        90.5, 123.9         168                    326 ps                  85
==========  ==================  =====================  ======================  ===================

Four banks exceed the target of 350 ps at every sink, macro clock pins included. On release 3.0's
trunk the target allows about 213 um of routed distance. One of two remedies is applied:

- a faster trunk from the root to the bank block, of release 2.0's kind (SLVT ``BUFx12``), under
  the leaf levels of release 3.0, with its low-threshold cells counted against the 28% SLVT limit
- banks flipped north to south (MX), which brings every clock pin to the south end of the bank
  block, at most 155 um from the root, and moves the read outputs 47 um further from the engines

The trial decides between them by the project's clock report (insertion at every sink, skew of at
most 80 ps per clock, regional gates within 120 ps of their clock port) and by the setup slack of
the read path, which the flipped banks lengthen.

The trial flipped the banks. In R0 and MY a first tree put the bank clock pins at 322 to 346 ps
and the latest registers of their branch at 370 ps, and most of that time was spent on the wire
north of the banks' regional gate, which a faster trunk does not remove. Flipped, the longest
distance from the clk_core pin through the gate to a bank clock pin is 168 um, and the read path
keeps +464 ps after placement. The tree of the first full pass also uses SLVT buffers above the
leaf levels, and every sink then arrived between 265.4 and 326.1 ps at SS, with the bank clock
pins the earliest sinks of their branch and a skew of 94.9 ps.

The tree is built on placement estimates, and the routed wires departed from them by up to 38 ps:
the long feeds of the outer banks came out faster than estimated, and the wires to the channel
registers between the banks slower. The final tree therefore adds a clock balance stage on the
routed database, ahead of the timing rounds, which times every leaf of clk_core on the extracted
wires and brings it towards the mean arrival of all sinks, in up to three rounds:

- a tree buffer whose loads arrive more than 12 ps apart gives the far half a buffer of its own
  beside it, fed from the same net (the channel gates' trunks reach registers in two channels,
  50 um apart)
- a leaf gate or leaf more than 10 ps late hangs one level up where that brings it nearer
- a leaf gate or leaf more than 10 ps early gets LVT ``BUFx2`` delay buffers in front, about 25 ps
  each on the extracted wires, the bank clock feeds among them

==========================  ======================  ======================
figure at SS                first full pass         final tree
==========================  ======================  ======================
bank clock pins             263.9 to 302.8 ps       286.5 to 306.7 ps
every clk_core sink         265.4 to 326.1 ps       278.7 to 317.4 ps
clk_core skew               94.9 ps                 77.2 ps
skew of the banks' branch   94.9 ps                 74.4 ps
==========================  ======================  ======================

The skew meets 80 ps with 2.8 ps to spare, short of the 10 ps margin aimed for. The latest sinks
are registers behind the channel gates, which can hang no higher, and the balance moves a leaf
in steps of one buffer, so a leaf may stay up to about 12 ps from the mean. The SLVT trunk above
the leaf levels stays: with LVT buffers in its place, the banks' branch reached 392.1 ps and a
skew of 132.8 ps on the same scripts.

Read bus budget
---------------

A bank's ``rd_out`` pins lie at y 0.05 to 36.6 um of the bank, its write data at 39 to 76 um, and
its address, enables and clock at 78 to 83.6 um, all on M4 at the bank's west edge. The kit's
typical view gives the macro a clock to output of 218 ps, and the budget takes 240 ps, 10% more.

In the macro's cycle the word only crosses its channel, from ``rd_out`` through the two-way select
into the channel register. Of the 1.0 ns period, less the 30 ps setup uncertainty and 240 ps of
clock to output, 730 ps remain for that select, the short wire and the register's setup. A bank
clock that arrives later than the channel register's clock comes off this figure as well. The long
haul from the end channels to the engines in the middle of the band, 120 to 185 um routed, takes
the next cycle, from the channel register through the engine's four-way select into its read data
register. Flipped banks add 47 um to every read bus.

The trial met the first cycle with +333 ps and the second with +464 ps after placement, with the
banks flipped, so the read path keeps two stages and a latency of 3.

The read buses carry as many bits per cycle as those of release 3.0 (2 x 128 bits every 4 cycles
against 2 x 64 bits every 2), but over longer wires. The power of the nets that the banks drive
counts in the macros' group. The channel registers, the buses from them to the engines' selects
and their repeaters are standard cells, and their switching power is judged with the rest against
16.6 mW.

Power of the derivative
-----------------------

The derivative keeps the standard-cell targets of release 3.0. The figures are taken as for
release 3.0, at the slow corner with the activity of the bench's runs on the final netlist.

=============================================  ====================
figure                                         limit
=============================================  ====================
standard cells, workload (``test=workload``)   16.6 mW
standard cells, idle (``test=idle``)           1.53 mW
idle share of the workload                     15%
SLVT cells                                     28% of all cells
static IR drop on each rail at SS              3% (18.9 mV)
=============================================  ====================

A 256x128 bank is planned at 8 mW at full read rate, twice the 4 mW of a 256x64 bank, because a
read delivers twice the bits.

=================  =====  =========  ==========
macro              count  each (mW)  total (mW)
=================  =====  =========  ==========
fakeram_256x128    8      8.0        64.0
fakeram7_128x64    1      2.0        2.0
fakeregfile_64x64  1      2.0        2.0
=================  =====  =========  ==========

The macros draw 68 mW in all (107.9 mA at 0.63 V), against 36 mW in release 3.0, and the IR drop
analysis takes these powers. The kit's SRAM views are typical only, so the macro powers, the timing
through the macros and the arrival at their clock pins are estimates.

The derivative's timing targets are those of release 1.2 on its own outline. Setup is checked at
SS with 5% OCV and hold at SS and FF, with the uncertainties given under Clock tree budget, the
clock tree targets under Clock tree and the port budgets of the interface reference. ``shift`` runs
at 10 ns.
