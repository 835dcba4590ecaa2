=================================================
Run 036: layout and sign-off of releases 3.2, 4.1
=================================================

Releases 3.2 and 4.1 are laid out by the recipes of releases 3.1 and 4.0, each run in a sub-make
with the release's own folders, patch list, tree and balance scripts and sign-off configuration
(commit e8a7288)::

    make lp3-final lp3-handoff        # release 3.2 in build/lp3/flow
    make long2-final long2-handoff    # release 4.1 in build/long2/flow

Each reaches GDS in about three minutes on 8 threads, and the hand-off views take four more.

The readies' register
---------------------

``u_axi_port.core_live`` closes the three readies at the clk_core edge in mid clk_axi cycle, so its
path to the pins has the clk_axi output budget less half a clk_axi period: 200 ps from that edge,
140 ps after the setup uncertainty. The trial of run 035 left it on a leaf of the ungated branch.
Three placements of its clock were tried on release 3.2, each a full layout:

==================================  ==========  ===========  ============  =================
clock of ``core_live``              tree est.   flow report  sign-off SS   clock report skew
==================================  ==========  ===========  ============  =================
leaf of the ungated branch (035)    324.9 ps    -22.2 ps     not run       not read
feed net of that leaf               282.9 ps    +10.5 ps     +45.2 ps      91.8 ps
LVT ``BUFx2`` on the feed net       307.0 ps    -13.1 ps     +21.7 ps      87.1 ps
==================================  ==========  ===========  ============  =================

The tree estimate is the register's clock arrival at the end of the tree step, the flow report
the worst SS setup of the three readies in ``6_final_timing.txt``, and the sign-off column the
same paths in the sign-off's SS setup report. The flow report counts the output budget from a
clk_axi register that it clocks about 20 ps before the one that the sign-off command's helper
chooses, so it reads the readies some 35 ps worse than sign-off does. On the feed net the
register came 42 ps ahead of the ungated branch's other registers and set the clock report's
skew. The buffer (commit 3d89793, ``lp3/flow/early_sinks.tcl``) takes back about half of that, and
the balance stages of releases 3.1 and 4.0 now leave a leaf whose registers are all early sinks.
Both stages wrote byte-identical databases with the change on release 3.1's and release 4.0's
layouts.

Release 3.2's clock balance
---------------------------

With the buffer, the clock report still gave 87.1 ps of clk_core skew, from the queue's head data
registers at 330.8 ps. Their gate drives two of its four leaf groups directly and two through a
trunk buffer, 25 to 30 ps later. A run of the balance stage with a print of its choices on those
leaves showed the climb that would bring them into the window (about -30 ps) refused, because the
registers launch into a macro input whose FF hold allows only 13.4 and 15.2 ps, so the stage
swapped the leaf buffers to SLVT (-4.5 ps) instead. Release 3.2's balance stage now lets a leaf
take up to 20 ps beyond that allowance, and the timing rounds after it repair the hold on the data
path (commit 4421170). A trial build then gave 69.9 ps, and the flow report FF hold +16.9 ps.

Sign-off
--------

The layouts of commit 4421170 were signed off with ``make signoff-run-lp3 SIGNOFF_FLAGS=--record``
and ``make signoff-run-long2 SIGNOFF_FLAGS=--record``, one at a time, and their idle power with
``signoff-idle-lp3`` and ``signoff-idle-long2``. Both runs end ``SIGNOFF OPEN`` (24 checks passed;
open: bench, coverage, mutants, gatesim), and each wrote its rows of ``runs/signoff.csv``::

    SIGNOFF OPEN shiraz_awg_lp3 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
    SIGNOFF OPEN shiraz_awg_long2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...

What is open is the locked run ``resets`` of run 035, its gate-level runs, and coverage and the
mutant draw, which take every bench run and so were not measured.

===============================  ===================  ===================
figure (SS unless said)          release 3.2          release 4.1
===============================  ===================  ===================
setup, func                      +7.9 ps              +19.5 ps
setup, the three readies         +21.7 ps             +25.0 ps
hold, func, FF / SS              +16.2 / +41.3 ps     +10.1 ps FF
clock report, clk_core skew      69.9 ps              111.9 ps
sign-off ``clock_skew_ns``       30.4 ps              68.4 ps
standard-cell power, workload    12.766 mW            12.968 mW
standard-cell power, idle        1.109 mW             1.217 mW
``cell_area_um2``                6,332.8 um2          7,573.4 um2
cells, synthesized / placed      33,989 / 39,400      39,374 / 46,234
static IR drop                   1.16%                1.19%
===============================  ===================  ===================

