====================================================
Run 024: layout and sign-off of the low-power layout
====================================================

Release 3.0 was laid out from the RTL of run 023 at 1.0 GHz with ``make lp-final lp-handoff`` at
eight threads, on commit 0a8f418, and signed off with ``make signoff-run-lp``,
``signoff-idle-lp`` and ``signoff-checks-lp``. The sign-off command passed every check but
``record``, which needs the release's rows in ``runs/signoff.csv``; a second whole run with
``--record`` on the same build passed all 28 checks and wrote them (commit ed2d60f). The project's
checks were run again on commit 46a0573, whose shift constraints leave out the spare flip-flops,
and all passed; that build's final DEF equals the first one byte for byte.

Layout
------

The floorplan and placement are those of release 2.0 (``fast/flow/floorplan.tcl`` with the pins of
the release 1.2 abstract), with release 1.1's spare mix placed after global placement
(``lp/flow/spares.tcl``: 462 cells in 42 clusters). The spare flip-flops have every input tied
low, clock, scan enable and scan input included, and stay off the chains. The trial showed that a
new floorplan would save at most 0.04 mW, so the unit places are those of release 2.0 and the unit
check prints, not judges, the engines and interpolators, as for 2.0.

A first layout of the 3.0 sources with the tree script of release 2.0 gave 18.93 mW of
standard-cell power against 18.47 mW for release 1.2, with the clock group at 4.76 mW: that tree
has 344 SLVT ``BUFx12`` buffers and a short east branch, which the 833 ps clock needs and 1.0 GHz
does not. Release 3.0's tree (``lp/flow/cts.tcl``) has these changes:

- LVT buffers, each sized by its load from ``BUFx4`` to ``BUFx12``; no east branch.
- Each leaf gate keeps its RTL size and stands in the middle of its registers. It drives one LVT
  buffer for each group of at most 20 registers within 70 um, behind a ``BUFx12`` trunk where it
  has several groups, because an ``ICGx1`` alone gave 198 ps of clock slew at TT on the 60 um of
  a coefficient word. The clock pins of ``ICGx1`` to ``ICGx5`` all load about 2.0 fF.
- The tree builder balances the gated groups with the delay behind their gates, and a pass then
  moves a gate one level up or puts a delay buffer in front of it until its registers meet their
  branch's mean arrival. Leaf gates on the free-running branch hang below its buffer.

The threshold recovery (``lp/flow/recover.tcl``) swaps cells towards RVT by slack after the
tree's setup repair and again on global routes, where setup repair then touches failing paths
only, since a full repair had put 4,738 cells back on low thresholds. Cells that are untimed under
case analysis keep their threshold: the first recovery slowed the ``scan_en`` tree to 359 ps of
slew at SS against 320 ps, which only the sign-off's electrical check saw.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 160 s
    PASS  clocks       22 of 22 items passed
    PASS  electrical   13 of 13 items passed, 159 s
    PASS  routing      6 of 6 items passed, 385 s
    PASS  power        5 of 5 items passed, 419 s
    SIGNOFF FAIL shiraz_awg_lp (not signed off): 28 passed; failed: record; not applicable:
      frozen, antenna, rebuilt, levels, faults

Worst paths at SS: setup +21.5 ps from ``u_interp0.out_sample[29]`` to ``u_gain0``'s partial
products, hold +41.3 ps at SS and +15.0 ps at FF on a scan link between two engine entries. The
worst leaf gate enable is the coefficient stage's comparison of interpolator 0, lane 1, tap 2,
with +54.1 ps of gating setup at SS; its gate is clocked at 236.4 ps and its registers at 303.3
to 303.5 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - release 1.2 (run 016)
     - release 3.0
   * - standard-cell power, workload
     - 18.47 mW
     - 12.96 mW (70.2%), limit 16.6
   * - clock / sequential / combinational group
     - 4.09 / 8.09 / 6.29 mW
     - 2.77 / 4.47 / 5.72 mW
   * - leakage (in the groups)
     - 0.27 mW
     - 0.17 mW
   * - standard-cell power, idle
     - 1.70 mW (9.18%)
     - 1.07 mW (8.23%), limit 1.53
   * - idle clock / sequential / combinational, leakage
     - 0.61 / 0.73 / 0.36, 0.41 mW
     - 0.50 / 0.37 / 0.20, 0.25 mW
   * - whole power, workload
     - 54.55 mW
     - 49.05 mW
   * - setup, func
     - +12.3 ps (FF +328.0)
     - +21.5 ps (FF +333.5)
   * - hold, func
     - +33.4 ps SS, +16.2 ps FF
     - +41.3 ps SS, +15.0 ps FF
   * - shift setup
     - +551.8 ps
     - +523.8 ps
   * - clk_core insertion
     - 255 to 288 ps
     - 283.2 to 322.9 ps
   * - skew clk_core / clk_axi / clk_cmd
     - 67.3 / 33.5 / 35.7 ps
     - 79.6 / 38.0 / 26.4 ps
   * - regional gates
     - 35.5 to 35.9 ps
     - 35.2 to 35.6 ps
   * - leaf gates
     - none
     - 158, 4,153 registers, worst enable +54.1 ps
   * - SLVT cells
     - 6.20% (2,845 of 45,918)
     - 2.19% (924 of 42,243)
   * - cells synthesized / placed
     - 39,246 / 45,918
     - 34,309 / 42,243
   * - hold buffers
     - 2,273
     - 4,093
   * - tree buffers ``BUFx12``
     - 386
     - 172
   * - starting utilization
     - 54%
     - 52.2%
   * - IR drop
     - 0.89% (5.59 mV)
     - 0.99% (6.21 mV)
   * - wire length
     - 372,239 um
     - 354,390 um

