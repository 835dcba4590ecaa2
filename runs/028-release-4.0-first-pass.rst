===============================================
Run 028: first full pass of the long derivative
===============================================

The first full pass took the derivative from its RTL (commit 9bba224) through the scan stitch,
the clock tree, routing, the ECO stage and the final stage to GDS, with the scripts of commit
b7923c7, and ran the whole sign-off and the project's checks on that layout::

    make long-final
    make signoff-run-long SIGNOFF_FLAGS=--record
    make signoff-idle-long
    make signoff-checks-long

The sign-off passed, and its figures were written to runs/signoff.csv. One project check failed,
the clock report's skew of clk_core, which stands in signoff/pending.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 212 s
    PASS  clocks       22 of 22 items passed, 666 s
    PASS  power        5 of 5 items passed, 574 s
    PASS  ir           2 of 2 items passed, 752 s
    PASS  drc          3 of 3 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shiraz_awg_long: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

=================================  =====================  =====================
figure                             release 3.0 (run 024)  release 4.0
=================================  =====================  =====================
setup func SS / TT / FF (ps)       +21.5 / - / +333.5     +25.8 / +303.5 / +352.4
hold func SS / TT / FF (ps)        +41.3 / - / +15.0      +47.9 / +28.5 / +16.9
setup shift SS (ps)                +523.8                 +539.6
clk_core insertion (ps)            283.2 to 322.9         265.4 to 326.1
clk_core skew, clock report (ps)   79.6                   94.9 (miss)
clk_core skew, sign-off (ps)       37.8                   46.2
clk_axi / clk_cmd insertion (ps)   308 to 310 / 144-151   258.2 to 262.0 / 91.7 to 100.5
regional gates (ps)                35.2 to 35.6           30.7 to 31.1
standard-cell power, workload      12.96 mW               13.08 mW (goal 16.6)
standard-cell power, idle          1.07 mW                1.23 mW (at most 1.53)
idle share of the workload         8.23%                  9.40% (at most 15%)
whole power, workload              49.05 mW               81.25 mW
IR drop VDD / VSS                  0.99%                  0.79% (4.99 mV) / 0.69%
SLVT share                         2.19%                  2.44% (1,133 of 46,362)
cells synthesized / placed         34,309 / 42,243        39,249 / 46,362
utilization                        52.2% start            53.9% start, 58.4% placed
DRC, LVS, router violations        0, clean, 0            0, clean, 0
wire length                        354,393 um             527,972 um
=================================  =====================  =====================

The macros draw 68.2 mW of the whole power at 8 mW per bank and 2 mW each for the table and the
queue, which is why the whole power rose. The worst setup path at SS runs from a coefficient
register of ``u_interp0`` (lane 0, tap 2) to a stage 2 product, and the worst hold at FF is a scan
link between two words of one prefetch slot of ``u_engine1``.

Scan chains by clock branch
---------------------------

The derivative's stitch step (long/flow/stitch.tcl) orders each chain by the cell that drives the
flops' clock: the registers of one leaf gate stay together in groups of at most 20, and large
branches are cut by place into clusters of 20. It keeps release 3.0's 20 chains, ports and
stripes, and leaves the synchronizers off the chains. Links between clock branches fell from
5,383 to 228 of 9,173. Hold buffers after the tree's repair:

===============================  =====  ===========  ==============
netlist and stitch               all    driving SI   on scan links
===============================  =====  ===========  ==============
release 3.0's stitch             5,571  3,737        4,357
branch stitch, release 3.0 tree  1,397  387          447
branch stitch, own tree          1,412  325          373
final layout                     2,153  403          470
===============================  =====  ===========  ==============

Release 3.0's final layout carries 4,093 hold buffers, about 2,280 of them on scan inputs.

Clock tree and routing
----------------------

The tree script (long/flow/cts.tcl) is release 3.0's with two changes: leaf buffers go in at full
size and are sized down after the tree, which took 32 ps off the estimate, and the tree's buffers
above the leaf levels (root, leaf trunks, branch delays and macro feeds) are SLVT, the faster
trunk that the specification names for the derivative. Leaf buffers and leaf delays stay LVT.
With the banks flipped their clock pins sit south near the root, and they are now early: 265.4 ps
against their branch's registers at up to 326.1 ps, so the project's clock report, which counts
the macro clock pins as sinks, gives the branch of ``u_cg_banks`` a skew of 94.9 ps against 80.
The sign-off's skew, over registers, is 46.2 ps. Closure must delay the banks' macro feeds.

The first detailed route of the SLVT tree left 67 router violations over the north half of banks
3 and 4, where the read data of the far banks crosses the middle banks on M6 to the register read
selects in the middle channels. The routing stage (long/flow/route.tcl) cuts M6's capacity there
by a fifth in global routing, and detailed routing then ended with no violation.

Power by unit
-------------

