====================
Run 014: release 1.1
====================

Release 1.1 is commit 6924b2f. From a clean clone of that commit and an empty build folder,
``make signoff`` rebuilt release 1.0 to GDS and its hand-off views, signed off ``shiraz_awg``, ran
its idle power run and the project's checks, then built the ECO of release 1.1 on that database
(``make eco``), signed off ``shiraz_awg_eco1`` with ``frozen`` judged against the release 1.0 DEF,
ran its idle power run and the project's checks on the ECO layout, and passed (exit 0). The
sign-off command was then run once more on ``shiraz_awg_eco1`` with ``--release``, which holds the
release bars and allows nothing to be open. The ECO built again exactly as in run 013 (commit
8171e40): the patch, the placement, the routing and both repair rounds gave the same counts, and
every figure of the sign-off equals run 013's.

Sign-off of ``shiraz_awg`` in ``make signoff``::

    PASS  slack        42 of 42 items passed, 164 s
    PASS  bench        17 of 17 items passed, 225 s
    PASS  gatesim      24 of 24 items passed, 555 s
    PASS  drc          3 of 3 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  rtl          7 of 7 items passed, 915 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of ``shiraz_awg_eco1`` in ``make signoff``::

    PASS  frozen       7 of 7 items passed, 142 s
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 62 changes
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  slack        42 of 42 items passed, 155 s
    PASS  bench        17 of 17 items passed, 191 s
    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  drc          3 of 3 items passed, 578 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of ``shiraz_awg_eco1`` with ``--release`` on the same build::

    PASS  frozen       7 of 7 items passed, 172 s
    PASS  slack        42 of 42 items passed, 198 s
    PASS  bench        17 of 17 items passed, 299 s
    PASS  gatesim      24 of 24 items passed, 585 s
    PASS  drc          3 of 3 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 740 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks on the ECO layout::

    start: release 1.0: PASS
    size, pins and shapes outside the obstructions: equal, 263 pins: PASS
    floorplan targets: all passed
    four-state reset: all passed
    scan shift: all 20 chains passed, and the reset after the shift acted
    SLVT share of standard cells     6.20 % (2845 of 45918)     <= 28 %      PASS
    unit placement: all passed
    clock report: all passed
    LEF view: all passed
    Liberty view slow: all passed
    Liberty view fast: all passed
    SPEF view slow: all passed
    SPEF view fast: all passed
    GDS view: all passed
    func SS: PASS
    func FF: PASS
    shift SS: PASS
    shift FF: PASS
    idle share of whole workload power           3.11 %         <= 15 %    PASS
    idle share of standard-cell workload power   9.18 %         <= 15 %    PASS

The release 1.0 checks in the same run gave the figures of run 011 (SLVT 6.08%, idle 2.90% and
8.61%). The stand-alone timing of the release 1.1 hand-off views, with no untimed endpoint
allowed (``HANDOFF_UNTIMED=none``)::

    func SS   worst setup sign-off  12.6 ps  stand-alone  12.6 ps   within 2 ps
              worst hold  sign-off  33.4 ps  stand-alone  33.4 ps   within 2 ps
    func FF   worst setup sign-off 356.6 ps  stand-alone 356.7 ps   within 2 ps
              worst hold  sign-off  16.2 ps  stand-alone  16.2 ps   within 2 ps
    shift SS  worst setup sign-off 551.8 ps  stand-alone 551.8 ps   within 2 ps
              worst hold  sign-off  33.4 ps  stand-alone  33.4 ps   within 2 ps
    shift FF  worst setup sign-off 630.7 ps  stand-alone 630.7 ps   within 2 ps
              worst hold  sign-off  16.2 ps  stand-alone  16.2 ps   within 2 ps
      untimed behind the 0 clock gates held open by scan_en: 0 clocked behind a gate, 0 launched only from behind one

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 011, 6e0def5)
     - release 1.1 (run 014, 6924b2f)
   * - sign-off verdict
     - PASS, 29 checks, and PASS with ``--release``
     - PASS, 30 checks with ``frozen``, and PASS with ``--release``
   * - start cells moved, resized, removed
     - not applicable
     - 0, 0, 26 (the listed dead gates)
   * - cells added, nets rerouted
     - not applicable
     - 866, 1,087
   * - setup slack, func, SS / FF (ps)
     - +41.5 / +356.9
     - +12.6 / +356.6
   * - hold slack, func, SS / FF (ps)
     - +41.3 / +16.8
     - +33.4 / +16.2
   * - setup slack, shift, SS / FF (ps)
     - +551.8 / +630.7
     - +551.8 / +630.7
   * - die area (um2)
     - 23,416.7
     - 23,416.7
   * - cells synthesized, placed
     - 39,359, 45,078
     - 38,775, 45,918
   * - power at the workload (mW)
     - 54.41
     - 54.55
   * - static IR drop, worst rail
     - 0.89%
     - 0.89%
   * - idle share, whole / standard-cell workload power
     - 2.90% / 8.61%
     - 3.11% / 9.18%
   * - clock insertion, every sink (ps)
     - 254 to 283
     - 255 to 288
   * - skew clk_core / clk_axi / clk_cmd (ps)
     - 58.7 / 33.5 / 35.9
     - 67.3 / 33.5 / 35.7
   * - SLVT share
     - 6.08%
     - 6.20%
   * - untimed endpoints in a plain session
     - 8,837 in shift
     - 0

Open at the release, as the README lists them: the abstract LEF of release 1.1 equals release
1.0's in its size, pins and shapes but not in its obstructions, so not by its digest; the mutant
draw of ``--seed 1`` catches 25 of 30 (run 012, on commit 449921b, before the bench's dispatcher
was stopped at the end of a run; the default draw, which the sign-off judges, catches 29 of 30
and 17 of 20 on this build); the assertion guard covers the first four edges of each clock; the
two small macros keep their clocks in idle; and the spare flip-flops of the south band and the
bank channels are up to 68 um from their clock leaf. The SRAM figures rest on their typical views
and the planned powers, and DRC judged 50 of the die's 247 windows.
