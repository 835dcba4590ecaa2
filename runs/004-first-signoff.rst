=============================
Run 004: first whole sign-off
=============================

``make signoff`` on commit 5f828cd rebuilt the block from a clean build folder to GDS (2.5
minutes of flow), ran the sign-off command in full on the routed layout (``SIGNOFF PASS``, 20
minutes on eight cores), a power-only run on the bench's idle run, and the project's own checks.
The configuration is ``signoff/shiraz_awg.toml`` with the locked limits.

Before it, a trial run on the layout of run 003 (only the logic, timing, layout and deck groups)
failed two checks. ``electrical`` found 130 ports that met logic with no buffer between, because
the flow buffered no port. ``drc`` found 272 markers in three rules: ``M6.W.2`` (187, M6 pads of
the M5 to M8 via stacks 1.5 um tall against 640 nm), ``V7.M7.EN.1`` (30, end V7 cuts of the same
stacks without M7 enclosure) and ``V1.S.3`` (55, power V1 cuts on short M2 pads, which count as
cuts without end caps and need 30 nm to the router's vias). The project's four-state check also
found ``scan_out`` unknown after reset, because 19 chains end on registers without reset.
Commit 0801a83 buffers every port, limits the stacks to eight rows, adds M2 rails under the M1
rails and gates each ``scan_out`` with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003 and trial
     - run 004
   * - setup slack, func, SS / FF (ps)
     - +45.8 / +356.3
     - +41.5 / +356.9
   * - hold slack, func, SS / FF (ps)
     - +32.9 / +7.8
     - +41.3 / +16.8
   * - DRC markers in judged rules
     - 272
     - 0
   * - ports without a buffer
     - 130
     - 0
   * - static IR drop (worst rail)
     - 2.36%
     - 2.25% (14.2 mV)
   * - power at the workload (macros in)
     - 84.5 mW
     - 84.7 mW
   * - placed cells, utilization
     - 44,793, 59.2%
     - 45,078, 59.3%

The report's summary, as printed::

    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  placement    4 of 4 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 191 s
    PASS  electrical   13 of 13 items passed, 223 s
    PASS  slack        42 of 42 items passed, 225 s
    PASS  crossings    7 of 7 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  bench        17 of 17 items passed, 476 s
    PASS  clocks       22 of 22 items passed, 591 s
    PASS  sdc          24 of 24 items passed, 592 s
    PASS  macros       15 of 15 items passed, 648 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  power        5 of 5 items passed, 885 s
    PASS  ir           2 of 2 items passed, 998 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS shiraz_awg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What these figures rest on and what was not judged, from the report's notes:

- Paths that touch the ten SRAMs, and the power and IR drop that include them, rest on their
  typical-only views with a 10% derate and on the macro powers of the plan (4 mW a bank, 2 mW
  each for the queue and the descriptor table), so they are estimates.
- DRC ran the flow's deck on 50 of the die's 247 windows; 20,498 markers in 15 rules that stock
  blocks also break are not judged. The SRAMs have no layout and are black boxes in DRC and LVS,
  and LVS traces metal to pins without extracting devices (the kit has no LVS deck).
- ``rtl`` proved the final netlist against the RTL except 1,032 of 22,301 points in the gain
  multipliers, which rest on 20,000 random cycles.
- Power activity comes from a zero-delay run, so glitch power is left out.
- The mutant draw left one survivor of 30 over all modules (the datapath gate's enable stuck at
  1, which changes only power) and three of 20 in control logic (the reset values of the
  sequencer's engine preference and of the arbiter's priority, both overwritten before they can
  act, and one of the sequencer's busy terms, which keeps a gate open longer). The bars are 26 of
  30 and 14 of 20. Another draw (``--seed 1``) caught 22 of 30, below the bar; its survivors were
  read and none changes an output that the bench can reach, but they are not proved so.
- The scan outputs are compared only with ``scan_en`` at 0.

The figures of this run are in ``runs/signoff.csv``.

The project's own checks on the final layout all passed: the floorplan and scan targets, the
four-state run on the RTL and on the routed netlist (no control output unknown after reset,
``scan_out`` included), a shift through all 20 chains, SLVT at 6.08% of 45,078 cells, the clock
report below and the idle power at 8.61% of the workload's standard-cell power (1.58 mW against
18.33 mW).

::

    clk_core, all branches insertion, 6934 sinks 252.1 to 276.6 ps          <= 350.0 ps  PASS
    clk_core, all branches skew                  58.6 ps                    <= 80.0 ps   PASS
    clk_axi insertion, 99 sinks                  274.0 to 275.4 ps          <= 350.0 ps  PASS
    clk_cmd insertion, 101 sinks                 272.2 to 279.9 ps          <= 350.0 ps  PASS
    u_cg_banks arrival at the gate               35.6 ps                    <= 120.0 ps  PASS
    idle share of workload power         8.61 %               <= 15 %      PASS

.. image:: images/004_routed.png

.. image:: images/004_grid.png
