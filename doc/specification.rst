========================
Shiraz-AWG specification
========================

Design
======

Shiraz-AWG is one flux and coupler pulse generator channel of the qubit control chip. It plays
stored pulse shapes at timestamped start cycles, shifted by a fraction of a sample and scaled by a
gain, and delivers two signed 16-bit samples per clk_core cycle to the DAC (2 GS/s at 1.0 GHz). The
block is one flat module, ``shiraz_awg``, in ASAP7 with about 50,000 cells and ten SRAM macros. It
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
meet on one resource are given in the interface reference.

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
       and shape windows
   * - ``u_cmd_queue``
     - ``shiraz_cmd_queue``
     - clk_cmd and clk_core
     - 64x64 two-clock register file, Gray pointers, reset handshake
   * - ``u_timebase``
     - ``shiraz_timebase``
     - clk_core
     - 32-bit cycle counter with synchronous load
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
     - sum of both engines per lane, saturation, DAC output register
   * - ``u_clock_enables``
     - ``shiraz_clock_enables``
     - clk_core
     - one enable register per regional gate
   * - ``u_cg_*``
     - ``shiraz_clock_gate``
     - clk_core
     - the five regional gates
   * - ``u_rst_*``
     - ``shiraz_reset_sync``
     - per domain
     - reset synchronizers

Cells that synthesis must not restructure sit behind wrappers. ``shiraz_sram_256x64``,
``shiraz_sram_128x64`` and ``shiraz_rf_64x64`` hold the macros ``fakeram_256x64``,
``fakeram7_128x64`` and ``fakeregfile_64x64`` as ``u_macro``. ``shiraz_clock_gate`` holds
``ICGx4_ASAP7_75t_R`` as ``u_icg``, and ``shiraz_sync`` is a two-flop synchronizer. The behavioural
models of the three macros in rtl/models are the project's own, because the kit's models are
missing or have other ports. They are used by simulation only.

The only top parameter is ``TAPS``, the interpolator tap count (default 4, allowed 3 to 5). It is
set once from the first synthesis, to the value whose cell count comes nearest 50,000, and nothing
else is sized to reach a cell count. The first synthesis has not been run. The cell count and the
chosen ``TAPS`` are entered here from its run record.

Pipeline
--------

Cycle n is the interval after rising edge n of clk_core. The timebase reads V in cycle n when its
register holds V between edges n and n+1. If the timebase reads the start cycle S of a segment in
cycle c0, the segment's first sample reaches the DAC port in cycle c0 + 10.

=========  ===================================================  =====================
cycle      stage                                                latency
=========  ===================================================  =====================
c0         timebase reads S, the engine starts the segment
c0 + 2     engine lane stream register                          ``ENGINE_LATENCY`` 2
c0 + 6     interpolator output register                         ``INTERP_LATENCY`` 4
c0 + 9     gain output register                                 ``GAIN_LATENCY`` 3
c0 + 10    mixer output register, which is the DAC port         ``MIX_LATENCY`` 1
=========  ===================================================  =====================

The match latency ``L`` (``MATCH_LATENCY``) is therefore 10 cycles, within the 12 that the
requirements allow, and it is the same for all segments. Each unit meets its latency exactly. A
unit may move work between its stages to close timing but does not add one. The 16x16
multipliers take at least two stages, and no stage holds more than about 25 gate levels at the slow
corner. Bank conflicts and register traffic never move a sample in time.

The sustained workload is a segment of ``16 - (TAPS - 1)`` samples (16 output samples, 8 cycles)
every 4 cycles, with mixed start lanes, on alternating engines, so that both engines always play.
It gives two samples per cycle at the DAC and one segment every 4 cycles.

Slots and segments
------------------

Each engine produces a stream of output slots, two per cycle. Slot s = 2c + l is lane l of cycle c,
and lane 0 is the earlier sample. A segment of length n that starts in cycle c0 on lane l starts at
slot s0 = 2 c0 + l and owns slots s0 to s0 + n + TAPS - 2. Slot s0 + i carries sample i for i < n,
and the last ``TAPS - 1`` slots carry a zero sample, so that the interpolator's response to the last
samples is played out. Each owned slot carries the segment's tag (valid, phase, gain). A slot that
no segment owns carries valid 0 and a zero sample.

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
``SEQ_INTERVAL`` cycles have passed since it last took one. A command whose lead is below
``MIN_LEAD``, including one whose start has passed, is taken and dropped as late. A command whose
lead is at most ``LOOKAHEAD`` is taken. Any other command waits at the head, and the commands
behind it wait too, because the queue is in order. Commands are expected in non-decreasing start
order. One that is not is examined like any other.

