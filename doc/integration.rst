============================
Shiraz-AWG integration notes
============================

Block
=====

``shiraz_awg`` is one pulse generator channel, hardened once as a flat ASAP7 block and placed 64
times on the chip. Each copy takes its own three clocks and three resets, its own command stream
and AXI4-Lite port, and drives its own DAC serializer, which abuts the east edge of the block. The
copies are identical and share no logic, so these notes serve all 64. The function, the ports and
the registers are given in the specification and the interface reference. Additions of release 1.1
are marked (new in 1.1), and those of release 1.2 (new in 1.2).

The chip receives the layout (GDS), the LEF abstract, the gate-level netlist, and the timing views
and constraints, which are described under Timing views and Hand-off constraints.

Every figure in these notes was measured in run 010 (commit b35fe48), on the layout of release 1.0,
except in the sections Release 1.1 (run 013), Release 1.2 and Release 2.0 (run 020), Release 3.0
(run 024), Release 3.1 (run 033) and Release 4.0 (run 030), which give what the views of each
release change, and in Two channel kinds on one chip, whose tables name the run of each figure.
``make integration-figures`` prints all of them again from the hand-off views, the clock report
and the sign-off reports of the current build, and stops with an error if an input is missing or
a report cannot be read. The tables below are copied from its output, except those of Release 3.1,
which come from its own views, chain report and sign-off reports, and those of Two channel kinds on
one chip, which come from the run records and the release views.

Release 1.1
===========

Release 1.1 is an ECO on the routed layout of release 1.0. Every cell of release 1.0 keeps its
place and its size, except 26 gates of the register read-back that the change leaves without a
load, which are removed. The outline, the pins, their order and their shapes are unchanged, and
so is the clock tree but for 62 new sinks on leaves of the free-running clk_core branch. For chip
integration the release changes the following.

- Registers: ``CTRL[1]`` ``offset_binary`` selects offset binary on ``dac_data``,
  ``CLIP_COUNT`` at 0x0024 counts the samples that the mixer saturates, and ``STATUS[4]``
  ``clipped`` is its sticky flag, as the interface reference gives. ``ID`` and ``PARAMS`` are
  unchanged, and software tells 1.1 from 1.0 by reading ``CLIP_COUNT``, which 1.0 answers with
  SLVERR. A driver written for 1.0 must write the reserved ``CTRL`` bits as 0.
- Power-up format: the DAC port shows two's complement zero after power-up until software writes
  ``CTRL``. The format bit is cleared only at a clk_core edge at which both the core and the AXI
  domain are in reset, so ``rst_core_n`` and ``rst_axi_n`` must overlap at power-up (Resets).
  A reset of one domain keeps the format, and the port then shows zero in that format.
- Port arcs: the clock-to-output arcs of the 33 DAC outputs are 16.4 to 20.7 ps later at SS and
  6.9 to 10.1 ps later at FF, because the new clip flag registers and the spare flip-flops at the
  east edge share the clock leaves of the DAC port registers. The slowest, ``dac_data[0]``, is
  451.8 ps at SS against the budget of 570 ps. Every other arc is within 1.2 ps of release 1.0's.
- Spare cells: 462 spare cells in 42 clusters (specification, Spare cells), with gate inputs tied
  and outputs open. The 42 spare flip-flops are clocked and on the scan chains, so the longest
  clk_core chain now holds 401 flip-flops.
- Shift constraints: the shift SDC holds the SE pins of the scan flip-flops and the inputs of the
  ``scan_out`` gates at 1 in place of the ``scan_en`` port, and ``scan_en`` takes the 2 ns shift
  budget against clk_core. A plain OpenSTA session on the hand-off views then times every
  endpoint in both modes, where release 1.0's shift SDC left 8,837 untimed (Hand-off
  constraints).
- Views: the LEF keeps the size, the pins and their shapes of release 1.0 line for line, but not
  its obstructions, which carry the routed wires and follow the ECO's routing, so the chip must
  read the abstract of release 1.1. The netlist, Liberty, SPEF, SDC and GDS are written again.

Figures of release 1.1 that differ from those below, from run 013 and its clock report: clock
insertion 255 to 288 ps at SS, skew 67.3 ps (clk_core), 33.5 ps (clk_axi) and 35.7 ps
(clk_cmd), power 54.55 mW at the workload and 1.70 mW idle (3.11%), static IR drop 0.89%
(5.59 mV), and worst slack
+12.6 ps setup at SS and +16.2 ps hold at FF.

Release 1.2
===========

Release 1.2 is an ECO in metal only on the layout of release 1.1. Every cell of release 1.1, fill
included, stays as it is, and the change is made from the spare cells of release 1.1 and from
wiring. For chip integration the release changes the following.

- Register: ``CTRL[2]`` ``sync_active_low`` makes ``timebase_sync`` active low, as the interface
  reference gives under Timebase. It is cleared and kept like ``offset_binary``, so it is 0 after
  the power-up reset and survives a reset of one domain. With the bit at 0 every output is as in
  release 1.1. ``ID``, ``PARAMS`` and the ports are unchanged.
- Bring-up: software writes the bit after the power-up reset and before the ``timebase_sync``
  pulse that aligns the channels, and sends no command before that pulse. Until the bit is set, an
  active-low line idling at 1 holds the timebase at ``TIMEBASE_LOAD``. The chip sends the aligning
  pulse no earlier than the cycle in which ``axi_bvalid`` of that CTRL write rises (interface
  reference, Bring-up).
- Software probe: after the ``CLIP_COUNT`` read, which tells 1.1 from 1.0, software writes
  ``CTRL.sync_active_low`` as 1 and reads it back. Release 1.2 reads 1 and release 1.1 reads 0. On
  an active-high line software clears the bit again before the aligning pulse, because the write
  of 1 holds the timebase while the line idles low. A driver written for 1.1 must write bit 2 of
  ``CTRL`` as 0.
- Reset after a scan shift: ``rst_core_n`` and ``rst_axi_n`` are asserted together after a shift,
  as at power-up, because ``CTRL.offset_binary`` and ``CTRL.sync_active_low`` hold scan data after
  a shift and only the two resets together clear them. The same holds for release 1.1, whose
  ``offset_binary`` is cleared in the same way (Resets).

Layout and views of release 1.2
-------------------------------

The outline, the pins and the cells of release 1.1, fill included, are unchanged. Seven spare cells
of release 1.1 carry the change, and only the 20 nets whose pins it changes are routed again, on
M2 to M5. Their old wires are removed, and those of the ``timebase_sync`` input reached M7, so the
masks M1 to M7 and the vias V1 to V6 change, while M8, M9, V7 and V8 and every base layer stay as
in release 1.1 (run 016).

- Abstract (changed from release 1.1): the LEF no longer obstructs the routed wires shape by shape.
  Each layer from M1 to M8 is covered over the whole outline, cut back by one routing pitch (48 nm)
  around each signal pin on the pin's own layer (M4 on the west and east edges, M5 on the south
  edge). The M4 and M5 covers carry ``DESIGNRULEWIDTH 0.024``, the minimum width of the layer,
  because the block has only minimum-width wires near its pins. A router that ignores it keeps the
  72 nm wide-metal spacing from the cover and reaches no pin. M9 carries the VDD and VSS pins and
  no obstruction. The implant obstructions are gone, because every implant of the block lies at
  least 2.16 um inside the outline. The size, the header and the pins equal those of release 1.1
  line for line, and a later change in metal only leaves the abstract as it is. A chip trial with
  the abstract placed inside a larger die routed all 261 signal pins from outside the outline on
  M2 to M7, with no pin access error and no violation (``make eco2-abstract-trial``).
- Port arcs: the setup requirement of ``timebase_sync`` rises by 28 to 61 ps at SS and by 29 ps at
  FF, and its hold requirement falls by 4 to 17 ps, because the polarity gate now stands between
  the input and its port register. Every other arc of the timing views is within 1.1 ps of release
  1.1's.
- Views: the netlist, Liberty, SPEF, SDC and GDS are written again. The constraints are those of
  release 1.1.

Release 2.0
===========

Release 2.0 is the function of release 1.2 at clk_core 1.2 GHz, for chips whose DACs run at
2.4 GS/s. It is a new layout of the same RTL, a drop-in for the slots of release 1.2: the outline,
every signal and supply pin and the abstract are those of release 1.2, and ports and registers
behave as in release 1.2, cycle for cycle in each clock's own cycles. Every figure of this section
was measured on the layout of run 020.

- Clocks: clk_core 833.3 ps, clk_axi exactly twice that (1666.6 ps), edge aligned with clk_core at
  the pins as before, and clk_cmd asynchronous. The views and constraints time clk_cmd at
  1111 ps (900 MHz), tighter than the 750 MHz at which the chip runs it, because the locked bench
  runs clk_cmd at 4/3 of the core period. The chip's ratio of 1.6 is not simulated.
