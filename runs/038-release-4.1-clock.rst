=====================================
Run 038: release 4.1's clock balance
=====================================

Release 4.1 signed off in run 037, but its clock report gave 100.9 ps of clk_core skew against
80 ps. This run reads the tree of that layout, changes the balance stage after routing, and signs
off release 4.1 again. Layout scripts of commit a14f862; release 3.2 is unchanged.

Diagnosis
---------

The balance stage's moves and the arrivals below come from the stage's logs and from the tree read
on the final DEF with the slow hand-off parasitics and the ``func`` constraints (late arrivals at
SS, the clock report's figures). The clock report counts skew as the latest late arrival less the
earliest early one, and the earliest early arrival is 228.9 ps, at engine 1's entry registers, so
no register may come later than about 308.9 ps.

- Engine 0's bank channel 3 gate (128 registers) reached its trunk buffers at 241.8 ps, against
  212.7 ps before the stage. Two of its leaf buffers had climbed off the trunk onto the gate's
  output, one of them from 38 um away, so the ICGx4 drove that wire too. Each climb is judged on
  the leaf's own gain, and the wire that it adds delays every other load of the net: the gate's
  other 120 registers came 20 to 27 ps later than before the stage, the five west leaves at 319.5
  to 329.7 ps.
- In the banks' own tree, three leaf buffers had climbed onto the net of ``clkbuf_2_1_0`` from 7 to
  14 um away, and the five level-3 buffers beside them came 7 to 8 ps later. Below them the
  registers of ``clkbuf_leaf_17`` to ``22`` came at 310.5 to 318.1 ps. That net is driven by a
  BUFx6f whose eight loads spread over 47 by 45 um, and the level-3 BUFx4 above
  ``clkbuf_leaf_17`` took 37 ps to reach it, 16 um away. Those leaf buffers are SLVT already, so
  a threshold swap cannot speed them, and a climb onto the net above adds its wire to all the
  others there.

Trials
------

Each trial ran the balance stage, the timing rounds, the final stage and the clock report from the
routed database of run 037's layout, in release 4.1's build folder (u2, u3) or a second one (u1,
u4, u5). The stage's three rounds are the flow's.

=====  ==================================================================  ============  ==========
trial  balance stage                                                       clock report  banks
=====  ==================================================================  ============  ==========
u1     run 037's, no climbs                                                78.4 ps       74.5 ps
u2     run 037's, climbs only onto a net within 10 um (``climb_reach``)    85.8 ps       81.7 ps
u3     u2 and tree buffers sized up, judged on every sink                  74.9 ps       72.2 ps
u4     u1 and tree buffers sized up, judged on every sink                  77.1 ps       77.1 ps
u5     u2 and tree buffers sized up, judged on the registers               68.8 ps       65.4 ps
=====  ==================================================================  ============  ==========

- u2: without the far climbs the bank channel 3 gate reached its trunks at 215.1 ps and its
  registers at 277.3 to 300.2 ps, and the banks' own tree set the latest arrival, 314.7 ps at
  ``clkbuf_leaf_22``.
- ``tree_sizing`` (u3 to u5): at the start of each round the stage tries each buffer of the tree
  above the latest register at the larger drives of its threshold (BUFx4 to BUFx16f), timed on the
  extracted wires, keeps the size that narrows the spread of the late arrivals most, by 1 ps at
  least, and repeats that up to twelve times. In u3 and u4 the spread counted the macro clock
  pins, the earliest of which (bank 7's at 218.8 ps) the leaf moves that follow bring to their aim
  anyway, and the first round sized one buffer only. u5 counts the registers alone, save
  the early sink, and sized seven buffers of the banks branch to BUFx16f over its three rounds:
  ``clkbuf_0``, ``clkbuf_leaf_0``, ``clkbuf_leaf_1``, ``clkbuf_leaf_6`` and ``clkbuf_2_1_0`` of
  the banks' own tree, the trunk buffer of engine 1's bank channel 2 gate and the trunk split of
  engine 0's bank channel 3 gate. The registers' late arrivals went from 261.5 to 313.2 ps before
  the first round's sizing to 265.2 to 290.6 ps after the last round's.

Release 4.1 takes u5 (commit a14f862): ``climb_reach`` 10 and ``tree_sizing`` 1, both options of
release 3.1's stage that are off by default. The stages of releases 3.1 and 3.2, run again on
their layouts with the committed script and the options off, each wrote a byte-identical
database. A rebuild of release 4.1 in its own folder with the committed scripts wrote the same
final DEF as u5, byte for byte.

Sign-off
--------

``make signoff-run-long2 SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS shiraz_awg_long2: 28 passed``
(record written), with bench 17 of 17, gate-level runs 24 of 24, coverage, and mutants 100%
(control 85%):

===============================  ===================  ===================
figure (SS unless said)          run 037              run 038
===============================  ===================  ===================
setup, func                      +19.5 ps             +19.5 ps
setup, the three readies         +25.1 ps             +25.1 ps
hold, func, FF / SS              +15.4 / +43.7 ps     +14.0 / +47.3 ps
clock report, clk_core skew      100.9 ps             68.8 ps
clock report, banks branch       96.9 ps              65.4 ps
clock report, insertion          266.7 to 329.7 ps    265.4 to 295.1 ps
sign-off ``clock_skew_ns``       57.9 ps              42.0 ps
standard-cell power, workload    12.939 mW            12.946 mW
standard-cell power, idle        1.222 mW             1.216 mW
``cell_area_um2``                7,567.7 um2          7,567.6 um2
cells, placed                    46,162               46,148
SLVT share of cells              not read             2.70%
static IR drop                   1.09%                1.08%
===============================  ===================  ===================

The worst setup still runs from ``u_gain0`` into ``u_mix.dac_data[17]``. ``make
signoff-checks-long2`` passed every project check but the Liberty view check: the clock report
(68.8 ps against 80, every branch within 80 and every regional gate within 120 ps), the idle power
(1.216 mW against 1.53, 9.39% of the workload's standard-cell power), SLVT, scan shift, four-state
reset, units, abstract, the placed floorplan targets, hand-off timing (each figure within 2 ps of
the sign-off's) and the reset outputs (244.0 to 303.0 ps against 700 ps). The Liberty view check
reads the readies' arc as 1,360.4 ps at SS and 1,224.1 ps at FF against 1,140 ps, and two of the
fast arcs are not below 90% of the slow ones, as in run 037.

``make clock-offset-long2`` gave run 037's figures again (clk_core to clk_axi setup at SS 25.5 ps,
clk_axi to clk_core hold at FF 27.7 ps and the reverse 34.1 ps): clk_axi may reach its pin at most
34 ps after clk_core or 25 ps before it.

``runs/images/038_long2_units.png`` shows the units of the layout (``make check-units`` on the
final DEF).

Checks on bad inputs
--------------------

``make signoff-checks-long2-fail`` (commit 426034e) ran the failing-input targets of release 4.0
on release 4.1's layout and files for the first time. Each failed on its bad inputs as it should
(floorplan, scan shift, abstract and its chip trial, idle power, SLVT, four-state reset, units, the
LEF, SPEF and GDS views, the views' clocks and the hand-off timing), but two:

- ``long-clock-report-fail`` stopped: a line break between two arguments of its 300 ps trial left
  the parasitics empty, so the trial failed for a missing file, not on the leaf enables. With the
  arguments on one line (commit 06a1771) the target passed: the 300 ps clk_core failed on the leaf
  enables alone (-663.3 ps), and release 1.2's layout on the count of leaf gates alone.
- ``check-views-liberty-fail`` stops before its damaged views, by design, because the intact slow
  view must pass first and fails on the readies' arc.

``make signoff-checks-lp3-fail`` ran the failing-input targets of release 3.1 on release 3.2's
layout of run 037. Two of them take release 3.0's layout as their bad input, and with release
3.2's settings they named release 3.0's recipe on release 3.2's copy, which stopped in placement
on its scan enable check, so neither could fail as it should. With release 3.0's own
layout (commit c7d17bc, release 3.0 rebuilt in ``build/lp``), every target failed on its bad
inputs as it should, among them the placed netlist's equivalence with an ``XOR2x2`` made an
``XNOR2x2`` (NOT-EQUIVALENT, where release 3.1's ends without an answer), release 3.0's hold
buffers (4,093, 2,282 on scan inputs) and release 3.0's clock report (79.6 ps against 75), but
the Liberty view's, for the reason above.

Release 3.1's placed-netlist equivalence
----------------------------------------

Its failing case, the first ``XOR2x2`` made an ``XNOR2x2``, ends INCONCLUSIVE on release 3.1's
placed netlist (run 033) and stays. A second bad input, release 4.0's, makes the output buffer of
``dac_valid`` an inverter (``make lp2-equivalence-fail-output``, commit 43c8365): the proof ended
NOT-EQUIVALENT on the placed netlists of releases 3.1 and 3.2, each in about a minute.

Continuous integration
----------------------

``.ci/run`` (``make landing``) passed in 1,134 s on a fresh clone of commit 5c99165 and in 1,121 s
on one of commit 7ee3856, which has the failing-input wrappers, and in 1,010 s on one of commit
2d3b29f, the last of the run, each with an empty HOME.

Not run
-------

``make signoff`` of all nine configurations from a clean build folder was not run, and the
sign-off was not run with ``--release``, since both releases leave the Liberty view check open.
