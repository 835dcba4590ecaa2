===============================================
Run 033: closure of the second low-power layout
===============================================

The trial (run 032) missed two targets of release 3.1: 78.4 ps of clk_core skew against 75 ps
and +9.6 ps of FF hold against +10 ps. This run replaces release 4.0's balance stage with one of
the release's own (lp2/flow/clock_eco.tcl), repairs FF hold to 10 ps after it
(lp2/flow/eco.tcl), sets the hold repair margin before routing from the trial's measurement, and
signs off the result on commit 25e89cb::

    make lp2-final lp2-handoff
    make signoff-run-lp2 SIGNOFF_FLAGS=--record
    make signoff-idle-lp2
    make signoff-checks-lp2

The sign-off passed with ``--record`` (28 checks, the release's two goals among them) and its rows
of runs/signoff.csv were written. Every project check passed but the hand-off timing check, which
missed by 4.7 ps at the DAC ports and was fixed in the hand-off constraints (commit 833b6a2,
below).

Cause
-----

Release 4.0's stage judges each leaf by the mean arrival of its sinks and moves it only when that
mean is more than 10 ps from the mean of all leaves, in steps of one delay buffer (19 to 30 ps).
In the trial it left the late arrivals of clk_core spread over 34.9 ps. The two engines' branches
alone spread over 29.6 and 31.1 ps, because their leaves carry sinks 15 to 20 ps apart, and a
leaf whose mean is near the target can still hold the earliest or the latest sink of the clock.
The specification's derivation (Layout of release 3.1) needs a spread of about 29 ps for 75 ps
of skew.

The trial's worst FF hold, +9.6 ps, is on a scan link of engine 1 whose capture leaf the stage
delayed after the tree's hold repair, and release 3.0's timing rounds repair only negative slack.

Fix
---

The stage of the release judges every leaf net by the late arrival of its earliest and its latest
sink on the extracted wires, and places one window of 21 ps (half window 10.5 ps) over the late
arrivals where the fewest non-macro leaves fall outside. For each leaf outside, it times every
candidate exactly on the extracted wires and takes the one that leaves the fewest sinks outside
(tolerance 5 ps), then adds the fewest cells, then lies nearest the window's middle:

- a threshold swap of the leaf buffer or gate (LVT to SLVT 5 to 8 ps earlier, to RVT 8 to 15 ps
  later), which keeps its footprint and wires
- an LVT ``BUFx2`` in front of the leaf, with or without a swap, or two of them
- the removal of a delay buffer of an earlier round, or the leaf hung one level up

The macro clock pins are brought to 6 ps ahead of the mean of their branch's registers within
5 ps, and a move is refused where it takes a macro input below +10 ps of FF hold, or moves a leaf
that launches into a macro input earlier than that input's FF hold allows. The timing rounds after
the stage then repair FF hold to a margin of 10 ps on every endpoint.

The hold repair margin before routing became 17 ps (H4): on the trial's links whose two clock
leaves the stage left alone, the estimate was at most 7.0 ps optimistic among the links within
10 ps of the margin (run 032).

Closure runs
------------

=====================================  =======  ======  ============  ==========  ==========
run                                    skew ps  spread  hold buffers  FF hold ps  workload
                                                ps      all / SI                  mW
=====================================  =======  ======  ============  ==========  ==========
trial, release 4.0's stage (run 032)   78.4     34.9    1,606 / 367   +9.6        12.745
own stage, no macro aim                76.6
own stage, half window 12 ps           72.9     26.6    1,606 / 367
own stage, half window 10.5 ps         70.1     23.7    1,606 / 367   +15.3       12.744
the same, repair margin 17 ps          70.2     22.7    1,618 / 201   +16.3       12.787
=====================================  =======  ======  ============  ==========  ==========

- The first version of the stage held no aim for the macro clock pins. It reached 76.6 ps, with the
  command queue's register file and bank 6 the latest and the earliest sinks. Its script was not
  kept, so that row is not rebuilt, and its hold and power were not taken.
- With the macro aim and a half window of 12 ps (``build/variants/clock_eco_h12.tcl``, the stage
  with that one value changed, in ``build/lp2-h12``), the skew was 72.9 ps with a spread of
  26.6 ps.
- A half window of 10.5 ps took it to 70.1 ps (spread 23.7 ps). The sign-off of that layout passed
  every check but the record: setup +16.2 ps at SS, hold +37.1 ps at SS and +15.3 ps at FF,
  12.744 mW at the workload, 1.078 mW in idle and 6,352.4 um2.
- The repair margin of 17 ps (``build/lp2-m17``, then ``build/lp2``) is the closed layout. It moves
  hold buffers from the repair after the tree (944 against 1,191) to the repair on global routes
  (571 against 415) and to the timing rounds after the stage (103 against none), leaves 201 on
  scan inputs against 367, and costs 10.2 ps of setup at SS and 0.043 mW. The estimate on this
  layout would allow 15.4 ps; the margin stays 17 ps, as measured on the trial.

The stage of the closed layout added 85 cells (delay buffers), 84 of them in engines 0 and 1 and
none on the free-running branch, and swapped 59 leaf cells, 10 of them on the free branch::

    branch              added  swapped      (round 1, then round 2)
    free                    0       10
    u_cg_banks              1        3
    u_cg_datapath           0        5
    u_cg_engine0           12       23
    u_cg_engine1           56       12
    u_cg_sequencer          0        1
    u_cg_engine1           16        5

Results
-------

The clock report on the hand-off SPEF::

    clk_core, all branches insertion, 6969 sinks 293.8 to 316.5 ps          <= 350.0 ps  PASS
    clk_core, all branches skew                  70.2 ps                    <= 80.0 ps   PASS
    clk_axi skew                                 36.2 ps                    <= 80.0 ps   PASS
    clk_cmd skew                                 27.4 ps                    <= 80.0 ps   PASS
    worst leaf enable setup slack                38.1 ps                    >= 0 ps      PASS
    clk_core, all branches spread of late arrivals 22.7 ps
    clk_core, all branches skew, release target  70.2 ps                    <= 75 ps     PASS

The earliest early arrival is 246.3 ps, 0.838 of the earliest late one.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - release 3.0 (runs 024, 025)
     - release 3.1
   * - clk_core skew, clock report
     - 79.6 ps
     - 70.2 ps (target 75)
   * - clk_core insertion, spread of late arrivals
     - 283.2 to 322.9 ps, 39.7 ps
     - 293.8 to 316.5 ps, 22.7 ps
   * - regional gates
     - 35.2 to 35.6 ps
     - 35.3 to 35.7 ps
   * - setup, func
     - +21.5 ps (FF +333.5)
     - +6.0 ps (TT +243.5, FF +307.3)
   * - hold, func, SS / TT / FF
     - +41.3 / - / +15.0 ps
     - +40.5 / +27.1 / +16.3 ps (target FF +10)
   * - worst FF hold at a macro input
     -
     - +21.2 ps, descriptor table ``we_in``
   * - shift setup
     - +523.8 ps
     - +554.0 ps
   * - hold buffers, all / driving a scan input / on scan links
     - 4,093 / 2,282 / 2,967
     - 1,618 / 201 / 232 (targets 2,300 and 500)
   * - cell_area_um2
     - 6,565.75 um2
     - 6,356.2 um2 (goal 6,500)
   * - standard-cell power, workload
     - 12.96 mW
     - 12.787 mW (goal 12.96)
   * - clock / sequential / combinational, leakage
     - 2.77 / 4.47 / 5.72, 0.17 mW
     - 2.641 / 4.480 / 5.667, 0.184 mW
   * - standard-cell power, idle
     - 1.066 mW
     - 1.080 mW (target 1.10)
   * - idle clock / sequential / combinational, leakage
     - 0.50 / 0.37 / 0.20, 0.25 mW
     - 0.503 / 0.371 / 0.206, 0.262 mW
   * - whole power, workload
     - 49.05 mW
     - 48.88 mW
   * - SLVT cells
     - 2.19%
     - 2.59% (1,032 of 39,856)
   * - IR drop, VDD / VSS
     - 0.99%
     - 1.29% / 0.82%
   * - chains
     - 80, 95, 18 of 385 or 386
     - 80, 95, 18 of 345 to 430
   * - DRC, LVS, router
     - 0, clean, 0
     - 0 markers, clean, 0 violations
   * - wire length
     - 354,390 um
     - 362,604 um

The worst setup path at SS runs from ``u_gain1.out_valid[0]`` to ``u_mix.dac_data[14]``. The worst
FF hold is the scan input of ``u_engine1.g_entry[1].gain[11]``. The whole workload power is 0.17 mW
lower than release 3.0's, from the hold buffers, while the clock group gives back 0.13 mW.

Project checks
--------------

``make signoff-checks-lp2`` passed the netlist equality, the final netlist's equivalence with the
RTL (EQUIVALENT), floorplan, clock report with the release's skew target, scan shift through the 20
chains with the reset after it, abstract and its chip trial, pins against the 1.2 abstract, SLVT,
hold buffers, four-state run, units, the views, idle power and hold margins.

The hand-off timing check failed on the port budgets of clk_core::

    output_hold  sign-off    129.1 ps  stand-alone    133.8 ps  MISS  dac_data[3]
    output_setup sign-off    316.0 ps  stand-alone    320.7 ps  MISS  dac_data[24]

The hand-off constraints count every port budget from the register nearest the mean clock
arrival, and so does the sign-off, but the two chose different registers. On the hand-off views
four registers lie within 0.01 ps of clk_core's mean midpoint arrival (281.22 ps at SS), and their
late arrivals spread from 302.1 to 307.1 ps. Release 3.0's hand-off script, which searches for that
register on the hand-off netlist, took ``u_coef_store.g_phase[10].g_tap[4].word[5]`` (late
307.1 ps), the sign-off ``u_engine1.fetch_state[19]`` (302.4 ps), and the constraints' helper run
in the layout tool on the final database a third. The 4.7 ps is the difference of their late
arrivals.

Release 3.1 now takes the register from the constraints' helper itself, in an OpenROAD session on
the final DEF with the hand-off SPEF and one corner loaded (lp2/flow/handoff_arrivals.tcl), and
writes the constraints with release 3.0's script. It takes ``u_engine1.fetch_state[19]`` at SS
(early 260.1 ps, late 302.4 ps) and ``u_engine1.current_samples_left[3]`` at FF, and the check then
agrees within 0.1 ps in both modes and corners::

    output_hold  sign-off    129.1 ps  stand-alone    129.0 ps  within 2 ps  dac_data[3]
    output_setup sign-off    316.0 ps  stand-alone    316.0 ps  within 2 ps  dac_data[24]
    func SS: PASS

The Liberty views and the port arcs of the integration notes do not depend on this choice. On
commit 833b6a2 ``make signoff-checks-lp2`` then passed whole, and ``make signoff-checks-lp2-fail``
saw every check fail on its bad inputs (60 cases) but the one below.

``make signoff-checks-lp2-fail`` found two failing cases that did not fail for the right reason:

- The scan shift's cut tied the tenth scan input of the netlist, which belongs to a spare
  flip-flop and is tied low already, so nothing was cut. The case now skips the spares' tie nets,
  as release 4.0's does.
- The placed netlist with its first ``XOR2x2`` made an ``XNOR2x2`` (the cell that release 3.0's
  case changes) ends INCONCLUSIVE in the equivalence tool, not NOT-EQUIVALENT, so the target fails.
  It stays as it is and is listed.

Not run
-------

The mutant and coverage checks ran inside the sign-off. The equivalence of the placed netlist
(EQUIVALENT) ran here and in CI, and the early check in CI only. ``make signoff`` of the seven
configurations did not run in this run.
