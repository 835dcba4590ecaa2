=========================================================
Run 029: function follow-ups of the long-shape derivative
=========================================================

Run 026 left two items of release 4.0's function open: the mutant of seed 1 in which the register
file's abandoned access ignores the AXI reset, and the fetcher branch that no case reaches. This run
answers both on the RTL of commit 9bba224, which stays unchanged, as do the unit patches and
``long/rtl``. The testbench patch is unchanged too. The cases gain one block in ``resets``, and the
fetcher branch gains a check bound into the engines. The sign-off command ran with
``signoff/shiraz_awg_long.toml`` at four jobs, each run with its own output folder.

The abandoned access
--------------------

The register file sets ``access_abandoned`` at a clk_core edge at which an access is active and the
synchronized AXI reset is asserted, and the flag stops that access's acknowledge toggle. While the
reset is asserted the toggle is held cleared anyway, so the flag matters only for an access that
finishes after the release. The mutant ties the reset term to 0, and a port would see it only if an
access outlasted the reset.

That cannot happen with a legal reset. The interface reference (Resets) requires each reset input
to be held for at least four cycles of its clock, and the specification (Resets) gives the
synchronizer's timing: assertion at the second clk_axi edge after the fall, release at the fourth or
fifth after the rise. The shortest AXI reset is therefore asserted in the core for six clk_axi
cycles, 12 clk_core cycles. A new access is captured only while the AXI reset is released, so an
access that outlasts the reset would have to last at least 13 cycles from its capture. The longest
access is a shape access that opens the gated bank region, 8 cycles from capture to done, and 7
with the region running. Engine reads hold it off only in cycles in which they address its bank. A
granted fetcher moves on to the next bank, a lost conflict is won in the next cycle, and a segment
starts at most once in four cycles, so the bank is free again within a few cycles, well short of
the six more that the access would need. A descriptor access waits at most one cycle for a take, which comes once in
four cycles, and a coefficient write waits only for the datapath gate. Every access that a legal
AXI reset meets ends inside that reset, which is what the interface reference's row for
``rst_axi_n`` asks: the transfer is abandoned with no response, and nothing is performed twice. No
test at the ports can tell the mutant from the RTL.

A monitor bound into the register file for this run, and not committed, measured the same on all
twelve runs with the new block: the longest access 8 cycles, the shortest AXI reset 12 cycles in the
core, an access active in a reset for at most 6 cycles, and no abandoned access finishing after a
release. Below the rule, with holds of 6 clk_core cycles (three clk_axi cycles), the reset still
lasts 10 cycles in the core and the mutant survives. Holds of 2 and 4 cycles break the bench's own
model of the port, and the RTL and the mutant then fail alike, with 24 and 16 errors.

The ``resets`` case now sweeps the shortest legal AXI reset (8 clk_core cycles) across every cycle
of four accesses that the core may still be serving: a shape read with the bank region gated off, a
descriptor read, a coefficient write of the value it holds, and a shape read of a played word while
segments play. Each kind takes offsets 0 to 15 from the cycle the access is offered, 64 trials in
all. In the cycle that ``rst_axi_n`` rises, a read of ``ID`` and a write of ``TIMEBASE_LOAD`` are
offered, and the write is read back 50 cycles later. Each must be performed once with its own
response, as the interface reference (Resets, and Shape words of the derivative) states for a
transfer offered in the first cycle after a reset. The segments played across the resets are
checked. The block has its own draw, so the earlier vectors of the case are unchanged, and the case
grows from 5,954 to 12,897 checked cycles. The twelve runs simulate in about 7 s together, as
before.

The fetcher branch
------------------

Coverage still misses one branch, the fetcher's start on a context that is already queued when it
becomes free (``fetch_free[grant] && fetch_available``), for the reason given in run 026, and the
miss stays listed with no exclusion. That reason is now a check. ``long/tb/fetch_check.sv`` is bound
into both engines and fails a run at any edge of the engine clock at which the branch would be
taken. ``make long-fetch-assertion`` runs all twelve cases of the derivative's bench with it in
about 8 s, and ``make ci-long`` includes it::

    workload: BENCH PASS, no fetcher took a queued context
    resets: BENCH PASS, no fetcher took a queued context

The check first went into the testbench patch with references into the engines. The sign-off's
design check refused it (``fail bench/inside: 8 places where the bench reaches inside the
design``), and the mutants could not build the bench on the flattened design, so the check is bound
in a run of its own instead.

``make long-fetch-assertion-fail`` runs the workload on a copy of the engine in the build folder
whose fetcher keeps at most two words ahead (``allocated < 2`` for the read request). It is then
still busy when the next context is written and takes the branch. Every DAC sample still matches
and the bench itself passes, and the bound check fails the run::

    FETCH CHECK FAIL shiraz_awg_long_tb.dut.u_engine0.u_fetch_check: fetcher became free with a
      context already queued (2609500)
    BENCH PASS
    failed on the damaged engine, as it should

The target fails when the copy equals the engine, so a damage that does not apply cannot pass.

Results
-------

Before is commit 8a09587 (the cases of run 026), after is this run's cases::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 174 s

.. list-table::
   :header-rows: 1

   * - draw or figure
     - before (all, control)
     - after (all, control)
     - survivors after
   * - default
     - 30/30, 17/20
     - 30/30, 17/20
     - 100, 106, 108
   * - seed 1
     - 26/30, 19/20
     - 26/30, 19/20
     - 1, 3, 21, 26, 92
   * - seed 2
     - 29/30, 18/20 (run 026)
     - 29/30, 18/20
     - 31, 97, 99
   * - seed 3
     - 28/30, 17/20 (run 026)
     - 28/30, 17/20
     - 19, 22, 90, 92, 106
   * - coverage, lines
     - 99.23% (776 of 782)
     - 99.23% (776 of 782)
     - engine fetcher start, lines 304 to 307 and two more
   * - coverage, branches
     - 99.67% (302 of 303)
     - 99.67% (302 of 303)
     - the same branch

``make long-model-test`` (35 tests), ``make long-cases``, ``make long-cases-fail`` and ``make
long-two-kinds`` pass on the final commit.

Not run or not checked: the mutant of seed 1 survives, as the reasoning above says it must, and stays
listed. The bound check is not part of the sign-off's bench or mutant runs, which simulate a
flattened design, so the fetcher's ``fetch_free`` survivors (default 108, seed 2 97, seed 3 92) are
not caught by it. Seeds 2 and 3 were not drawn again before the change; their before column is run
026's on the same RTL and cases. The whole sign-off, gate simulation and the layout were not run.
