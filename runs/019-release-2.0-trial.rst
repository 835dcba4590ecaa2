===================================
Run 019: trial of the 1.2 GHz grade
===================================

The trial synthesized the sources of release 1.2 with the grade's constraints (clk_core 833.3 ps,
clk_axi 1666.6 ps, clk_cmd 1111 ps) and placed them with the floorplan and placement scripts of
release 1.x, in a build folder of its own, on commit dc077ba::

    make fast-trial fast-classes FAST_BUILD=build/fast-trial FAST_FLOORPLAN=flow/floorplan.tcl \
      FAST_PLACE=flow/place.tcl

Every endpoint was timed at SS with the scan flip-flops stitched, the clock gates in, the 5%
derates and the setup uncertainty, and with ideal clocks, since no tree is built yet. The 1.x
floorplan script sizes the die from the netlist at 54% starting utilization, and gave a core of
177.88 x 125.82 um, 1.1 um wider and 0.8 um taller than release 1.2's.

Synthesis
---------

Synthesis kept every register of the RTL and reports its own estimate of the layout as met::

    40172 cells, 7144 of them registers, area 11934.1; the clock of 833 ps is met with 1 ps to
    spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The netlist has 40,162 cells, 2.2% of them SLVT, 21.3% LVT and 76.6% RVT. On the outline of
release 1.2 its cells and macros fill 54.6% of the core (5,857 and 6,213 um2 in 22,095 um2), above
the 54% of release 1.x, so the figure is listed.

Failing endpoints after placement
---------------------------------

After global placement and the scan stitch, legalized, 54 endpoints fail
(``build/fast-trial/flow/reports/trial_3_2_stitch.tsv``, sorted by ``fast/trial_classes.py``).
A class is named by the units at both ends and its cause: macro access where a path touches an
SRAM pin, fanout where a net on the path has 24 loads or more, wire where wires take over a
quarter of the delay or the path spans more than 80 um, and logic depth otherwise.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cause
     - endpoints
     - worst (ps)
     - worst path
   * - u_regs
     - u_regs
     - wire
     - 2
     - -103.6
     - ``access_address[4]`` to ``acknowledge_rdata[0]``, 11 cells, 85.8 um
   * - u_engine
     - u_engine
     - wire
     - 32
     - -73.1
     - ``u_engine1.match_registered`` to ``fetch_state[20]``, 16 cells, 121.5 um
   * - u_engine
     - u_regs
     - wire
     - 1
     - -71.2
     - ``u_engine1.match_registered`` to ``acknowledge_rdata[9]``, 14 cells, 204.1 um
   * - u_interp
     - u_interp
     - fanout
     - 6
     - -64.3
     - ``u_interp0.window[3][4]`` to ``stage2_product_low[1][3][12]``, fanout 29
   * - u_interp
     - u_interp
     - logic depth
     - 9
     - -63.4
     - ``u_interp0.stage1_coefficient[1][1][8]`` to ``stage2_product_high[1][1][22]``, 18 cells
   * - u_interp
     - u_gain
     - logic depth
     - 2
     - -9.7
     - ``u_interp1.out_gain[9]`` to ``u_gain1.stage1_product_high[0][18]``, 18 cells
   * - u_engine
     - u_clock_enables
     - wire
     - 2
     - -4.8
     - ``u_engine1.match_registered`` to ``sleep_datapath``, 212.2 um

Fixes
-----

Every class closed at the placement's own timing repair, which sizes and swaps thresholds along
the failing paths before it adds buffers. On the trial it changed 26,156 cells, 22,221 of them to
another threshold, 2,306 up and 1,629 down, and left no failing endpoint
(``trial_3_3_repair.tsv``, ``total 0 failing endpoints``). The grade's own placement, on the
outline and pins of release 1.2 (``make fast-place``), changed 15,129 cells, 12,653 of them by
threshold, leaves 8.9% of the cells SLVT, far below 28%, and ends with::

    clk_core wns 39.1 ps, tns 0.0 ps, 0 failing endpoints

Placed setup slack at SS is therefore positive, well inside the 5% of the period (-42 ps) at which
RTL changes stop, and no unit is pipelined again. The grade's RTL is the RTL of release 1.2,
unchanged, and is frozen as the specification states.