Release 3.2's worst setup is the path from ``u_gain1`` into ``u_mix.clip[0]``, the family that
sets release 3.1's +6.0 ps. Its idle standard-cell power, 1.109 mW, is within the 1.53 mW of the
requirements and 9 uW over release 3.1's own target of 1.10 mW.

Release 3.2's project checks (``make signoff-checks-lp3``) passed but two: the Liberty view check,
given below, and the idle power check against release 3.1's 1.10 mW. Among those that passed are
the clock report (69.9 ps, within the 80 ps limit and release 3.1's 75 ps target), 1,614 hold
buffers with 230 on scan inputs (targets 2,300 and 500), the proof of the routed netlist against
the RTL, the scan shift, the abstract against release 1.2's and the hand-off timing.

Release 4.1's project checks (``make signoff-checks-long2``) passed but two: the clock report
(111.9 ps against 80) and the Liberty view check, which is given below. Its equivalence proofs of
the synthesized and placed netlists passed.

Release 4.1's clock balance
---------------------------

Release 4.1's clock report gives 111.9 of clk_core skew against 80 ps, in the banks
branch. The registers behind ``u_shape_store.g_engine[0].u_leaf_read_data`` lie from x = 88 to
196 um on this layout, on 15 leaf groups below the gate, its trunk and a split of the trunk, and
arrive at 290 to 339 ps. The balance stage of release 4.0 did not converge on it: the leaf gates'
offsets from the mean after each of its three rounds were +20.6, +23.3 and +51.8 ps, and 22 leaves
were still outside its tolerance when it stopped. The same stage gives release 4.0 77.2 ps on a
rebuild of its own layout. One change was tried in a build folder of its own: gates whose
registers spread more than 20 ps were left unmoved so that their leaves were balanced one by one.
Two to six gates were so treated in each round, the leaves' offsets still grew (+33.3, +42.0 and
+68.3 ps), and the clock report gave 116.7 ps, so the change was not kept. Release 4.1 is not
closed.

A clock report run by hand with release 3.1's or 4.0's target and only the build folders changed
rebuilt each layout by the older recipe, without the early sink: 81.3 ps of skew on release 3.2
and 127.5 ps on release 4.1. The comments of ``lp3/lp3.mk`` and ``long2/long2.mk`` now say so, and
``make lp3-clock-report long2-clock-report`` run the report with each release's settings.

Reset outputs and pin offset
----------------------------

``make reset-outputs-lp3 reset-outputs-long2`` timed the fall of the five outputs that
``rst_axi_n`` holds low through the clear of its synchronizer, on the hand-off views at SS:
246.1 to 289.5 ps in release 3.2 and 244.0 to 303.0 ps in release 4.1, against the bound of
700 ps. ``make reset-outputs-fail`` failed on each of its three damaged inputs.

``make clock-offset-lp3 clock-offset-long2`` gave the worst slacks between clk_axi and clk_core
(integration notes, Edge alignment). clk_axi may reach its pin at most 32 ps after clk_core or
21 ps before it in release 3.2, and 34 ps after or 25 ps before it in release 4.1.

The Liberty view check (``check-views-liberty``) fails on both releases. It times each port of the
hand-off view from the clock pin with the far side clocked at 0, and the readies are now launched
by clk_core in mid clk_axi cycle, so their arc reads 1,392.9 ps at SS (1,230.8 at FF) in release
3.2 and 1,360.5 ps (1,224.2) in release 4.1, against a budget of 1,140 ps counted from the clk_axi
edge before. The constraints and the sign-off count the budget from the mean clk_axi arrival at the
block's registers (integration notes, Insertion delay), where the same paths meet with +21.7 and
+25.0 ps. In release 4.1 the view's fast arcs of two outputs are also not below 90% of their slow
ones, since 1,000 ps of each is the half period. The check was left as it is.

Not run
-------

The locked bench's run ``resets`` and, with it, the gate-level runs of that test, coverage and the
mutant draw stand open in ``signoff/pending`` for both releases (run 035), so neither release
reaches ``SIGNOFF PASS``. CI (``.ci/run``) passed in 803 s on a fresh clone of commit 5ffa704 with
an empty HOME. ``make signoff`` of all nine configurations was not run, nor the ``-fail`` checks
of releases 3.1 and 4.0 on the new layouts, which run 034 saw fail on their bad inputs.
