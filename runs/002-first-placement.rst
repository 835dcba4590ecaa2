==================================
Run 002: first full-size placement
==================================

The block with ``TAPS = 5`` was placed on its designed floorplan by ``make place``: the flow of
commit 15065a6 on the RTL of commit 0f1bd58 with the tap count set to 5 (the change that
commit 436741d made). The constraints are the func mode's, at 1.0 GHz with scan flops, the
five regional clock gates, 30 ps of setup uncertainty and 5% derates in, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (without buffers)
     - 39,359 (39,272)
   * - placed cells (scan, repair and taps in)
     - 46,859
   * - core, die
     - 176.74 x 125.01 um, 181.06 x 129.33 um (1.400:1)
   * - starting and placed utilization
     - 54%, 58%
   * - densest 10 um bin
     - 54% (none over 60%)
   * - clk_core WNS, TNS (slow corner)
     - +19.4 ps, 0 ps
   * - SLVT share after placement
     - 7.0%
   * - scan chains
     - 20: 80 clk_cmd flops, 95 clk_axi flops, 18 of 383 or 384 clk_core flops

The worst clk_core path runs from the interpolator's partial products to its tap sum
(``u_interp1.stage2_product_low`` to ``u_interp1.stage3_sum``): a chain of full adders
that arrives at 899 ps against a required 918 ps. The other groups keep at least 396 ps
(clk_axi) and the bounded crossings about 500 ps.

.. image:: images/002_placed.png

.. image:: images/002_placed_density.png

The first placement at ``TAPS = 4`` had a die of 1.386:1, because the core alone was sized to
the ratio; the floorplan check caught it (1.0% off) and commit 15065a6 sizes the die. Every
floorplan and scan target of ``checks/floorplan_targets.tcl`` then passed on this layout.

Units are not fenced into regions. Region fences that exclude outside cells need every cell
named by its unit, and the flat netlist names only registers, so global placement stopped for
lack of room outside the fences. The macros, the pins and the fixed clock gates give the
arrangement instead: the AXI port, queue, registers and timebase land in the west column, the
gains and mixer in the east one, and the engines and interpolators between the bank channels
and the band south of the banks. Clock trees, routing and power were not run here.
