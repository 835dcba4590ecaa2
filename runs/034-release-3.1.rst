====================
Run 034: release 3.1
====================

Release 3.1 is commit de93853: the second low-power layout ``shiraz_awg_lp2`` of release 3.0's
netlist, with the closed layout of run 033 (layout scripts of commit 25e89cb) and the hand-off
constraints of commit 833b6a2. The commits after it change records, documents, continuous
integration and the new releases 3.2 and 4.1, none of the files that build release 3.1.

The whole sign-off
------------------

``make signoff`` ran on a clean clone of commit de93853 with an empty build folder and took
10,991 s. It rebuilt the seven configurations to GDS and ended with exit status 0::

    SIGNOFF PASS shiraz_awg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_long: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_lp2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each configuration compared its record (21, 21, 21, 21, 22, 23 and 23 figures), so every rebuilt
layout gave the figures of its release, release 3.1's those of run 033. Every project check
passed on the seven layouts, and release 4.0's flow checks that left CI passed as well. Release
3.1's clock report again gave 70.2 ps of clk_core skew (target 75 ps), 36.2 ps on clk_axi and
27.4 ps on clk_cmd, with 1,618 hold buffers and 201 of them on scan inputs. Its balance stage took
18 s. The clone had no locked copies beside it, so its lock checks were not applicable; the lock
check passes in the project's checkout (run 033).

Release
-------

No ``signoff/pending`` stands at commit de93853. The sign-off of ``shiraz_awg_lp2`` with
``--release`` on that build gave::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS shiraz_awg_lp2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 876 s with 8 jobs, with the rtl check the longest (870 s), and its figures equal run
033's: setup +6.0 ps and hold +16.3 ps, 6,356.2 um2 of cells, 12.787 mW of standard-cell power.

Continuous integration
----------------------

``.ci/run`` (``make landing``) passed in 809 s on a fresh clone of commit bd36066 with an empty
HOME and an empty build folder, with the sign-off with ``--release`` sharing the machine for its
first 14 minutes. That commit adds to the release commit release 3.1's landing gate and floorplan
targets on the placed design and the reset entry bench of releases 3.2 and 4.1. CI was not run on
commit de93853 itself.

Not run: the failing cases of release 3.1's checks (``make signoff-checks-lp2-fail``), which run
apart and were last run in run 033.
