==============================================
Run 026: function of the long-shape derivative
==============================================

Release 4.0 doubles the shape memory to 16,384 samples in eight ``fakeram_256x128`` banks, with
128-bit words in the engines, a 64-bit descriptor with a 14-bit address and a 15-bit length, the
shape window in four 32-bit parts and the ``SHAPE_SIZE`` probe (the specification's section on
the long-shape derivative). This run checks the function of that RTL on the copy that ``make
long-source`` builds. The RTL is that of commit 9bba224, which the later commits leave unchanged.
The bench is the locked bench with ``long/patches/shiraz_awg_tb.patch``, and its cases in
tests/cases/long come from the patched generator. The sign-off command ran with
``signoff/shiraz_awg_long.toml`` at four jobs, each draw with its own output folder.

Bench and coverage
------------------

All twelve runs pass on the first commit with the whole RTL (d8035fe) and on the final cases
(400f033), 12.6 s of simulation together::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 37 s
    figures: bench_match_latency_cycles=10 bench_window_start_ns=2622 bench_window_end_ns=4622
      bench_segment_interval_cycles=4 bench_dac_samples_per_cycle=2

The new cases sit in the existing runs: segments across 8,191/8,192, ending at 16,383 and wrapping
in ``single``, a 16,384-sample segment on each engine in ``long``, the upper half with bank
conflicts at the minimum lead and a first sample on lane 7 in ``wake``, writes of one to three
parts followed by a read and the ``SHAPE_SIZE`` probe in ``regs``, readers between parts in
``load``, and an AXI reset and a core reset between parts with an access in the first cycle after
each in ``resets``. The match latency is 10 in every run, with no spread.

Coverage is 99.23% of lines (776 of 782) and 99.67% of branches (302 of 303), against 100% in
release 3.0. The branch that is never taken is the fetcher's start on a context that is already
queued when it becomes free (``fetch_free && fetch_available`` in the engine). With eight samples
to a word a fetcher has requested all the words of a segment long before the next context for the
same engine is written, unless that segment is at most 17 samples long, was taken at the minimum
lead and lost two read cycles to conflicts. A lost conflict makes the other engine win the next
one, and both fetchers walk consecutive banks, so the same engine cannot lose twice in a row
within that window. No case of the bench reaches the branch, and a trace of all twelve runs never
did. It is kept from release 3.0 and not excluded, and the miss is listed.

Mutants
-------

The first draws left survivors in the engines' fetcher, the coefficient stage and the sequencer.
The cases then gained four blocks, each with its own seed so that the earlier vectors stay as they
were: every coefficient rewritten from the last phase down and read back (``regs``), one-bit steps
through every tap of phases 0 and 1 played on both engines (``single``), timebase loads while the
last reads of a playing segment or the reads of the next pending one are in flight (``timebase``),
and a command taken after a later one, where the choice between two free engines decides a
collision (``errors``).

.. list-table::
   :header-rows: 1

   * - draw
     - first cases (all, control)
     - final cases (all, control)
     - release 3.0 (all, control)
   * - default
     - 30/30, 16/20
     - 30/30, 17/20
     - 30/30, 17/20
   * - seed 1
     - 26/30, 19/20
     - 26/30, 19/20
     - 26/30
   * - seed 2
     - 27/30, 17/20
     - 29/30, 18/20
     - 29/30
   * - seed 3
     - 27/30, 17/20
     - 28/30, 17/20
     - 27/30

Every draw passes the sign-off's bars and reaches release 3.0's counts. The survivors of the
final cases and why no test of the specified behaviour sees them:

- default 100: the first conflict after reset goes to engine 1. A conflict never moves a sample,
  and which engine waits is not visible at the ports.
- default 106, seed 1 92, seed 3 106: terms of the sequencer's ``busy`` stuck, so its region stays
  awake or is kept awake by the remaining terms. The only effect at the ports is a head examined a
  cycle or two earlier after an idle spell, inside the stated one-cycle uncertainty of the command
  path.
- default 108, seed 2 97, seed 3 92: variants of the fetcher's ``fetch_free``, which differ only in
  the branch that no case reaches (above).
- seed 1 1: the abandoned access ignores the AXI reset. The resets case lets the core access finish
  inside the reset, and no case holds an access past the release. It may be catchable and is
  listed.
- seed 1 3: ``first_ready`` stuck at 1 changes only an underrun slot, which the engine's assertion
  forbids.
- seed 1 21: the prefetch count off by one, so the fetcher stops a word earlier and still stays
  ahead of play.
- seed 1 26, seed 2 99: engine 1's flush at settling lost. No case leaves its pointers apart when it
  goes idle.
- seed 2 31: the hold value of the register read data, which is read only in the cycle after it is
  loaded.
- seed 3 19: bit 0 of a queued command, which lies in the reserved bits [2:0].
- seed 3 22: the later-context test at a distance of 6, which needs a read in flight for a context
  two behind the playing one.
- seed 3 90: the register access's pending flag not cleared by a core reset; the leftover done
  finds no access active.

Two kinds in one simulation
---------------------------

``make long-two-kinds`` compiles the release 3.0 copy (top ``shiraz_awg``) and the derivative
(top ``shiraz_awg_long``) into one simulation, with the macro models compiled once from the
derivative's copy, and refuses a module or package declared twice before simulating. Both channels
read ``ID`` and ``PARAMS``, the derivative answers ``SHAPE_SIZE`` with OKAY and 16384 where
release 3.0 answers SLVERR, and one short segment plays on each at its start cycle::

    TWO KINDS PASS

``make long-two-kinds-fail`` compiles the 3.0 copy's models a second time and fails with
``compiled twice: fakeram7_128x64 fakeram_256x64 fakeregfile_64x64``.

Model, cases and equivalence
----------------------------

The model's 35 tests pass (``make long-model-test``), seven of them new. ``make long-cases``
regenerates the cases in the copy and finds them equal to tests/cases/long, and
``make long-cases-fail`` fails on a copy with one expected DAC word changed. The synthesized and
the placed netlists are proved equal to the derivative's RTL (``make long-equivalence``,
EQUIVALENT twice). ``make long-equivalence-fail`` inverts the output buffer of ``dac_valid`` in the
placed netlist and ends NOT-EQUIVALENT. The first damage tried, release 3.0's first XOR2 made an
XNOR2, lies in the queue's pointer logic here and ended INCONCLUSIVE, so it was replaced.

Not run: the comparison of the derivative's RTL with release 3.0's, which the tool cannot take on
release 3.0's gated RTL (run 023), and no other comparison stands in for it.