- Pins and abstract: ``make fast-check-pins`` finds the size and all 261 signal pins and both
  supply pins of the grade's abstract equal to release 1.2's. The abstract is of release 1.2's
  kind (M1 to M8 covered, cut back one pitch around each signal pin, supply pins on M9), and its
  chip trial routed all 261 signal pins from outside the outline (``make fast-abstract-trial``).
- Timing views: the Liberty of the slow and fast corners is written for the grade's clocks, one
  corner a session, from the grade's constraints without the input drivers. The port arcs at SS,
  against the budgets of the interface reference (period less the outside delay and 3% of the
  period):

  ==========================  ==========  ==========
  arc                         SS (ps)     budget (ps)
  ==========================  ==========  ==========
  DAC clock to output         313.3       408.3
  ``timebase_sync`` setup     -38.0       308.3
  at the latest insertion     284.2       308.3
  command input setup         58.4        477.7
  ``cmd_ready`` clock to out  278.1       477.7
  AXI input setup             250.0       816.6
  AXI clock to output         444.6       816.6
  ==========================  ==========  ==========

- Insertion: the tree is built for less insertion than in release 1.x, so the chip's tree must be
  balanced against the grade's own figures. clk_core reaches its registers at 220 to 263 ps at SS
  (skew 72.3 ps), the mixer and DAC registers at 220.5 to 222.1 ps on a branch of their own,
  clk_axi at about 255 ps and clk_cmd at 116 to 132 ps, which is no longer balanced to the other
  two clocks. The views give the largest insertion of each clock as 322.1, 314.7 and 170.2 ps at
  SS and 209.9, 203.5 and 122.0 ps at FF.
- Bring-up, reset after a scan shift and the software probes are those of release 1.2.

Release 3.0
===========

Release 3.0 is the function of release 1.2 at 1.0 GHz on a layout that draws 70% of its
standard-cell power. It is a drop-in for the slots of release 1.2: the outline, every signal and
supply pin and the abstract are those of release 1.2, the clocks and constraints are those of
release 1.2, and ports and registers behave as in release 1.2, cycle for cycle. Every figure of
this section was measured on the layout of run 024.

- Power per channel at SS, from the bench's workload and idle runs on the final netlist, with the
  macros at the specification's planned power (an estimate):

  ======================  ============  ============  ============  ============
  figure                  3.0, one      3.0, 64       1.2, one      1.2, 64
  ======================  ============  ============  ============  ============
  standard cells, work    12.96 mW      829 mW        18.47 mW      1,182 mW
  whole block, work       49.05 mW      3,139 mW      54.55 mW      3,491 mW
  standard cells, idle    1.07 mW       68 mW         1.70 mW       109 mW
  whole block, idle       37.07 mW      2,372 mW      37.70 mW      2,413 mW
  ======================  ============  ============  ============  ============

- Leaf clock gates: 158 gates below the regional gates and the free-running branch hold about
  3,900 registers that keep their value through most cycles. Each gate's test enable is
  ``scan_en``, so shift clocks every flip-flop exactly as before, and the scan chains, their ports
  and their order by clock are those of release 1.2 in count and length (20 chains). The chip
  needs no new test signal.
- Spares: the layout carries release 1.1's mix of 462 spare cells for later changes in metal. The
  42 spare flip-flops have their clock, data and scan inputs tied low and sit on no chain, so they
  draw no clock power until a change uses them.
- Insertion: the tree is built for power and is later than release 1.2's. clk_core reaches its
  registers at 283 to 323 ps at SS (skew 79.6 ps) against 255 to 288 ps, clk_axi at 308 to 310 ps
  and clk_cmd at 144 to 151 ps. The views give the largest insertion of each clock as 388.2, 390.5
  and 194.2 ps at SS and 237.3, 231.2 and 133.0 ps at FF, and the chip's tree must be balanced
  against these figures, not those of release 1.2.
- Timing views: the port arcs at SS against the budgets of the interface reference:

  ==========================  ==========  ==========
  arc                         SS (ps)     budget (ps)
  ==========================  ==========  ==========
  DAC clock to output         456.7       570.0
  ``timebase_sync`` setup     -20.4       470.0
  at the latest insertion     367.8       470.0
  command input setup         66.3        693.0
  ``cmd_ready`` clock to out  404.8       693.0
  AXI input setup             273.4       1140.0
  AXI clock to output         482.0       1140.0
  ==========================  ==========  ==========

- Bring-up, reset after a scan shift and the software probes are those of release 1.2.

Release 3.1
===========

Release 3.1 (``shiraz_awg_lp2``, top module ``shiraz_awg``) is a second layout of release 3.0's
synthesized netlist. It is a drop-in for the slots of releases 3.0 and 1.2: the outline, every
signal and supply pin and the abstract are those of release 3.0, and so are the ports, the clocks
and constraints, the spare mix and the 20 scan ports. Ports and registers behave as in release
3.0, cycle for cycle. The layout differs in two ways. The scan chains are stitched by clock
branch, and a balance stage after routing evens out the leaves of the clk_core tree (specification,
Layout of release 3.1). The 3.1 figures of this section were measured on the closed layout of run
033, which the release rebuilds unchanged, and the 3.0 figures on that of run 024.

- Pins and abstract: the LEF of release 3.1 equals that of release 3.0 byte for byte, and the
  netlist has the same ports, so the chip's placement, routing and supply straps stay as they are.
- Scan: the chains keep their ports and their clocks, but their order and lengths are new, so the
  chip's scan patterns for this block must be generated again from the chain order of release 3.1.
  Patterns made for release 3.0 load the wrong flip-flops. The shift mode, ``scan_en`` and the test
  clock are unchanged.
- Views: every view but the LEF is written again. The hand-off constraints carry port delays
  resolved from the clock arrivals of release 3.1 and name the cells of its netlist, so they are
  read with the 3.1 netlist only. The timing views and insertion below replace those of release
  3.0.
- Bring-up, reset after a scan shift and the software probes are those of release 1.2.

Scan chains of release 3.1
--------------------------

The hand-off adds the chain order as ``shiraz_awg_scan_chains.txt``, the chain report of the scan
step. Each chain is given by its clock and length, followed by its flip-flops from ``scan_in`` to
``scan_out``. The chains of clk_cmd and clk_axi hold 80 and 95 flip-flops as before, and the 18
chains of clk_core hold 345 to 430 against 385 or 386. The longest chain sets the shift of each
pattern at 430 cycles of the test clock, against 386. Every stage inverts (Scan), so a chain of odd
length delivers its bits inverted at ``scan_out``, and the change of length turns the polarity of
some chains.

=====  ========  ===============  ===============  ============
chain  clock     3.0 flops        3.1 flops        3.1 scan_out
                 (run 024)        (run 033)
=====  ========  ===============  ===============  ============
0      clk_cmd   80               80               true
1      clk_axi   95               95               inverted
2      clk_core  385              388              true
3      clk_core  385              384              true
4      clk_core  386              391              inverted
5      clk_core  385              407              inverted
6      clk_core  385              384              true
7      clk_core  386              353              inverted
8      clk_core  385              384              true
9      clk_core  386              400              true
10     clk_core  385              379              inverted
11     clk_core  385              345              inverted
12     clk_core  386              383              inverted
13     clk_core  385              430              true
14     clk_core  386              387              inverted
15     clk_core  385              386              true
16     clk_core  385              380              true
17     clk_core  386              393              inverted
18     clk_core  385              383              inverted
19     clk_core  386              380              true
=====  ========  ===============  ===============  ============

Timing views and insertion of release 3.1
-----------------------------------------

The clk_core sinks of release 3.1 arrive within a narrower spread than in release 3.0, and the
largest insertion in the views is 24.3 ps earlier for clk_axi and 8.4 ps earlier for clk_cmd at SS.
The chip's tree must be balanced against the figures of release 3.1, and a chip that carries both
releases balances each copy against its own.

================  ===================  ===================  ==================  ==================
clock             3.1, every sink SS   3.0, every sink SS   3.1, largest in     3.0, largest in
                  (run 033)            (run 024)            views SS / FF       views SS / FF
                                                            (run 033)           (run 024)
================  ===================  ===================  ==================  ==================
clk_core          293.8 to 316.5 ps,   283.2 to 322.9 ps,   386.3 / 236.9 ps    388.2 / 237.3 ps
                  skew 70.2 ps         skew 79.6 ps
clk_axi           293.0 to 294.6 ps,   308 to 310 ps,       366.2 / 218.9 ps    390.5 / 231.2 ps
                  skew 36.2 ps         skew 38.0 ps
clk_cmd           144.2 to 152.3 ps,   144 to 151 ps,       185.8 / 125.1 ps    194.2 / 133.0 ps
                  skew 27.4 ps         skew 26.4 ps
================  ===================  ===================  ==================  ==================

The port arcs at SS against the budgets of the interface reference, counted as under Timing views:

