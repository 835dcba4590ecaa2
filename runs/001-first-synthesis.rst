======================================
Run 001: first synthesis and tap count
======================================

The whole block was synthesized at the slow corner (SS, RVT, LVT and SLVT Liberty with the
macros last, the func constraints at 1.0 GHz) at each allowed tap count, with registers kept as
written. The RTL was that of commit cadfe45 with ``TAPS`` set on the command line, and the synthesis
script of commit eda2c8f. Cell counts are estimates of the final size, since scan, the clock tree
and repair add to them.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - cells without buffers
     - cell area (um2)
     - SLVT share
   * - 3
     - 30,252
     - 30,231
     - 4,516
     - 0.7%
   * - 4
     - 35,320
     - 35,299
     - 5,133
     - 0.9%
   * - 5
     - 38,943
     - 38,846
     - 5,701
     - 1.1%

Each tap adds about 2,600 to 2,800 cells to the two interpolators and 1,000 flip-flop cells to the
coefficient store. No allowed value reaches the estimate of 50,000 cells, and ``TAPS = 5`` comes
nearest, so it is the tap count of the design. Nothing else was sized to move the count.

At ``TAPS = 4`` the same netlist placed at 58% utilization with clk_core met by 21 ps at the slow
corner (ideal clocks, scan flops, clock gates, 30 ps uncertainty and 5% derates in). The worst
paths were the partial products of the interpolator's second stage.

The counts for ``TAPS`` 3 and 5 came from a copy of the synthesis script that passes the
parameter, run outside the make flow; the count for 4 is the make flow's own.
