======================================================
Run 037: corrected reset vectors, releases 3.2 and 4.1
======================================================

The locked reset vectors of release 3.2's copy were corrected: in the first trial of the core
reset across a CTRL write, the core enters reset before the handshake edge, so the mended port
holds the write, takes it after the release and answers OKAY. This run takes those vectors, gives
both releases' generators the same rule, closes release 3.2's idle power, signs off both
releases and tries seven changes of release 4.1's clock balance. Layout scripts of commit 66370a0, function
files of commit b10f341.

Vectors and generators
----------------------

The lock's patch is ``lp3/patches/resets_vectors.patch`` (commit dd6690a). It changes one line of
``resets.ops.hex`` (response OKAY, the write no longer reset tolerant) and 81 expected DAC words of
``resets.dac.hex`` (two's complement zero with ``dac_valid`` 1 where offset-binary zero stood).

``lp3/patches/gen_cases.patch`` gives the copy's generator the rule: an exact write whose core
reset enters at or before the clk_core edge before its handshake edge is held, its readies rise at
the first clk_axi edge after the core leaves reset, and it lands as a write whose readies rose
there, answered as the model answers it and not marked reset tolerant (commit 95ee6cc).

- ``make lp3-cases``: the copy's generator, run in a second copy with the vectors removed, gave
  every case file of the copy again byte for byte. Before the patch it gave every file but the
  two of ``resets``. ``make lp3-cases-fail`` failed on a copy with one corrected DAC word changed
  back.
- Release 4.1: release 4.0's generator in release 4.1's copy carries the same rule through the
  copy. It gave ``tests/cases/long2``, which differs from ``tests/cases/long`` in the same trial
  only: one line of ``resets.ops.hex`` and 81 words of ``resets.dac.hex``. ``make long2-cases``
  passed and ``make long2-cases-fail`` failed on one damaged word. Release 4.1's bench reads the
  new folder.
- The copy's bench with the corrected vectors, simulated by hand on release 3.0's RTL, failed the
  run ``resets`` with 14 mismatches, the first ``write 0004: response 10, expected 00``, and passed
  on release 3.2's RTL.
- ``make ci-function-lp3 ci-function-long2`` (lock, design, bench, coverage): after the pending
  rows were taken out of ``signoff/pending``, both passed, bench 17 of 17 and coverage 3 of 3.
  With the rows still in, each failed only on "nothing fails under the pending row".

Release 3.2's idle power
------------------------

A rebuild of commit 4421170's recipe on this machine gave release 3.2's run 036 figures again:
69.9 ps in the clock report, SIGNOFF PASS with every check (mutants 100%, control 85%), and
1.109 mW of idle standard-cell power against release 3.1's own target of 1.10 mW. Release 3.1,
rebuilt beside it, gave 1.080 mW. By instance, from the two idle power runs:

=============================  ===========  ===========
idle, standard cells (uW)      release 3.1  release 3.2
=============================  ===========  ===========
clock buffers                  498.1        520.7
of them SLVT (count)           64.6 (57)    133.8 (72)
registers                      371.4        373.5
other cells                    205.9        209.9
=============================  ===========  ===========

The balance stage of release 3.2 had placed its 21 ps window at 286.5 ps, 8.6 ps earlier than
release 3.1's, and swapped 34 leaves to SLVT in its first round, most of them leaves of the
free-running branch, which runs in idle. The stage now places the window for the free-running
leaves first, and then for all (``window_free_first``, commit d61561c). The window moved to
296.5 ps, the first round swapped 5 leaves to SLVT and delayed or swapped to RVT the early gated
leaves, and the third round changed nothing. Release 3.1's balance stage, run again with the
options off, wrote a byte-identical database.

Release 3.2 sign-off
--------------------

``make signoff-run-lp3 SIGNOFF_FLAGS=--record`` on the layout of commit d61561c gave
``SIGNOFF PASS shiraz_awg_lp3: 28 passed`` (record written), with bench 17 of 17, gate-level runs
24 of 24, coverage, and mutants 100% (control 85%):

===============================  ===================
figure (SS unless said)          release 3.2
===============================  ===================
setup, func                      +5.0 ps
setup, the three readies         +22.0 ps
hold, func, FF / SS              +15.3 / +40.4 ps
clock report, clk_core skew      74.8 ps
sign-off ``clock_skew_ns``       30.1 ps
standard-cell power, workload    12.764 mW
standard-cell power, idle        1.082 mW
``cell_area_um2``                6,340.6 um2
cells, synthesized / placed      33,989 / 39,506
static IR drop                   1.16%
hold buffers, all / scan inputs  1,622 / 243
===============================  ===================

The worst setup is again ``u_gain1`` into ``u_mix.clip[1]``. ``make signoff-checks-lp3`` passed
every project check but the Liberty view check: the clock report (74.8 ps against release 3.1's
75 ps), the idle power (1.082 mW against 1.10), hold buffers, FF hold, scan shift, abstract,
equivalence of the routed netlist, hand-off timing and the reset outputs (246.1 to 289.5 ps
against 700 ps). The Liberty view check reads the readies' arc as 1,392.6 ps at SS and 1,230.6 ps
at FF against 1,140 ps, counted from the clk_axi pin with the far side clocked at 0, as in run 036.

Pin offset, ``make clock-offset-lp3``, in ps:

=====================  ==========  ==========  ==========  ==========
path                   setup, SS   hold, SS    setup, FF   hold, FF
=====================  ==========  ==========  ==========  ==========
clk_axi to clk_core    367.6       87.4        677.9       33.8
clk_core to clk_axi    22.0        82.7        74.8        34.2
=====================  ==========  ==========  ==========  ==========

clk_axi may reach its pin at most 34 ps after clk_core or 22 ps before it.

Release 4.1's clock balance
---------------------------

Every trial started from the same routed database of release 4.1 (the layout of run 036 rebuilt
here, 111.9 ps) and ran the balance stage, the timing rounds, the final stage and the clock report
in a build folder of its own. The stage's three rounds are the flow's.

=====  ===========================================================  ============
trial  balance stage                                                 clock report
=====  ===========================================================  ============
t1     release 3.2's                                                 109.5 ps
t2     release 3.2's, one climb onto a net in a round                100.9 ps
t3     t2, each far-load buffer placed among its far loads           129.8 ps
t4     t2 with six rounds                                            115.8 ps
t5     t2 after a tree step with a buffer per cluster of leaves      not kept
t6     t2, far-load buffer among its loads where they lie in 40 um   131.2 ps
t8     t2 after a tree step with a buffer per column of leaves        178.5 ps
=====  ===========================================================  ============

- t1: the engine 0 read-data gate came to 273.5 to 287.8 ps, but all ten leaves of engine 0's
  bank channel 3 gate climbed off its trunk onto the gate's output, which the ICGx4 could not drive:
  its registers came to 320.7 to 338.4 ps.
- t2 (``climbs_per_net`` 1): the same gate keeps two leaves on its output. Its five leaves west of
  the bank, fed by the split of its trunk that stands beside the trunk 44 um away, come at 319.5 to
  329.7 ps, and set the banks branch's 96.9 ps.
- t3 and t6 moved that split buffer to the middle of its loads. The engine branches then came to
  129.7 ps (t3) and the stage's latest arrival rose from 313.2 to 344.2 ps in its second round
  (t6); a run with the move limited to the trunks of leaf gates (t7) wrote the same database as t6.
- t4: rounds 4 to 6 each climbed three leaves, and the latest arrival rose from 323.0 to 344.4 ps.
- t5: a tree step that put a BUFx12 SLVT in the middle of each 40 um cluster of leaf buffers below
  a trunk added 158 buffers below 41 gates; the stage's latest arrival was 357.5 ps before its
  first round and 381.8 ps before its third, and the run was not taken further.
- t8 (after the sign-off): a tree step that split only the trunks whose leaf buffers lie in two
  columns more than 30 um apart put 60 buffers below 30 gates, among them all ten bank gates and
  most engine gates. The tree step's gate tuning then left a gate 69.1 ps late, the stage's latest
  arrival was 399.6 ps before its third round, and the clock report gave 178.5 ps (engine 0's
  branch 177.3 ps, the banks 135.4 ps).

Release 4.1 takes t2 (commit 66370a0), and release 4.0's balance stage no longer carries the
early-sink exception that only release 4.1 used (commit a2ae698). A rebuild of release 4.1 with
the committed scripts gave the clock report of t2 again: 100.9 ps, the banks branch 96.9 ps, the
other branches 41.5 to 56.6 ps.

Release 4.1 sign-off
--------------------

``make signoff-run-long2 SIGNOFF_FLAGS=--record`` on that layout gave ``SIGNOFF PASS
shiraz_awg_long2: 28 passed`` (record written), with bench 17 of 17, gate-level runs 24 of 24,
coverage, and mutants 100% (control 85%):

===============================  ===================
figure (SS unless said)          release 4.1
===============================  ===================
setup, func                      +19.5 ps
setup, the three readies         +25.1 ps
hold, func, FF / SS              +15.4 / +43.7 ps
clock report, clk_core skew      100.9 ps
sign-off ``clock_skew_ns``       57.9 ps
standard-cell power, workload    12.939 mW
standard-cell power, idle        1.222 mW
``cell_area_um2``                7,567.7 um2
cells, synthesized / placed      39,374 / 46,162
static IR drop                   1.09%
===============================  ===================

The worst setup runs from ``u_gain0`` into ``u_mix.dac_data[17]``. ``make signoff-checks-long2``
passed every project check but two: the clock report (100.9 ps against 80) and the Liberty view
check, whose readies' arc reads 1,360.4 ps at SS and 1,224.1 ps at FF against 1,140 ps, two of
whose fast arcs are thus not below 90% of the slow ones. Among those that passed are the
equivalence of the synthesized and placed netlists, the flow gate, the placed floorplan targets,
the idle power (1.222 mW against 1.53), and the reset outputs (244.0 to 303.0 ps against 700 ps).

Pin offset, ``make clock-offset-long2``, in ps:

=====================  ==========  ==========  ==========  ==========
path                   setup, SS   hold, SS    setup, FF   hold, FF
=====================  ==========  ==========  ==========  ==========
clk_axi to clk_core    270.2       71.0        623.4       27.7
clk_core to clk_axi    25.5        83.1        79.3        34.1
=====================  ==========  ==========  ==========  ==========

clk_axi may reach its pin at most 34 ps after clk_core or 25 ps before it.

``runs/images/037_lp3_units.png`` and ``runs/images/037_long2_units.png`` show the units of the two
layouts (``make check-units`` on the final DEF).

Continuous integration
----------------------

``.ci/run`` (``make landing``, now with the function checks and case regeneration of both
releases) passed in 1,020 s on a fresh clone of commit 66391a3 with an empty HOME.

Not run
-------

``make signoff`` of all nine configurations from a clean build folder was not run, nor the
``-fail`` checks of releases 3.1 and 4.0 on the two new layouts; ``make reset-outputs-fail`` and
``lp3-cases-fail``, ``long2-cases-fail`` failed on their bad inputs. The sign-off was not run with
``--release`` for either release, since each leaves project checks open.
