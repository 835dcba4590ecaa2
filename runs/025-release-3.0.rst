====================
Run 025: release 3.0
====================

Release 3.0 is commit 41e3b97. From a clean clone of that commit and an empty build folder,
``make signoff`` rebuilt releases 1.0, 1.1, 1.2 and 2.0 as before and signed off each of them,
then built release 3.0 from its sources to GDS and its hand-off views, signed off
``shiraz_awg_lp``, ran its idle power run and every project check on the five layouts, and passed
(exit 0, 7,755 s). Release 3.0's final DEF equals that of run 024 byte for byte, and the record
check found every figure of ``shiraz_awg_lp`` equal to the rows that run 024 wrote into
``runs/signoff.csv``. The sign-off command was then run once more on release 3.0 with
``--release``, which allows nothing to be open.

Sign-off in ``make signoff``::

    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of ``shiraz_awg_lp`` that judge the release most directly::

    PASS  slack        42 of 42 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  clocks       22 of 22 items passed, 401 s
    PASS  bench        17 of 17 items passed, 444 s
    PASS  power        5 of 5 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 658 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

The project's checks on release 3.0's layout::

    starting utilization (synthesis)         52.2 %                 <= 54.0 %              PASS
    spare flops tied, clock included, off the chains 42 of 42               all                    PASS
    clk_core, all branches skew                  79.6 ps                    <= 80.0 ps   PASS
    leaf gates, 4153 registers                   158                        >= 158       PASS
    worst leaf enable setup slack                54.1 ps                    >= 0 ps      PASS
    SLVT share of standard cells     2.19 % (924 of 42243)      <= 28 %      PASS
    idle share of standard-cell workload power   8.23 %         <= 15 %    PASS
    idle standard-cell power                     1.0662 mW      <= 1.53 mW PASS

Sign-off of ``shiraz_awg_lp`` with ``--release`` on the same build::

    PASS  slack        42 of 42 items passed, 149 s
    PASS  bench        17 of 17 items passed, 464 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  rtl          7 of 7 items passed, 711 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS shiraz_awg_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of releases 1.0, 1.1, 1.2 and 2.0 passed on their layouts as in run 021.

CI (``.ci/run`` with an empty HOME) passed on a fresh clone of commit 41e3b97 in 1,112 s, while this
``make signoff`` shared the machine, and earlier on commit 0a8f418 in 1,073 s, while a sign-off run
shared it. Neither time was taken on an idle machine.

The commits after 41e3b97 change only records, documents and ``make function-lp``, which neither
CI nor ``make signoff`` runs.