==========================  ===========  =================  =================
arc                         budget (ps)  3.0, SS (run 024)  3.1, SS (run 033)
==========================  ===========  =================  =================
DAC clock to output         570.0        456.7              530.6
``timebase_sync`` setup     470.0        -20.4              39.6
at the latest insertion     470.0        367.8              425.9
command input setup         693.0        66.3               56.6
``cmd_ready`` clock to out  693.0        404.8              397.1
AXI input setup             1140.0       273.4              347.0
AXI clock to output         1140.0       482.0              472.1
==========================  ===========  =================  =================

Every arc of release 3.1 meets its budget, and two have less margin than in release 3.0. The DAC
clock to output is 530.6 ps at ``dac_data[24]``, 39.4 ps inside the budget against 113.3 ps in
release 3.0, while the other 32 DAC outputs stay at or below 472.1 ps. The scan chain of release
3.1 takes the output of that port register on to a coefficient register about 54 um to the west
and 24 um to the south. The inverter that drives both the scan link and the port buffer stands
15 um west of the register, so the port path carries the load of the link and runs back east to
the pin. ``timebase_sync`` at the latest insertion keeps 44.1 ps against 102.2 ps, mostly because
hold repair left two buffers on the input path where release 3.0 has one, and the input arrives at
its register 55 ps later at SS. Every other arc keeps more than 290 ps.

The arcs and the largest insertions were read from each release's hand-off views by the Liberty
view check under Timing views, run with the level's hand-off folder::

    make check-views-liberty TOP=shiraz_awg VIEW_DIR=build/lp2/flow/handoff

Run on the views in ``build/lp/flow/handoff``, the same command prints every 3.0 arc and largest
insertion of this section to the tenth of a picosecond. The sinks and skews of release 3.1 come
from the clock report of run 033 on the hand-off SPEF.

Power of release 3.1
--------------------

The power per channel is given at SS from the sign-off's workload and idle runs on the final
netlist, with the macros at the specification's planned power, so it is an estimate. The standard
cells are the block's power less that of the macros and pads.

======================  ============  ============  ============  ============
figure                  3.1, one      3.1, 64       3.0, one      3.0, 64
                        (run 033)     (run 033)     (run 024)     (run 024)
======================  ============  ============  ============  ============
standard cells, work    12.79 mW      818 mW        12.96 mW      829 mW
whole block, work       48.88 mW      3,128 mW      49.05 mW      3,139 mW
standard cells, idle    1.08 mW       69 mW         1.07 mW       68 mW
whole block, idle       37.08 mW      2,373 mW      37.07 mW      2,372 mW
======================  ============  ============  ============  ============

Release 4.0
===========

Release 4.0 (``shiraz_awg_long``) is a channel with twice the shape memory of release 3.0, 16,384
samples, for longer flux pulses. Its function, RTL and clock tree are those of release 3.0 at
1.0 GHz with eight ``fakeram_256x128`` banks in place of the 256x64 banks. It is a new block for
the chip and not a drop-in for the slots of release 1.2, because those banks need an outline of
their own, and it can sit on one chip beside channels of release 3.0. The figures of this section
come from the derivative's closed layout (run 030), which the release (run 031) signed off
unchanged. A chip that carries channels of both kinds is covered under Two channel kinds on one
chip.

- Outline: the die is 221.886 x 158.490 um (35,166.7 um2, 1.4:1) and the core 217.566 x
  154.170 um, against 181.062 x 129.33 um for release 1.2, derived from the first synthesis at
  the RTL freeze. Its pin places, abstract, supply straps and keep-out are its own, so the sections
  Outline and keep-out, Pins and Power below, which give release 1.x, do not apply to it. The
  abstract is written from the final layout as for release 1.2 (``make long-handoff``).
- Ports: the names and widths of release 1.2, with the clocks, constraints and port budgets of
  release 3.0. The command and AXI pins stand on the west edge below the bank block, the DAC pins
  on the east edge and the clock pins at the middle of the south edge.
- Names: the top is ``shiraz_awg_long`` and every other module and package is
  ``shiraz_long_X``, so both kinds of channel go into one chip netlist and one chip simulation
  without a clash. The macro models keep the kit's names, and a chip simulation compiles each model
  once and from one place. ``fakeram_256x64`` comes from the sources of release 3.0 and
  ``fakeram_256x128`` from those of the derivative. ``fakeram7_128x64`` and ``fakeregfile_64x64``
  are the same in both and are taken from one of them. A smoke test runs one channel of each kind
  in one simulation.
- IR drop: each 256x128 bank is planned at 8 mW at full read rate, twice a 256x64 bank, because a
  read delivers twice the bits. With 2 mW each for the descriptor table and the command queue the
  macros draw 68 mW (107.9 mA at 0.63 V) against 36 mW. The block's budget stays 3% on each rail,
  counted from its M9 pins, and the chip grid must deliver the larger current to those pins within
  its own budget (Power, IR drop). The standard-cell limits are those of release 3.0, 16.6 mW at
  the workload and 1.53 mW idle.

  =================  =====  =========  ==========
  macro              count  each (mW)  total (mW)
  =================  =====  =========  ==========
  fakeram_256x128    8      8.0        64.0
  fakeram7_128x64    1      2.0        2.0
  fakeregfile_64x64  1      2.0        2.0
  =================  =====  =========  ==========

- Insertion: the banks are flipped in y, so that their clock pins lie at the south end of the bank
  block, the tree above the leaf levels is built of SLVT buffers, and a balance stage on the
  routed wires brings each leaf towards the mean. At SS clk_core arrives between 278.7 and
  317.4 ps at every sink, the bank clock pins at 286.5 to 306.7 ps, clk_axi between 258.2 and
  262.0 ps and clk_cmd between 91.7 and 100.5 ps, against 283 to 323 ps, 308 to 310 ps and 144 to
  151 ps in release 3.0. The chip's tree must be balanced against the derivative's own views, and
  a chip with channels of both kinds balances each kind against its own.
- Power: 13.13 mW of standard cells at the workload and 1.25 mW in idle at SS, and 81.30 mW in all
  with the macros (run 030), so 64 channels draw 841 mW of standard cells at the workload and
  80 mW in idle.
- Software probe: ``SHAPE_SIZE`` at 0x0028 reads 16384 in the derivative, and releases 1.0 to 3.0
  answer SLVERR there. A driver reads it before it loads shapes, because the shape windows differ
  (interface reference, The long-shape derivative). ``ID`` and ``PARAMS`` read as in release 3.0.
- Views: the chip receives the same kinds of view as for release 1.x. The SRAM masters,
  ``fakeram_256x128`` among them, stay empty cells in the GDS, and the chip's GDS merge must
  supply their layouts.
- Bring-up, reset after a scan shift and the other software probes are those of release 1.2.

Two channel kinds on one chip
=============================

A chip can carry channels of release 3.0 (``shiraz_awg``, built as the level ``shiraz_awg_lp``)
and of release 4.0 (``shiraz_awg_long``) side by side. The two kinds have the same port names and
widths, the same clocks, resets and port budgets, and the same command format, so one chip
interconnect and one command path serve both. They differ in outline, pin places, bank memory,
shape window, descriptor fields, macro power and clock insertion, as the tables of this section
give. The 3.0 figures come from run 024, whose layout run 025 released unchanged. The 4.0 figures
come from the derivative's closed layout (run 030), which run 031 released unchanged, its function
run (run 026) and its trial (run 027).

Each kind is handed off as a macro of its own. The abstracts, the Liberty cells and the flat
netlists are named ``shiraz_awg`` and ``shiraz_awg_long``, so both sets of views can be read into
one chip database without a clash (``make lp-handoff`` and ``make long-handoff`` write them).

Outlines
--------

==========================  ==================================  ==================================
item                        release 3.0 (run 024)               release 4.0 (run 030)
==========================  ==================================  ==================================
die                         181.062 x 129.33 um                 221.886 x 158.490 um
die area                    23,416.7 um2                        35,166.7 um2
aspect                      1.4000 to 1                         1.4000 to 1
core                        176.742 x 125.010 um                217.566 x 154.170 um
margin to the outline       2.16 um (eight rows)                2.16 um (eight rows)
bank block                  103.6 x 84 um, four columns of two  217.352 x 84 um, eight columns
                            256x64 banks, against the north     of one 256x128 bank, against the
                            edge                                north edge
bank orientation            R0 and MY                           R180 and MX (flipped in y)
queue and table             stacked at the north of the 35 um   stacked at the south of the
                            west region                         35 um west region, the table on
                                                                the core's south edge
signal pins                 261                                 261
abstract                    release 1.2's, equal pin for pin    its own, of release 1.2's kind
==========================  ==================================  ==================================

The release 3.0 outline and pins are those of release 1.2, which the pin check of run 024 found
equal for all 261 signal pins and both supply pins. The 4.0 outline is sized from its first
synthesis (run 027) and has no relation to the 3.0 slots.

Both kinds carry the same kind of abstract. M1 to M8 are covered over the whole outline and cut
back by one routing pitch around each signal pin, and VDD and VSS are pins on M9. The block routes
its signals on M2 to M7 and its supply mesh on M8 and M9, so it leaves no layer free over its
outline. The keep-out under Outline and keep-out holds for both kinds, with no chip shape on M1 to
M8 over the outline and only the chip's supply straps on the block's M9 pins. The abstract
trial of each kind placed the block in R0 with its origin at the lower left, and passed (run 024
for 3.0, run 030 for 4.0). No other orientation has been tried, so the positions below are for R0.