Summed from the sign-off's instance reports as in run 024 (``make trial-units`` with the
workload and idle output folders of this run), at SS:

=======================  ==============  ==============  ==========  ==========
unit (mW)                3.0 workload    4.0 workload    3.0 idle    4.0 idle
=======================  ==============  ==============  ==========  ==========
clock tree               2.701           2.924           0.491       0.667
u_interp0 + u_interp1    6.093           6.137           0.121       0.116
u_engine0 + u_engine1    1.241           1.222           0.036       0.033
u_shape_store            0.793           0.762           0.006       0.011
u_gain0 + u_gain1        1.222           1.193           0.020       0.021
u_sequencer              0.222           0.194           0.011       0.006
u_regs                   0.111           0.111           0.108       0.108
u_cmd_queue              0.171           0.166           0.108       0.108
u_desc_table             0.029           0.024           0.004       0.004
u_coef_store             0.008           0.007           0.007       0.006
clock gates              0.071           0.077           0.005       0.005
spare cells              0.001           0.001           0.001       0.001
all other units          0.295           0.264           0.148       0.143
standard cells           12.958          13.084          1.066       1.230
=======================  ==============  ==============  ==========  ==========

The longer read buses (review finding L4) cost nothing that shows: the shape store draws less than
in release 3.0, because its channel and read data registers load through leaf gates. The clock
tree draws more, at the workload from its longer trunks and in idle mostly from the leakage of
its SLVT trunk buffers, which is most of the 0.16 mW by which idle power rose.

Project checks
--------------

Passed on this layout: floorplan targets (53.9% starting utilization, eight bank columns, four
channels of 20.9 um, 52 spares tied and off the chains, 20 chains of at most 557 flops, pins on
their edges), scan shift through all 20 chains with the reset after the shift, four-state on the
hand-off netlist, SLVT 2.44%, unit placement and nets between units, the hand-off views (LEF,
Liberty per corner, SPEF, SDC) and the abstract with its chip trial, hand-off timing in both modes
at both corners, and idle power (1.230 mW against 1.53 mW, 9.40% against 15%). The floorplan check
first failed on the banks' orientation, because it judged R0 and MY only. It now takes the level's
orientations, R180 and MX included, and a bank turned to R90 fails it.

Failed: the clock report::

    u_cg_banks insertion, 1452 sinks             265.4 to 326.1 ps          <= 350.0 ps  PASS
    u_cg_banks skew                              94.9 ps                    <= 80.0 ps   FAIL
    clk_core, all branches insertion, 9050 sinks 265.4 to 326.1 ps          <= 350.0 ps  PASS
    clk_core, all branches skew                  94.9 ps                    <= 80.0 ps   FAIL

Every other branch is within 80 ps (engines 51.0 and 65.2, datapath 65.4, sequencer 41.2,
free-running 53.1), clk_axi 33.8 and clk_cmd 19.3 ps, and all 170 leaf gates pass their enable
checks.

Hand-off constraints
--------------------

The shared hand-off script leaves macro clock pins out of the choice of each clock's reference
register by a list of macro names, and the environment constraints of every release set a
variable of the same name to their macro cells, which replaces that list. No macro has therefore
been left out in any release. On this layout the 10 macro clock pins among 9,050 move the mean by
0.01 ps and the reference's arrival by about 0.7 ps. The derivative's constraints name their macro
cells apart, and its wrapper (long/flow/handoff_sdc.tcl) gives the script the derivative's
macros. Releases 1.0 to 3.0 stay as they are, and the finding is listed.

Continuous integration
----------------------

CI's landing gate (``make landing``) ran through ``.ci/run`` on a fresh clone of commit 5efd68d
with an empty HOME and an empty build folder, with no other run on the machine, and passed in
905 s::

    SIGNOFF PARTIAL shiraz_awg_long (not signed off): 4 passed; not applicable: lock; ...
    TWO KINDS PASS
    floorplan targets: all passed

    real	15m5.487s

It ran the function checks of the six configurations, the derivative's default mutant draw among
them (146 s), and the derivative's flow through placement with its gate, equivalence, early check
and floorplan targets. The clone had no locked copies beside it, so its lock checks were not
applicable; they pass in the project's own checkout. With release 3.0 CI took 1,112 s, and the
flows of releases 1.0, 2.0 and 3.0 through placement now run in ``make signoff`` only.

The whole sign-off
------------------

``make signoff`` on a clean checkout of commit da8a03c with an empty build folder took 9,280 s. It
rebuilt the six layouts, and the derivative's final DEF gave the same figures (record 23 of 23
against the rows that this run wrote)::

    SIGNOFF PASS shiraz_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiraz_awg_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check of the five releases passed with the checks' new options absent, and of the
derivative's checks only the clock report failed, with the same 94.9 ps, so ``make signoff`` ended
with a failure.

Not run: ``make long-clock-report-fail`` (it needs the release 1.2 build).
