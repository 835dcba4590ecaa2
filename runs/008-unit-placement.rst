===============================
Run 008: placement of the units
===============================

``make check-units`` on commit 8bd2a52 read the signed-off final layout of run 005 (commit
883cead, ``build/flow/6_final.def``) and assigned each of its cells to a unit, with the main
cluster of each unit as the specification defines it (Floorplan). A cell that reaches no register,
or as many of two units, is counted as shared. Clock tree cells, the scan enable tree, port
buffers with the ``scan_out`` gates, taps and fill are classes of their own.

.. image:: images/008_units.png
   :alt: final layout with each unit's cells in its own colour and the macros outlined

.. list-table::
   :header-rows: 1

   * - unit
     - main cluster x (um)
     - main cluster y (um)
     - cells
     - registers
     - outside
   * - command queue (``u_cmd_queue``)
     - 10.5 to 26.7
     - 97.5 to 127.2
     - 1,007
     - 197
     - 7.2%
   * - AXI port and registers (``u_axi_port``, ``u_regs``, ``u_rst_axi``)
     - 2.3 to 39.0
     - 57.5 to 96.7
     - 2,398
     - 343
     - 44.1%
   * - sequencer and timebase
     - 6.5 to 22.4
     - 88.0 to 112.0
     - 1,150
     - 223
     - 51.7%
   * - descriptor table logic
     - 12.1 to 18.3
     - 72.4 to 81.8
     - 393
     - 111
     - 73.8%
   * - shape store and read buses
     - 60.0 to 74.1
     - 42.1 to 96.9
     - 2,900
     - 480
     - 67.4%
   * - engine 0
     - 146.9 to 165.0
     - 52.1 to 102.1
     - 4,700
     - 1,121
     - 58.2%
   * - engine 1
     - 106.8 to 129.2
     - 5.4 to 106.1
     - 4,687
     - 1,121
     - 36.2%
   * - interpolator 0
     - 126.8 to 178.6
     - 2.2 to 52.1
     - 9,319
     - 948
     - 24.1%
   * - interpolator 1
     - 21.9 to 112.6
     - 2.2 to 56.2
     - 9,144
     - 948
     - 8.6%
   * - coefficient store
     - 2.3 to 52.6
     - 2.2 to 67.2
     - 3,453
     - 1,280
     - 3.0%
   * - gain 0
     - 164.3 to 178.8
     - 89.6 to 126.1
     - 1,449
     - 152
     - 2.5%
   * - gain 1
     - 157.7 to 177.1
     - 52.1 to 90.7
     - 1,521
     - 152
     - 2.6%
   * - mixer
     - 175.4 to 178.8
     - 57.2 to 67.2
     - 222
     - 33
     - 50.9%
   * - clock enables and core reset
     - 65.1 to 65.3
     - 61.3 to 61.6
     - 137
     - 14
     - 99.3%

The classes hold 387 clock tree cells, 477 scan enable buffers, 277 port buffers and
``scan_out`` gates, 1,457 shared cells and 4,573 taps. Every register belongs to a unit, and
every placement that the check judges passed: the queue, AXI, sequencer and table clusters lie
west of the bank block (x < 41.2 um), the engines and interpolators east of its west edge, and
the gains and the mixer east of it (x >= 144.8 um).

The signal nets have 321,938 um of half-perimeter, of which 3,329 nets between units have
54,735 um. The five longest nets between units, by the half-perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - net
     - from
     - to
     - length (um)
   * - ``net3625``
     - interpolator 0
     - clock enables
     - 120.5
   * - ``_08084_``
     - sequencer
     - clock enables
     - 117.9
   * - ``net1352``
     - interpolator 0
     - interpolator 1
     - 110.0
   * - ``net4729``
     - interpolator 0
     - interpolator 1
     - 100.4
   * - ``net5183``
     - interpolator 1
     - clock enables, shape store
     - 98.5

Three of them end in the logic that decides the clock enables. ``net1352`` and ``net4729`` are repair buffers on coefficient bits,
which run from the coefficient store in the south-west corner to the coefficient stage of
interpolator 1 (``u_interp1.stage1_coefficient``) and are counted to interpolator 0 because most
of the registers they reach belong to it.

Where the units are
===================