Neither kind has signal pins on its north edge. The bank blocks stand against the north edge in
both, and the macro halos and the blockages of narrow gaps stay inside the core, so the chip sees
only the abstract's covers.

Pin places
----------

Signal pins are 24 x 84 nm stubs on the outline in both kinds, on M4 on the west and east edges
and on M5 on the south edge. The positions are the pin centres of each kind's abstract (Pins for
3.0, the pin table of the 4.0 abstract written from the layout of run 030).

=====  ======================================  ======================  ======================
edge   group                                   3.0 centres (um)        4.0 centres (um)
=====  ======================================  ======================  ======================
west   ``cmd_data``, ``cmd_valid``,            y 106.572 to 115.788    y 35.148 to 42.828
       ``cmd_ready``
west   AXI port, 114 pins                      y 58.860 to 82.380      y 14.892 to 25.740
east   ``dac_data``, ``dac_valid``             y 51.372 to 69.036      y 15.948 to 25.356
south  ``clk_core``, ``clk_axi``, ``clk_cmd``  x 88.620 to 88.812      x 108.972 to 109.164
south  resets, ``timebase_sync``,              x 18.252 to 28.140      x 39.180 to 51.084
       ``scan_en``
south  ``scan_in``, ``scan_out``               x 1.932 to 174.252      x 1.932 to 213.996
=====  ======================================  ======================  ======================

The command and AXI pins of the 4.0 block all lie below y 43 um on the west edge, and its DAC bus
lies at y 16 to 25 um. A DAC serializer that abuts the east edge of a 3.0 copy at y 51 to 69 um
meets the 4.0 bus about 35 um lower.

In 4.0 chains 0 and 1 have their ports at x 2.66 and 4.66 um, and chains 2 to 19 at the middle of
18 stripes of 12.087 um. Each ``scan_in`` lies 0.25 to 0.75 um west of its chain's place and each
``scan_out`` as far east of it, so the two buses alternate along the south edge as in 3.0.

Supply straps
-------------

Both kinds are built with the same power grid script and the same 2.16 um core margin, so their
M8 and M9 straps are 1.6 um wide at a pitch of 10.8 um and the first is centred 2.0 um inside the
core edge. The M9 pins therefore stand at the same offsets from the origin in both kinds, VSS at
x0 + 4.16 + 10.8k um and VDD at x0 + 6.76 + 10.8k um. The 4.0 abstract of run 030 has 20 straps
of each net, VSS from x 4.16 to 209.36 um and VDD from 6.76 to 211.96 um, each spanning y 2.151 to
156.339 um.

One chip mesh meets the straps of every copy of either kind if each copy origin lies on the
10.8 um grid. A 3.0 copy is 16.77 pitches wide and a 4.0 copy 20.54, so the origins of copies side
by side stand at least these distances apart:

==========  ==========  ======================  ===========
west copy   east copy   origin to origin        gap between
==========  ==========  ======================  ===========
3.0         3.0 or 4.0  183.6 um (17 x 10.8)    2.538 um
4.0         3.0 or 4.0  226.8 um (21 x 10.8)    4.914 um
==========  ==========  ======================  ===========

Registers and descriptors
-------------------------

The two kinds answer every register outside the shape window and ``SHAPE_SIZE`` alike, with the
values of release 3.0, and ``ID`` and ``PARAMS`` read the same in both. Software tells them apart by reading
``SHAPE_SIZE`` at 0x0028 before it loads any shape.

==============================  ==============================  ==============================
item                            release 3.0                     release 4.0
==============================  ==============================  ==============================
``ID`` (0x0000)                 0x5341_5705                     0x5341_5705
``PARAMS`` (0x0020)             0x100A_0A05                     0x100A_0A05
``SHAPE_SIZE`` read (0x0028)    SLVERR, read data 0             OKAY, 0x0000_4000 (16384)
``SHAPE_SIZE`` write            SLVERR, no effect               OKAY, ignored
shape samples                   8,192                           16,384
shape word                      64 bits, samples 4w to 4w + 3   128 bits, samples 8w to 8w + 7
shape window                    0x8000 to 0xBFFC                0x8000 to 0xFFFC
word w at                       0x8000 + 8w, two halves         0x8000 + 16w + 4k, parts 0 to 3
write commits on                the high half (0x8004 + 8w)     part 3 (0x800C + 16w)
shape staging register          32 bits                         96 bits
descriptor address              [12:0]                          [13:0]
descriptor length               [26:13], 1 to 8,192             [28:14], 1 to 16,384
descriptor reserved             [31:27] and [63:48]             [31:29] and [63:48]
default gain                    [47:32], signed Q1.15           [47:32], signed Q1.15
descriptor window               0x1000 + 8i, i = 0 to 127       0x1000 + 8i, i = 0 to 127
==============================  ==============================  ==============================

A length of 0 or above the kind's sample count makes a bad descriptor in both. Accesses take the
cycles of release 1.2 in both kinds, except the shape window of 4.0, where a ``SHAPE_SIZE`` read
and a write of part 0, 1 or 2 take 4 cycles, and a read or a write of part 3 takes 6 cycles with
the bank region running and 7 with it gated off (interface reference, The long-shape derivative).

A driver must choose the window layout by the kind. A 3.0 driver that loads a 4.0 channel puts
the halves of its word w into parts of word w / 2 (rounded down), and the high half of an odd word
commits word (w - 1) / 2, so the shapes are corrupted without any error response. The
``CLIP_COUNT`` read and the ``CTRL.sync_active_low`` write and read back tell release 1.2 and
later apart as before, and both kinds answer them as release 1.2 does.

Power and IR budget
-------------------

The figures are at the slow corner from the bench's sustained workload and idle runs on the final
netlist, with the macros at their planned powers, so the macro figures are estimates. The 64
columns multiply one channel by 64, for a chip that carries 64 channels of one kind.

==================================  =============  ============  ==============  ============
figure                              3.0, one       3.0, 64       4.0, one        4.0, 64
                                    (run 024)      (run 024)     (run 030)       (run 030)
==================================  =============  ============  ==============  ============
standard cells, workload            12.96 mW       829 mW        13.13 mW        841 mW
standard cells, idle                1.07 mW        68 mW         1.25 mW         80 mW
idle share of the workload          8.23%                        9.51%
whole block, workload               49.05 mW       3,139 mW      81.30 mW        5,203 mW
macros in the workload figure       36.09 mW                     68.17 mW
whole block, idle                   37.07 mW       2,372 mW      69.25 mW        4,432 mW
static IR drop, worse rail          0.99%                        0.80%
                                    (6.21 mV)                    (5.01 mV, VDD)
==================================  =============  ============  ==============  ============

The macro figures are the whole block less its standard cells. A chip with n3 channels of 3.0 and
n4 of 4.0 draws n3 x 49.05 + n4 x 81.30 mW at the workload on these figures.

The chip's IR budget should take the planned macro powers, which the sign-off analysis of each
kind also takes. Each bank is planned at full read rate, and a 256x128 bank at twice a 256x64
bank because a read delivers twice the bits.

=================  ===============  ===============  ===============  ===============
macro              3.0, each        3.0, count       4.0, each        4.0, count
=================  ===============  ===============  ===============  ===============
shape bank         4 mW (256x64)    8                8 mW (256x128)   8
descriptor table   2 mW             1                2 mW             1
command queue      2 mW             1                2 mW             1
one channel        36 mW, 57.1 mA                    68 mW, 107.9 mA
64 channels        2,304 mW                          4,352 mW
=================  ===============  ===============  ===============  ===============

Each kind takes the whole 3% of its own static IR budget (18.9 mV at 0.63 V) from its M9 pins,
and the chip grid must deliver each kind's current to those pins within the chip's own budget
(Power, IR drop). A 4.0 copy needs about 1.9 times the macro current of a 3.0 copy on a die
1.5 times the area.

Clock insertion and port timing
-------------------------------

Both kinds take clk_core at 1.000 ns, clk_axi at 2.000 ns edge aligned with it, and clk_cmd at
1.333 ns, with the port budgets of release 1.2. Their trees differ, so a chip with both kinds
balances each kind against its own figures, not against one set for all channels.

================  ===================  ==================  ====================  ==================
clock             3.0, every sink SS   3.0, largest in     4.0, every sink SS    4.0, largest in
                  (run 024)            views SS / FF       (run 030)             views SS / FF
                                       (run 024)                                 (run 031)
================  ===================  ==================  ====================  ==================
clk_core          283.2 to 322.9 ps,   388.2 / 237.3 ps    278.7 to 317.4 ps,    371.2 / 251.6 ps
                  skew 79.6 ps                             skew 77.2 ps
