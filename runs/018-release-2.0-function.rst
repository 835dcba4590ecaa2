======================================
Run 018: function of the 1.2 GHz grade
======================================

The 1.2 GHz grade (release 2.0) runs the RTL of release 1.2 unchanged at clk_core 833.3 ps,
clk_axi 1666.6 ps and clk_cmd 1111 ps. This run checks its function on the copy that ``make
fast-source`` builds, adds its checks to ``make ci`` and shows the setup relation of the AXI
request into clk_core on the placed layout. The sign-off command ran with
``signoff/shiraz_awg_fast.toml`` at four jobs, each check with its own output folder, on the
sources of commit aad42e8, which the commits up to e7c604b leave unchanged. The CI targets and the
request path ran on commit e7c604b.

Bench and coverage
------------------

The locked bench of release 1.2 passes at the grade's clocks (``make ci-function-fast``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 13 s
    figures: bench_match_latency_cycles=10 bench_window_start_ns=2216.8 bench_window_end_ns=3884.8
      bench_segment_interval_cycles=4 bench_dac_samples_per_cycle=2

The match latency is 10 cycles for every segment, a segment starts every 4 cycles and the DAC takes
2.0 samples per cycle, as in release 1.2. The measured workload window of 2216.8 to 3884.8 ns is
the window of release 1.2 (2658 to 4658 ns) in cycles of 0.834 ns, the clk_core period that the
bench applies. The bench check reports the periods that the runs applied::

    clock/clk_core pass period_ns is 0.8333; the runs applied 0.834 ns
    clock/clk_axi pass period_ns is 1.6666; the runs applied 1.668 ns
    clock/clk_cmd pass period_ns is 1.111; the runs applied 1.111 ns

Coverage (``--only coverage``) is 100% of lines (765 of 765) and of branches (318 of 318), the
figures of release 1.2. The model's tests pass in the grade's copy (28 tests, ``make
model-test-fast``).

Mutants
-------

The four draws of run 015 were run again on the grade, the default draw and ``--seed`` 1, 2 and
3. Every score and survivor equals run 015's.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - verdict
     - release 1.2 (run 015)
   * - default
     - 29 / 30
     - 17 / 20
     - pass
     - 29 / 30, 17 / 20
   * - ``--seed 1``
     - 25 / 30
     - 18 / 20
     - fail, below 26 of 30
     - 25 / 30, 18 / 20
   * - ``--seed 2``
     - 30 / 30
     - 19 / 20
     - pass
     - 30 / 30, 19 / 20
   * - ``--seed 3``
     - 28 / 30
     - 18 / 20
     - pass
     - 28 / 30, 18 / 20

The draw of ``--seed 1`` stays below its bar, as in releases 1.0 to 1.2, and is a listed miss::

    FAIL  mutants      1 of 2 items passed, 184 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors are 13, 91, 97 and 103 of the default draw, 0, 2, 9, 21, 26, 92 and 93 of seed 1, 97
of seed 2 and 19, 21, 90 and 105 of seed 3, each with the same change as in run 015. No survivor
differs from release 1.2, and the outcome given in Run 012: release 1.1 testbench, section
Survivors, holds for each. The draw of seed 2 set aside mutants 10 and 12 and that of seed 3
mutant 106, each by the command's rule for RAM idle pins, unused reads, word order or scan mode,
and drew others in their place.

Request path
------------

``make fast-request-path`` times the worst setup path from ``u_axi_port.request_toggle`` into
clk_core on the placed DEF (``3_4_detail.def``) at the slow corner, with the grade's func
constraints and placement parasitics::

    Startpoint: u_axi_port.request_toggle$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk_axi)
    Endpoint: u_regs.access_wdata[11]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
                     0.0    0.0    0.0   clock clk_axi (rise edge)
                     0.0  833.3  833.3   clock clk_core (rise edge)
                                 273.4   slack (MET)

``make fast-request-path-fail`` runs the same timing run on a copy of the constraints in which
clk_axi is 1666.7 ps, rounded on its own::

    setup relation       FAIL  783.3 ps from the clk_axi edge at 831683.3 ps, 833.3 ps expected
    common period        FAIL  [WARNING STA-1010] No common period was found between clocks clk_axi and clk_core.

==========================  ==================  ==================  ===========
clk_axi in the constraints  setup relation      common period       slack (ps)
==========================  ==================  ==================  ===========
2 x 833.3 ps                833.3 ps            found               273.4
1666.7 ps                   783.3 ps            warning STA-1010    223.5
==========================  ==================  ==================  ===========

The timer prints its warning wherever the report goes, so the script prints the report to its
log before it writes it to the report file, and the check reads both. A first version wrote the
report only to its file and found no warning in the log of the rounded case. A report that is not
there fails as well.

CI
--

The parts that this run adds to ``make ci``, timed one after another from an empty grade folder
with four sign-off jobs, while other jobs shared the machine:

=====================================  ========
part                                   time (s)
=====================================  ========
``ci-function-fast``                   14
``model-test-fast``                    0
flow through ``3_4_detail.odb``        43
``fast-equivalence``, both netlists    20
``ci-early-fast``                      123
``fast-request-path``                  32
total                                  232
=====================================  ========

The placed layout meets setup at the slow corner with ideal clocks by 43.0 ps (TNS 0), with the RTL
of release 1.2. The early checks of ``ci-early-fast`` pass (lock, placement, constrained,
exceptions and sdc, 30,163 timed endpoints). ``make fast-equivalence-fail`` finds the placed netlist with one XOR2 turned
into an XNOR2 not equivalent, in 54 s.

The whole ``make ci`` with these parts passed in 1052 s (17.5 minutes) from a fresh clone of
e7c604b and an empty build folder, with four sign-off jobs in place of CI's eight and other
jobs on the machine. Release 1.2 had taken about 12.5 minutes (run 017). Coverage of the grade
took 22 s and each of its mutant draws 145 to 184 s, so a draw would take CI past its 20 minutes.
The grade's coverage and mutants therefore run with the sign-off (``make function-fast``, which a
whole sign-off run of the grade also covers), and CI runs the grade's lock, design and bench only.
The clone had no lock list beside it, so its lock checks were not applicable.

What failed or went unchecked
-----------------------------

- The ``--seed 1`` draw misses its bar (25 of 30), as in every release.
- The bench runs clk_cmd at 4/3 of the core period only. The chip's ratio of 1.6 was not
  simulated.
- The request path was timed on the placed layout with ideal clocks and placement parasitics. The
  relation between the clocks does not depend on the layout, but the slack does.
- Gate-level simulation, power and the rest of the sign-off were not run, because the grade has
  no routed layout yet.
- The grade's synthesis stamps its sources through ``.patched``, which is the same empty file
  after every ``make fast-source``, so a new patch in fast/patches would leave the old netlist up
  to date. The equivalence rules also read the grade's patches and units, so they would run again
  on such a netlist and fail.
- The placed die of this build is 182.196 x 130.14 um (23,711 um2), outside the die area goal of
  23,410 to 23,420 um2. The floorplan of the grade is not part of this run.
