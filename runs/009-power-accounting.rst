=====================================
Run 009: power groups and macro power
=====================================

The sign-off of run 005 gave 84.65 mW at the workload, while the idle check counted 18.33 mW of
standard-cell power in the same run. The remaining 66.32 mW is the sign-off's macro group. The
specification's macro powers add to only 36 mW (eight shape banks at 4 mW, the descriptor table
and the command queue at 2 mW each).

Cause
-----

The sign-off adds ``power.macro_mw`` to each macro instance on top of the power that the macro's
Liberty view states, as its settings describe. The kit's views of the three SRAM masters carry
their own internal power (1.345 pJ per clock edge for ``fakeram_256x64``) and 129 uW of leakage
each, at the typical corner. At the workload that came to 30.32 mW for the ten macros (2.83 mW per
bank and for the table, 4.85 mW for the queue, whose view has two clocks), so every macro was
counted twice, once by the kit's estimate and once by the plan's. The sign-off reported what it was
configured to add, so this is a fault of the configuration and not of the command.

Fix
---

The sign-off now reads run-time copies of the three views without their power groups
(``flow/macro_views.py``, ``make macro-views``, named under ``[[macro]]`` in the sign-off
configuration). Timing arcs and pins are unchanged. Each macro then draws exactly the
specification's power, which is also what the IR analysis must use. The figures below are from
``signoff run --only power,ir`` and ``--only power -D power_run=idle`` on the layout of run 005
(commit 883cead) with the configuration of this change.

.. list-table::
   :header-rows: 1

   * - group (mW, SS)
     - workload, run 005
     - workload, corrected
     - idle, run 005
     - idle, corrected
   * - sequential
     - 8.03
     - 8.03
     - 0.67
     - 0.67
   * - combinational
     - 6.26
     - 6.26
     - 0.35
     - 0.35
   * - clock
     - 4.04
     - 4.04
     - 0.56
     - 0.56
   * - macro
     - 66.32
     - 36.08
     - 44.69
     - 36.00
   * - pad
     - 0
     - 0
     - 0
     - 0
   * - internal / switching / leakage
     - 40.69 / 6.42 / 1.55
     - 11.73 / 6.42 / 0.26
     - 8.30 / 0.28 / 1.69
     - 0.90 / 0.28 / 0.40
   * - total
     - 84.65
     - 54.41
     - 46.27
     - 37.58

The standard cells are unchanged (18.33 mW at the workload, 1.58 mW idle). Internal, switching and
leakage power are given for the whole block, macros included. The 0.08 mW above 36 mW at the
workload is the switching power of the nets that the macros drive. Static IR drop with the planned
macro powers is 0.89% (5.58 mV, VSS, at a clock buffer) in place of 2.25% (14.2 mV at the queue
macro). Both are estimates, because the macro powers are.

Idle ratio
----------

The target is standard-cell idle power at most 15% of the power at the sustained two-engine
workload. The numerator of ``checks/idle_power.py`` was the right quantity, the sequential,
combinational and clock groups of the idle run. Its denominator was the workload's standard-cell
power, which is smaller than the whole power that the target names. The check now prints both
ratios and passes only when both are within 15%. The ratio of the standard cells alone is the
stricter one and does not rest on the macro estimates.

.. code-block:: text

   idle standard-cell power                     1.5790 mW                 INFO
   idle power                                   37.5790 mW                INFO
   workload standard-cell power                 18.3348 mW                INFO
   workload power                               54.4107 mW                INFO
   idle share of whole workload power           2.90 %         <= 15 %    PASS
   idle share of standard-cell workload power   8.61 %         <= 15 %    PASS

``make check-idle-power-fail`` now also holds a report of a design whose logic toggles while it
idles, for which both ratios fail (15.55% and 420%).

Not changed
-----------

The descriptor table's SRAM sits on the free-running clk_core branch, because register accesses
reach it at any time, and the command queue's macro has both clocks running. By the kit's views
they drew 2.82 and 4.84 mW in the idle run of run 005. The specification's target counts
standard cells only, so this is not judged, but chip integration should know that the two small
macros keep their clocks in idle. The power figures count no glitches, because the activity comes
from a simulation without cell delays.
