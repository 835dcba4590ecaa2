=========================
Run 006: mutant survivors
=========================

The sign-off command's mutant check was run on four draws (the default and ``--seed`` 1, 2 and
3) on commit 03f2cb1, again on commit 7cabe99 with the sharper testbench, and a third time on
commit f681d2e, which times the first descriptor read after a core reset. The RTL and the draws
are unchanged, so every run drew the same mutants. Each draw has two bars: 26 of 30 over all
modules and 14 of 20 in control logic.

Cause and fix
-------------

The testbench compared the DAC port with the model only inside its checked windows, and it
judged the register port by its data and response alone. It never looked at when a response
came, nor at ``cmd_ready`` after a reset had been released. Four of the survivors changed only
these. Three checks were added:

- ``cmd_ready`` must not rise before the third clk_cmd edge after the fifth clk_core edge that
  follows the release of the queue resets. This is the earliest rise that the
  interface reference allows, and the reference now states it (Resets).
- Every access of the ``regs`` run, with the port idle and nothing playing, is answered after
  exactly the latency of the interface reference (Register port, Transfers). The first access,
  which waits for the port to leave reset, and any access offered together with another are not
  timed.
- In every cycle, ``dac_data`` must be 0 while ``dac_valid`` is low.

The ``errors`` run also drops two commands that start in the last and in the second last slot
that their engine has booked, while the other engine plays a long segment. That run killed no
survivor of these draws.

Each new check was seen to fail on a copy of the RTL with the mutant put in by hand, built
outside the repository: the ``cmd_ready`` check on both queue mutants of seed 1, the latency check
on mutant 13 of seed 3 (``write 2000 answered after 5 clk_axi cycles, expected 6``) and the DAC
check on a mixer that ignores ``CTRL.enable`` (``DAC shows valid 0 data 048303be``). The model's
own tests pass (8 tests) and the vectors were regenerated from ``model/gen_cases.py``.

Descriptor table after a core reset
-----------------------------------

Survivor 12 of seed 1 inverts ``register_busy`` of the descriptor table. The flop then toggles in
every idle cycle, and a waiting register access is issued only on alternate core cycles. The
release of the core reset sets the phase of the toggle. The port hands requests to the core on one
clk_axi phase, so after a reset released on the other phase the first descriptor access waits one
core cycle more, and its response comes one clk_axi cycle late. A sequencer read that meets the
access delays it by two core cycles, which keeps the phase and stays within the one clk_axi cycle
more that the interface reference allows.

The ``resets`` run now ends with two core resets of 16 cycles at epoch cycles 700 and 801, so the
core leaves them on opposite clk_axi phases. The descriptor read after each is the first table
access since its reset and must be answered after the idle latency of the interface reference (5
clk_axi cycles). The check was seen to fail on a copy of the RTL built outside the repository,
with the inversion put in by hand once at the flop's output and once at its input::

    BENCH FAIL resets: read 1018 answered after 6 clk_axi cycles, expected 5 (cycle 12706, 12726500)

The vectors were regenerated from ``model/gen_cases.py`` (only ``resets.ops.hex`` changed) and the
model's own tests pass (13 tests).

Register access across an AXI reset
-----------------------------------

Survivor 0 of seed 1 was not killed, and no test was added for it. It changes an output only when
a register access is still active in the core when ``axi_rst_n`` rises again. A reset input held
for the minimum of four clk_axi cycles keeps ``axi_rst_n`` low from the second clk_axi edge after
the fall to the fourth after the rise, which is six clk_axi cycles. The core takes no request while
it is low, so the access must start before the fall reaches the core and end after the rise, which
takes at least 14 core cycles. A shape access with its bank region running takes 5, which leaves 9
cycles in a row in which engines must read its bank.

Engine reads do not do that. An engine moves to the next word, and so to the next bank, with every
grant. A request that loses a conflict is granted in the next cycle, and a new context can begin
in the bank where the last one ended, but contexts are written at most one every 4 cycles. A probe
in a copy of the RTL found no bank read by engines in more than 2 cycles in a row in any of the
twelve runs. The same copy, with the mutant and with the bank arbiter made to hold register
accesses for a set number of extra cycles, caught the mutant with the AXI reset that the
``resets`` run already applies at 871 once the shape write waited 9 extra cycles, and not with 8::

    BENCH FAIL resets: read 8144: 00 00000000, expected 00 2ded2085 under mask ffffffff (cycle 13094, 13114500)