For a taken command the sequencer reads the descriptor. A length of 0 or more than 8192 is a bad
descriptor, and the command is dropped and counted bad. Otherwise the sequencer picks an engine. An
engine is free for the segment if its last booked slot lies before the segment's first slot and it
holds fewer than ``PENDING_DEPTH`` pending contexts. If both engines are free, the one whose last
booked slot is earlier takes the segment, engine 0 on a tie. If neither is free, the command is
dropped and counted as a collision. The checks run in the order late, bad, collision, and a dropped
command is counted once. The gain of the segment is the descriptor's default gain if the command's
flag is set, and the command's gain otherwise.

Booking is held as a count of slots from the current cycle that runs down by two each cycle, not as
an absolute end cycle. A timebase load therefore leaves it correct.

Minimum lead
------------

The minimum lead covers the queue read, the descriptor read, the wake-up of the gated regions and
the first prefetch. The worst case is a command taken at a lead of exactly 10 in cycle t, for an
engine that is gated off, with a start address whose first two samples lie in two words (a0[1:0]
= 3, lane 0), and with each of those words losing one bank conflict.

========  ==============================================================================
cycle     event
========  ==============================================================================
t         head examined at lead 10 and popped
t + 1     command held, descriptor read issued, engine chosen, enables set at edge t + 2
t + 3     descriptor returned, ``ready_engine`` is 1, context written at edge t + 4
t + 4     first word requested, loses a conflict with the other engine
t + 5     first word granted
t + 6     second word requested, loses a conflict
t + 7     second word granted
t + 10    second word returned, the timebase reads S, the engine starts the segment
========  ==============================================================================

The sum is 1 (queue read) + 2 (descriptor read) + 1 (context write) + 3 (two grants with a lost
conflict each) + 3 (bank read) = 10 cycles. The two wake-up edges of the gate fall inside the
descriptor read. The bank and datapath regions are ready by cycle t + 4 even if their enables follow
the engine's by one cycle. A word returned in the match cycle is in time, because the engine's two
stages carry the samples of cycle c0 to the lane stream register by c0 + 2. A request loses at most
one cycle, because the engine that lost the last conflict wins the next. Register accesses do not
delay engine reads. The first segment after a long idle and a command taken at exactly
``MIN_LEAD`` therefore play at ``L``.

The sequencer holds a command from the cycle after the pop until the context write, which is the
queue read, the descriptor read and the context write (4 cycles). That sets ``SEQ_INTERVAL`` to 4,
which meets the rate of one segment every 4 cycles. After a pop the queue presents the next head
within 3 cycles, before the sequencer can take it.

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
context of both engines and the command held by the sequencer (taken and not yet written to an
engine) are dropped and counted late. Each engine's booking becomes the remaining slots of its
playing segment. Commands still in the queue are examined against the new time. The port timing of
the load is given in the interface reference.

Underrun
--------

A slot whose sample is not in the prefetch buffer when it is needed outputs a zero sample and sets
the sticky underrun status bit. Under the stated workloads this must never happen, and the
testbench asserts that it does not. The depth of the prefetch buffer is set in the RTL and entered
here.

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

Products and the interpolator sum are exact, and the sum has at least 35 bits, which holds any
sum for ``TAPS`` up to 5. The shifts are arithmetic, so rounding is half up (toward plus infinity).
Saturation clips to -32768 and 32767. In the interpolator, p is the phase of slot k, and x[k - t]
is whatever the engine's stream holds in the earlier slot. That is a sample of the same segment, a
tail zero, or the zero of an idle slot, and not stale data. The ``TAPS - 1`` tail slots keep two
segments on one engine apart in the window. In the mixer, z_e is 0 for a slot that engine e does
not own.

The mixer output register drives ``dac_data`` with the lane 1 sum above the lane 0 sum. How
``CTRL.enable`` and the core reset qualify it is given in the interface reference.

=====================================  ==============
inputs                                 result
=====================================  ==============
c[p] = (16384, 0, 0, 0)                y[k] = x[k]
acc = 3 x 2^13                         y = 2
acc = -3 x 2^13                        y = -1
y = 32767, g = 32767                   z = 32766
y = -32768, g = -32768                 z = 32767
z0 = z1 = 20000                        d = 32767
=====================================  ==============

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

