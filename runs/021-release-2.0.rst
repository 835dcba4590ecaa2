====================
Run 021: release 2.0
====================

Release 2.0 is commit 305f802. From a clean clone of that commit and an empty build folder,
``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 as before, signed off each of them, then built
the 1.2 GHz grade from its sources to GDS and its hand-off views, signed off ``shiraz_awg_fast``,
ran its idle power run and every project check on the four layouts, and passed (exit 0). The
grade's final DEF equals that of run 020 byte for byte, and the record check found every figure of
``shiraz_awg_fast`` equal to the rows that run 020 wrote into ``runs/signoff.csv``. The sign-off
command was then run once more on the grade with ``--release``, which allows nothing to be open.

Sign-off in ``make signoff``::

    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of ``shiraz_awg_fast`` that judge the grade most directly::

    PASS  equiv        6 of 6 items passed, 99 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  clocks       22 of 22 items passed, 456 s
    PASS  bench        17 of 17 items passed, 497 s
    PASS  drc          3 of 3 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  ir           2 of 2 items passed, 755 s
    PASS  record       21 of 21 items passed, 0 s

Sign-off of ``shiraz_awg_fast`` with ``--release`` on the same build::

    PASS  slack        42 of 42 items passed, 165 s
    PASS  bench        17 of 17 items passed, 453 s
    PASS  rtl          7 of 7 items passed, 522 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 621 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS shiraz_awg_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 020: setup +29.7 ps at SS, hold +16.0 ps at FF, 67.10 mW, 40,162
synthesized cells.

The project's checks on the grade's layout::

    starting utilization (synthesis)         54.6 %                 <= 54.0 %              NOTE, above the target
    floorplan targets: all passed
    clock report: all passed
    scan shift: all 20 chains passed, and the reset after the shift acted
    abstract check: PASS
    trial: PASS
    pin check: PASS
    four-state reset: all passed
    SLVT share of standard cells     9.88 % (4516 of 45701)     <= 28 %      PASS
    unit placement: all passed
    Liberty view slow: all passed
    idle share of standard-cell workload power   10.63 %        <= 15 %    PASS

The checks of releases 1.0, 1.1 and 1.2 passed on their layouts as in run 017, with the view check
and the clock report now taking their periods from each release's constraints.

Continuous integration (``.ci/run`` with an empty HOME, on a fresh clone of 305f802) passed in
957 s, the grade's parts included.

Not run
-------

The chip's clk_cmd ratio of 1.6 is not simulated, and the mutant draws with ``--seed`` ran in run
018 on the same RTL, not again here.
