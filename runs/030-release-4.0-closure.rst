=======================================
Run 030: closure of the long derivative
=======================================

The first full pass (run 028) left one project check failing: the clock report gave clk_core a
skew of 94.9 ps against 80 ps, with the flipped banks' clock pins the earliest sinks of their
branch. This run closes it with a clock balance stage on the routed database
(long/flow/clock_eco.tcl, commit 646d1fa) and signs off the result::

    make long-final
    make signoff-run-long SIGNOFF_FLAGS=--record
    make signoff-idle-long
    make signoff-checks-long

The sign-off passed and its rows in runs/signoff.csv were written again. Every project check
passed, so the clock report's row left signoff/pending (commit db05445).

Cause
-----

The tree script tunes the macro feeds and the leaf gates on placement estimates. On the routed
layout of run 028 the arrivals departed from those estimates in two ways, read by timing the same
database once with the estimate and once with the extracted wires (slow corner):

=========================================  ========================  ===================
sinks                                      estimate less extraction  extracted arrival
=========================================  ========================  ===================
banks 0, 1, 6, 7 (feeds of 43 to 74 um)    +18.8 to +37.5 ps         263.9 to 279.8 ps
banks 2 to 5 (feeds of 5 to 20 um)         +3.5 to +8.9 ps           288.2 to 302.8 ps
channel registers of the banks' branch     -25.3 to +6.0 ps          281.1 to 321.9 ps
other registers, mean by branch            +5.2 to +11.0 ps
=========================================  ========================  ===================

The long wire from each macro feed buffer to its far bank came out faster than estimated, and the
wires of the registers in the four channels between the banks slower. Registers alone already
spread from 273.8 to 323.4 ps, so delaying only the bank feeds would have left the clk_core skew
at about 84 ps. The latest registers sat behind the channel gates: each gate's trunk buffer feeds
leaf buffers in two channels 50 um apart, and the far ones arrived about 20 ps after the near.

Fix
---

The balance stage runs after detailed routing and before the timing rounds. In each round it
extracts the wires and times every leaf of clk_core, then:

- a tree buffer whose loads arrive more than 12 ps apart gives the far half a buffer of its own
  beside it, fed from the same net
- a leaf gate, taken as a whole, or a leaf more than 10 ps after the mean arrival of all sinks
  hangs one level up, or loses a delay buffer of an earlier round, where that brings it nearer
- one more than 10 ps before the mean gets LVT ``BUFx2`` delay buffers in front, at 25 ps each

The router then takes only the nets that changed, and a round that changes nothing ends the stage.
The final layout carries 61 delay buffers and 7 split buffers, and the timing rounds after it
found no violation.

Attempts
--------

Each attempt ran from the routed database of run 028 and was judged by the clock report on the
hand-off parasitics.

===  ======================================================  =============  ============  ===========
no.  stage as run                                            clk_core skew  banks' skew   insertion
===  ======================================================  =============  ============  ===========
1    leaves to the mean, 18 ps a delay, late leaves sized    101.8 ps       91.4 ps       341.5 ps
2    leaf gates first, no sizing                             82.2 ps        72.0 ps       323.2 ps
3    target raised to the latest fixed group                 84.9 ps        78.1 ps       351.0 ps
4    as 2 with 25 ps a delay and 10 ps tolerance             83.0 ps        75.8 ps       323.2 ps
5    as 4 with far loads split off (final)                   77.2 ps        74.4 ps       317.4 ps
6    as 5, early groups allowed up to the latest fixed one   79.1 ps        not read      317.4 ps
===  ======================================================  =============  ============  ===========

The first attempt of all placed its delay buffers by database units read as microns, so they were
legalized far from their leaves: the free branch reached 701 ps and the router left 947
violations. Attempt 1 then sized late leaf buffers up, and ``BUFx24`` leaves loaded their trunks
and came later still. In attempt 3 every delay raised the target of the next round, from 311.6 to
328.6 ps, and the banks' branch passed 350 ps. The measured delay of an LVT ``BUFx2`` in front of
a leaf is 19 to 30 ps on the extracted wires, 25 ps on average, which replaced the first guess of
18 ps in attempt 4. Attempt 6 overshot in its third round (a group at +42.7 ps) and was dropped.

Attempt 5 first read 97.1 ps in the clock report, with registers at 254.6 ps that the flow's own
timing put at 286 ps. Each split buffer's output net had been named like the buffer, and the
report's timer did not annotate a net whose name is also an instance's. The nets now end in
``_clock``, and the figures above are from that layout.