clk_core has one root buffer and five regional gates within a few microns of it. The timebase, the
queue read side, the register logic (``u_regs``) and its handshake, the enable registers and the
mixer stay on the free-running branch. Anything that must change while its region is gated off lives
outside that region. Synthesis may add leaf gates under the regional gates for register banks with
an enable (coefficients, prefetch slots).

Each gate takes its enable from one register in ``u_clock_enables`` beside it, with no logic
between the register and the gate's enable pin.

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
     - either engine enable, or a register access to the shape window waiting
     - both engine enables are 0 and no access waits
   * - ``u_cg_datapath``
     - interpolators, coefficient store, gains
     - either engine enable, or a coefficient write waiting
     - both engine enables are 0, the interpolator and gain pipelines are drained and no write
       waits

A set term wins over the clear condition in the same cycle. The enable registers reset to 1, so
that all regions see clock edges during reset, and it is cleared only after reset release, once
its region is idle. The booking counters sit in the sequencer, which is why its gate stays open
while either of them runs.

An enable register that is set at an edge guarantees gated edges from the second edge after it. The
ready signal of a region (``ready_engine``, ``ready_banks``, ``ready_datapath``) is 1 in a cycle in
which its enable register was 1 at the last two edges. Nothing is written into a gated region in a
cycle when its ready is 0. A register access into a gated region raises that region's enable
through its waiting term and goes ahead once the region is ready. The wake-up cycles count in the
minimum lead.

Targets at the slow corner are an insertion delay of at most 350 ps at every sink, macro clock pins
included, a skew of at most 80 ps within each clock across the gated and free branches, and an
arrival within 120 ps of the clock port at every regional gate. The sign-off clock figures count
registers only. The project's clock report therefore measures all three, per regional gate.

Resets
======

Each clock has its own active-low reset (``rst_core_n``, ``rst_axi_n``, ``rst_cmd_n``), asserted
asynchronously. A reset must be held for at least four cycles of its clock.

``shiraz_reset_sync`` contains two flip-flops with asynchronous clear (cleared by the raw input,
D tied to 1) followed by two plain flip-flops on the same clock. Only the output of the last plain
flip-flop is used, both for the synchronous resets of its domain and by any other domain. The
plain pair makes assertion synchronous as well as release. Without it, the asynchronous assertion of
one domain's reset would reach running logic of the other domain untimed (the AXI port sampling the
core reset, the core sampling the AXI reset), and one flip-flop could see it a cycle before
another. Assertion reaches the domain at the second edge after the input falls, and release at the
fourth edge after it rises, or the fifth if the first stage misses the edge.

================  ========  ===================================  ==========================
instance          clock     input                                use
================  ========  ===================================  ==========================
``u_rst_core``    clk_core  ``rst_core_n``                       core logic
``u_rst_axi``     clk_axi   ``rst_axi_n``                        AXI port
``u_rst_cmd``     clk_cmd   ``rst_cmd_n`` and ``rst_core_n``     queue write side
``u_rst_queue``   clk_core  ``rst_core_n`` and ``rst_cmd_n``     queue read side
================  ========  ===================================  ==========================

The queue is therefore reset as a whole when either of its resets is asserted. Between clk_axi and
clk_core the request and acknowledge toggles are both cleared when either reset is asserted, each
side taking the other's synchronized reset over a timed path. The queue write side learns the read
side's reset state through a ``shiraz_sync``.

ASAP7 scan flip-flops have no asynchronous reset, so only the first pair of each reset synchronizer
uses asynchronous-clear flip-flops. All other control registers reset synchronously, and datapath
registers carry no reset because a reset valid bit qualifies them. The coefficient registers and
the memories keep their contents through any reset. What a reset of one domain alone does at the
ports is given in the interface reference.

Modes and scan
==============

There are two modes, ``func`` and ``shift``. In ``shift`` all three clock ports carry the 100 MHz
test clock and ``scan_en`` is 1. ``scan_en`` drives the test enable (SE) of each clock gate, and
the gated regions shift with the rest.

All flip-flops are on one of 20 chains except the synchronizer stages, which are all the flip-flops
of ``shiraz_sync`` and ``shiraz_reset_sync``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
and chains do not mix clocks.

=========  ========  ======================================
chain      clock     flip-flops
=========  ========  ======================================
0          clk_cmd   all clk_cmd flip-flops
1          clk_axi   all clk_axi flip-flops
2 to 19    clk_core  all clk_core flip-flops, at most 600 a chain
=========  ========  ======================================