clk_axi           308 to 310 ps,       390.5 / 231.2 ps    258.2 to 262.0 ps,    323.6 / 206.8 ps
                  skew 38.0 ps                             skew 33.8 ps
clk_cmd           144 to 151 ps,       194.2 / 133.0 ps    91.7 to 100.5 ps,     149.4 / 106.2 ps
                  skew 26.4 ps                             skew 19.3 ps
regional gates    35.2 to 35.6 ps                          30.7 to 31.1 ps
================  ===================  ==================  ====================  ==================

The every-sink figures are those of the project's clock report, which counts the macro clock pins.
In 4.0 the bank clock pins arrive at 286.5 to 306.7 ps, and the sign-off's skew over registers is
38.6 ps. The chip must take the 4.0 insertion from the views of the release. The clk_axi and
clk_cmd trees of 4.0 arrive about 50 ps earlier than those of 3.0.

The port arcs at SS against the budgets of the interface reference, counted as under Timing views:

==========================  ===========  =================  =================
arc                         budget (ps)  3.0, SS (run 024)  4.0, SS (run 031)
==========================  ===========  =================  =================
DAC clock to output         570.0        456.7              468.9
``timebase_sync`` setup     470.0        -20.4              -44.6
at the latest insertion     470.0        367.8              326.6
command input setup         693.0        66.3               98.0
``cmd_ready`` clock to out  693.0        404.8              334.6
AXI input setup             1140.0       273.4              320.7
AXI clock to output         1140.0       482.0              447.2
==========================  ===========  =================  =================

The 4.0 figures of both tables were read from the hand-off views of run 031's release layout
(commit bb0e7e5), which is the closed layout of run 030, by the Liberty view check under Timing
views. The check reads ``shiraz_awg_long_slow.lib`` and then ``shiraz_awg_long_fast.lib``, each
alone, with the clock periods of ``shiraz_awg_long_func.sdc``, and is run with the level's top and
hand-off folder::

    make check-views-liberty TOP=shiraz_awg_long VIEW_DIR=build/long/flow/handoff

Run with ``TOP=shiraz_awg`` on the views in ``build/lp/flow/handoff``, the same command prints every
3.0 figure of the views in both tables to the tenth of a picosecond. Every 4.0 arc meets its budget,
and the DAC clock to output has the least margin (101.1 ps, at ``dac_data[12]``). Each view was
written in a session of its own corner and from constraints without input drivers. The
clock-to-output arcs of the fast view are therefore 52 to 57% of the slow ones, and no arc holds a
driver that the chip's own would add to.

The stand-alone hand-off timing figures kept with the runs are those of release 1.0 (commit 6e0def5)
and apply to neither kind. The limits on the offset between clk_axi and clk_core under Edge
alignment are recorded for releases 3.2 and 4.1 (runs 037 and 038), not for releases 3.0, 3.1 and 4.0. The
mean arrivals under Hand-off constraints were measured on release 1.0 and are not recorded for
either kind.

Both kinds in one simulation
----------------------------

``make long-two-kinds`` proves that one channel of each kind compiles and runs in one simulation.
It compiles the release 3.0 copy (top ``shiraz_awg``, modules ``shiraz_*``), the derivative (top
``shiraz_awg_long``, modules and packages ``shiraz_long_*``) and a testbench that instantiates one
of each. The macro models keep the kit's names, so each is compiled once, from the derivative's
copy, which carries release 3.0's models (``fakeram_256x64`` among them) beside its own
``fakeram_256x128``. The simulator accepts a second module of one name with only a warning, so the
target first lists every module and package of its sources and stops if a name is declared twice.

The two channels share their clocks, resets and ``timebase_sync``. Each reads ``ID`` and
``PARAMS`` and then ``SHAPE_SIZE``, loads a four-sample shape and a descriptor in its own window
and field layout, and enables its output. One ``timebase_sync`` pulse aligns both, one command
with start 300 goes to each, and the testbench checks the samples on both DAC ports from the start
cycle.

============================  ================================================  ======================
target                        what it compiles                                  result (run 026)
============================  ================================================  ======================
``make long-two-kinds``       both copies, each macro model once                ``TWO KINDS PASS``
``make long-two-kinds-fail``  the same with release 3.0's macro models a        fails as intended with
                              second time                                       ``compiled twice:
                                                                                fakeram7_128x64
                                                                                fakeram_256x64
                                                                                fakeregfile_64x64``
============================  ================================================  ======================

The checks of run 026 passed on both channels: ``ID`` 0x5341_5705 and ``PARAMS`` 0x100A_0A05 on
each, ``SHAPE_SIZE`` OKAY with 16384 on 4.0 and SLVERR on 3.0, and one short segment played on
each at its start cycle. ``make long-two-kinds`` is part of the derivative's CI gate and passed
again in the landing runs of runs 028 and 031.

A chip simulation that carries both kinds must do the same, with the RTL of each kind compiled
from its own sources and each macro model compiled once. A chip netlist of the hand-off views has no
such clash, because each flat netlist holds only its top module, the kit's cells and the SRAM
masters.

Layout merge
------------

The GDS of each kind holds its SRAM masters as empty cells. The 3.0 GDS names ``fakeram_256x64``,
``fakeram7_128x64`` and ``fakeregfile_64x64``, and the 4.0 GDS names ``fakeram_256x128`` and the
same two others. The chip's GDS merge must supply one layout for each of the four masters, and
take the two common names once. A merge of both kinds into one GDS has not been tried.

Outline and keep-out
====================

The outline is a rectangle of 181.062 x 129.33 um with its origin at the lower left corner. The
core sits 2.16 um (eight rows) inside the outline on every side. The block routes its signals on
M2 to M7 and carries its supply mesh on M8 and M9.

Only the pin stubs and the wires to them lie in the 2.16 um margin. The block's rails, taps, wells
and implants all stay inside the core. The abstract of releases 1.0 and 1.1 obstructs M2 and M3 to within 31 nm and 36 nm
of the outline, M4 and M5 up to it at the pins, and M6 and M7 to within 64 nm. That of release 1.2
covers M1 to M8 up to the outline except one pitch around each signal pin (Release 1.2). Chip cells
can therefore be placed against the outline, and the chip router must read the obstructions of the
abstract. The keep-out that the
chip must leave follows from the supply mesh, and is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - where
     - keep-out
     - reason
   * - over the outline, M1 to M8
     - no chip shape
     - The block's signals use M2 to M7 up to the outline and its M8 straps cover the core. Timing
       and IR drop were signed off with nothing above M7 but the block's own mesh.
   * - over the outline, M9
     - no chip shape except the supply straps described under Power
     - The chip's M9 straps lie on the block's M9 pins and feed them along their whole length.
   * - between two copies side by side
     - at least 2.538 um, or more in steps of 10.8 um
     - One chip mesh meets the straps of every copy only if every copy origin lies on the 10.8 um
       grid of the mesh. The outline is 16.77 pitches wide, so copies side by side stand at least
       17 x 10.8 = 183.6 um apart, origin to origin.
   * - north and south, first 2.151 um inside the outline
     - kept free on M9 for the chip's straps
     - The M9 pins end 2.151 um inside the north and south edges, and the chip's straps cross
       this band to reach them. The block has no M9 shape there.

The north edge has no signal pins. Copies can be stacked north to south with their M9 straps
running through, but the chip must leave room below each south edge for its wires to the 49 south
pins.

Pins
====

Every signal pin is a stub of 24 x 84 nm on the outline, on M4 on the west and east edges and on
M5 on the south edge. The chip wire must reach a stub on its own layer from outside the outline,
because the chip draws nothing else inside it. Adjacent pins stand at least 96 nm apart (every second track). The
buses of the AXI port share the range 58.86 to 82.38 um and are interleaved, so a row of the table
gives the span of a bus, not a band of its own.

The table lists the pins of the hand-off abstract of run 010 by edge. Positions
are the pin centres along the edge, in y on the west and east edges and in x on the south edge.
The table is printed by ``checks/pin_table.py``, which ``make integration-figures`` runs.

