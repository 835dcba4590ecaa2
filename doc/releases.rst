===================
Shiraz-AWG releases
===================

Shiraz-AWG has seven releases, all signed off, and two more in work. Release 1.0 is the flat block
``shiraz_awg`` at 1.0 GHz with eight 256x64 shape banks. Releases 1.1 and 1.2 are ECOs on its
routed layout. Release 2.0 is a 1.2 GHz grade of the 1.2 function, a drop-in on the same outline
and pins (``shiraz_awg_fast``). Release 3.0 is a low-power layout of that function at 1.0 GHz, a
drop-in for release 1.2 with leaf clock gates and 70% of its standard-cell power
(``shiraz_awg_lp``). Release 4.0 is a derivative of release 3.0 with twice the shape memory,
16,384 samples in eight 256x128 banks, on an outline of its own (``shiraz_awg_long``). Release 3.1
is a second layout of release 3.0's netlist with chains stitched by clock branch and a clock
balance stage after routing, a drop-in for releases 3.0 and 1.2 (``shiraz_awg_lp2``). Releases 3.2
(``shiraz_awg_lp3``) and 4.1 (``shiraz_awg_long2``) are release 3.0 and release 4.0 whose command
and register ports take no transfer while the logic behind them is in reset. Each release has its
own sign-off configuration in ``signoff/``, and all of them are built from one checkout.

Release history
===============

.. list-table::
   :header-rows: 1

   * - release
     - configuration
     - commit
     - run
     - what changed
   * - 1.0
     - ``signoff/shiraz_awg.toml``
     - 6e0def5
     - 011
     - the first release, signed off
   * - 1.1
     - ``signoff/shiraz_awg_eco1.toml``
     - 6924b2f
     - 014
     - a functional ECO on the routed 1.0 layout: ``CTRL[1]`` selects offset binary on the DAC
       port, ``CLIP_COUNT`` and ``STATUS[4]`` count the samples that the mixer saturates, 462
       spare cells for a later change in metal only, and shift constraints that a plain timing
       session times in full
   * - 1.2
     - ``signoff/shiraz_awg_eco2.toml``
     - e9a5ef4
     - 017
     - a metal-only ECO on the routed 1.1 layout, from seven of its spare cells: ``CTRL[2]``
       makes ``timebase_sync`` active low; every cell of 1.1, fill included, stays as it is, and
       the abstract covers M1 to M8 over the whole outline
   * - 2.0
     - ``signoff/shiraz_awg_fast.toml``
     - 305f802
     - 021
     - the 1.2 GHz grade of the 1.2 function (clk_core 833.3 ps, clk_axi 1666.6 ps, clk_cmd timed
       at 1111 ps): a new layout of the 1.2 RTL on the outline and pins of release 1.2, with trees
       built for the port arcs
   * - 3.0
     - ``signoff/shiraz_awg_lp.toml``
     - 41e3b97
     - 025
     - the low-power layout of the 1.2 function at 1.0 GHz: 158 leaf clock gates and three new load
       conditions in the RTL, a tree built for power, threshold recovery and spares with tied
       clocks, on the outline and pins of release 1.2; 12.96 mW of standard cells against 18.47 mW
   * - 4.0
     - ``signoff/shiraz_awg_long.toml``
     - bb0e7e5
     - 031
     - the long-shape derivative of release 3.0: 16,384 samples in eight
       ``fakeram_256x128`` banks with 128-bit words, a 64-bit descriptor with a 14-bit address and
       lengths to 16,384, a shape window of four parts and the ``SHAPE_SIZE`` probe, on its own
       outline of 221.886 x 158.490 um; a new block with the port names of release 1.2 and every
       module renamed apart
   * - 3.1
     - ``signoff/shiraz_awg_lp2.toml``
     - de93853
     - 034
     - a second layout of release 3.0's netlist, with chains stitched by clock branch and a clock
       balance stage after routing: 70.2 ps of clk_core skew, 1,618 hold buffers, 12.787 mW

Pictures
--------

The routed layout of release 1.0 is shown small in ``runs/images/placed_small.png``: the bank
block against the north edge with its two channels, the queue and descriptor table stacked in the
west region, and the clock pins at the south middle. ``runs/images/008_units.png`` shows each unit
of release 1.0 in its own colour. ``runs/images/013_spares.png`` shows the spare cells and the new
cells of release 1.1, which keeps every cell of the release 1.0 layout where it is, and
``runs/images/016_spares.png`` the seven spares and the new wires of release 1.2, which keeps every
cell of release 1.1. ``runs/images/024_units.png`` shows the units of release 3.0 on the floorplan
of release 2.0, with its spare cells, and ``runs/images/028_units.png`` and
``runs/images/030_units.png`` those of the derivative of release 4.0 on its first full pass and
on its closed layout, with its eight banks flipped in y along the north edge.
``runs/images/033_units.png`` shows the units of release 3.1's closed layout, on release 3.0's
floorplan, ``runs/images/037_lp3_units.png`` that of release 3.2's layout that run 037 signed
off, and ``runs/images/038_long2_units.png`` that of release 4.1's layout that run 038 signed off.

Building the releases
=====================

The five releases and the derivative are built from one checkout. The folders ``rtl/``, ``tb/``,
``model/``, ``tests/cases/``, ``constraints/`` and ``flow/`` stay as release 1.0 has them, so
``make final handoff`` rebuilds release 1.0 exactly. Its digests are held in
``runs/release-1.0-start.txt``.

Release 1.1 is the ECO on that database. ``make eco`` applies the patches in ``eco/patches`` to a
copy of the frozen sources in ``build/eco/src`` and synthesizes it. It then compares the start with
the recorded digests and runs the patch, placement, routing and repair stages of ``eco/`` to
``build/eco/flow/7_final.*``, with the hand-off views in ``build/eco/flow/handoff``.

Release 1.2 is the metal-only ECO on the 1.1 layout. ``make eco2`` applies the patches of
``eco/eco2/patches`` on top of those of 1.1 in ``build/eco2/src`` and holds the 1.1 layout to the
digests of its release build (``runs/release-1.1-start.txt``). It connects the spares that
``eco/eco2/patch.txt`` asks for, routes the changed nets with every other wire held, and writes
``build/eco2/flow/8_final.*`` and its views in ``build/eco2/flow/handoff``.

