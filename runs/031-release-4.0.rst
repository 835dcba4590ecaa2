====================
Run 031: release 4.0
====================

Release 4.0 is commit bb0e7e5: the long-shape derivative ``shiraz_awg_long`` with its RTL frozen
at 9bba224 and the closed layout of run 030. The commits after it change only records and
documents.

The whole sign-off
------------------

``make signoff`` ran on a clean clone of commit bb0e7e5 with an empty build folder and took
8,235 s. It rebuilt the five earlier releases and the derivative to GDS and ended with exit
status 0::

    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each configuration compared its record (21, 21, 21, 21, 22 and 23 of the figures), so every
rebuilt layout gave the figures of its release, the derivative those of run 030. Every project
check passed on the six layouts, the derivative's clock report among them (clk_core skew
77.2 ps). The derivative's clock balance stage took 22 s.

Release
-------

With ``signoff/pending`` removed (commit db05445), the sign-off of the derivative with
``--release`` on that build passed::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS shiraz_awg_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` (``make landing``) passed on a fresh clone of commit bb0e7e5 with an empty HOME and an
empty build folder in 792 s, with ``make signoff`` running on the same machine. It ran the fetcher
check of run 029 on all twelve cases (``no fetcher took a queued context``) besides the checks of
run 028. The clone had no locked copies beside it, so its lock checks were not applicable.

Not run: ``make long-clock-report-fail`` (it needs the release 1.2 build in the same folder).