The 18 core chains hold at most 10,800 flip-flops. The RTL has the scan ports with ``scan_in``
unused and ``scan_out`` tied low, and the chains are stitched after the first global placement.
After a shift the flip-flops hold scan data and the synchronizer stages arbitrary values. Each
domain must be reset before functional use.

Floorplan
=========

The outline is a 1.4:1 rectangle, sized so that the standard cells of the first synthesis and the
macros fill 54% of the core (derived under Sizes and margins). The DAC bus is on the east edge,
where the DAC serializer abuts the block. The command stream and the AXI port are on the west edge.
``timebase_sync``, the resets and the test ports are on the south edge, with the clock pins at its
middle.

The macros have all their signal pins on one vertical edge, on M4, and each macro is placed R0 or
MY with its pins facing a channel. The eight banks (16.72 x 42 um) form a block against the north
edge, in four columns of two. The first and third columns are mirrored, so that columns one and
two face one shared channel and columns three and four face another. Each channel is at least
18 um wide. Rows beside a macro that are shorter than 14 um get no taps, and the halos on the two
sides of a channel take at most 4 um, so at least 14 um of row remains. Each channel holds the bank
address drivers, the hold buffers of the bank inputs and the first select stage of both read buses.

The command queue (8.36 x 28 um) and the descriptor table (16.72 x 21.6 um) are stacked in a west
region about 35 um wide, with the register logic (``u_regs``) and the sequencer, next to their
ports. The engines and interpolators sit in the band south of the bank block. The gain multipliers
and the mixer sit in the east region at the DAC edge. The clock root and the five regional gates are
at the south middle, with the enable registers beside them. Regions are sized from the first
synthesis so that no logic region exceeds 60% local density. Channels between macros and the die
edge are kept free of cells by blockages, and macro halos leave room for hold buffers on the SRAM
inputs.

The outline joins the sign-off limits at RTL freeze, which has not been declared. The final core
and die size are set from the first synthesis and entered here.

Power grid
==========

VDD and VSS run on M1 rails, with straps on M5 and M6 that join a mesh on M8 and M9. The mesh also
crosses the M4 supply pins of each macro. Signals are routed on M1 to M7 only, and the block's supply
pins are its M9 straps.

Static IR drop must stay within 3% on each rail at the slow corner (SS, 0.63 V, 100 C), which is
18.9 mV, measured from the block's M9 pins. The block has one level and takes the whole 3%.
The analysis takes 4 mW for each shape bank at full read rate and 2 mW each for the descriptor
table and the command queue, 36 mW for the macros in all (57 mA at 0.63 V). The standard-cell power
comes from the sustained workload run.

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
standard cells, estimate for 50,000 cells          6,000
total                                              12,213
core at 54% utilization                            22,617
=================================================  ===========

A 1.4:1 core of 22,617 um2 is about 178 x 127 um. The bank block is 4 x 16.72 + 2 x 18 = 102.9 um
wide and 84 um high. Against the north edge it leaves a band of about 43 um to the south, and with
the 35 um west region about 40 um at the east edge. The cell area is corrected by the first
synthesis, which sets the outline.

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

Enable path
-----------

An enable register is a leaf of the free-running tree, so it is clocked about 200 ps after the gate
it drives, which is close to the root. Of the 1.0 ns period, less 200 ps and the 30 ps setup
uncertainty, about 770 ps remain for the register's clock to output delay, the wire and the gate's
enable setup. That cost of a fifth of the period is the reason no logic stands between the register
and the gate.

Clock tree
----------

The gates sit within 120 ps of the clock port, so at least 230 ps of the 350 ps insertion remains
below each gate to balance its branch against the free-running one within 80 ps. The same 80 ps
bounds the launch skew that the crossing bound leaves out.

Timing is checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The setup uncertainty is
3% of each period and the hold uncertainty 8 ps. Port budgets are given in the interface reference.

Power
-----

Qubits sit idle between sparse flux pulses, and the per-qubit power budget of the control rack caps
idle supply current. The standard-cell power with no segment active and the ports idle must
therefore be at most 15% of the standard-cell power of the sustained workload. Both figures come
from testbench runs on the final netlist at the slow corner, where leakage is 6 to 14 times that at
the typical corner and so weighs most in the idle figure. SLVT cells must be at most 28% of all
cells, so SLVT is kept for the paths that need it.