Release 2.0 is a layout of its own. ``make fast-final fast-handoff`` copies the 1.2 sources into
``build/fast/src`` with the grade's constraints from ``fast/constraints``. It runs synthesis and
the grade's floorplan, placement and clock tree scripts (``fast/flow``) with the routing, ECO and
final stages of release 1.0 into ``build/fast/flow``.

Release 3.0 is a layout of its own too. ``make lp-final lp-handoff`` copies the 1.2 sources into
``build/lp/src`` with the patches of ``lp/patches``, one for each RTL file that gains leaf clock
gates. It runs synthesis, the floorplan of release 2.0, and its own placement with spares, clock
tree, threshold recovery, routing and final scripts (``lp/flow``) into ``build/lp/flow``.

Release 4.0 is a level of its own. ``make long-final long-handoff`` copies the 3.0 sources into
``build/long/src`` and applies the patches of ``long/patches`` (one for each unit that changes) and
the files of ``long/rtl`` and ``long/constraints``. It renames every module and package apart
(``shiraz_long_*``, top ``shiraz_awg_long``) and runs synthesis and its own floorplan, pins,
placement, scan stitch, clock tree and routing scripts (``long/flow``) with release 3.0's recovery
and final stages into ``build/long/flow``.

Release 3.1 is a second layout of release 3.0. ``make lp2-final lp2-handoff`` synthesizes release
3.0's sources again into ``build/lp2/flow`` and shows the netlist equal to release 3.0's
(``make lp2-check-netlist``). It runs release 3.0's floorplan, placement, tree, routing and final
scripts with release 4.0's stitch by clock branch, and its own balance stage and timing rounds
(``lp2/flow``) after routing. ``make lp2-trial`` builds the trial of run 032 in
``build/lp2-trial``.

Releases 3.2 and 4.1 run the targets of releases 3.1 and 4.0 in a sub-make with their own
settings. ``make lp3-final lp3-handoff`` builds release 3.0's copy with the patches of
``lp3/patches`` after those of ``lp/patches`` in ``build/lp3/base/src`` and lays it out by release
3.1's recipe in ``build/lp3/flow``, with the tree and balance wrappers of ``lp3/flow``. ``make
long2-final long2-handoff`` makes release 4.0's copy from that one in ``build/long2/src`` and lays
it out by release 4.0's recipe in ``build/long2/flow``, with the wrappers of ``long2/flow``, whose
balance stage is release 3.2's with two options of its own. A target of release 3.1 or 4.0 run by hand on those folders without the sub-make's settings rebuilds
them by the older recipe.

``make signoff`` does all nine from a clean build folder and runs the sign-off of the nine
configurations.

Status
======

Release 3.1
-----------

Release 3.1, the second low-power layout of release 3.0's netlist, is commit de93853 (run 034).
Its trial (run 032) laid the netlist out with the branch stitch and release 4.0's balance stage and
missed two targets, 78.4 ps of clk_core skew against 75 ps and +9.6 ps of FF hold against +10 ps.
Its closure (run 033, commit 25e89cb) added a balance stage of its own and repaired FF hold to
10 ps after it. The clock report gives 70.2 ps of skew, and every target of the release is met:
1,618 hold buffers with 201 on scan inputs, +16.3 ps of FF hold, 6,356.2 um2, 12.787 mW at the
workload and 1.080 mW in idle. The hand-off constraints take their port budget reference from the
constraints' own helper (commit 833b6a2).

``make signoff`` from a clean clone of commit de93853 and an empty build folder (10,991 s) rebuilt
the seven configurations and gave ``SIGNOFF PASS`` for each, with its record compared (release
3.1's 23 of 23 against run 033's rows), and every project check passed on the seven layouts. The
sign-off of ``shiraz_awg_lp2`` with ``--release`` then passed with nothing open (run 034).

Releases 3.2 and 4.1
--------------------

Releases 3.2 and 4.1 carry the mend of the reset entry of the command and register ports
(interface reference, Resets). The reset entry bench passes on both copies and fails on release
3.0's (run 035). Both copies take the lock's corrected reset vectors, in which the CTRL write
offered as the core enters reset before its handshake edge is held until the release and answered
OKAY, and their generators give the same vectors by the same rule: release 3.2's copy its own, and
release 4.1's the cases in ``tests/cases/long2`` (run 037). The clk_core register that closes the
readies in mid clk_axi cycle is clocked through a buffer of its own on the net above its leaf.

Release 3.2 is laid out by release 3.1's recipe, with a balance stage that may take 20 ps of FF
hold allowance, which the timing rounds repair, and that places its window for the free-running
leaves first (layout scripts of commit d61561c). Release 4.1 is laid out by release 4.0's recipe
with release 3.2's balance stage, in which at most one leaf climbs onto a net in a round, only
onto a net that passes within 10 um of it, and the tree buffers above the latest registers are
sized up at the start of each round (layout scripts of commit a14f862). The sign-off of each with
``--record`` gave ``SIGNOFF PASS`` (28 checks, bench 17 of 17, gate-level runs 24 of 24, mutants
100%, control 85%), with nothing in ``signoff/pending`` (release 3.2 in run 037, release 4.1 in
run 038).

Release 3.2 meets setup by +5.0 ps at SS (+22.0 ps on the readies) and FF hold by +15.3 ps, with a
clk_core skew of 74.8 ps in the clock report, 12.764 mW of standard-cell power at the workload and
1.082 mW in idle. Release 4.1 meets setup by +19.5 ps (+25.1 ps on the readies) and FF hold by
+14.0 ps, with a clk_core skew of 68.8 ps in the clock report, 12.946 mW and 1.216 mW. Each
passes every project check but the Liberty view check, which counts the readies' clk_core arc
from the clk_axi pin. Neither release is closed while it stands; Open items gives the reason.

Release 4.0
-----------

