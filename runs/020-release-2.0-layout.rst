=========================================
Run 020: layout and sign-off of the grade
=========================================

The 1.2 GHz grade was placed, routed and signed off on the outline and pins of release 1.2, from
the RTL of release 1.2 with the grade's constraints. ``make fast-final fast-handoff`` built the
layout in ``build/fast/flow``, and the sign-off command ran once with ``--record`` on commit
c7fbcfb, which wrote the grade's rows of ``runs/signoff.csv``::

    SIGNOFF PASS shiraz_awg_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The idle power run and ``make signoff-checks-fast`` followed on the same build, and every project
check of the grade passed (``make signoff-checks-fast`` exit 0). The flow repeats: a rebuild of
the stages from placement on gave the same final DEF byte for byte.

.. image:: images/020_units.png
   :width: 80%

The picture shows the grade's cells by unit (``make check-units`` on the final DEF). The eight
banks stand as in release 1.x, the mixer (black) at the DAC edge, and the timebase port register
in the lowest row below its pin at the south-west. The placer put engine 1 and interpolator 1 in
the west column, which release 1.x keeps for the control logic. The unit check prints their
places instead of judging them, because the grade's floorplan leaves them to the placer; a
datapath region to keep them out closed the column to every other cell, so that its 4,849 um2
had 3,766 um2 of rows (``GPL-0301``), and was not kept.

Placement
---------

Global placement, scan stitching and the placement's timing repair closed every failing class of
the trial (run 019)::

    clk_core wns 39.1 ps, tns 0.0 ps, 0 failing endpoints

At the outset the flow's placement stopped at its own check: timing-driven global placement keeps
the buffers of its repair, and at 833 ps it put an inverter pair between ``u_cg_engine0``'s enable
register and its gate. The grade's placement script keeps the enable nets through both global
placements.

Clock trees
-----------

The first tree of the grade was that of release 1.x, balanced to the latest branch with
``BUFx12_ASAP7_75t_L``. It met setup (+26.2 ps) and the 1.x targets, but the hand-off arcs that
hold the insertion delay did not fit: the DAC pins were reached 437.4 ps after the clock pin,
against 408.3 ps, and the mixer registers sat at 279 ps. Four changes, each in
``fast/flow/cts.tcl``, brought the trees to the plan:

- SLVT tree buffers took the branches from 270 to 300 ps down to 230 to 270 ps.
- The mixer and DAC registers got a branch of their own from the root, held at a mean of 232 ps
  estimated, which is 220 ps extracted, and clk_cmd keeps its own tree of about 130 ps. An east
  branch aimed at 205 ps left clk_core's skew at 95.7 ps and then 89.1 ps, since the latest
  gated branch stays near 265 ps, so the aim was raised until the skew fit under 80 ps.
- The cells from each DAC register to its pin became SLVT and were kept from repair. The arc then
  grew to 426.7 ps, because hold repair had put three buffers on the net from the register to its
  inverter, which also feeds the next scan flop. That load now goes behind a buffer of its own.
- The ``timebase_sync`` input path became SLVT. Its setup arc at the latest insertion, the view
  check's rule, was 319.1 ps against 308.3 ps: the port register's leaf beside the pin arrives
  one of the earliest, and a hold buffer sits on its D input. Delaying its clock was tried first,
  but the placement estimate shows that leaf at the branch mean, 45 ps later than extraction
  does, so no buffer went in.

``make fast-clock-report`` on the final layout with the hand-off parasitics::

    clk_core, all branches insertion, 6955 sinks 220.5 to 266.1 ps          <= 350.0 ps  PASS
    clk_core, all branches skew                  72.3 ps                    <= 80.0 ps   PASS
    clk_axi skew                                 30.6 ps                    <= 80.0 ps   PASS
    clk_cmd insertion, 101 sinks                 116.4 to 131.7 ps          <= 350.0 ps  PASS
    u_mix registers insertion, 35 sinks          220.5 to 222.1 ps          <= 230.0 ps  PASS
    clk_cmd port registers insertion, 66 sinks   130.0 to 131.7 ps          <= 230.0 ps  PASS

Every regional gate is reached at 31.3 to 31.7 ps.

Routing and sign-off
--------------------