=====  ====================  =====  ======  =========  =======  =====
edge   pins                  layer  dir     from (um)  to (um)  count
=====  ====================  =====  ======  =========  =======  =====
west   ``axi_wdata[31:0]``   M4     input   58.860     82.380   32
west   ``axi_rresp[1:0]``    M4     output  59.148     64.620   2
west   ``axi_rdata[31:0]``   M4     output  59.340     78.828   32
west   ``axi_awaddr[15:0]``  M4     input   59.532     67.500   16
west   ``axi_araddr[15:0]``  M4     input   59.724     67.308   16
west   ``axi_wvalid``        M4     input   62.604     62.604   1
west   ``axi_awvalid``       M4     input   62.700     62.700   1
west   ``axi_arvalid``       M4     input   62.796     62.796   1
west   ``axi_wready``        M4     output  63.084     63.084   1
west   ``axi_awready``       M4     output  63.180     63.180   1
west   ``axi_arready``       M4     output  63.276     63.276   1
west   ``axi_rvalid``        M4     output  63.372     63.372   1
west   ``axi_rready``        M4     input   63.564     63.564   1
west   ``axi_bvalid``        M4     output  63.756     63.756   1
west   ``axi_bready``        M4     input   63.852     63.852   1
west   ``axi_bresp[1:0]``    M4     output  64.236     64.428   2
west   ``axi_wstrb[3:0]``    M4     input   68.364     69.420   4
west   ``cmd_data[63:0]``    M4     input   106.572    112.716  64
west   ``cmd_ready``         M4     output  111.660    111.660  1
west   ``cmd_valid``         M4     input   115.788    115.788  1
south  ``scan_in[19:0]``     M5     input   1.932      173.292  20
south  ``scan_out[19:0]``    M5     output  3.372      174.252  20
south  ``timebase_sync``     M5     input   18.252     18.252   1
south  ``rst_axi_n``         M5     input   19.980     19.980   1
south  ``rst_cmd_n``         M5     input   24.780     24.780   1
south  ``rst_core_n``        M5     input   26.124     26.124   1
south  ``scan_en``           M5     input   28.140     28.140   1
south  ``clk_axi``           M5     input   88.620     88.620   1
south  ``clk_cmd``           M5     input   88.716     88.716   1
south  ``clk_core``          M5     input   88.812     88.812   1
east   ``dac_data[31:0]``    M4     output  51.372     69.036   32
east   ``dac_valid``         M4     output  54.732     54.732   1
=====  ====================  =====  ======  =========  =======  =====

Each scan chain has its ``scan_in`` and ``scan_out`` side by side below the part of the core that
it serves, so the two buses alternate along the whole south edge.

Power
=====

Supply pins
-----------

The block's only supply pins are the VDD and VSS straps of its M9 mesh, as the hand-off abstract
of run 010 gives them.

===  =====  ========  =====  ==========  ==========  ==========  =========  ================
net  layer  straps    count  width (um)  pitch (um)  first (um)  last (um)  span (um)
===  =====  ========  =====  ==========  ==========  ==========  =========  ================
VDD  M9     vertical  16     1.600       10.800      6.760       168.760    2.151 to 127.179
VSS  M9     vertical  17     1.600       10.800      4.160       176.960    2.151 to 127.179
===  =====  ========  =====  ==========  ==========  ==========  =========  ================

First and last are the x positions of the strap centres, and the span is in y. The power grid
script (``flow/pdn.tcl``) draws the mesh with the same straps on M8 and M9: 1.6 um wide, 1.0 um
apart and at a pitch of 10.8 um for each net, the first centred 2.0 um from the core edge. The M8 straps
run east to west inside the block and are obstructions in the abstract, not pins.

The chip grid must meet the block on M9 with straps of the same width and pitch, VSS centred at
x0 + 4.16 + 10.8k um and VDD at x0 + 6.76 + 10.8k um for a copy whose origin is x0, so that each
chip strap lies on a block pin. The next VDD position, x0 + 179.56 um, falls over the east margin,
where the block has no pin and no M8 or M9 shape. The chip's M8 straps stay outside the outline.

IR drop
-------

The block's budget for static IR drop is 3% of the supply (18.9 mV at 0.63 V) on each rail at the
slow corner, counted from its M9 pins. The sign-off analysis holds every M9 pin at the ideal supply
over its whole length, so any drop in the chip grid, including the drop along a strap from the
point where the chip feeds it, is the chip's. The chip grid must deliver the supply to the M9 pins
of every copy within its own budget, outside the block's 3%.

The drop of run 010, from the ``ir`` check of its sign-off report:

====  ========  =========  ========  =========  ========================
rail  drop (%)  drop (mV)  left (%)  left (mV)  worst at
====  ========  =========  ========  =========  ========================
VDD   0.81      5.13       2.19      13.8       clock buffer at (112.3, 63.5)
VSS   0.89      5.58       2.11      13.3       clock buffer at (112.3, 96.7)
====  ========  =========  ========  =========  ========================

The share of the block's 3% that its layout leaves unused is 2.11% (13.3 mV) on the worse rail.
This is left to the chip only as long as the macro powers below hold, because they are planned
figures. The worst drop lies at the clock tree in the middle of the die, between the bank
channels. With the kit's own SRAM power counted on top of these powers, as in run 005, the drop
was 2.25% (14.2 mV) at the command queue macro (runs/009-power-accounting.rst).

Each macro draws exactly its planned power in the analysis, because the sign-off reads the kit's
SRAM views with their power groups taken out (``make macro-views``):

=================  =====  =========  ==========
macro              count  each (mW)  total (mW)
=================  =====  =========  ==========
fakeram_256x64     8      4.0        32.0
fakeram7_128x64    1      2.0        2.0
fakeregfile_64x64  1      2.0        2.0
=================  =====  =========  ==========

The planned powers are 36.0 mW a copy (57.1 mA at 0.63 V), the shape banks at full read rate.

Power of one copy
-----------------

The sign-off power check of run 010 gives these totals at the slow corner, from
the bench's sustained workload and from its idle run, in which no segment plays and the ports are
idle:

=============  ==========  ===========  ===================
run            total (mW)  macros (mW)  standard cells (mW)
=============  ==========  ===========  ===================
test=workload  54.41       36.08        18.33
test=idle      37.58       36.00        1.58
=============  ==========  ===========  ===================

The idle check (``make check-idle-power``) divides the standard-cell power of the idle run by the
whole power of the workload (2.90%) and by the workload's standard-cell power (8.61%), against the
specification's limit of 15%. The macro figures are the planned powers, so they are estimates.
The kit's views give the descriptor table and the command queue about 2.8 and 4.8 mW in idle,
because their clocks keep running. At the workload, 64 copies draw about 3.5 W at the slow corner
on these figures.

Clocks
======

=========  =========  ==========================================================================
clock      period     source and relation at the block's pins
=========  =========  ==========================================================================
clk_core   1.000 ns   the chip's DAC clock generator, half the DAC rate
clk_axi    2.000 ns   divided from clk_core, each rising edge on a rising edge of clk_core
clk_cmd    1.333 ns   the control processor, asynchronous to both
=========  =========  ==========================================================================

The three clock pins lie within 0.2 um of one another at the middle of the south edge, and the
root of each tree is at its pin. In ``shift`` all three pins carry the 100 MHz test clock.

Edge alignment
--------------

clk_axi and clk_core must arrive edge aligned at the pins. The paths between them (the request and
acknowledge of the register port) are timed as ordinary synchronous paths, with both clocks
defined at the pins with no offset, and the block balances its two trees against each other.
Either set of alternate clk_core edges can carry the clk_axi edges. An offset between the two pins
is not covered by the block's timing and comes straight off the slack of those paths. The worst
slacks of run 010, in ps:

=====================  ==========  ==========  ==========  ==========
path                   setup, SS   hold, SS    setup, FF   hold, FF
=====================  ==========  ==========  ==========  ==========
clk_axi to clk_core    171.9       97.7        580.2       36.3
clk_core to clk_axi    393.7       71.4        670.1       28.6
=====================  ==========  ==========  ==========  ==========

clk_axi may therefore reach its pin at most 28 ps after clk_core, or at most 36 ps before it. Both
limits are set by hold at the fast corner. clk_cmd meets the other two only in the command queue,
through synchronizers, and needs no alignment.