The survivor is therefore now argued. This rests on the reading above and on the probe, not on a
proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, 03f2cb1
     - all modules, 7cabe99
     - all modules, f681d2e
     - control, 03f2cb1
     - control, 7cabe99
     - control, f681d2e
     - verdict on f681d2e
   * - default
     - 29 / 30
     - 29 / 30
     - 29 / 30
     - 17 / 20
     - 17 / 20
     - 17 / 20
     - pass
   * - ``--seed 1``
     - 22 / 30
     - 24 / 30
     - 25 / 30
     - 18 / 20
     - 18 / 20
     - 18 / 20
     - fail, below 26 of 30
   * - ``--seed 2``
     - 29 / 30
     - 29 / 30
     - 29 / 30
     - 19 / 20
     - 19 / 20
     - 19 / 20
     - pass
   * - ``--seed 3``
     - 26 / 30
     - 28 / 30
     - 28 / 30
     - 18 / 20
     - 18 / 20
     - 18 / 20
     - pass

The draw of ``--seed 1`` stays below its bar, one mutant short. Its summary lines on 7cabe99 and
on f681d2e::

    FAIL  mutants      1 of 2 items passed, 220 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

    FAIL  mutants      1 of 2 items passed, 218 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Of its five survivors, 21 and 92 can still change an output. Neither shows at the ports except
in timing that the interface reference leaves open, so the miss stands.

Survivors
---------

Place and change are as ``mutants/mutants.csv`` gives them. An argument says why no output can
differ in any cycle. It was read from the RTL and is not a proof.

Default draw:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 13 (all)
     - ``rtl/shiraz_clock_gate.sv:8``, ``u_cg_datapath.enable`` stuck at 1 at pin ENA
     - Argument. ``ready_datapath`` is unchanged, so coefficient writes land at the same edge. The
       gate closes only when every valid bit of ``u_interp*`` and ``u_gain*`` is 0 and the engines'
       ``lane_valid`` is 0, and by then the interpolator window has shifted in zeros. The extra
       edges load only zeros and invalid slots, and every data register is overwritten before a
       valid slot reaches it.
   * - 91 (control)
     - ``rtl/shiraz_sequencer.sv:239``, reset value of ``prefer_one`` stuck at 1
     - Argument. ``prefer_one`` reaches only ``chosen_engine``, which is used only with ``take``.
       ``lead_valid`` resets to 0, so there is no take in the first cycle after reset, and the
       first sequencer edge after reset loads ``prefer_one`` with 0 from the empty bookings.
   * - 97 (control)
     - ``rtl/shiraz_shape_store.sv:56``, reset value of ``engine1_priority`` stuck at 1
     - Not killed. Engine 1 wins the first conflict after reset. The loser still waits one cycle and
       no sample moves, but the cycles in which each bank is requested change, and with them the
       response time of a register access to a shape bank that meets engine reads. The interface
       reference leaves that time open, and fixing it would need the engines' fetch schedule in
       the reference and the model.
   * - 103 (control)
     - ``rtl/shiraz_sequencer.sv:264``, all terms of ``busy`` but ``bad_add`` stuck at 1
     - Not killed. The sequencer gate never closes, so a head that reaches an idle sequencer is
       examined one cycle earlier than the interface reference gives (3 cycles after
       ``STATUS.queue_not_empty`` rises). A command that arrives at a lead near 10 can then be
       taken where it should be late. The synchronizer of the queue moves the arrival by a cycle
       too, and the vector generator requires results that do not depend on it, so no test was
       written.