SLVT trunk
----------

With the same scripts and an LVT trunk (root, leaf trunks, branch delays and macro feeds as
``BUFx*_ASAP7_75t_L``), the tree's branch means rose by about 30 ps and the banks' branch reached
392.1 ps, with a clk_core skew of 132.8 ps. The SLVT trunk therefore stays. Its idle clock power
is 0.686 mW against 0.491 mW in release 3.0.

Results
-------

The clock report on the hand-off parasitics (SS)::

    u_cg_banks insertion, 1452 sinks             282.7 to 317.4 ps          <= 350.0 ps  PASS
    u_cg_banks skew                              74.4 ps                    <= 80.0 ps   PASS
    clk_core, all branches insertion, 9050 sinks 278.7 to 317.4 ps          <= 350.0 ps  PASS
    clk_core, all branches skew                  77.2 ps                    <= 80.0 ps   PASS
    clk_axi insertion, 99 sinks                  258.2 to 262.0 ps          <= 350.0 ps  PASS
    clk_cmd insertion, 101 sinks                 91.7 to 100.5 ps           <= 350.0 ps  PASS

The other branches: engines 62.9 and 65.2 ps, datapath 65.4, sequencer 48.3, free-running 65.3,
clk_axi 33.8 and clk_cmd 19.3 ps. The regional gates arrive at 30.7 to 31.1 ps and the 170 leaf
gates pass. The skew keeps 2.8 ps of the 80 ps target, short of the 10 ps aimed for, and that is
listed as a weakness. The latest sinks are registers behind the channel gates, which can hang no
higher, and a leaf moves in steps of one buffer.

=================================  =============================  =============================
figure                             run 028                        run 030
=================================  =============================  =============================
setup func SS / TT / FF (ps)       +25.8 / +303.5 / +352.4        +20.5 / +303.0 / +351.7
hold func SS / TT / FF (ps)        +47.9 / +28.5 / +16.9          +39.3 / +20.0 / +6.9
setup shift SS (ps)                +539.6                         +539.6
bank clock pins (ps)               263.9 to 302.8                 286.5 to 306.7
clk_core insertion (ps)            265.4 to 326.1                 278.7 to 317.4
clk_core skew, clock report (ps)   94.9 (miss)                    77.2
clk_core skew, sign-off (ps)       46.2                           38.6
clock slew, sign-off TT (ps)       34.8                           34.6
standard-cell power, workload      13.08 mW                       13.13 mW (goal 16.6)
standard-cell power, idle          1.230 mW                       1.249 mW (at most 1.53)
idle share                         9.40%                          9.51% (at most 15%)
clock tree, workload / idle        2.924 / 0.667 mW               2.974 / 0.686 mW
whole power, workload              81.25 mW                       81.30 mW
IR drop VDD / VSS                  0.79% / 0.69%                  0.80% (5.01 mV) / 0.69%
SLVT share                         2.44%                          2.46% (1,140 of 46,430)
hold buffers, all / driving SI     2,153 / 403                    2,153 / 403
DRC, LVS, router violations        0, clean, 0                    0, clean, 0
wire length                        527,972 um                     527,964 um
=================================  =============================  =============================

The hold buffers on scan links, counted through buffer chains to an SI pin, are 474 here; run 028
gave 470 by the count of its own and its database was not kept to count again. The worst hold
path at FF now ends at the descriptor table's chip enable (+6.9 ps), whose clock the balance
delayed by 22 ps. Around the banks, at both corners on the flow's extraction: the bank address and
enable inputs keep +35.4 ps of setup at SS and +19.4 ps of hold at FF, and the read data +238.8 ps
of setup and +186.1 ps of hold.

The sign-off (28 passed, record written)::

    PASS  slack        42 of 42 items passed, 233 s
    PASS  clocks       22 of 22 items passed, 480 s
    PASS  power        5 of 5 items passed, 547 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 701 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shiraz_awg_long: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The goals now include the locked die area (35,167 um2 against 35,162 to 35,172).

Project checks
--------------

``make signoff-checks-long`` passed every check: floorplan targets, the clock report, scan shift
through all 20 chains with the reset after the shift, the abstract and its chip trial (261 of 261
nets), SLVT 2.46%, four-state, units, the hand-off views (LEF, Liberty and SPEF per corner, SDC per
mode, GDS) and hand-off timing in both modes at SS and FF, and idle power (1.2494 mW, 9.51%).

Not run on this layout: ``make long-clock-report-fail`` (it needs the release 1.2 build).