Global routing left no overflow, with setup at +21.2 ps on the first tree, and detailed routing
no violation. The ECO stage found nothing to mend and passed the layout on. The flow's own final
report read setup +22.8 ps and hold +14.8 ps at FF; sign-off, with its own extraction::

    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed

The view check on the grade's Liberty, against its own periods::

    DAC clock to output                      313.3 ps dac_data[20]  <= 408.3 ps            PASS
    timebase setup at insertion              284.2 ps               <= 308.3 ps            PASS
    command out clock to output              278.1 ps cmd_ready     <= 477.7 ps            PASS
    AXI out clock to output                  444.6 ps axi_wready    <= 816.6 ps            PASS

The pin check, the abstract check and its chip trial::

    signal pins equal        261 of 261               261, 261 here            PASS
    supply pins equal        2 of 2                   2, 2 here                PASS
    trial: nets that reach their block pin      261 of 261                     PASS

Release 1.2 against release 2.0
-------------------------------

Release 1.2 figures are from run 016, those of the grade from this run, at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - clk_core period
     - 1.0 ns
     - 0.8333 ns
   * - setup, func
     - +12.3 ps (FF +328.0 ps)
     - +29.7 ps (FF +189.5 ps)
   * - hold, func
     - +33.4 ps SS, +16.2 ps FF
     - +42.2 ps SS, +16.0 ps FF
   * - shift setup
     - +551.8 ps (FF +630.7 ps)
     - +542.1 ps (FF +628.4 ps)
   * - clock insertion
     - 255 to 288 ps
     - 116 to 266 ps (clk_core 220.5 to 266.1, clk_cmd 116.4 to 131.7)
   * - skew, clk_core / clk_axi / clk_cmd
     - 67.3 / 33.5 / 35.7 ps
     - 72.3 / 30.6 / 28.5 ps
   * - DAC arc in the slow view
     - 451.8 ps (release 1.1)
     - 313.3 ps
   * - power at the workload
     - 54.55 mW
     - 67.10 mW, 43.32 mW of it the macros at their planned power
   * - idle power
     - 3.11% of the workload, 9.18% of the standard cells'
     - 3.77% of the workload, 10.63% of the standard cells' (2.53 of 23.78 mW)
   * - static IR drop
     - 0.89% (5.59 mV)
     - 1.41% (8.90 mV), macros at 4.8 and 2.4 mW
   * - SLVT cells
     - 6.20%
     - 9.88% (4,516 of 45,701)
   * - cells, synthesized and placed
     - 39,246 and 45,918
     - 40,162 and 45,701
   * - starting utilization
     - 54%
     - 54.6%, listed
   * - wire length
     - 372,239 um
     - 360,350 um
   * - coverage, mutants (default draw)
     - 100%, 100%; 29 of 30, 17 of 20
     - 100%, 100%; 29 of 30, 17 of 20
   * - outline, pins
     - 181.062 x 129.33 um
     - the same, every pin equal

Worst path of each class at the end
-----------------------------------

``make fast-classes`` on the final layout, with its extracted parasitics at SS. The table of run
019 gives each class before and after.

::

    interp_products                +22.8  u_interp0.window[2][9] -> u_interp0.stage2_product_high[1][2][13]
    interp_tap_sum                 +24.6  u_interp1.stage2_product_low[1][3][14] -> u_interp1.stage3_sum[1][22]
    interp_to_gain                 +32.7  u_interp1.out_sample[3] -> u_gain1.stage1_product_high[0][19]
    gain_sum                       +37.5  u_gain0.stage1_product_low[0][10] -> u_gain0.stage2_product[0][31]
    sequencer_lead                 +40.6  u_regs.load_value[0] -> u_sequencer.lead_loaded[31]
    register_readback              +51.7  u_regs.access_address[5] -> u_regs.acknowledge_rdata[6]

The other classes keep more than 87 ps. These figures come from the flow's own extraction, which
reads the worst path 6.9 ps below the sign-off's +29.7 ps.

Not run or weak
---------------

- The chip's clk_cmd ratio of 1.6 is not simulated.
- The SRAM paths and the power and IR figures rest on the typical-only views of the macros.
- Engine 1 and interpolator 1 lie in the west column, and the path from interpolator 1 there to
  gain 1 at the east edge keeps only +32.7 ps.
- The timebase setup arc keeps 24 ps under the view check's rule, which takes the largest
  insertion of the view's table.