The trial's placement stopped at its check that each regional enable register drives its gate
with no cell between them: ``u_cg_engine0.u_icg`` took its enable from ``rebuffer5154``. The
timing-driven global placement keeps the buffers of its own repair, and at 833 ps it buffered that
net before the placement script keeps it. ``fast/flow/place.tcl`` now keeps the enable nets through
both global placements and frees them for the scan stitch, and the check passes.

Slack of each class, before and after
-------------------------------------

``make fast-classes`` gives the worst setup path at SS of each class of the trial and of each class
that the plan names. Before is the trial after placement (estimated wires, ideal clocks), after is
the grade's routed layout with its extracted parasitics and built trees (``classes_6_final.txt``,
the layout of run 020).

.. list-table::
   :header-rows: 1

   * - class
     - before (ps)
     - after (ps)
     - worst path after
   * - register read-back
     - -103.6
     - +51.7
     - ``u_regs.access_address[5]`` to ``acknowledge_rdata[6]``
   * - read-back from the engines
     - -71.2
     - +91.0
     - ``u_engine1.write_pointer[0]`` to ``u_regs.acknowledge_rdata[9]``
   * - shape memory read-back
     - +20.9
     - +163.0
     - ``register_read_select[4]`` to ``reg_shape_rdata[20]``
   * - clk_axi to clk_core requests
     - +170.7
     - +223.7
     - ``u_axi_port.request_toggle`` to ``u_regs.access_address[6]``
   * - engine control
     - -73.1
     - +106.4
     - ``u_engine1.match_registered`` to ``fetch_state[23]``
   * - bank read buses into the alignment muxes
     - +62.9
     - +87.1
     - ``u_engine1.word_pointer[1]`` to ``lane_sample[22]``
   * - SRAM access (typical-only view, estimate)
     - +187.4
     - +274.6
     - ``u_bank6`` ``rd_out[22]`` to ``reg_shape_rdata[22]``
   * - coefficient select
     - +13.5
     - +97.2
     - ``u_engine1.lane_phase[0]`` to ``u_interp1.stage1_coefficient[0][1][5]``
   * - interpolator products
     - -64.3
     - +22.8
     - ``u_interp0.window[2][9]`` to ``stage2_product_high[1][2][13]``
   * - interpolator tap sum
     - +5.9
     - +24.6
     - ``u_interp1.stage2_product_low[1][3][14]`` to ``stage3_sum[1][22]``
   * - interpolator rounding
     - -41.4
     - +98.7
     - ``u_interp0.stage3_sum[1][13]`` to ``out_sample[20]``
   * - interpolator to gain
     - -9.7
     - +32.7
     - ``u_interp1.out_sample[3]`` to ``u_gain1.stage1_product_high[0][19]``
   * - gain sum
     - +32.3
     - +37.5
     - ``u_gain0.stage1_product_low[0][10]`` to ``stage2_product[0][31]``
   * - mixer into the DAC registers
     - +109.1
     - +103.6
     - ``u_gain0.out_valid[0]`` to ``u_mix.dac_data[15]``
   * - regional enables
     - -4.8
     - +94.6
     - ``u_timebase.timebase_loaded`` to ``u_clock_enables.sleep_datapath``
   * - ``timebase_sync`` input
     - +135.7
     - +93.7
     - the pin to ``u_timebase.sync_sampled``
   * - sequencer lead
     - +35.9
     - +40.6
     - ``u_regs.load_value[0]`` to ``u_sequencer.lead_loaded[31]``

The worst class at the end is the interpolator's products, +22.8 ps in the flow's own extraction
and +29.7 ps in the sign-off's. The mixer class gives up 5.5 ps, because the mixer and DAC
registers sit on a clock branch of their own about 40 ps ahead of the datapath's (run 020). The
``timebase_sync`` input counts from the mean clock arrival, which the built tree sets, so its
slack after the tree is not comparable with the trial's ideal clock. The SRAM paths rest on the
typical-only views with a 10% derate, so their margin of +274.6 ps is an estimate.

No multicycle path or new exception was needed: the read-back between clk_core and clk_axi is timed
as it stands, over one clk_core period. The AXI request toggle into clk_core has an 833.3 ps setup
relation with no warning about a common period (``make fast-request-path``, run 018).

Not run
-------

The trial did not build trees or route; those are in run 020. The chip's own clk_cmd ratio of 1.6
is not simulated (run 018).
