============================================
Run 023: function of the low-power RTL (3.0)
============================================

Release 3.0 gates about 3,900 registers of the 1.2 RTL behind 158 leaf clock gates and gives
three groups of per-segment values a load condition of their own (the specification's section on
the low-power layout). This run checks the function of that RTL on the copy that ``make
lp-source`` builds, at the sources of commit d6443ee, which the later commits of this release
leave unchanged. The sign-off command ran with ``signoff/shiraz_awg_lp.toml`` at four jobs, each
draw with its own output folder.

Bench and coverage
------------------

The locked bench of release 1.2 passes unchanged on the 3.0 RTL::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  bench        17 of 17 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 169 s
    figures: bench_match_latency_cycles=10 bench_window_start_ns=2658 bench_window_end_ns=4658
      bench_segment_interval_cycles=4 bench_dac_samples_per_cycle=2

The match latency, the segment interval, the DAC rate and the measured window are those of release
1.2. Coverage is 100% of lines (779 of 779) and of branches (309 of 309); the counts differ from
1.2's (765 and 318) because the hold muxes went and the gates' enables came in.

Mutants
-------

The four draws ran on the 3.0 RTL before the layout started. Every draw passes the sign-off's bars
(85% of all mutants, 70% of the control mutants).

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - verdict
     - release 1.2 (run 015)
   * - default
     - 30 / 30
     - 17 / 20
     - pass
     - 29 / 30, 17 / 20
   * - ``--seed 1``
     - 26 / 30
     - 18 / 20
     - pass
     - 25 / 30, 18 / 20 (below the bar)
   * - ``--seed 2``
     - 29 / 30
     - 18 / 20
     - pass
     - 30 / 30, 19 / 20
   * - ``--seed 3``
     - 27 / 30
     - 18 / 20
     - pass
     - 28 / 30, 18 / 20

The draws pick mutants by the structure of the RTL, so a draw of 3.0 is not the same set as the
draw of the same seed on 1.2. The survivors of the default draw are those of release 1.2
(``u_sequencer.prefer_one`` and ``u_shape_store.engine1_priority`` after reset, an OR term of
``u_sequencer.busy``). Seeds 2 and 3 leave one survivor more than on 1.2, and seed 2's is in a new
enable:

- seed 1: ``u_regs.access_abandoned`` (``!axi_rst_n`` stuck at 0), ``u_engine0.first_ready`` stuck
  at 1, ``u_engine0.grant_pointer[0]`` stuck at 1, ``u_engine1.settled`` term stuck at 0,
  ``u_sequencer.busy`` term stuck at 0, ``u_engine1.kill_flight[2]`` stuck at 0;
- seed 2: ``u_interp0.g_lane[0].g_tap[1].coefficient[12]`` inverted in the comparison that opens
  the coefficient stage's gate, ``u_engine1.settled`` stuck at 0, ``u_sequencer.chosen_engine``
  term stuck at 1;
- seed 3: ``u_cmd_queue.input_data[0]`` inverted at the queue macro's write data,
  ``u_coef_store.coef_phase[2]`` stuck at 1 in a word select, bit 1 of the engine's distance
  stuck at 0, ``u_shape_store`` register reset term stuck at 1, ``u_sequencer.busy`` term inverted.

The seed-2 survivor stops the coefficient stage from loading when a new coefficient differs from
the held one in bit 12 alone. No run of the locked bench changes a lane's coefficient in one bit
only, so the bench cannot see it. It is listed as a weakness of the bench, which is locked, and the
enable stays as it is. No draw left a survivor at the four counters of ``u_regs``, so they stay
gated, as the plan allows.

Equivalence
-----------

The equivalence tool proves the synthesized and placed netlists of release 3.0 equal to its RTL
(``make lp-equivalence``). It refuses the 3.0 RTL itself as the candidate of a comparison with the
1.2 RTL, because the wrapper's instances carry parameters, so the comparison runs through the two
synthesized netlists, each proved equal to its own RTL, with every clock gate read as an enable and
``scan_en`` held low (``make lp-equivalence-rtl``). On the 3.0 RTL of commit d6443ee it ends
without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: 6934 registers have no partner

A second attempt from the three resets held for four cycles (mode ``reset``) also ended
inconclusive, when the search for a register relation used up its 480 s. The leaf gates of lever 1
are plain enables, but the registers of lever 2 (the coefficient stage, the carried gain with its
change flags and the lane phase and gain) hold their value where release 1.2 copied at every edge,
so their next-state functions differ and agree only on the states that the design reaches. The
tool finds no register pairing for that. An earlier trial with only the gates of the coefficient
store and of ``u_regs`` was proved equal in 95 s. The comparison of the two RTLs is therefore not
proved, the locked bench stands alone for it, and ``make lp-equivalence-rtl`` fails, as the README
lists.
