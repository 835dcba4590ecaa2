====
Runs
====

Each row is a run that decided something; its record gives the paths, the diagnosis and what
followed. Slack is the worst at the slow corner unless it says fast, in ps, and area is the
die's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS setup
     - TNS
     - hold (slow / fast)
     - overflow
     - DRC markers
     - area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - cadfe45
     - synthesis and placement, ``TAPS`` 3 to 5
     - +21 (``TAPS`` = 4, placed)
     - 0
     - not run
     - not run
     - not run
     - 22,320 (``TAPS`` = 4)
   * - `002 <002-first-placement.rst>`_
     - 15065a6
     - detailed placement
     - +19.4
     - 0
     - not run
     - not run
     - not run
     - 23,417
   * - `003 <003-clock-tree-to-gds.rst>`_
     - 71546ad
     - GDS and hand-off views
     - +47.8
     - 0
     - +41.8 / +18.3
     - 0
     - 0 (router)
     - 23,417
   * - trial on 003
     - 71546ad
     - sign-off of the logic, timing, layout and deck groups
     - +45.8
     - 0
     - +32.9 / +7.8
     - 0
     - 272
     - 23,417
   * - `004 <004-first-signoff.rst>`_
     - 5f828cd
     - whole sign-off, SIGNOFF PASS
     - +41.5
     - 0
     - +41.3 / +16.8
     - 0
     - 0
     - 23,417
   * - `005 <005-signoff-after-supply-fix.rst>`_
     - 883cead
     - whole sign-off, SIGNOFF PASS
     - +41.5
     - 0
     - +41.3 / +16.8
     - 0
     - 0
     - 23,417
   * - `006 <006-mutant-survivors.rst>`_
     - f681d2e
     - mutant draws (default, seeds 1 to 3), bench and coverage
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `007 <007-assertions-from-random-start.rst>`_
     - 843297f
     - synthesis and its equivalence, bench from random starts
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `008 <008-unit-placement.rst>`_
     - 8bd2a52
     - unit map of run 005's final layout, fence trials to the clock tree (not kept)
     - +41.5 (run 005)
     - 0
     - +41.3 / +16.8 (run 005)
     - not run
     - not run
     - 23,417
   * - `009 <009-power-accounting.rst>`_
     - 14e3eb5
     - power and IR drop on run 005's layout with the planned macro powers
     - +41.5 (run 005)
     - 0
     - +41.3 / +16.8 (run 005)
     - 0 (run 005)
     - 0 (run 005)
     - 23,417
   * - `010 <010-closure-signoff.rst>`_
     - b35fe48
     - whole sign-off on the new limits, SIGNOFF PASS
     - +41.5
     - 0
     - +41.3 / +16.8
     - 0
     - 0
     - 23,417
   * - `011 <011-release-1.0.rst>`_
     - 6e0def5
     - release 1.0: whole sign-off and ``--release``, both PASS
     - +41.5
     - 0
     - +41.3 / +16.8
     - 0
     - 0
     - 23,417
   * - `012 <012-release-1.1-bench.rst>`_
     - 449921b
     - release 1.1 bench, coverage and four mutant draws on the patched copy
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `013 <013-release-1.1-eco.rst>`_
     - 8171e40
     - release 1.1 ECO on the 1.0 layout: whole sign-off of ``shiraz_awg_eco1``, PASS
     - +12.6
     - 0
     - +33.4 / +16.2
     - 0
     - 0
     - 23,417
   * - `014 <014-release-1.1.rst>`_
     - 6924b2f
     - release 1.1: ``make signoff`` of both configurations and ``--release``, all PASS
     - +12.6
     - 0
     - +33.4 / +16.2
     - 0
     - 0
     - 23,417
   * - `015 <015-release-1.2-bench.rst>`_
     - 5f584d0
     - release 1.2 bench, coverage and four mutant draws on the patched copy
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `016 <016-release-1.2-eco.rst>`_
     - 7954b79
     - release 1.2 metal-only ECO on the 1.1 layout: whole sign-off of ``shiraz_awg_eco2``, PASS
     - +12.3
     - 0
     - +33.4 / +16.2
     - 0
     - 0
     - 23,417
   * - `017 <017-release-1.2.rst>`_
     - e9a5ef4
     - release 1.2: ``make signoff`` of the three configurations and ``--release``, all PASS
     - +12.3
     - 0
     - +33.4 / +16.2
     - 0
     - 0
     - 23,417
   * - `018 <018-release-2.0-function.rst>`_
     - e7c604b
     - 1.2 GHz grade: bench, coverage and four mutant draws, placement with equivalence, early
       checks and the request path into clk_core
     - +43.0 (placed)
     - 0
     - not run
     - not run
     - not run
     - 23,711
   * - `019 <019-release-2.0-trial.rst>`_
     - dc077ba
     - 1.2 GHz grade trial: the 1.2 sources with the grade's constraints on the 1.x floorplan,
       failing endpoints by class before and after placement repair
     - -103.6 before repair, 0 failing after (placed)
     - -1,500 before repair
     - not run
     - not run
     - not run
     - 23,711
   * - `020 <020-release-2.0-layout.rst>`_
     - c7fbcfb
     - 1.2 GHz grade on the 1.2 outline and pins: trees for the port arcs, whole sign-off of
       ``shiraz_awg_fast`` with ``--record``, PASS, and every project check
     - +29.7
     - 0
     - +42.2 / +16.0
     - 0
     - 0
     - 23,417
   * - `021 <021-release-2.0.rst>`_
     - 305f802
     - release 2.0: ``make signoff`` of the four configurations and ``--release`` of
       ``shiraz_awg_fast``, all PASS
     - +29.7
     - 0
     - +42.2 / +16.0
     - 0
     - 0
     - 23,417
   * - `022 <022-release-3.0-trial.rst>`_
     - 632eeaf
     - low-power trial on the release 1.2 layout: power by unit and group at the workload and in
       idle, register census under the locked bench, bounds by lever
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23,417
   * - `023 <023-release-3.0-function.rst>`_
     - d6443ee
     - low-power RTL: bench, coverage, four mutant draws, equivalence of its netlists and the
       comparison with the 1.2 RTL (inconclusive)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23,417
   * - `024 <024-release-3.0-layout.rst>`_
     - 46a0573
     - low-power layout on the 1.2 outline and pins: tree for power with 158 leaf gates,
       threshold recovery, spares with tied clocks, whole sign-off of ``shiraz_awg_lp`` with
       ``--record``, PASS, and every project check
     - +21.5
     - 0
     - +41.3 / +15.0
     - 0
     - 0
     - 23,417
   * - `025 <025-release-3.0.rst>`_
     - 41e3b97
     - release 3.0: ``make signoff`` of the five configurations and ``--release`` of
       ``shiraz_awg_lp``, all PASS
     - +21.5
     - 0
     - +41.3 / +15.0
     - 0
     - 0
     - 23,417
   * - `026 <026-release-4.0-function.rst>`_
     - 400f033
     - long-shape derivative RTL: bench, coverage (99.23% / 99.67%), four mutant draws at or above
       release 3.0's, two kinds in one simulation, equivalence of its netlists
     - not run
     - not run
     - not run
     - not run
     - not run
     - 35,167
   * - `027 <027-release-4.0-trial.rst>`_
     - 1814834
     - derivative's first synthesis, outline from 54%, placement with the banks flipped in y,
       placed timing by class, clock distance to every bank, congestion
     - +17.5
     - 0
     - not run
     - 23 tracks (global route estimate)
     - not run
     - 35,167
   * - `028 <028-release-4.0-first-pass.rst>`_
     - b7923c7
     - derivative's first full pass to GDS: scan chains by clock branch, SLVT tree trunks, whole
       sign-off of ``shiraz_awg_long`` with ``--record``, PASS; clock report skew 94.9 ps, pending
     - +25.8
     - 0
     - +47.9 / +16.9
     - 0
     - 0
     - 35,167
   * - `029 <029-release-4.0-function-follow-ups.rst>`_
     - RTL 9bba224, cases of the run
     - derivative's function follow-ups: AXI reset swept across abandoned accesses, seed 1's
       abandoned-access mutant shown invisible at the ports, fetcher branch failed by a bound check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 35,167
   * - `030 <030-release-4.0-closure.rst>`_
     - 646d1fa
     - derivative's closure: clock balance on the routed wires (far loads split, late groups hung
       higher, early ones delayed), clock report skew 94.9 -> 77.2 ps, LVT trunk trial rejected,
       whole sign-off with ``--record``, PASS, every project check passing
     - +20.5
     - 0
     - +39.3 / +6.9
     - 0
     - 0
     - 35,167
   * - `031 <031-release-4.0.rst>`_
     - bb0e7e5
     - release 4.0: ``make signoff`` of the six configurations from a clean clone (8,235 s), every
       record compared and every project check passing; ``--release`` of ``shiraz_awg_long``, PASS
     - +20.5
     - 0
     - +39.3 / +6.9
     - 0
     - 0
     - 35,167
   * - `032 <032-release-3.1-trial.rst>`_
     - e1f7dc4
     - trial of release 3.1 (``shiraz_awg_lp2``) to GDS: branch stitch, release 3.0's tree, release
       4.0's balance stage; clock report skew 78.4 ps (target 75), 1,606 hold buffers, 367 on scan
       inputs; sign-off slack, power and placement checks only; hold estimate supports 17 ps
     - +16.1
     - 0
     - +37.1 / +9.6
     - not run
     - not run
     - 23,417
   * - `033 <033-release-3.1-closure.rst>`_
     - 25e89cb
     - closure of release 3.1: own balance stage (half windows 12 and 10.5 ps tried), FF hold
       repaired to 10 ps after it, repair margin 17 ps; clock report skew 70.2 ps, 1,618 hold
       buffers, 201 on scan inputs; whole sign-off with ``--record``, PASS; hand-off timing check
       open (4.7 ps at the DAC ports)
     - +6.0
     - 0
     - +40.5 / +16.3
     - 0
     - 0
     - 23,417
   * - `034 <034-release-3.1.rst>`_
     - de93853
     - release 3.1: ``make signoff`` of the seven configurations on a clean clone, all SIGNOFF PASS
       with their records compared (10,991 s); sign-off of ``shiraz_awg_lp2`` with ``--release``,
       PASS (876 s)
     - +6.0
     - 0
     - +40.5 / +16.3
     - 0
     - 0
     - 23,417
   * - `035 <035-reset-entry-function.rst>`_
     - bd36066
     - reset entry of releases 3.2 and 4.1 on RTL: reset entry bench PASS on both, FAIL on 3.0 as
       it should; locked run ``resets`` fails (pending); entry at the next clk_axi edge dropped;
       trial layout of release 3.2 to GDS, flow report only
     - -22.2
     - -65.7
     - +40.9 / +16.8
     - not read
     - not read
     - 23,417
   * - `036 <036-releases-3.2-4.1-layout.rst>`_
     - 4421170
     - releases 3.2 and 4.1 to GDS by the recipes of 3.1 and 4.0, the readies' register clocked
       early; sign-off of each with ``--record``, SIGNOFF OPEN (locked run ``resets`` and what
       takes it); 3.2: clock report 69.9 ps, view check and idle target open; 4.1: +19.5 ps,
       clock report 111.9 ps open (figures of release 3.2)
     - +7.9
     - 0
     - +41.3 / +16.2
     - 0
     - 0
     - 23,417
   * - `037 <037-releases-3.2-4.1-signoff.rst>`_
     - 66370a0
     - the lock's corrected reset vectors and the generators' rule for them, release 3.2's window
       placed for the free-running leaves (idle 1.082 mW), release 4.1 with release 3.2's balance
       stage (seven trials); sign-off of each with ``--record``, SIGNOFF PASS; 3.2: clock
       report 74.8 ps, view check open; 4.1: clock report 100.9 ps and view check open (figures
       of release 3.2)
     - +5.0
     - 0
     - +40.4 / +15.3
     - 0
     - 0
     - 23,417
   * - `038 <038-release-4.1-clock.rst>`_
     - a14f862
     - release 4.1's balance stage: climbs only onto a net within 10 um, tree buffers above the
       latest registers sized up (five trials); sign-off with ``--record``, SIGNOFF PASS; clock
       report 68.8 ps, view check open (figures of release 4.1)
     - +19.5
     - 0
     - +47.3 / +14.0
     - 0
     - 0
     - 35,167