Draw ``--seed 1``:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 0 (all)
     - ``rtl/shiraz_regs.sv:221``, ``!axi_rst_n`` stuck at 0 in ``access_active && !axi_rst_n``
     - Argument now, a miss before. An access that is still active in the core when
       ``axi_rst_n`` rises again toggles the acknowledge, and the first transfer after the AXI reset
       then gets a stale answer. This needs a shape access whose bank engines read in 9 cycles in
       a row, and engine reads hold a bank for at most a few (see Register access across an AXI
       reset).
   * - 2 (all)
     - ``rtl/shiraz_engine.sv:394``, ``first_ready`` of engine 0 stuck at 1
     - Argument. ``first_ready`` is 0 in a cycle that takes samples only at an underrun, and the
       minimum lead (specification, Minimum lead) keeps every word in the buffer in time. Every run
       asserts that no underrun occurs.
   * - 8 (all)
     - ``rtl/shiraz_clock_gate.sv:8``, ``u_cg_engine0.enable`` stuck at 1 at pin ENA
     - Argument. The gate closes only when ``active`` of engine 0 is 0, and the edge that closes it
       has already set the settled state, which is a fixed point of the next-state logic. The only
       register that still moves, ``timebase_ahead``, is loaded again before a context is written,
       because ``context_write`` needs ``ready_engine``.
   * - 12 (all)
     - ``rtl/shiraz_desc_table.sv:43``, ``register_busy`` inverted
     - Killed by test=resets after f681d2e (the first descriptor read after a core reset released
       on the other clk_axi phase is answered after 6 clk_axi cycles, not 5). Before, not killed,
       because every timed descriptor access came on the phase set by the first reset.
   * - 13 (all)
     - ``rtl/shiraz_sync.sv:15``, ``u_sync_read_ready.stage1`` stuck at 1
     - Killed by test=idle, and by every other run (``cmd_ready`` rose before the read side of the
       queue was out of reset).
   * - 16 (all)
     - ``rtl/shiraz_reset_sync.sv:13``, ``u_rst_queue.stage1`` never reset
     - Killed by test=idle, as mutant 13.
   * - 21 (all)
     - ``rtl/shiraz_engine.sv:246``, ``grant_pointer[0]`` stuck at 1 in ``allocated`` of engine 0
     - Not killed. Engine 0 stops requesting one word early on even grant pointers. The words still
       arrive in time, so only the cycles of its bank requests change, which shows only in the
       response time of a shape access during play, as for mutant 97 of the default draw.
   * - 26 (all)
     - ``rtl/shiraz_engine.sv:226``, ``flight_valid == '0`` stuck at 0 in ``settled`` of engine 1
     - Argument. When ``settled`` would be 1, every context has been fetched and played, so the
       fetch pointer equals the write pointer, the grant and arrive pointers equal the word pointer
       and no read is in flight. The flush and the fetch update that ``settled`` selects then change
       no register.
   * - 92 (control)
     - ``rtl/shiraz_sequencer.sv:264``, ``head_valid || lead_valid || pop || held_valid`` stuck at
       0 in ``busy``
     - Not killed. ``queue_not_empty`` and ``interval`` cover these terms, except a ``lead_valid``
       left at 1 when a queue reset clears the head. The gate then closes one edge early, and the
       next head after a wake is examined one cycle early, as for mutant 103 of the default draw.
   * - 93 (control)
     - ``rtl/shiraz_sequencer.sv:168``, ``take`` inverted as the load condition of ``held_start``
     - Argument. ``held_start`` is used only as ``context_start`` two cycles after the take. The
       mutant loads it at that edge from ``head_data``, which still holds the popped command,
       because the next head is loaded no earlier than 3 cycles after a pop.

Draw ``--seed 2``:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 28 (all)
     - ``rtl/shiraz_shape_store.sv:234``, bit 14 of the held ``reg_shape_rdata`` inverted
     - Argument. ``reg_shape_rdata`` is read only in the cycle of ``reg_shape_done``, which follows
       the edge that loads it. A change of the held value in any other cycle reaches no output.
   * - 97 (control)
     - ``rtl/shiraz_engine.sv:227``, ``settled`` stuck at 0 in ``flush`` of engine 1
     - Argument, as mutant 26 of seed 1.

Draw ``--seed 3``:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 13 (all)
     - ``rtl/shiraz_clock_enables.sv:66``, ``datapath_previous`` stuck at 1
     - Killed by test=regs (a coefficient write with the datapath region gated off is answered
       after 5 clk_axi cycles, not 6).
   * - 15 (all)
     - ``rtl/shiraz_sync.sv:15``, ``u_sync_read_ready.stage1`` stuck at 1
     - Killed by test=idle, as mutant 13 of seed 1.
   * - 19 (all)
     - ``rtl/shiraz_rf_64x64.sv:13``, ``input_data[0]`` inverted at the queue macro's write data
     - Argument. Command bit 0 is reserved, and no logic reads ``head_data[2:0]``.
   * - 21 (all)
     - ``rtl/shiraz_engine.sv:167``, bit 1 of ``id - reference`` stuck at 0 in ``kill_flight`` of
       engine 0
     - Argument. The change turns only distances 6 and 7 (a context one or two before the playing
       one) into later ones. No read of such a context is in flight, because a segment starts only
       after the tail of the one before it, whose words have all arrived by then.
   * - 90 (control)
     - ``rtl/shiraz_shape_store.sv:219``, reset of ``register_pending`` lost
     - Argument. The bank gate is open during a core reset and ``reg_shape_request`` is reset, so
       ``register_pending`` is 0 from the second reset edge on. Its load ``reg_shape_done`` is held
       in reset meanwhile.
   * - 105 (control)
     - ``rtl/shiraz_sequencer.sv:264``, ``head_valid || lead_valid || pop || held_valid`` inverted
       in ``busy``
     - Not killed. The gate stays open while the sequencer is idle, with the same effect as mutant
       103 of the default draw.

What was not run
----------------

Only the mutant check and the design, bench and coverage checks were run, and ``make
bench-random``. On commit f681d2e the bench passed with all 12 runs at ``BENCH PASS`` in 2.6 s of
RTL simulation, with 100% of lines (749) and branches (314) covered, and the bench from random
starts passed all 36 runs (seeds 1, 2 and 3)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 27 s

Gate-level simulation and the rest of the sign-off were not run, so the new checks have not been
seen on a netlist. The arguments above are not proofs, and no formal tool was run on them. The
survivors that can still change an output (97 and 103 of the default draw, 21 and 92 of seed 1,
105 of seed 3) are open, and the bar of seed 1 is missed.
