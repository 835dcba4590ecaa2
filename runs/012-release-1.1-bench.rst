==============================
Run 012: release 1.1 testbench
==============================

Release 1.1 adds the offset binary DAC format (``CTRL[1]``), the mixer's clip counter
(``CLIP_COUNT`` at 0x0024) and the sticky ``STATUS[4]``. The RTL change is the first patch of the
ECO. This run adds the second and third patches, which teach the reference model and the vector
generator the change and give the testbench its release 1.1 tests, and the design description of
the patched copy, ``eco/shiraz_awg_eco1.json``. Every check below ran on the copy that ``make
eco-source`` builds from release 1.0 and the three patches, on commit 449921b, unless a row says
otherwise.

The sign-off command ran with a configuration kept outside the repository. It includes the locked
limits of the ECO and the ECO's design description, and takes the macro, power, mode, crossing,
inserted-input and port-timing entries of ``signoff/shiraz_awg.toml`` with their files under the
patched copy.

Testbench
---------

The testbench judges ``dac_data`` in every cycle. Inside the checked windows it compares each
word with the model, which gives it in the selected format. Inside the quiet windows the word is
the zero of the window's format, which the generator takes from the model. In every other cycle
with ``dac_valid`` low, the word must be 0x0000_0000 in two's complement and 0x8000_8000 in offset
binary. The testbench follows the format through its own CTRL writes. While a write that changes
bit 1 is in flight, or after one answered SLVERR, either zero is accepted, and both resets held
together for 8 cycles clear it. Before the first CTRL write after power-up the format is two's
complement.

A register write can now be exact. The generator places it at an even epoch cycle, and the model
applies it 9 cycles later, before the cycle whose DAC word first shows it. The testbench fails the
run if an exact write is not offered from an idle port on the clk_axi high phase, or is offered
late, because the edge at which the core performs it would then move. The figure of 9 cycles was
measured on the patched RTL, so it ties the exact tests to the register write path, as the reset
reach of 3 cycles already did for exact resets.

The vectors of a patched copy lie in its own tree, so the testbench takes their folder from
``+cases`` (default ``tests/cases``). The ECO's design description adds
``+cases=build/eco/src/tests/cases`` to each of the twelve runs. The sign-off allows a bench
twelve runs at most, so the release 1.1 tests are new parts of existing runs. Each new part
follows the release 1.0 part of its run, with its own timebase reference.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - new part
   * - ``regs``
     - ``CLIP_COUNT`` after reset, ``CTRL`` bit 1 written and read, reserved bits written as ones
       (0xFFFF_FFFF sets the format, 0xFFFF_FFFC and 0xFFFF_FFFD do not), a partial strobe that
       changes nothing, a ``CLIP_COUNT`` write that clears, ``STATUS`` written with ones, and
       0x0028, 0x002C and 0x003C answered SLVERR. Every run now reads ``CLIP_COUNT`` at its end.
   * - ``single``
     - Full-scale sums of both signs from two engines, one engine alone at full scale, clips on
       lane 0 only and on lane 1 only, and a gain stage that saturates without a clip, first in two's
       complement and then in offset binary. A 600-sample segment during which exact CTRL writes
       switch the format twice while enabled, disable the output, switch the format twice while
       disabled and enable it again, all in one checked window. A clear of ``CLIP_COUNT`` and of
       ``STATUS[4]`` meets a two-lane clip at 8 offsets each, so that one clear lands in the edge
       that counts the clips.
   * - ``errors``
     - 66 pairs of full-scale segments of 1024 samples, back to back on both engines with the
       output disabled. ``CLIP_COUNT`` reads 64,512 after 63 pairs, 65,535 at the end, and 0 after
       a write of 0x5A5A, and ``STATUS[4]`` reads 1.
   * - ``resets``
     - Offset binary through a core reset alone (0x8000_8000 with ``dac_valid`` low from the
       reset on, ``CTRL`` reads 2 afterwards), through an AXI reset alone during play (the checked
       window runs across it, ``CTRL`` reads 3), and through both resets together (0 from 12 cycles
       after the fall, ``CTRL`` reads 0). A CTRL write that clears the format meets an exact core
       reset at five offsets, and lands only when the core performs it before the reset reaches the
       register file.

