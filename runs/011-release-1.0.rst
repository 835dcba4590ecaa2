====================
Run 011: release 1.0
====================

Release 1.0 is commit 6e0def5, tag ``v1.0``. From a clean clone of the tag and an empty build
folder, ``make signoff`` rebuilt the block to GDS and the hand-off views, ran the sign-off
command in full, the idle power run and the project's own checks, and passed. The sign-off
command was then run once more on that build with ``--release``, which holds the release bars
and allows nothing to be open. The commits between the closure run (run 010, b35fe48) and the
release change only documents, so the layout and every figure equal run 010's.

Sign-off of ``make signoff``::

    PASS  slack        42 of 42 items passed, 174 s
    PASS  bench        17 of 17 items passed, 449 s
    PASS  power        5 of 5 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 500 s
    PASS  drc          3 of 3 items passed, 540 s
    PASS  ir           2 of 2 items passed, 564 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  rtl          7 of 7 items passed, 905 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off with ``--release`` on the same build::

    PASS  slack        42 of 42 items passed, 148 s
    PASS  bench        17 of 17 items passed, 360 s
    PASS  gatesim      24 of 24 items passed, 508 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  power        5 of 5 items passed, 537 s
    PASS  ir           2 of 2 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  rtl          7 of 7 items passed, 809 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on the final layout::

    floorplan targets: all passed
    four-state reset: all passed
    scan shift: all 20 chains passed, and the reset after the shift acted
    SLVT share of standard cells     6.08 % (2741 of 45078)     <= 28 %      PASS
    unit placement: all passed
    clock report: all passed
    LEF view: all passed
    Liberty view slow: all passed
    Liberty view fast: all passed
    SPEF view slow: all passed
    SPEF view fast: all passed
    GDS view: all passed
    idle share of whole workload power           2.90 %         <= 15 %    PASS
    idle share of standard-cell workload power   8.61 %         <= 15 %    PASS

The stand-alone timing of the hand-off views (``make check-handoff-timing``, plain OpenSTA with
the hand-off netlist, the kit's Liberty, the hand-off SPEF and the written SDC, one mode and corner
a session), in full in ``runs/handoff-timing.txt``::

    func SS   worst setup sign-off  41.5 ps  stand-alone  41.5 ps   within 2 ps
              worst hold  sign-off  41.3 ps  stand-alone  41.3 ps   within 2 ps
    func FF   worst setup sign-off 356.9 ps  stand-alone 356.9 ps   within 2 ps
              worst hold  sign-off  16.8 ps  stand-alone  16.8 ps   within 2 ps
    shift SS  worst setup sign-off 551.8 ps  stand-alone 551.8 ps   within 2 ps
              worst hold  sign-off  41.3 ps  stand-alone  51.7 ps   explained
    shift FF  worst setup sign-off 630.7 ps  stand-alone 630.7 ps   within 2 ps
              worst hold  sign-off  16.8 ps  stand-alone  18.4 ps   within 2 ps

In ``shift`` OpenSTA passes no rising edge through a clock gate whose test enable is held at 1,
so the 8,705 endpoints behind the five regional gates and the 132 fed only from them are untimed
in a plain session, and the sign-off's worst shift hold endpoint at SS is among them. The sign-off
times them. Every other endpoint is constrained, no constraint matches nothing, and only the three
reset inputs, which are bounded to their synchronizers, have no port delay.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (b35fe48)
     - run 011 (6e0def5)
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks, and PASS with ``--release``
   * - setup slack, func, SS / FF (ps)
     - +41.5 / +356.9
     - +41.5 / +356.9
   * - hold slack, func, SS / FF (ps)
     - +41.3 / +16.8
     - +41.3 / +16.8
   * - setup slack, shift, SS (ps)
     - +551.8
     - +551.8
   * - die area (um2)
     - 23,416.7
     - 23,416.7
   * - cells synthesized, placed
     - 39,359, 45,078
     - 39,359, 45,078
   * - power at the workload (mW)
     - 54.41
     - 54.41
   * - static IR drop, worst rail
     - 0.89%
     - 0.89%
   * - idle share, whole / standard-cell workload power
     - 2.90% / 8.61%
     - 2.90% / 8.61%

Open at the release, as the README lists them: the mutant draw of ``--seed 1`` catches 25 of 30
(the default draw, which the sign-off judges, catches 29 of 30 and 17 of 20), the assertion guard
covers the first four edges of each clock, and the two small macros keep their clocks in idle.
The SRAM figures rest on their typical views and the planned powers, and DRC judged 50 of the
die's 247 windows.
