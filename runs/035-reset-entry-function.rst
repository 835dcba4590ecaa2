=========================================
Run 035: reset entry of releases 3.2, 4.1
=========================================

Releases 1.0 to 4.0 and 3.1 break the rule that no port accepts a transfer while the logic behind
it is in reset, in three ways. ``cmd_ready`` clears one clk_cmd edge after the queue's write side
enters reset, so a command taken at the third edge after the fall is lost unseen. The register
port raises a ready one clk_axi cycle ahead from the core's synchronized reset, so when the first
clk_core edge after a fall of ``rst_core_n`` is a clk_axi edge, a transfer is taken at the third
clk_core edge, after the core entered reset at the second. Its responses clear from the last
stage of the AXI synchronizer, so ``axi_bvalid`` or ``axi_rvalid`` can be 1 during the first
edges of an AXI reset. Releases 3.2 and 4.1 carry the mend (commit bd36066).

Reset entry bench
-----------------

``lp3/tb/reset_entry_tb.sv`` sweeps each case, and ``make lp3-reset-entry long2-reset-entry
lp3-reset-entry-fail`` runs it on both mended copies and on release 3.0's::

    command: RESET ENTRY PASS command: 48 trials
    core: RESET ENTRY PASS core: 1440 trials
    axi: RESET ENTRY PASS axi: 156 trials
    RESET ENTRY FAIL core: 80 of 1440 trials failed, 80 errors
    core: failed on release 3.0, as it should
    RESET ENTRY FAIL axi: 116 of 156 trials failed, 8916 errors
    axi: failed on release 3.0, as it should

The command test failed 48 of 48 trials on release 3.0. The 80 failing core trials on release 3.0
are the phases at which the core enters reset between clk_axi edges.

Entry at the next clk_axi edge, not kept
----------------------------------------

The first mend moved the core's entry to the first clk_core edge from the second that is also a
clk_axi edge, found by a clk_axi toggle register and its clk_core copy. The reset entry bench
passed, but the locked bench's run ``resets`` failed on both copies (104 mismatches): two core
resets of that run enter between clk_axi edges, so ``dac_valid`` fell one cycle later, and a CTRL
write decoded at the later entry edge landed and changed ``offset_binary``. A pulse on
``rst_core_n`` shorter than the four cycles that the specification asks for could also leave the
core in reset for one clk_core cycle that no clk_axi edge saw, and the core then performed the last
write again (55 of 600 such pulses, none on release 3.0). The aligned entry was dropped.

The kept mend leaves the entry at the second edge and closes the readies with a clk_core copy of
the core's reset, which switches in mid clk_axi cycle when the core enters between clk_axi edges.

Locked bench
------------

The locked bench passes 16 of its 17 runs on both mended copies (``signoff run ... --only
lock,design,bench``). The run ``resets`` fails::

    BENCH FAIL resets: write 0004: response 00, expected 10 (cycle 14746, 14766500)
    BENCH FAIL resets: 82 errors, 81 DAC mismatches

Its vectors expect a CTRL write offered as the core enters reset between clk_axi edges to be taken
and answered SLVERR. The mended port does not take it, the bench holds it, and it is taken after
the release and performed, so the DAC plays where the vectors expect it to be quiet. The run
stands in ``signoff/pending`` for both configurations.

Trial layout of release 3.2
---------------------------

Release 3.1's recipe laid out the mended copy in about three minutes, with release 3.0's copy and
release 3.1's build folder redirected on make's command line as ``make lp2-trial`` does::

    make lp2-final LP_BUILD=build/lp3/base LP2_BUILD=build/lp3 \
      LP_PATCHES="lp/patches/*.patch lp3/patches/*.patch (each file named, in order)"

The flow's final timing report (``build/lp3/flow/reports/6_final_timing.txt``) misses setup at
SS on three endpoints, the register port's readies::

    corner check     wns_ps       tns_ps  failing
    slow   setup      -22.2        -65.7        3
    slow   hold        40.9          0.0        0
    fast   setup       46.8          0.0        0
    fast   hold        16.8          0.0        0

The worst path starts at ``u_axi_port.core_live``, whose clk_core leaf arrives at 303.5 ps,
46 ps after the clk_axi register that the output budget refers to (257.5 ps). Its 116 ps of data
path (the flop's QN, an inverter, ``AND3x4`` and the ``BUFx12f`` output buffer, all SLVT) then
misses the 140 ps left by the 0.8 ns budget. An earlier leaf for that one register, or a register
that holds the inverted value so that its QN drives the gate directly, would recover the 22 ps;
neither has been tried. The trial was not signed off, and the recipe's redirection is not yet in
a make target.

Not run: the sign-off of either release, release 4.1's layout, equivalence, crossings, and
mutants and coverage, which stop on the failing run.