The release 1.0 part of every run has the release 1.0 DAC vectors. Its register expectations
changed only where release 1.1 answers differently. ``STATUS`` shows bit 4 in the final reads of
``single``, ``timebase`` and ``wake``, whose segments clip. The ``regs`` run writes the reserved
CTRL bits as 0xFFFF_FFFC and 0xFFFF_FFFD in place of 0xFFFF_FFFE and 0xFFFF_FFFF, and no longer
counts 0x0024 outside the map. The vectors were regenerated with the patched
``model/gen_cases.py``, and a second generation in a fresh copy gave the same files.

Bench and coverage
------------------

On commit 449921b::

    PASS  design       14 of 14 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  bench        17 of 17 items passed, 21 s

The same three checks passed on commits 5fa167b, b0ac390 and 8880893, which changes only the
generator's code and leaves the vectors as they were. All twelve runs end with ``BENCH
PASS`` in 2.65 s of RTL simulation (``errors`` 1.28 s, the
longest). Coverage is 100% of lines (763 of 763) and of branches (318 of 318). The figures equal
release 1.0's: match latency 10 cycles, segment interval 4 cycles, 2.0 DAC samples per cycle.

The model's own tests pass in the patched copy (21 tests, 13 before), the net-zero bound among
them. The new tests cover the format of valid and invalid words, full-scale sums in both formats,
clips per lane, clips while disabled, gain-stage saturation without a clip, clear and clip in one
edge, counter saturation, and the format through a core reset alone and through both resets.

Hand mutants
------------

The draws hold few mutants in the new logic, so each new check was also seen to fail on a copy of
the patched RTL with one change put in by hand, built outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - change
     - runs that fail
     - first failure
   * - sign bits inverted only when the output is on
     - ``regs``, ``single``, ``resets``
     - ``DAC shows valid 0 data 00000000, format offset binary``
   * - sign bit of lane 1 only
     - ``regs``, ``single``, ``resets``
     - ``DAC shows valid 0 data 80000000, format not known``
   * - format cleared by the core reset alone
     - ``resets``
     - ``DAC not quiet at epoch cycle 304: valid 0 data 00000000, expected valid 0 data 80008000``
   * - format cleared by the AXI reset alone
     - ``resets``
     - ``DAC at epoch cycle 206 (timebase 003000ce): expected valid 1 data 80008000, seen valid 1
       data 00000000``
   * - format never cleared
     - ``resets``
     - ``DAC not quiet at epoch cycle 312: valid 0 data 80008000, expected valid 0 data 00000000``
   * - format written from ``wdata[0]``
     - all twelve
     - ``read 0004: 00 00000003, expected 00 00000001 under mask ffffffff``
   * - format written during a core reset
     - ``resets``
     - ``DAC at epoch cycle 509 (timebase 000000b9): expected valid 0 data 80008000, seen valid 0
       data 00000000``
   * - register map ending at ``PARAMS``
     - all twelve
     - ``read 0024: 10 00000000, expected 00 00000000 under mask ffffffff``
   * - clips of lane 0 counted only
     - ``single``, ``errors``, ``timebase``, ``wake``
     - ``read 0024: 00 00000008, expected 00 00000010 under mask ffffffff``
   * - clip flags only while the output is on
     - ``errors``
     - ``read 0024: 00 00000000, expected 00 0000fc00 under mask ffffffff``
   * - clip counter that wraps
     - ``errors``
     - ``read 0024: 00 00000800, expected 00 0000ffff under mask ffffffff``
   * - a counter clear that drops the clips of its edge
     - ``single``
     - ``read 0024: 00 00000000, expected 00 00000002 under mask ffffffff``
   * - a sticky clear that wins over the clip of its edge
     - ``single``
     - ``read 0008: 00 00000400, expected 00 00000010 under mask 00000010``

The write during a core reset passed every run on commit b0ac390, which led to the sweep of five
reset offsets in ``resets`` (commit 449921b). The exact-write check was seen to fail on the
``single`` vectors with one exact write moved to an odd epoch cycle::

    BENCH FAIL single: exact write 0004 not offered from an idle port on the clk_axi high phase (cycle 39456, 39476000)

