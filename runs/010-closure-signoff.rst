=====================================
Run 010: closure sign-off, new limits
=====================================

``make signoff`` on commit b35fe48 rebuilt the block from a clean checkout and an empty build
folder to GDS (about three minutes of flow), ran the sign-off command in full without
``--record``, a power-only run on the bench's idle run, and the project's own checks. The limits
now hold the die area as a goal between 23,410 and 23,420 um2 and a cell ceiling of 80,000. The
verdict was ``SIGNOFF PASS shiraz_awg: 29 passed``, with frozen, antenna, rebuilt, levels and
faults not applicable, and every project check passed. The ``record`` check, not applicable in
runs 004 and 005, judged ``runs/signoff.csv`` and passed (21 of 21 figures).

The layout equals run 005's. The RTL change of run 007 (assertions) leaves the netlist
byte-identical, and the flow scripts are unchanged, so every stage from the floorplan on gave the
same database. The figures that moved come from how they are measured:

- Power and IR drop. Each macro now draws exactly its planned power (run 009), so the workload
  reads 54.41 mW and the drop 0.89%. ``runs/signoff.csv`` was renewed for ``power_mw`` alone,
  by ``signoff run --only power --record`` on a trial of this run on commit 42bf4de, whose whole
  sign-off had failed only on that figure (54.411 against the recorded 84.653).
- Clock report and insertion. The clock report and the timing views now read the hand-off
  parasitics, which are extracted with the kit's via resistances and equal the sign-off's own
  extraction. Insertion rose by 2 to 3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 (883cead)
     - run 010 (b35fe48)
   * - verdict
     - PASS, 28 checks, record not applicable
     - PASS, 29 checks, record judged
   * - setup slack, func, SS / FF (ps)
     - +41.5 / +356.9
     - +41.5 / +356.9
   * - hold slack, func, SS / FF (ps)
     - +41.3 / +16.8
     - +41.3 / +16.8
   * - setup slack, shift, SS (ps)
     - +551.8
     - +551.8
   * - die area (um2), goal 23,410 to 23,420
     - 23,416.7, not judged
     - 23,416.7
   * - cells synthesized, placed
     - 39,359, 45,078
     - 39,359, 45,078
   * - power at the workload (mW)
     - 84.65 (macros 66.32)
     - 54.41 (macros 36.08)
   * - static IR drop, worst rail
     - 2.25% (14.2 mV)
     - 0.89% (5.58 mV)
   * - idle share, whole / standard-cell workload power
     - not computed / 8.61%
     - 2.90% / 8.61%
   * - clock insertion, all sinks (ps)
     - 252 to 280
     - 254 to 283
   * - skew clk_core / clk_axi / clk_cmd (ps)
     - 58.6 / 33.6 / 37.2
     - 58.7 / 33.5 / 35.9
   * - arrival at the regional gates (ps)
     - 35.6 to 36.0
     - 35.5 to 35.9
   * - mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - SLVT share
     - 6.08%
     - 6.08%

The summary of the sign-off report, as printed::

    PASS  slack        42 of 42 items passed, 233 s
    PASS  bench        17 of 17 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  power        5 of 5 items passed, 821 s
    PASS  drc          3 of 3 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  rtl          7 of 7 items passed, 1283 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check judged ``23417 (at least 23410)`` and ``23417 (at most 23420)``. The project's
checks on the final layout printed::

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
    func SS: PASS
    func FF: PASS
    shift SS: PASS
    shift FF: PASS
    idle share of whole workload power           2.90 %         <= 15 %    PASS
    idle share of standard-cell workload power   8.61 %         <= 15 %    PASS

The stand-alone timing lines are in ``runs/handoff-timing.txt``. CI (``.ci/run`` with an empty
HOME, from a fresh clone of b35fe48, four sign-off jobs) passed in about 16 minutes.

Not checked: the mutant draws of other seeds were not part of this run (run 006 gives them), DRC
judged 50 of the die's 247 windows, and the SRAM figures rest on their typical views and the
planned powers.