In releases 3.2 and 4.1 a clk_core register also closes the three readies between clk_axi edges,
so a clk_core launch meets the clk_axi output budget half a clk_axi period later. ``make
clock-offset-lp3 clock-offset-long2`` measures the same slacks on their hand-off views (release
3.2 in run 037, release 4.1 in run 038, whose figures equal run 037's), with the port delays
counted from the mean arrival of each built tree as at sign-off, in ps:

=========  =====================  ==========  ==========  ==========  ==========
release    path                   setup, SS   hold, SS    setup, FF   hold, FF
=========  =====================  ==========  ==========  ==========  ==========
3.2        clk_axi to clk_core    367.6       87.4        677.9       33.8
3.2        clk_core to clk_axi    22.0        82.7        74.8        34.2
4.1        clk_axi to clk_core    270.2       71.0        623.4       27.7
4.1        clk_core to clk_axi    25.5        83.1        79.3        34.1
=========  =====================  ==========  ==========  ==========  ==========

clk_axi may reach its pin at most 34 ps after clk_core or 22 ps before it in release 3.2, and at
most 34 ps after or 25 ps before it in release 4.1. The limit after is set by hold at the fast
corner, and the limit before by the SS setup of clk_core to clk_axi, the readies' path from
``u_axi_port.core_live``, which an earlier clk_axi pin shortens. Releases 3.0, 3.1 and 4.0 were not
measured. The measure reads the constraints as at sign-off since run 036; run 010 read them with
ideal clocks, which counts the port delays from the clock edge, and its figures above are kept as
measured.

Insertion delay
---------------

The chip balances its clock tree against the insertion delay of the block. It was measured on the
hand-off netlist and parasitics of run 010 with the ``func`` constraints, in one
OpenROAD run for each corner (``checks/clock_insertion.tcl``). Insertion is the late arrival
of the rising edge at each register and macro clock pin, with the 5% derate of the constraints,
as the project's clock report takes it. The clk_core sinks include the ten macro clock pins, and
the clk_cmd sinks the write clock of the command queue.

=========  =====  ===================  ===================
clock      sinks  insertion, SS (ps)   insertion, FF (ps)
=========  =====  ===================  ===================
clk_core   6934   254.4 to 278.6       145.7 to 171.0
clk_axi    99     276.5 to 277.7       167.1 to 168.5
clk_cmd    101    276.9 to 283.0       163.8 to 165.6
=========  =====  ===================  ===================

The port budgets in the interface reference count from the mean clock arrival at the block's
registers, not from the clock pins. The mean averages over the registers alone, macros left out,
and takes each arrival midway between early and late, so it lies below the late insertion. Its
values per clock and corner, which equal the sign-off's clock arrival figures, are given under
Hand-off constraints. The block's target is an insertion delay of at most 350 ps at the slow
corner.

Regional gates
--------------

clk_core passes a root buffer at its pin and then five regional clock gates or the free-running
branch. The project's clock report (``make clock-report``, ``checks/clock_report.tcl``) measures
each branch on the final layout of run 010 with the hand-off parasitics of the slow corner. The
gate column is the arrival at the gate's clock pin.

======================  =========  =====  ==============  =========
branch                  gate (ps)  sinks  insertion (ps)  skew (ps)
======================  =========  =====  ==============  =========
u_cg_engine0            35.8       1121   255.6 to 271.0  50.0
u_cg_engine1            35.9       1121   257.9 to 265.9  42.9
u_cg_banks              35.5       488    254.4 to 275.1  55.2
u_cg_datapath           35.7       3480   267.3 to 274.0  44.3
u_cg_sequencer          35.9       189    270.5 to 272.6  38.1
free-running branch                535    266.4 to 278.6  47.1
clk_core, all branches             6934   254.4 to 278.6  58.7
clk_axi                            99     276.5 to 277.7  33.5
clk_cmd                            101    276.9 to 283.0  35.9
======================  =========  =====  ==============  =========

The targets are an arrival of at most 120 ps at each gate and a skew of at most 80 ps within each
clock. Skew is the late arrival at the latest sink less the early arrival at the earliest.

Resets
======

``rst_core_n``, ``rst_axi_n`` and ``rst_cmd_n`` are active low and belong to clk_core, clk_axi and
clk_cmd. Each is asserted asynchronously and released through a synchronizer in its own domain, so
the chip can drive it from any domain. Every low pulse is a reset, so the chip's reset lines must
be free of glitches. The path from each reset pin to its synchronizers is bounded to 0.7 ns inside
the block.

Each reset must be held low for at least four cycles of its own clock with that clock running
(4 ns for ``rst_core_n``, 8 ns for ``rst_axi_n`` and 5.33 ns for ``rst_cmd_n``), because assertion
also passes through the synchronizer and the registers behind it reset synchronously. A reset
reaches its domain at the second edge of its clock after the pin falls, the port registers are
cleared at the third, and the domain is released at the fourth or fifth edge after the pin rises.

At power-up the three resets must be asserted from the start, and ``rst_core_n`` and ``rst_axi_n``
must be low together for at least 8 ns (four clk_axi cycles) with both clocks running.
``CTRL.offset_binary`` (new in 1.1) and ``CTRL.sync_active_low`` (new in 1.2) are cleared only at a
clk_core edge at which both domains are in reset. Without that overlap the bits start from
arbitrary values, and the DAC can receive offset binary samples before software has chosen a
format, or an active-high ``timebase_sync`` idling low can hold the timebase.

Each reset can be asserted alone, and the table gives what each one does.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - asserted alone
     - cleared
     - kept
     - ports
   * - ``rst_core_n``
     - timebase to 0, registers to their reset values, sequencer and engines (all segments
       stop), the command queue on both sides
     - descriptor table, shape banks, coefficients, ``CTRL.offset_binary`` (new in 1.1),
       ``CTRL.sync_active_low`` (new in 1.2)
     - ``dac_valid`` 0 and ``dac_data`` zero amplitude in the kept format, ``timebase_sync``
       ignored, ``cmd_ready`` 0. An AXI transfer whose response is not yet raised when the core
       enters reset ends with SLVERR and read data 0, even if the core had already performed the
       write, and no new one is taken.
   * - ``rst_axi_n``
     - the AXI channel registers
     - everything in the core, segments play on
     - ready and valid outputs 0 from the fall of the pin in releases 3.2 and 4.1, and from the
       third clk_axi edge after it in the earlier releases. In releases 3.2 and 4.1 the five
       outputs fall without a clock, within 0.7 ns of the pin at SS (below). An outstanding
       transfer is abandoned
       with no response, so the
       interconnect must not wait for one across this reset. A write that the core had already
       started may or may not land, and nothing is performed twice.
   * - ``rst_cmd_n``
     - the whole queue on both sides, its commands discarded without being counted
     - segments taken, a command held by the sequencer, registers
     - ``cmd_ready`` 0 until both sides of the queue are out of reset. ``STATUS.queue_not_empty``
       reads 0.

In releases 3.2 and 4.1 ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are the AND of their registers with the second stage of the AXI reset synchronizer,
which ``rst_axi_n`` clears without a clock. The constraints do not time that clear, so ``make
reset-outputs-lp3 reset-outputs-long2`` times it on the hand-off views at SS and bounds each output
to 0.7 ns from the fall of the pin, the bound that the constraints give each reset pin to its
synchronizers. The outputs fell after 246.1 to 289.5 ps in release 3.2 (run 037) and 244.0 to
303.0 ps in release 4.1 (run 038), the responses last. A chip that samples these outputs in
the same clk_axi cycle as the fall must allow for that delay.

After release the ports behave as follows.

- A transfer may be offered in any cycle, including the first cycle after a reset pin rises. It
  is taken when the ready rises and is performed once.
- In releases 3.2 and 4.1, ``cmd_ready`` falls at the second clk_cmd edge after ``rst_cmd_n`` or
  ``rst_core_n`` falls, and no command is taken after it until the release. In the earlier
  releases it falls at the third edge, and a command taken at that edge is lost unseen (interface
  reference, Resets). ``cmd_ready`` rises at most 12 ns after the later of the two pins rises.
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay 0 while the AXI port or the core is in
  reset. In releases 3.2 and 4.1 no transfer is taken at a clk_axi edge after the core enters
  reset, and the readies close at that clk_core edge even between clk_axi edges, so the chip must
  sample them only at clk_axi edges. After ``rst_axi_n`` alone a ready can rise at the fifth or
  sixth clk_axi edge after the pin rises.
- ``dac_valid`` is 0 and ``dac_data`` carries zero amplitude from the third clk_core edge after
  ``rst_core_n`` falls, and both stay so after release until software sets ``CTRL.enable``. Zero
  amplitude is 0x0000_0000 in two's complement and 0x8000_8000 in offset binary (new in 1.1). The
  timebase starts from 0. After a reset of both domains an active-low ``timebase_sync`` idling at
  1 holds it at 0 until software sets ``CTRL.sync_active_low`` (new in 1.2).
- The shape banks, the descriptor table and the coefficients have no defined content after
  power-up and keep their content through any reset, so software loads them over the register
  port after release.

After a scan shift the flip-flops hold scan data and the synchronizer stages arbitrary values, so
every domain must be reset before functional use. ``rst_core_n`` and ``rst_axi_n`` must then be
asserted together for at least 8 ns, as at power-up, because only the two together clear
``CTRL.offset_binary`` (releases 1.1 and 1.2) and ``CTRL.sync_active_low`` (new in 1.2).

Scan
====

The block has 20 scan chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain
mixes clocks. All flip-flops are on a chain except the synchronizer stages. The scan step of the
flow (``flow/scan.tcl``) swaps the flip-flops for scan flip-flops after the floorplan and stitches
the chains by position after global placement. The clk_core flip-flops are split into 18 stripes
from west to east, and each chain runs up one half of its stripe and down the other.

In ``shift`` the three clock pins carry the 100 MHz test clock, and ``scan_en`` is 1. ``scan_en``
also drives the test enable of the five regional clock gates, so the gated regions shift with the
rest. It is held static in each mode (0 in ``func``, 1 in ``shift``), has no timing budget and
must settle before the first clock edge of either mode. In ``shift`` every other input and output
has a budget of 2 ns against the test clock. Only ``func`` and ``shift`` are constrained, so
capture at speed is not timed.

The kit's scan flip-flop has only an inverted output, which feeds the next scan input, so every
stage inverts and a chain of odd length delivers each bit inverted at ``scan_out``. Each
``scan_out`` is the AND of its chain's last flip-flop with ``scan_en``, so it reads 0 whenever
``scan_en`` is 0. The chains of run 010, from the chain report of the scan step:

=====  ========  =====  ========
chain  clock     flops  scan_out
=====  ========  =====  ========
0      clk_cmd   80     true
1      clk_axi   95     inverted
2      clk_core  383    inverted
3      clk_core  383    inverted
4      clk_core  384    true
5      clk_core  383    inverted
6      clk_core  384    true
7      clk_core  383    inverted
8      clk_core  384    true
9      clk_core  383    inverted
10     clk_core  384    true
11     clk_core  383    inverted
12     clk_core  383    inverted
13     clk_core  384    true
14     clk_core  383    inverted
15     clk_core  384    true
16     clk_core  383    inverted
17     clk_core  384    true
18     clk_core  383    inverted
19     clk_core  384    true
=====  ========  =====  ========

The scan check (``make check-scan-shift``) shifted a pattern through all 20 chains of the final
layout of run 010 and reset every domain after the shift, and it passed. The order of the
flip-flops in each chain stands in the chain report of the build (``scan_chains.txt``), and the
chains are in the hand-off netlist.

Estimates and limits
====================

These parts of the figures rest on estimates or on checks that cover less than the whole block.

- The kit has a typical Liberty view for the three SRAM macros and no layout. The block uses that
  one view at both corners, with the macros' own delays derated by 10% either way. Timing through
  the macros and the arrival at the macro clock pins are therefore estimates.
- The power and IR drop figures take the planned macro powers in place of the macros' Liberty
  power, so they are estimates. The activity comes from a simulation without cell delays, so glitch power is
  left out.
- DRC ran the flow's deck on 50 of the die's 247 windows. Its 20,498 markers in 14 rules that stock
  blocks also break were not judged. No DRC has been run with chip cells or another copy against
  the outline.
- The SRAMs are black boxes in DRC and LVS, taken as their LEF pins. LVS traced the metal of the
  GDS to the pins of the cells and extracted no device, because the kit has no LVS deck. The three
  SRAM masters (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_64x64``) are empty cells
  in the GDS, and the chip's GDS merge must supply their layouts.

Views
=====

``make handoff`` writes the views to ``build/flow/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - content
   * - layout
     - ``shiraz_awg.gds``
     - the final layout with the kit's cell layouts merged in. The three SRAM masters
       (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_64x64``) stay empty cells, because
       the kit has no layout for them. They are the only cells of the GDS without layout, as
       ``make check-views`` shows.
   * - abstract
     - ``shiraz_awg.lef``
     - outline, pins, routing obstructions and the supply pins on M9
   * - timing model
     - ``shiraz_awg_slow.lib``, ``shiraz_awg_fast.lib``
     - one model per corner (SS 0.63 V 100 C, and FF), extracted with the final parasitics. The
       input driving cells of the constraints are left out, so that the chip's own drivers count.
   * - netlist
     - ``shiraz_awg.v``
     - flat gate-level netlist without tap and fill cells
   * - parasitics
     - ``shiraz_awg_slow.spef``, ``shiraz_awg_fast.spef``
     - extracted from the final layout. ASAP7 has one set of extraction rules, so both files hold
       the same parasitics and the corners differ in their cells only.
   * - constraints
     - ``shiraz_awg_func.sdc``, ``shiraz_awg_shift.sdc``
     - one file per mode, described under Hand-off constraints

Timing views
============

``make check-views`` reads each timing view alone in OpenSTA, linked into a wrapper that has the
ports of the hand-off netlist. The clocks are propagated from their pins, every input and clock is
driven by ``BUFx4_ASAP7_75t_R``, and the outputs carry the loads of the constraints (4 fF on the DAC pins, 10 fF elsewhere). The budget of a
port group is its clock period less the external delay and less a setup uncertainty of 3% of the
period, counted from the clock pin with the far side clocked at 0. The arc in the table is the
budget less the worst slack of the group, so it includes the driver. The figures come from the
views that ``make handoff`` wrote from the layout of run 010.

===========  ===============================  =========  ========  ========  =========  =========
group        ports                            clock      delay     budget    SS         FF
===========  ===============================  =========  ========  ========  =========  =========
DAC          ``dac_data``, ``dac_valid``      clk_core   400 ps    570 ps    434.6 ps   242.2 ps
timebase     ``timebase_sync``                clk_core   500 ps    470 ps    -29.5 ps   -45.6 ps
command in   ``cmd_valid``, ``cmd_data``      clk_cmd    600 ps    693 ps    -63.3 ps   -58.1 ps
command out  ``cmd_ready``                    clk_cmd    600 ps    693 ps    523.7 ps   272.1 ps
AXI in       AXI inputs                       clk_axi    800 ps    1140 ps   220.7 ps   84.7 ps
AXI out      AXI outputs                      clk_axi    800 ps    1140 ps   451.1 ps   245.7 ps
===========  ===============================  =========  ========  ========  =========  =========

The arcs of the outputs are clock to output, and those of the inputs are setup. The setup arcs are
small or negative because the block's own clock tree delays the capture. When the far side is
clocked at the block's insertion delay, as required under Clocks, an input launches later by that
delay. The check therefore also adds the largest entry of the view's clock tree path to every input
arc and applies the same budget to the sum.

===========  =========  ==============  ==============  ==============  ==============
group        budget     insertion SS    sum SS          insertion FF    sum FF
===========  =========  ==============  ==============  ==============  ==============
timebase     470 ps     339.6 ps        310.2 ps        213.4 ps        167.8 ps
command in   693 ps     318.5 ps        255.1 ps        191.1 ps        133.0 ps
AXI in       1140 ps    339.7 ps        560.4 ps        203.4 ps        288.1 ps
===========  =========  ==============  ==============  ==============  ==============

Each clock-to-output arc of the fast view is 52 to 57% of the slow one, so each view keeps its own
corner. Hold at the ports and the reset and scan ports are not judged by this check.

Both SPEF files annotate the 49,201 driven nets of the hand-off netlist that have a load. The 69
outputs that nothing reads (66 carry outputs of full adders and bits 0 to 2 of the command queue's
read data) have no parasitics, and neither have the 20 ``scan_out`` names, which the netlist joins
to their driven nets by ``assign``.

Hand-off constraints
====================

``shiraz_awg_func.sdc`` and ``shiraz_awg_shift.sdc`` each hold one mode in a single file that
reads on the hand-off views alone. Every value is resolved, and object lists name the
netlist's ports, pins and cells. A file contains, in this order:

- the three clocks with their uncertainties, propagated because the trees are built
- on-chip variation with 5% early and late derates on cells and nets, and 10% on the cell
  delays of the SRAM macros
- the ``BUFx4_ASAP7_75t_R`` driver on every input and the output loads (4 fF on the DAC
  pins, 10 fF elsewhere)
- the case analysis on ``scan_en``
- the port delays as numbers
- the crossing and reset exceptions, each with its written reason as a comment

The port budgets count from the clock arrival at the register nearest the mean arrival of the
clock on the final layout. An input delay is the budget plus that arrival, and an output delay
is the budget less the arrival, because the outside register is clocked at it. The early
arrival goes into ``-min`` and the late one into ``-max``. These numbers differ between the
corners, so each file holds both sets, and the reading session must set the Tcl variable
``timing_corner`` to ``slow`` or ``fast`` before ``read_sdc``. Without it the file stops with
an error. The mean arrivals, measured on the hand-off views of run 010, are:

=========  ========  ========
clock      slow      fast
=========  ========  ========
clk_core   249.7 ps  147.9 ps
clk_axi    261.0 ps  158.2 ps
clk_cmd    266.2 ps  155.7 ps
=========  ========  ========

Recovery and removal checks are not part of an SDC. A session that should see the reset paths
must turn them on (``sta_recovery_removal_checks_enabled`` in OpenSTA).

The files were checked by timing the hand-off views without the sign-off command, in ``sta``
with the hand-off netlist, the kit's Liberty of the corner (cells and the three macros), the
hand-off SPEF and the written SDC, one mode and corner a session (``make
check-handoff-timing`` in run 010, against the sign-off report of that run). The worst slacks of the sign-off report were met within 2 ps except
where noted, and no constraint matched nothing.

=====  ======  ===============  ==================  ===============  ==================
mode   corner  setup sign-off   setup stand-alone   hold sign-off    hold stand-alone
=====  ======  ===============  ==================  ===============  ==================
func   SS      41.5 ps          41.5 ps             41.3 ps          41.3 ps
func   FF      356.9 ps         356.9 ps            16.8 ps          16.8 ps
shift  SS      551.8 ps         551.8 ps            41.3 ps          51.7 ps (note)
shift  FF      630.7 ps         630.7 ps            16.8 ps          18.4 ps (note)
=====  ======  ===============  ==================  ===============  ==================

In ``shift`` OpenSTA passes no rising edge through an ICG whose SE input is held at 1, so the
registers behind the five regional clock gates (8,705 endpoints) and the 132 endpoints fed only
from them are untimed in a plain session. The sign-off times them, and the worst hold endpoint
of both shift corners lies among them, so the stand-alone hold figure in shift covers the
ungated registers only. Every other endpoint was constrained in both modes.
