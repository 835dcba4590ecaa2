=======================================
Run 003: clock tree, routing and GDS
=======================================

The block was taken from the RTL with ``TAPS = 5`` through synthesis, placement, the
clock tree, routing, the ECO stage and the GDS merge by ``make final handoff``. From the
clock tree on every stage times the slow (SS, 0.63 V, 100 C) and the fast (FF) corner
together and repairs both, with a setup margin of 10 ps and a hold margin of 20 ps. The
routed figures come from extracted parasitics (the kit's one set of rules for both
corners).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ps)
     - hold slow (ps)
     - setup fast (ps)
     - hold fast (ps)
     - cells
     - utilization
     - run time (s)
   * - placement (ideal clocks, slow only)
     - +12.1
     -
     -
     -
     - 42,449
     - 58.0%
     - 33
   * - clock tree and repair
     - +27.8
     - +47.0
     - +366.8
     - +20.0
     - 44,448
     - 59.0%
     - 47
   * - global route, before repair
     - +24.2
     - +28.9
     - +350.7
     - +2.4
     - 44,448
     - 59.0%
     -
   * - global route, after repair
     - +42.4
     - +38.3
     - +350.7
     - +20.0
     - 45,262
     - 59.4%
     - 12
   * - detailed route (extracted)
     - +47.8
     - +41.8
     - +368.7
     - +18.3
     - 45,262
     - 59.4%
     - 17
   * - ECO and final
     - +47.8
     - +41.8
     - +368.7
     - +18.3
     - 45,262
     - 59.4%
     - 11

Every figure is the worst slack, and no endpoint fails, so every TNS is 0. Synthesis
took 47 s more, the GDS merge 10 s and the hand-off views 13 s, on eight threads. Cells exclude
taps and fill, and utilization counts cells, taps and macros over the core of
176.74 x 125.01 um (die 181.06 x 129.33 um). Global routing ends with no overflow on any
layer, detailed routing with 0 violations and ``check_antennas`` with 0 (the kit has no
antenna rules). The ECO stage found nothing to mend and passed the layout on unchanged.
The routed netlist, with taps and fill taken off, was proved equal to the RTL.

The worst setup path at the slow corner runs through the partial products of
``u_interp0`` (``window[3][11]`` to ``stage2_product_high[1][3][22]``). The worst hold
paths at the fast corner are the AXI input registers and their scan neighbours in
``u_axi_port``.

Clocks at the slow corner, from the project's clock report on the final layout:

.. list-table::
   :header-rows: 1

   * - clock or branch
     - insertion (ps)
     - skew (ps)
     - arrival at the gate (ps)
   * - clk_core, all branches
     - 264.8 to 300.1
     - 71.3
     -
   * - u_cg_engine0
     - 264.8 to 279.1
     - 50.3
     - 36.1
   * - u_cg_engine1
     - 289.6 to 296.7
     - 46.1
     - 36.1
   * - u_cg_banks (with the eight banks)
     - 272.7 to 296.7
     - 58.0
     - 35.8
   * - u_cg_datapath
     - 286.1 to 294.3
     - 48.6
     - 35.9
   * - u_cg_sequencer
     - 296.3 to 300.1
     - 42.1
     - 36.2
   * - free-running branch
     - 273.2 to 292.7
     - 52.1
     -
   * - clk_axi
     - 303.0 to 304.4
     - 37.0
     -
   * - clk_cmd
     - 271.5 to 273.8
     - 34.2
     -

Skew is the latest late arrival less the earliest early one, so the 5% derates take up
about 30 ps of it.

Diagnosis and fixes
-------------------

The first detailed route left four spacing violations on M4, one at the foot of each
upper bank (``Metal Spacing`` between a net and ``u_bank1.u_macro`` at y = 85.15 um).
The two banks of a column abutted, and the wire to ``rd_out[0]`` of the upper bank,
48 nm above its edge, came within 48 nm of the wide obstruction of the lower bank, where
the rule asks for 72 nm. The banks of a column now stand two M4 tracks apart, and the
route closes with no violation.

Fill placement stopped with ``DPL-0050 No fillers found for LVTN``, because each
threshold has its own implant layer. Fill cells of all three thresholds are now given.

Global routing first ended with 203 tracks over the adjusted capacity on 183 gcell edges,
189 of them on M6, though all had free tracks. M6 is the only horizontal signal layer
across the bank block, above the macro obstructions, so it now keeps all of its free
tracks, and the overflow is 0.

With a hold margin of 10 ps the fast corner ended at +9 ps after 1,240 hold buffers. The
margin is now 20 ps, which takes about 2,600 hold buffers and leaves +18.3 ps.

The clock tree is built branch by branch below a root buffer at the clock pins. The
branch means estimated from placement still moved by -21 to +2 ps in routing, so the
first routed layout had 78.6 ps of skew. Macros are now held a few ps ahead of their
registers, where hold at their inputs gains and their read paths keep over 300 ps of
setup slack, and the skew fell to 71.3 ps.

The ECO stage was tried once on an earlier routed layout with 30 ps of hold uncertainty in
place of 8, which left 481 hold misses at the fast corner. The first version padded
every endpoint to the full hold margin (9,952 buffers) and left one scan path. With a
margin of 2 ps and a buffer before each pin that repair leaves, one round mended all
481 with 2,455 cells added, resized or moved and 0 routing violations.

Not checked
-----------

The project's clock report stops with a segmentation fault when it reads the SPEF,
because it asks for arrival times before any timing update. The figures above come from
the same script with one timing update added after ``read_spef``. The sign-off command
was run only with ``--early`` on the placed DEF. The SRAM macros are empty cells in the
GDS, since the kit has no layout for them, and the fast corner uses the same macro
Liberty as the slow one.