The skew and insertion are from the project's clock report on the hand-off SPEF, where clk_core's
skew is 79.6 ps against 80 ps. The sign-off's own clock skew is 37.8 ps, because it counts the
macro clock pins apart and the leaves by their mean. Synthesis gives fewer cells because the hold
muxes of 3,900 registers went.

Power by unit
-------------

The trial's script summed the instance power of the sign-off's runs by unit (``make trial-units``
with ``TRIAL_WORKLOAD`` and ``TRIAL_IDLE`` set to the two output folders of this run), as in run
022. Its sums equal the sign-off's standard-cell power and groups to the microwatt. Cells without a
unit in their name take the unit of the registers that they reach. The clock tree holds the tree
buffers, and the clock gates are every ``ICG`` cell: the five regional gates in release 1.2, and
those with the 158 leaf gates in release 3.0.

.. list-table::
   :header-rows: 1

   * - unit (mW, SS)
     - 1.2 workload
     - 3.0 workload
     - 1.2 idle
     - 3.0 idle
   * - clock tree
     - 4.077
     - 2.701
     - 0.606
     - 0.491
   * - u_interp0 + u_interp1
     - 6.922
     - 6.093
     - 0.235
     - 0.121
   * - u_engine0 + u_engine1
     - 2.912
     - 1.241
     - 0.052
     - 0.036
   * - u_coef_store
     - 1.240
     - 0.008
     - 0.013
     - 0.007
   * - u_shape_store
     - 0.807
     - 0.793
     - 0.005
     - 0.006
   * - u_gain0 + u_gain1
     - 1.239
     - 1.222
     - 0.038
     - 0.020
   * - u_sequencer
     - 0.290
     - 0.222
     - 0.012
     - 0.011
   * - u_regs
     - 0.272
     - 0.111
     - 0.272
     - 0.108
   * - u_cmd_queue
     - 0.228
     - 0.171
     - 0.167
     - 0.108
   * - u_desc_table
     - 0.129
     - 0.029
     - 0.107
     - 0.004
   * - clock gates
     - 0.014
     - 0.071
     - 0.001
     - 0.005
   * - spare cells
     - 0.041
     - 0.001
     - 0.041
     - 0.001
   * - all other units
     - 0.301
     - 0.295
     - 0.147
     - 0.148
   * - standard cells
     - 18.472
     - 12.958
     - 1.696
     - 1.066

The coefficient store, never written in the workload, and the engines' entries and prefetch slots
give most of the saving at the workload, and the clock tree, which drives 3,900 fewer clock pins
at most edges, the rest. In idle the free-running registers of ``u_regs``, the descriptor table
and the queue, the spare flip-flops and the lower leakage of the recovered thresholds give it.

Project checks
--------------

Every project check passed on the final layout: the pins and outline against the release 1.2
abstract (261 signal and 2 supply pins), the abstract check and its chip trial (261 of 261 nets),
the floorplan (with the spare flip-flops judged apart), the clock report with the leaf gates,
SLVT, scan shift through the 20 chains with the reset after shift, the four-state run, the hand-off
views at 1.0 GHz (DAC clock to output 456.7 ps against 570 ps) and the hand-off timing, and the
idle power::

    idle share of standard-cell workload power   8.23 %         <= 15 %    PASS
    idle standard-cell power                     1.0662 mW      <= 1.53 mW PASS

The clock report lists each of the 158 leaf gates with its branch, its clock, its registers'
arrival and its enable's setup slack::

    leaf gates, 4153 registers                   158                        >= 158       PASS
    worst leaf enable setup slack                54.1 ps                    >= 0 ps      PASS
    clk_core, all branches skew                  79.6 ps                    <= 80.0 ps   PASS

What failed first and is left
-----------------------------

The floorplan check first failed on the 42 spare flip-flops, which it expected on the chains. It
now takes the spares by name and judges that every input is tied and that they are off the chains,
and it fails when the AXI request registers are taken for spares. The hand-off timing check then
failed in shift mode with 42 warnings of this kind::

    Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin spare_east8_flop_0/SE.

The shift constraints of release 1.2 hold the SE pin of every scan flip-flop at 1, and the spares'
SE pins are tied low. Release 3.0's shift constraints (``lp/patches/shiraz_awg_shift.patch``)
leave the spares out, and the layout was built again from them; the figures above are those of
that build, whose cells and wires equal the first one's. The clk_core skew keeps only
0.4 ps of margin on the hand-off SPEF, and a tree trial that moved leaf gates gave 82.8 ps, so a
later change to the tree must be judged by the clock report. Hold repair added 4,093 buffers with
the shared hold margin of 20 ps, about 1,800 more than release 1.2, and about 2,280 of them drive a
scan input directly; a margin of 10 ps gave 2,646 but took setup to +6.6 ps at the flow's estimate,
and was not taken.
