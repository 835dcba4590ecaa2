=======================================
Run 007: assertions from a random start
=======================================

The engine and the sequencer carry nine concurrent assertions on their gated clocks, all judged
against the core reset ``rst_n`` from ``u_rst_core``. Each was written as ``disable iff (rst_n
!== 1'b1)``. In four-state runs ``rst_n`` is unknown until the reset input has passed the
synchronizer, so the guard held. In a run in which every flip-flop, latch and memory of the block
starts from a drawn value, the assertions fired from a random start before reset. ``rst_n`` is
the fourth flip-flop of the synchronizer, and for the first edges it shows the start values of
the flip-flops behind it, which can read 1 while the engine's registers still hold drawn values.

On commit 03f2cb1 (RTL of the freeze), 10 of 20 seeds failed all twelve bench runs, always at the
first or second edge of clk_core (500 ps or 1500 ps), with ``pending_in_range``,
``no_segment_overlap`` or ``read_returned`` of an engine. The sequencer's assertions did not fire.
A seed fails or passes for every run alike, because the start state comes from the seed alone::

    seed 3 test=regs: FAIL (exit 1, assertion shiraz_awg_tb.dut.u_engine0.no_segment_overlap failed at 1500 ps, rtl/shiraz_engine.sv:503)
    seed 4 test=regs: FAIL (exit 1, assertion shiraz_awg_tb.dut.u_engine1.pending_in_range failed at 500 ps, rtl/shiraz_engine.sv:501)
    random-start: 24 passed, 12 failed

Guard
=====

Commit 843297f writes each assertion as ``##4 (rst_n !== 1'b1 || condition)`` with the condition
as it was. The check of an attempt is made four edges after the attempt begins, so no edge before
the fifth of the assertion's own clock is judged, and after that every edge at which ``rst_n`` is
sampled as 1 is. With ``rst_core_n`` asserted from power-up, as the integration notes require,
``rst_n`` is 0 from the fourth edge on, so the edges that the new guard adds to the excused ones
are those at which ``rst_n`` could still show start values. In four states those edges were
already excused, because ``rst_n`` is unknown there.

The old guard read ``rst_n`` after the updates of the edge in the simulator, the new one takes its
sampled value. The judged edges are now those at which the domain's flip-flops see ``rst_n`` as 1.
The old set was one edge earlier at both ends of each reset, that is, it judged the last edge in
reset and skipped the last edge before a reset arrives. A small model in the simulator showed this
shift.

Verilator refuses a ``!`` inside a sequence (it reads it as the property operator ``not``), so
the one-bit terms of the conditions are negated with ``~``. For one-bit operands the two are the
same, unknown values included. Verilator also refuses ``until``, ``[*N]``, ``##[M:$]``,
``throughout``, ``always`` and implication from a sequence, so a guard that remembers the reset
for the rest of the run could not be written in a form that both simulators take.

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - commit 03f2cb1
     - commit 843297f
   * - ``make bench-random``, seeds 1 to 3
     - 24 passed, 12 failed
     - 36 passed, 0 failed
   * - ``make bench-random``, seeds 1 to 20
     - 120 passed, 120 failed
     - 240 passed, 0 failed
   * - synthesized cells
     - 39,359
     - 39,359, same netlist file
   * - equivalence of the synthesized netlist
     - not run here
     - equivalent
   * - sign-off ``design`` and ``bench``
     - PASS (run 005)
     - PASS

The random-start runs used the tools of commit 2fcd2d9 on both RTL versions. The summary of the
default seeds after the change, as printed::

    seed 3 test=resets: pass
    seed 3 test=wake: pass
    seed 3 test=long: pass
    random-start: 36 passed, 0 failed

Synthesis wrote a netlist that is byte for byte the file of commit 03f2cb1 (``cells 39359 (without
buffers 39272, inverters 8544)``), and ``make build/flow/1_synth.equivalence`` proved it equal to
the RTL of commit 843297f. The sign-off command with ``--only design,bench``::

    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        17 of 17 items passed, 30 s
    SIGNOFF PARTIAL shiraz_awg (not signed off): 2 passed; not run: lock, coverage, ...

The twelve Verilator runs of that bench took 3.6 s together.

Bad inputs
==========

Each unit with assertions was given a deliberate fault in a copy of the repository outside it,
which was not committed, and ``make bench-random`` was run there with the default seeds.

.. list-table::
   :header-rows: 1

   * - edit
     - first failure of ``seed 1 test=single``
     - runs failed
   * - engine: ``read_request`` tied to 0, so no shape word is fetched
     - ``u_engine0.no_underrun`` failed at 32136500 ps
     - 30 of 36
   * - engine: ``write_pointer`` reset to 5 instead of 0
     - ``u_engine0.pending_in_range`` failed at 24500 ps
     - 36 of 36
   * - sequencer: ``held_engine`` left out of ``context_write``, so both engines are written
     - ``u_sequencer.one_write_at_a_time`` failed at 32561500 ps
     - 27 of 36

The lines as printed::

    seed 1 test=single: FAIL (exit 1, assertion shiraz_awg_tb.dut.u_engine0.no_underrun failed at 32136500 ps, rtl/shiraz_engine.sv:508, 312 more errors)
    seed 1 test=single: FAIL (exit 1, assertion shiraz_awg_tb.dut.u_engine0.pending_in_range failed at 24500 ps, rtl/shiraz_engine.sv:505, 59727 more errors)
    seed 1 test=single: FAIL (exit 1, assertion shiraz_awg_tb.dut.u_sequencer.one_write_at_a_time failed at 32561500 ps, rtl/shiraz_sequencer.sv:272, 26 more errors)

The reset fault shows that the edges right after release are judged. The bench releases
``rst_core_n`` at 20 ns, ``rst_n`` rises at the edge of 23.5 ns, and the assertion failed at the
next edge. In that run the bench's own checks passed and its last line was ``BENCH PASS``, so only
the exit status and the error lines failed it. In the other two the assertion failed before the
first DAC mismatch. The runs that passed (``test=regs`` and ``test=idle``, and for the sequencer
fault also ``test=load``) do not reach the fault. The target itself failed on a simulator that is not
there, on one that prints nothing and exits 0, on an empty seed list and without the cell models.

Not run
=======

- Coverage, the mutants, the gate-level simulations and the rest of the sign-off were not run on
  commit 843297f, nor the layout or its equivalence. The netlist is unchanged, so the layout of run
  005 stands for this RTL, but the whole sign-off has not confirmed it.
- In a Verilator build of the reset fault, made by hand outside the sign-off, the failure was
  printed 59,728 times as ``Assertion failed`` and the run went on to ``BENCH PASS`` with exit
  status 0. With the old form, Verilator stopped a small model at its first failure. The sign-off fails a
  bench run that prints a failed assertion, but that was not tried on a faulty design here.
- The guard relies on ``rst_core_n`` being asserted from power-up. A bench that starts with the
  reset released would have its fifth edge judged against drawn values.
- Seeds beyond 20 were not run, and the scratch faults were run with the default seeds only.