The arrangement follows the floorplan. The queue, AXI port, registers, sequencer and table are
in the west region, the interpolators fill the band south of the banks, the engines sit in the
bank channels and the east column, and the gains and the mixer are at the DAC edge. The shares
outside the main clusters come from three causes, none of them a misplaced unit.

- The shape store is split between the two bank channels by design, because each channel holds
  the address drivers and the first select stage of its four banks.
- Each engine reaches from the west region to the east column. Its start comparisons
  (``entry_start`` and ``timebase_ahead``, 160 registers an engine) stand beside the timebase
  and the sequencer, which write and feed them, while its prefetch buffer (``buffer_word``, 512
  registers) stands beside the read buses.
- The forward walk gives a select tree to the unit that it feeds, while the placer puts it beside
  the registers that it selects from. The AXI read-back of the coefficients therefore shows as
  AXI cells inside the coefficient store. The coefficient select of interpolator 0 shows as
  interpolator 0 cells there, and the 160 registers of its coefficient stage sit at x = 67.6 um
  on average, about 85 um west of its multipliers.

The last one is the only large distance between partners. It follows from one coefficient store
that feeds both interpolators in a band that has room for one of them beside it.

Fence trials
============

The coefficient store was fenced between the interpolators to shorten that distance. An
exclusive region (``odb::dbRegion_create``, ``setRegionType EXCLUSIVE``, ``dbGroup_create``)
held the 1,280 coefficient registers in the south band, 26.78 x 34.85 um at the placement
density, above the rows of the clock gates. Only the registers can join it, since the
combinational cells carry no unit in their names. The trials changed ``flow/place.tcl`` before
global placement and were judged after detailed placement; the one with the best slack was
taken on through ``make cts``.

.. list-table::
   :header-rows: 1

   * - placement
     - legalized HPWL (um)
     - clk_core WNS, placed (ps)
     - ``check-units`` failures
   * - free (run 005)
     - 323,458
     - +20.6
     - 0
   * - fence at x = 79.6 um (middle of the bank block)
     - 372,598
     - +34.9
     - 1 (interpolator 1 in the west region)
   * - fence at x = 105.5 um
     - 370,185
     - not reported
     - not run, placement stopped
   * - fence at x = 126.6 um
     - 369,117
     - +43.2
     - 5 (engine 0 in the west region, both gains and the mixer off the DAC edge)
   * - fence at x = 26.6 um
     - 371,335
     - +14.4
     - 0
   * - inclusive region at x = 79.6 um
     - 361,657
     - +18.7
     - 1 (interpolator 1 in the west region)

Every fence raised the wire length by 12 to 15%, wherever it stood. The write enables and the
select trees of the coefficients stay outside the fence, so the nets of all 1,280 registers
reach across its edge, and the other units were pushed into new places. The trial at 105.5 um
stopped in detailed placement. A rerun of that step alone on the same input passed once, and a
third run from global placement stopped in the placement step's own check (``u_cg_sequencer.u_icg
takes its enable from rebuffer3527``), because repair had put a buffer between an enable register
and its gate. The log of the first stop was overwritten before it was read. The trial at 126.6 um reached the clock tree:

.. list-table::
   :header-rows: 1

   * - after clock tree repair
     - free (run 005)
     - fence at x = 126.6 um
   * - setup slack, SS / FF (ps)
     - +29.0 / +364.4
     - +31.2 / +367.5
   * - hold slack, SS / FF (ps)
     - +42.3 / +20.0
     - +42.6 / +20.0
   * - hold buffers, both repair passes
     - 1,642
     - 1,884
   * - design area (um2)
     - 13,045
     - 13,077

No fence was kept. The free placement has the shortest wires and the fewest hold buffers, and its
units stand where the floorplan wants them. A fence that could hold the coefficient logic too
would need the cells named by unit through synthesis, which changes the netlist, and it was not
tried. After the trials, ``make place`` and ``make cts`` on the unchanged flow gave DEFs equal,
byte for byte, to those of run 005.

Not checked
===========

The trials were not routed or signed off. The main cluster rests on the bin size and the 20%
share chosen here, and small units (the mixer, the clock enables) read high shares outside
because they are thin or scattered beside fixed cells. The shared class (1,457 cells) and the
forward walk mean that the cell counts of a unit are estimates. The failure at 105.5 um shows
that a net kept from repair can still be buffered, which the placement step's check catches but
the flow does not prevent.