Release 4.0, the long-shape derivative of release 3.0, is commit bb0e7e5 (run 031). Its RTL is
frozen as of commit 9bba224 (the specification's RTL freeze of the derivative). Its first full
pass (run 028, layout scripts of commit b7923c7) went to GDS on a die of 221.886 x 158.490 um
(35,166.7 um2, 1.4:1, 53.9% starting utilization from the first synthesis of 39,249 cells), and
every project check passed on it but the clock report, whose clk_core skew was 94.9 ps against
80 ps. Closure (run 030, layout scripts of commit 646d1fa) added a clock balance stage on the
routed wires, which brought the skew to 77.2 ps. The sign-off of ``shiraz_awg_long`` on the closed
layout gave ``SIGNOFF PASS`` with ``--record`` (28 checks), with the locked die area among its
goals, and every project check passed. Its standard-cell power is 13.13 mW at the workload (limit
16.6 mW) and 1.25 mW in idle (limit 1.53 mW).

``make signoff`` from a clean checkout of commit bb0e7e5 and an empty build folder (8,235 s)
rebuilt the five releases and the derivative and gave ``SIGNOFF PASS`` for all six
configurations, each with its record compared (the derivative's 23 of 23 against run 030's rows).
Every project check passed on the six layouts. With ``signoff/pending`` removed, the sign-off of
``shiraz_awg_long`` with ``--release`` then passed (run 031).

Release 3.0
-----------

Release 3.0, the low-power layout of the 1.2 function at 1.0 GHz, is commit 41e3b97, and it is
signed off. ``make signoff`` from a clean checkout of 41e3b97 and an empty build folder rebuilt the
five releases, the sign-off command gave ``SIGNOFF PASS`` for ``shiraz_awg``, ``shiraz_awg_eco1``,
``shiraz_awg_eco2``, ``shiraz_awg_fast`` and ``shiraz_awg_lp``, and every one of the project's own
checks passed on the five layouts. The sign-off of ``shiraz_awg_lp`` with ``--release`` on that
build passed too, with nothing open (run 025). Its rows of ``runs/signoff.csv`` were written with
``--record`` in run 024 (commit ed2d60f), on the same layout. Its standard-cell power is 12.96 mW at
the workload (70.2% of release 1.2's 18.47 mW, limit 16.6 mW) and 1.07 mW in idle (limit 1.53 mW).
Its RTL is the 1.2 RTL with 158 leaf clock gates and three new load conditions, frozen as of commit
d6443ee (run 023).

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, is commit 305f802, and it is signed off. ``make signoff`` from a
clean checkout of 305f802 and an empty build folder rebuilt the four releases, the sign-off command
gave ``SIGNOFF PASS`` for ``shiraz_awg``, ``shiraz_awg_eco1``, ``shiraz_awg_eco2`` and
``shiraz_awg_fast``, and every one of the project's own checks passed on the four layouts. The
sign-off of ``shiraz_awg_fast`` with ``--release`` on that build passed too, with nothing open
(run 021). Its rows of ``runs/signoff.csv`` were written with ``--record`` in run 020 (commit
c7fbcfb), on the same layout. The grade's RTL is that of release 1.2, unchanged and frozen, because
the placement's repair closed every class of failing endpoints of the trial (run 019).

Release 1.2
-----------

Release 1.2 is commit e9a5ef4, and it is signed off. ``make signoff`` from a clean checkout of
e9a5ef4 and an empty build folder rebuilt releases 1.0, 1.1 and 1.2, and the sign-off command gave
``SIGNOFF PASS`` for ``shiraz_awg``, ``shiraz_awg_eco1`` and ``shiraz_awg_eco2``, the last with
``frozen`` judged against the release 1.1 layout with its base layers and M8, M9, V7 and V8. Every
one of the project's own checks passed on the three layouts. The sign-off of ``shiraz_awg_eco2``
with ``--release`` on that build passed too, with nothing open (run 017).

Releases 1.0 and 1.1
--------------------

Release 1.1 is commit 6924b2f, and release 1.0 stays commit 6e0def5. Both are signed off.
``make signoff`` from a clean checkout of 6924b2f and an empty build folder rebuilt release 1.0
and its ECO, the sign-off command gave ``SIGNOFF PASS`` for ``shiraz_awg`` and for
``shiraz_awg_eco1``, the latter with ``frozen`` judged against the release 1.0 layout, and every
one of the project's own checks passed on both layouts. The sign-off of ``shiraz_awg_eco1`` with
``--release`` on that build passed too, with nothing open (run 014). ``signoff/pending`` holds only
the row of release 4.0 given above.

The RTL of release 1.0 is frozen as of commit 436741d (``TAPS = 5``). Release 1.1 changes it only
by ``eco/patches/01-rtl.patch`` and release 1.2 by ``eco/eco2/patches/05-rtl.patch``, as the
specification's note on releases gives. The die outline of releases 1.0 to 3.0 is 181.062 x
129.33 um (23,416.7 um2), 1.4:1, sized from 54% starting utilization.

Estimates
---------

Figures that rest on the SRAMs (paths that touch them, power, IR drop) use their typical-only views
and the specification's macro powers, so they are estimates, as are the cell counts. DRC judged 50
of the die's 247 windows and the rules that stock blocks keep, and the SRAMs are black boxes in DRC
and LVS.

Open items
==========

Releases 3.2 and 4.1
--------------------

- The Liberty view check (``check-views-liberty``) fails on both releases. It takes each port from
  its clock pin with the far side clocked at 0, as the plan judges the clock-to-output arcs of the
  hand-off Liberty. The readies are closed by ``u_axi_port.core_live`` at the clk_core edge in mid
  clk_axi cycle (design review R1 and R2), so from that edge at the clk_core pin the arc has
  140 ps for the register's insertion, its clock to output, the gate and the wire to the pin. In
  release 4.1 the register is clocked at 271.3 ps and the rest takes about 89 ps (run 038), and
  within the skew target of 80 ps it could come no earlier than about 215 ps, since the latest
  register of clk_core is at 295.1 ps. No layout therefore meets the check while the core enters
  reset at the second clk_core edge, which the locked vectors take. The arcs read 1,392.6 ps
  (3.2, run 037) and 1,360.4 ps (4.1, runs 037 and 038) at SS against 1,140 ps, and in release
  4.1 two of the fast arcs are not below 90% of the slow ones, since 1,000 ps of each is the half
  period. The constraints and the sign-off count the budget from the mean clk_axi arrival, where
  the readies meet with +22.0 and +25.1 ps. The check was left as it is.
- The flow's final report counts the output budget from a clk_axi register clocked about 20 ps
  before the one that the sign-off's helper takes, so it reads the readies some 25 to 35 ps worse
  than sign-off and its timing rounds chase a miss that sign-off does not see (-12.7 ps in the
  flow, +22.0 ps at sign-off on release 3.2).
- Release 3.2's balance stage lets leaves launch into macro inputs with up to 20 ps less FF hold
  than release 3.1's keeps, and relies on the timing rounds after it to repair that hold. The
  sign-off's FF hold is +15.3 ps. Release 4.1 takes the same stage, with +14.0 ps of FF hold
  (run 038). The timing rounds after the stage inserted 227 hold buffers in release 3.2 (175, 48
  and 4 in their three rounds, from the logs of the layout of run 037) and 9 in release 4.1 (run
  038); how many of them the allowance caused was not separated.
- Release 4.1's balance stage judges a climb by the wire that it adds only through the distance
  to the net, and sizes tree buffers on the registers' late arrivals alone; both were tried on
  release 4.1's layout only (run 038).

Release 3.1
-----------

- The failing case of the placed netlist's equivalence, the first ``XOR2x2`` made an ``XNOR2x2``,
  ends INCONCLUSIVE in the equivalence tool on release 3.1's placed netlist, not NOT-EQUIVALENT as
  on release 3.0's, so ``make lp2-equivalence-fail`` fails (run 033). A second bad input, the
  output buffer of ``dac_valid`` made an inverter (``make lp2-equivalence-fail-output``), ends
  NOT-EQUIVALENT on the placed netlists of releases 3.1 and 3.2 (run 038).
- Setup at SS is +6.0 ps, against +21.5 ps in release 3.0, on a path from ``u_gain1`` into the
  DAC register ``u_mix.dac_data[14]``. The DAC clock-to-output arc of ``dac_data[24]`` is 530.6 ps
  against a budget of 570 ps (456.7 ps in release 3.0), because its register also drives a scan
  link to a coefficient register 54 um west (integration notes, Release 3.1).
- The first version of the balance stage (76.6 ps, no macro aim) was not kept, so its row in run
  033 is not rebuilt.
- ``lp2/flow/eco.tcl`` repeats release 1.0's ``flow/eco.tcl`` but for its hold margin, the balance
  stage repeats the routing step of the timing rounds and parts of release 4.0's stage, and
  ``lp2/checks.mk`` repeats ``lp/checks.mk`` with its own names, because the files that build
  releases 1.0 to 4.0 stay as they are.
- The balance stage adds 84 of its 85 delay buffers in the two engines' branches. A delay at the
  branch would serve with fewer cells, which was not tried.

Release 4.0
-----------

- The clock report's clk_core skew, 77.2 ps on the hand-off SPEF, keeps 2.8 ps of its 80 ps
  target, short of the 10 ps margin aimed for. The latest sinks are registers behind the channel
  gates, which can hang no higher, and the balance stage moves a leaf in steps of one buffer of
  about 25 ps (run 030).
- Coverage is 99.23% of lines and 99.67% of branches. The engine's fetcher never starts on a
  context already queued when it becomes free, which 8-sample words leave out of reach of every
  case (run 026). No exclusion is set, and a check bound into the engines fails any run
  that takes the branch (``make long-fetch-assertion``, run 029). Mutant survivors of the four
  draws are listed in runs 026 and 029. Seed 1's abandoned access that ignores the AXI reset
  changes no port, because every access ends inside the shortest legal AXI reset (run 029).
- The RTL is not compared with release 3.0's, which the equivalence tool cannot take as a
  candidate (run 023). The bench stands alone for the unchanged function.
- The hand-off script that every release uses leaves macro clock pins out of the reference
  register choice by a list that the environment constraints of releases 1.0 to 3.0 overwrite, so
  in those releases no macro was left out (about 0.7 ps on the reference arrival, run 028). The
  derivative's constraints name their cells apart, and its wrapper gives the script its own
  macros.
- The tree uses SLVT buffers above the leaf levels, and the clock tree draws 0.686 mW in idle
  against 0.491 mW in release 3.0, most of the 0.18 mW by which its idle power exceeds 3.0's. An
  LVT trunk was tried and put the banks' branch at 392.1 ps, over the 350 ps target (run 030).
- The worst hold at FF is +6.9 ps, at the descriptor table's chip enable, whose clock the balance
  stage delayed by 22 ps (run 030).

Release 3.0
-----------

- The RTL is not proved equal to the 1.2 RTL. The equivalence tool refuses the 3.0 RTL as a
  candidate, and the comparison through the two synthesized netlists, with each clock gate read as
  an enable, ends without an answer. The registers that gained a load condition hold where release
  1.2 copied at every edge, and the locked bench stands alone for the function (run 023, tool
  notes in ``tools/README.rst``).
- A mutant of ``--seed 2`` survives in a new enable: the coefficient stage does not load when a new
  coefficient differs from the held one in bit 12 alone, which no run of the locked bench does
  (run 023).
- The clk_core skew is 79.6 ps against 80 ps on the hand-off SPEF, and the hold repair added 4,093
  buffers, about 1,800 more than release 1.2 (run 024).
- The flow scripts in ``lp/flow`` repeat parts of the scripts of releases 1.x and 2.0 that they
  start from (the final stage, the branch report, placement and routing settings, the spare mix),
  because those files stay as they are for the releases that they build.
- Release 3.0 keeps release 2.0's floorplan, since the trial found at most 0.04 mW in shorter
  nets, so its unit check prints the engines and interpolators without judging them (runs 022 and
  024).

Release 2.0
-----------

- The 1.2 GHz grade times clk_cmd at 1111 ps (900 MHz), because the locked bench runs it at 4/3 of
  the core period. The chip's own ratio of 1.6 (750 MHz) is not simulated (runs 018 and 020).
- The grade starts at 54.6% utilization on the fixed outline, above the 54% of release 1.x, and
  its placer put engine 1 and interpolator 1 in the west column, which the unit check prints
  without judging (run 020).

Releases 1.0 to 1.2
-------------------

- The abstract LEF of release 1.1 differs from release 1.0's, which the plan asked to keep by its
  digest. The abstract carries the routed wires as obstructions, and the ECO's routing moves some
  of them. The size, every pin and its shapes are equal line for line (``make eco-check-lef``,
  run 013). From release 1.2 the abstract covers M1 to M8 over the whole outline, so a metal-only
  change leaves it as it is.
- Release 1.2 changes the masks M1 to M7 and V1 to V6, since the old wires of its changed nets go
  and those of the ``timebase_sync`` input reach M7. Only M8, M9, V7 and V8 are frozen (run 016).
- The patch of release 1.2 is written in the spare kinds by hand, on release 1.1 nets chosen by a
  simulation that is not kept. Its proof before routing matches the registers by function, since
  the unused spare flip-flops have no partner (run 016).
- The mutant draw of ``--seed 1`` catches 25 of 30 on every release, below the bar of 26 that the
  default draw meets, so it is a miss. Five survivors can still change an output, but only in
  timing that the interface reference leaves open (runs 006, 012 and 015).
- The assertions are guarded for the first four edges of their clock only, which covers a reset
  asserted from power-up. In Verilator a failed assertion is printed but no longer stops the run
  (run 007).
- No logic regions are used in the floorplan. The coefficient stage of one interpolator lies about
  85 um from its multipliers, because one coefficient store feeds both (run 008).
- The descriptor table and the command queue keep their macro clocks running in idle (run 009).
- The spare flip-flops in the south band and the bank channels are up to 68 um from their clock
  leaf, and their scan links carry hold buffers (run 013).

Targets and results
===================

Release 4.0 figures are from run 030 (layout scripts of commit 646d1fa, RTL of 9bba224), which run
031 (commit bb0e7e5) gave again, and its coverage and mutant draws from run 029. Release 3.0
figures are from run 024 (commits 0a8f418 and 46a0573, one layout) and its mutant draws from run
023 (commit d6443ee). Release 2.0 figures are from run 020 (commit c7fbcfb), its idle power from
the power run that followed on the same build, and run 021 (commit 305f802) gave them again.
Release 1.2 figures are from run 016 (commit 7954b79), which run 017 (commit e9a5ef4) gave again.
Release 1.1 figures are from run 014 (commit 6924b2f), which equal run 013's, and release 1.0
figures from run 011 (commit 6e0def5). Every figure is at the slow corner (SS, 0.63 V, 100 C) with
extracted parasitics, unless the row says otherwise.

Release 3.1 keeps every target of release 3.0 and adds its own. Its figures are from run 033
(commit 25e89cb), the trial's from run 032.

==========================================  ================  ============  =============================
target of release 3.1                       release 3.0       trial (032)   release 3.1 (033)
==========================================  ================  ============  =============================
clk_core skew, clock report, <= 75 ps       79.6 ps           78.4 ps       70.2 ps
hold buffers, all, <= 2,300                 4,093             1,606         1,618
hold buffers on scan inputs, <= 500         2,282             367           201
``cell_area_um2``, <= 6,500 um2             6,565.75 um2      6,353.4 um2   6,356.2 um2
standard-cell power, workload, <= 12.96 mW  12.96 mW          12.745 mW     12.787 mW
standard-cell power, idle, <= 1.10 mW       1.066 mW          1.063 mW      1.080 mW
hold, func, FF, >= +10 ps                   +15.0 ps          +9.6 ps       +16.3 ps
setup, func, SS, >= 0                       +21.5 ps          +16.1 ps      +6.0 ps
hold, func, SS, >= 0                        +41.3 ps          +37.1 ps      +40.5 ps
clock insertion, <= 350 ps                  283.2 to 322.9    287.6 to      293.8 to 316.5 ps
                                                              322.5
chains of <= 600 flops                      385, 386          345 to 430    345 to 430
SLVT cells, <= 28%                          2.19%             not taken     2.59%
IR drop per rail, <= 3%                     0.99%             not taken     1.29%
==========================================  ================  ============  =============================

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 4.0
     - release 3.0
     - release 2.0
     - release 1.2
     - release 1.1
     - release 1.0
     - judged by
   * - clk_core setup, func
     - 1.0 GHz (release 2.0: 1.2 GHz), slack >= 0
     - +20.5 ps (FF +351.7 ps)
     - +21.5 ps (FF +333.5 ps)
     - +29.7 ps at 1.2 GHz (FF +189.5 ps)
     - +12.3 ps (FF +328.0 ps)
     - +12.6 ps (FF +356.6 ps)
     - +41.5 ps (FF +356.9 ps)
     - sign-off ``slack``
   * - hold, func
     - slack >= 0 at SS and FF
     - +39.3 ps SS, +6.9 ps FF
     - +41.3 ps SS, +15.0 ps FF
     - +42.2 ps SS, +16.0 ps FF
     - +33.4 ps SS, +16.2 ps FF
     - +33.4 ps SS, +16.2 ps FF
     - +41.3 ps SS, +16.8 ps FF
     - sign-off ``slack``
   * - shift mode, 100 MHz
     - slack >= 0
     - setup +539.6 ps, hold +6.9 ps FF
     - setup +523.8 ps, hold +15.0 ps FF
     - setup +542.1 ps, hold +16.0 ps FF
     - setup +551.8 ps, hold +16.2 ps FF
     - setup +551.8 ps, hold +16.2 ps FF
     - setup +551.8 ps, hold +16.8 ps FF
     - sign-off ``slack``
   * - start cells kept (release 1.1)
     - 0 moved, 0 resized
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 moved, 0 resized; 866 added, 26 removed, 1,087 nets rerouted
     - not applicable
     - sign-off ``frozen``, ``goals``
   * - release 1.1 kept (release 1.2)
     - 0 cells added, removed, resized or moved; at most 20 nets rerouted
     - not applicable; an outline and pins of its own
     - not applicable; the outline and every pin of release 1.2 kept
     - not applicable; the outline and every pin of release 1.2 kept
     - 0, 0, 0, 0; 20 nets rerouted; M8, M9, V7, V8 and the base layers unchanged
     - not applicable
     - not applicable
     - sign-off ``frozen``, ``goals``
   * - clock insertion, every sink and macro pin
     - <= 350 ps
     - 279 to 317 ps, banks 287 to 307 ps; clk_axi 258 to 262 ps, clk_cmd 92 to 101 ps
     - 283 to 323 ps; clk_axi 308 to 310 ps, clk_cmd 144 to 151 ps
     - 116 to 266 ps; mixer and DAC registers 220.5 to 222.1 ps, clk_cmd port registers 130.0
       to 131.7 ps (<= 230 ps)
     - 255 to 288 ps
     - 255 to 288 ps
     - 254 to 283 ps
     - ``checks/clock_report.tcl``
   * - skew within each clock
     - <= 80 ps
     - clk_core 77.2 ps, clk_axi 33.8, clk_cmd 19.3 ps
     - clk_core 79.6, clk_axi 38.0, clk_cmd 26.4 ps
     - clk_core 72.3, clk_axi 30.6, clk_cmd 28.5 ps
     - clk_core 67.3, clk_axi 33.5, clk_cmd 35.7 ps
     - clk_core 67.3, clk_axi 33.5, clk_cmd 35.7 ps
     - clk_core 58.7, clk_axi 33.5, clk_cmd 35.9 ps
     - ``checks/clock_report.tcl``
   * - arrival at each regional gate
     - <= 120 ps
     - 30.7 to 31.1 ps; 170 leaf gates listed, every enable met
     - 35.2 to 35.6 ps; 158 leaf gates listed, worst enable setup +54.1 ps
     - 31.3 to 31.7 ps
     - 35.5 to 35.9 ps
     - 35.5 to 35.9 ps
     - 35.5 to 35.9 ps
     - ``checks/clock_report.tcl``
   * - idle power
     - <= 15% of workload; releases 3.0 and 4.0 also <= 1.53 mW of standard cells
     - 1.54% of 81.30 mW, 9.51% of the standard cells' 13.13 mW (1.25 mW, limit 1.53 mW)
     - 2.17% of 49.05 mW, 8.23% of the standard cells' 12.96 mW (1.07 mW, limit 1.53 mW)
     - 3.77% of 67.10 mW, 10.63% of the standard cells' 23.78 mW (2.53 mW)
     - 3.11% of 54.55 mW (1.70 mW), 9.18% of the standard cells' 18.47 mW
     - 3.11% of 54.55 mW (1.70 mW), 9.18% of the standard cells' 18.47 mW
     - 2.90% of 54.41 mW (1.58 mW), 8.61% of the standard cells' 18.33 mW
     - ``checks/idle_power.py``
   * - standard-cell power, workload
     - <= 16.6 mW (releases 3.0 and 4.0 only)
     - 13.13 mW (clock tree 2.97 by the sum over units)
     - 12.96 mW (clock 2.77, sequential 4.47, combinational 5.72)
     - 23.78 mW at 1.2 GHz
     - 18.47 mW (clock 4.09, sequential 8.09, combinational 6.29)
     - 18.47 mW
     - 18.33 mW
     - sign-off ``goals`` (release 3.0), ``power``
   * - SLVT cells
     - <= 28%
     - 2.46% (1,140 of 46,430)
     - 2.19% (924 of 42,243)
     - 9.88% (4,516 of 45,701)
     - 6.20% (2,845 of 45,918)
     - 6.20% (2,845 of 45,918)
     - 6.08% (2,741 of 45,078)
     - ``checks/slvt_share.py``
   * - outline
     - 1.4:1, die area 23,410 to 23,420 um2 (release 4.0: its own area, locked at its RTL freeze)
     - 1.4000 (221.886 x 158.490 um, 35,167 um2, locked 35,162 to 35,172 um2), pins of its own
     - 1.4000 (181.062 x 129.33 um, 23,417 um2), every pin of release 1.2
     - 1.4000 (181.062 x 129.33 um, 23,417 um2), every pin of release 1.2
     - 1.4000 (181.062 x 129.33 um, 23,417 um2)
     - 1.4000 (181.062 x 129.33 um, 23,417 um2)
     - the same
     - ``checks/floorplan_targets.tcl``, sign-off ``goals``
   * - static IR drop per rail
     - <= 3%
     - 0.80% (5.01 mV), estimate
     - 0.99% (6.21 mV), estimate
     - 1.41% (8.90 mV), estimate, macros at 4.8 and 2.4 mW
     - 0.89% (5.59 mV), estimate
     - 0.89% (5.59 mV), estimate
     - 0.89% (5.58 mV), estimate
     - sign-off ``ir``
   * - match latency, deterministic
     - <= 12 cycles, spread 0
     - 10 cycles, spread 0
     - 10 cycles, spread 0
     - 10 cycles, spread 0
     - 10 cycles, spread 0
     - 10 cycles, spread 0
     - 10 cycles, spread 0
     - sign-off ``goals``, bench
   * - segment interval, sustained
     - <= 4 cycles
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - sign-off ``goals``, bench
   * - DAC samples per cycle, two segments
     - >= 2
     - 2.0
     - 2.0
     - 2.0
     - 2.0
     - 2.0
     - 2.0
     - sign-off ``goals``, bench
   * - crossings and reset inputs
     - bounded, <= 0.7 ns
     - 15 exceptions, all at 0.7 ns
     - 15 exceptions, all at 0.7 ns
     - 15 exceptions, all at 0.7 ns
     - 15 exceptions, all at 0.7 ns
     - 15 exceptions, all at 0.7 ns
     - 14 exceptions, 108 endpoints, all at 0.7 ns
     - sign-off ``sdc``, ``constrained``
   * - endpoints timed in a plain session
     - every endpoint, both modes
     - every endpoint
     - every endpoint
     - every endpoint
     - every endpoint
     - every endpoint
     - 8,837 untimed in shift
     - ``checks/handoff_timing.py``
   * - size
     - about 40,000 cells at ``TAPS`` = 5, at most 80,000 (release 4.0: about 37,000, at most 74,000)
     - 39,249 synthesized, 46,430 placed (at most 74,000)
     - 34,309 synthesized, 42,243 placed
     - 40,162 synthesized, 45,701 placed
     - 39,246 synthesized, 45,918 placed
     - 38,775 synthesized, 45,918 placed
     - 39,359 synthesized, 45,078 placed
     - sign-off ``size``
   * - DRC, LVS, routing
     - clean
     - 0 markers in judged rules, LVS clean, 0 router violations
     - 0 markers in judged rules, LVS clean, 0 router violations
     - 0 markers in judged rules, LVS clean, 0 router violations
     - 0 markers in judged rules, LVS clean, 0 router violations
     - 0 markers in judged rules, LVS clean, 0 router violations
     - the same
     - sign-off ``drc``, ``lvs``, ``routing``
   * - coverage of the RTL
     - >= 90% lines and branches
     - 99.23%, 99.67% (one branch unreached)
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - sign-off ``coverage``
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 17 of 20 (``--seed`` 1, 2, 3: 26, 29, 28 of 30)
     - 30 of 30, 17 of 20 (``--seed`` 1, 2, 3: 26, 29, 27 of 30)
     - 29 of 30, 17 of 20 (``--seed 1``: 25 of 30, a miss)
     - 29 of 30, 17 of 20 (``--seed 1``: 25 of 30, a miss)
     - 29 of 30, 17 of 20 (``--seed 1``: 25 of 30, a miss)
     - 29 of 30, 17 of 20 (``--seed 1``: 25 of 30, a miss)
     - sign-off ``mutants``
   * - scan chains
     - one domain a chain, <= 600 flops
     - 20 chains: 80 to 557 flops, ordered by clock branch
     - 20 chains: 80, 95, 385 to 386
     - 20 chains: 80, 95, 384 to 385
     - 20 chains: 80, 95, 383 to 401
     - 20 chains: 80, 95, 383 to 401
     - 20 chains: 80, 95, 383 to 384
     - ``checks/floorplan_targets.tcl``, ``checks/scan_chains.py``

Testing
=======

The test command, which continuous integration runs through ``.ci/run``, is ``make landing``. It
runs the sign-off command's function checks of every configuration, each on its own copy:

- lock, design, bench, coverage and mutants for releases 1.0, 1.1 and 1.2;
- lock, design and bench for the 1.2 GHz grade;
- lock, design, bench and coverage for release 3.0, whose other mutant draws and comparison with
  the release 1.2 RTL run apart (``make function-lp``, which fails because that comparison ends
  without an answer, run 023).

It also runs the model's tests of every release. For the derivative of release 4.0
(``long/ci.mk``) it runs the lock, design, bench, coverage and default mutant checks of
``shiraz_awg_long``, its model tests, the regeneration of its cases, the two-kind simulation and its
bench with the check bound into the engines' fetchers.

For release 3.1 (``lp2/ci.mk``, ``make ci-lp2``) it runs the flow through placement, the netlist
equality with release 3.0, the equivalence of the placed netlist with the RTL and the early sign-off
checks on the placed DEF. The landing gate (``checks/flow_gate.tcl``: no unconstrained endpoint, no
constraint that matches nothing, no illegal macro, no open supply) then runs on the placed design in
both modes, and the floorplan and scan targets (``checks/floorplan_targets.tcl``) on the placed DEF.
The placed design has no signal wires yet, so the signal wire layers of those targets are judged on
the final layout alone.

The reset entry bench (``lp3/tb/reset_entry_tb.sv``, ``make lp3-reset-entry long2-reset-entry``)
runs its three tests on the copies of releases 3.2 and 4.1, and ``make lp3-reset-entry-fail`` runs
them on release 3.0's copy, where each must fail.

The flows through placement of releases 1.0 to 4.0, whose sources are frozen, run in ``make
signoff``, which rebuilds them to GDS and judges them whole, together with release 4.0's landing
gate, equivalence, early check and placed floorplan targets. ``make ci`` still runs the former set
of all releases through placement. ``.ci/run`` passed in 809 s on a fresh clone of commit
bd36066 with an empty HOME (run 034).

Make targets
------------

The build folder is ``build/``. Every stage saves a database and a DEF there and is redone only
when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make place``
     - synthesis, floorplan, power grid, scan, placement (``build/flow/3_4_detail.*``)
   * - ``make final handoff``
     - clock trees, routing, ECO, GDS and the hand-off views in ``build/flow/handoff``: GDS,
       LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC of both modes
   * - ``make eco``
     - release 1.1: the patched copy, its synthesis, the start check, the ECO stages and the
       hand-off views in ``build/eco/flow/handoff``
   * - ``make eco2``
     - release 1.2: its patched copy and synthesis, the start check against the 1.1 release build,
       the spare patch and its proof, the held-wire route, the final stage and the hand-off views
       in ``build/eco2/flow/handoff``
   * - ``make signoff``
     - the nine configurations from a clean checkout to GDS, the whole sign-off run of each, the
       idle power runs, the project's own checks on the nine layouts and release 4.0's and 4.1's
       flow checks through placement
   * - ``make lp3-final lp3-handoff``, ``make long2-final long2-handoff``
     - releases 3.2 and 4.1 by the recipes of releases 3.1 and 4.0, with their own settings, in
       ``build/lp3/flow`` and ``build/long2/flow``
   * - ``make signoff-run-lp3``, ``signoff-idle-lp3``, ``signoff-checks-lp3`` and the same for
       ``long2``
     - the sign-off, idle power run and project checks of releases 3.2 and 4.1: those of releases
       3.1 and 4.0 without release 3.1's netlist comparison, with the bound of the reset outputs
       (``reset-outputs-lp3``, ``reset-outputs-long2``, ``reset-outputs-fail``) and the pin offset
       measure (``clock-offset-lp3``, ``clock-offset-long2``); ``signoff-checks-lp3-fail`` and
       ``signoff-checks-long2-fail`` run the failing-input targets of releases 3.1 and 4.0 on them
   * - ``make lp3-cases``, ``make long2-cases``, ``make ci-function-lp3 ci-function-long2``
     - the regeneration of release 3.2's cases in a second copy, compared with the copy's locked
       vectors, and of release 4.1's, compared with ``tests/cases/long2`` (each with a ``-fail``
       target on one damaged word), and the sign-off function checks of both releases (lock,
       design, bench, coverage), which ``make landing`` runs
   * - ``make signoff-checks-eco2``
     - the checks of release 1.2: start digests, frozen layers, wires of every other net, masks,
       abstract and its chip trial, the scan shift with the power-up bits, and the checks of
       release 1.1 on the new layout; each has a ``-fail`` target on a damaged input
   * - ``make fast-handoff``, ``make signoff-checks-fast``
     - release 2.0: the grade's hand-off views in ``build/fast/flow/handoff``, with an abstract of
       release 1.2's kind, and the checks of the releases before on its final layout with its own
       constraints and periods, the fixed outline, 230 ps of insertion at the DAC and command port
       registers and the pins of the release 1.2 abstract; ``make signoff-checks-fast-fail`` runs
       each on its bad inputs
   * - ``make eco-start-check``, ``make eco-start-check-fail``
     - the release 1.0 database, DEF, GDS and LEF against their recorded digests and the tool
       versions, and a start with one instance moved, which must stop the ECO
   * - ``make eco-check-lef``, ``make eco-check-lef-fail``
     - the release 1.1 abstract against release 1.0's outside the obstructions, and an abstract
       with one pin shape moved, which must fail
   * - ``make checks``, ``make checks-fail``
     - the project's own checks, and each one on a damaged input, where it must fail
   * - ``make model-test``
     - the reference model's own tests, the net-zero bound among them
   * - ``make check-handoff-timing``
     - the hand-off views timed in a plain OpenSTA session per mode and corner against the
       sign-off's worst slacks, with no unconstrained endpoint and no port without a delay
   * - ``make check-units``
     - each cell of the final layout assigned to its unit, the picture by unit and the place of
       each unit's main cluster
   * - ``make integration-figures``
     - the pin table, clock insertion per corner, IR drop, power and scan figures of the
       integration notes, from the hand-off views and the sign-off reports of the build
   * - ``make check-views``, ``make check-views-fail``
     - the hand-off views read as chip integration reads them (LEF edges and layers, Liberty arcs
       against the port budgets, SPEF annotation, GDS top cell and outline), and each check on
       damaged copies, where it must fail
   * - ``make fast-request-path``, ``make fast-request-path-fail``
     - the 1.2 GHz grade's worst request toggle path from clk_axi into clk_core on its placed
       layout, which must show a setup relation of 833.3 ps with no warning of clocks without a
       common period, and the same on constraints with clk_axi rounded to 1666.7 ps, which must fail
   * - ``make function-fast``
     - coverage and mutants of the 1.2 GHz grade, with ``FAST_SEED=N`` for another draw of mutants
   * - ``make lp-handoff``, ``make signoff-checks-lp``
     - release 3.0: its hand-off views in ``build/lp/flow/handoff`` with an abstract of release
       1.2's kind, and the checks of the releases before on its final layout at 1.0 GHz, with the
       leaf clock gates listed and judged in the clock report, the pins of the release 1.2 abstract
       and a limit of 1.53 mW on the idle standard-cell power; ``make signoff-checks-lp-fail`` runs
       each on its bad inputs
   * - ``make function-lp``
     - the mutant draw of release 3.0, with ``LP_SEED=N`` for another draw, and then the comparison
       of its RTL with that of release 1.2, which ends without an answer and fails
   * - ``make lp-equivalence``, ``make lp-equivalence-rtl``
     - release 3.0's synthesized and placed netlists proved against its sources, and its
       RTL against the release 1.2 RTL through both synthesized netlists, with each leaf clock gate
       read as an enable; each has a ``-fail`` target on damaged netlists
   * - ``make fast-equivalence``, ``make fast-equivalence-fail``
     - the 1.2 GHz grade's synthesized and placed netlists proved against its sources, and a
       damaged placed netlist, which must be found not equivalent
   * - ``make long-handoff``, ``make signoff-checks-long``
     - release 4.0: the views of the level ``shiraz_awg_long`` in ``build/long/flow/handoff`` with an
       abstract of release 1.2's kind held to the pins and size of its own final layout, and the
       checks of release 3.0 on its final layout with its own outline from 54% starting utilization,
       eight bank columns, macros, constraints and idle limit; ``make signoff-checks-long-fail`` runs
       each on its bad inputs
   * - ``make ci-long``
     - the derivative's part of ``make landing`` (above); ``make long-equivalence-fail``,
       ``make long-flow-gate-fail``, ``make long-cases-fail``, ``make long-two-kinds-fail`` and
       ``make long-fetch-assertion-fail`` run each of its checks on a bad input
   * - ``make lp2-final lp2-handoff``, ``make signoff-checks-lp2``
     - release 3.1: its layout and hand-off views in ``build/lp2/flow``, and the checks of release
       3.0 on its final layout with the release's own targets: 75 ps of clk_core skew and the spread
       of late arrivals (``checks/skew_limit.py``), hold buffers by kind
       (``checks/hold_buffers.py``), FF hold of at least +10 ps (``checks/hold_margin.py``), idle
       power at most 1.10 mW, netlist equality and the final netlist's equivalence;
       ``make signoff-checks-lp2-fail`` runs each on its bad inputs
   * - ``make lp2-trial``, ``make lp2-trial-signoff``
     - release 3.1's trial in ``build/lp2-trial`` with its clock report, hold buffers and hold
       estimate, and the sign-off's slack, power and placement checks on it (run 032)
   * - ``make lp2-handoff-arrivals-fail``
     - the port budget arrivals of release 3.1 on a missing SPEF and on constraints without clocks
   * - ``make lp2-hold-estimate``
     - the FF hold estimate before routing against the extracted hold of the final layout, on links
       whose clock leaves the balance stage left alone, and the repair margin that it supports
   * - ``make ci-lp2``
     - release 3.1's part of ``make landing``
   * - ``make long-trial``
     - the derivative's placed timing by class with the banks' 10% margin, the clock distance from
       the clk_core pin to every bank and the congestion of global routing (run 027)
   * - ``make bench-random``
     - the twelve bench runs on the RTL from random starts for each seed of ``RANDOM_SEEDS``
       (default ``1 2 3``), with the assertions live, as the tool notes in ``tools/`` describe


Repository
==========

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - the RTL, one module per file; ``rtl/models/`` the behavioural models of the three macros
   * - ``tb/``, ``model/``, ``tests/cases/``
     - the testbench, the reference model with its vector generator, and the generated vectors
   * - ``constraints/``
     - the SDC of the ``func`` and ``shift`` modes
   * - ``flow/``, ``Makefile``
     - floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts
   * - ``eco/``
     - release 1.1: the patches to the frozen sources, the patch finder and the ECO stages, the
       design description of the patched copy and the make include; ``eco/eco2/`` the same for
       release 1.2, with its spare patch, held-wire route and abstract
   * - ``fast/``
     - release 2.0, the 1.2 GHz grade: its constraints, floorplan, placement and clock tree
       scripts, the pin table written from the release 1.2 abstract, the trial and class path
       reports, the design description and the make includes of its flow, checks and CI
   * - ``lp/``
     - release 3.0, the low-power layout: its patches to the 1.2 sources, its placement, spare,
       clock tree, recovery, routing and final scripts, the trial's power tools, the design
       description and the make includes of its flow, checks and CI
   * - ``long/``
     - release 4.0, the long-shape derivative: its patches to the 3.0 sources, the 256x128 bank
       wrapper and model, its environment constraints, floorplan, pins, placement, scan stitch,
       clock tree and routing scripts, the two-kind bench, the design description and the make
       includes of its sources, flow, bench, checks and CI; its cases are in tests/cases/long
   * - ``lp2/``
     - release 3.1, the second low-power layout: its balance stage, timing rounds and hold estimate
       scripts, and the make includes of its flow, checks, hold checks, hold estimate and CI
   * - ``tools/``
     - all that names the design tools: their command lines, the synthesis script and notes
   * - ``checks/``
     - the project's own checks and the landing gate
   * - ``signoff/``
     - the sign-off configurations of the six releases and release 3.1, their locked limits,
       and ``signoff/pending`` with the derivative's open row
   * - ``runs/``
     - the table of runs and a record of each that decided something
   * - ``doc/``
     - the reference manual: specification, interface, review table, integration notes and this
       page of releases