Mutants
-------

Four draws were run, the default and ``--seed`` 1, 2 and 3, on commit b0ac390 and again on commit
449921b. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - all, b0ac390
     - all, 449921b
     - control, b0ac390
     - control, 449921b
     - verdict on 449921b
   * - default
     - 29 / 30
     - 29 / 30
     - 17 / 20
     - 17 / 20
     - pass
   * - ``--seed 1``
     - 25 / 30
     - 25 / 30
     - 18 / 20
     - 18 / 20
     - fail, below 26 of 30
   * - ``--seed 2``
     - 29 / 30
     - 29 / 30
     - 19 / 20
     - 19 / 20
     - pass
   * - ``--seed 3``
     - 28 / 30
     - 28 / 30
     - 18 / 20
     - 18 / 20
     - pass

The draw of ``--seed 1`` stays below its bar, as in release 1.0, and is a listed miss::

    FAIL  mutants      1 of 2 items passed, 169 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Three drawn mutants lie in the new logic, and all three were caught: bit 4 of the sticky status
stuck at 1 (default draw, ``idle``), the reset value of ``clip[1]`` inverted (seed 2, ``idle``)
and the register index term of the format write stuck at 1 (seed 2, ``resets``).

Survivors
---------

Every survivor but one lies in logic that release 1.1 leaves as it was, and is the survivor of
release 1.0 with the same change (Run 006: mutant survivors, section Survivors). Its outcome there
holds: 13 and 91 of the default draw, 0, 2, 9 (8 in release 1.0), 26 and 93 of seed 1, 97 of seed
2 and 19, 21 and 90 of seed 3 are argued to change no output. 97 and 103 of the default draw, 21
and 92 of seed 1 and 105 of seed 3 can change an output only in timing that the interface
reference leaves open: the response time of a shape access that meets engine reads, and the cycle
in which the sequencer examines a head after it wakes.

The new survivor is 11 of seed 2 (all modules), ``coef_tap[2]`` stuck at 0 in ``coef_tap ==
3'(t)`` of ``rtl/shiraz_coef_store.sv:16``. The comparison is the one for tap 2, so the mutant
also writes tap 2 of the phase when the tap field reads 6. Argument: ``coef_write`` follows only a
decode with ``select_coef``, which needs a tap below ``TAPS``, and ``access_address`` holds until
the access finishes with that write, so the tap field never reads 6 at a coefficient write. The
proof of the sign-off command did not decide it within its time.

What failed or went unchecked
-----------------------------

- The ``--seed 1`` draw misses its bar (25 of 30).
- Gate-level simulation, the lock check and the rest of the sign-off were not run on the patched
  copy, so the new tests have not been seen on a netlist.
- The sign-off names each run after its plusargs, so the runs are now ``test=workload,cases=cases``
  and so on. The power entry of the released configuration names the run ``test=workload``, and
  whether that still selects the run was not checked, because power was not run.
- The figure of 9 cycles for exact writes was measured, not derived from the interface reference,
  which fixes the response latency of a register write but not the core edge that performs it.
- The testbench's own format mirror accepts either zero for a short overlap of the two resets.
  Only overlaps of 16 cycles were run.
- The patched testbench was not run on the release 1.0 RTL, which it is not meant to pass.
- No fault was found in the RTL patch.

Later, in run 013
-----------------

The first whole sign-off of ``shiraz_awg_eco1`` failed the gate-level runs from two of the random
starts after each had printed ``BENCH PASS``: once the run had ended, the op dispatcher read the
word past the last op, which is undefined, and a set exact-write flag in it failed the run. The
bench patch now stops the dispatcher at the end of the run (commit c588d5c), and the gate-level
runs passed in run 013. The power entry of ``shiraz_awg_eco1`` names the run
``test=workload,cases=cases``, and the power check passed on it.

The four draws were run again on the bench of commit 6924b2f, after that fix, and gave the figures
above: the default draw 29 of 30 and 17 of 20, ``--seed 1`` 25 of 30 and 18 of 20 (a miss),
``--seed 2`` 29 of 30 and 19 of 20, and ``--seed 3`` 28 of 30 and 18 of 20.
