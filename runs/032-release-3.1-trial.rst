=============================================
Run 032: trial of the second low-power layout
=============================================

The trial laid out release 3.0's netlist with the two remedies that release 4.0 showed and no
change of release 3.1's own: chains stitched by clock branch, release 3.0's tree (no SLVT trunk),
release 4.0's balance stage as it stands and release 3.0's timing rounds (hold margin 2 ps), in
build/lp2-trial, on commit e1f7dc4::

    make lp2-check-netlist
    make lp2-trial
    make lp2-trial-signoff

``lp2-trial-signoff`` runs the sign-off's slack, corner, power and placement checks and its idle
power run on the trial layout. Those runs of a part are no sign-off, and their other checks did
not run.

Netlist
-------

Synthesis of release 3.0's sources gave release 3.0's netlist byte for byte::

    netlist build/lp2/flow/1_synth.v equals build/lp/flow/1_synth.v: PASS
    standard cells 34309, release 3.0 34309: PASS

Chains
------

The stitch by branch left the 20 chains and their ports as before. The chains of clk_cmd and
clk_axi hold 80 and 95 flops; the 18 chains of clk_core hold 345 to 430, against 385 or 386 in
release 3.0. 223 of the 7,092 scan links join two clock branches.

Clock
-----

Release 4.0's stage split 9 tree buffers and moved leaves in three rounds (36, 29 and 20 delay
buffers, 9 leaves hung higher), judging leaf means in steps of 19 to 30 ps. The clock report on
the hand-off SPEF::

    u_cg_engine0 skew                            72.5 ps                    <= 80.0 ps   PASS
    u_cg_engine1 skew                            74.7 ps                    <= 80.0 ps   PASS
    clk_core, all branches insertion, 6969 sinks 287.6 to 322.5 ps          <= 350.0 ps  PASS
    clk_core, all branches skew                  78.4 ps                    <= 80.0 ps   PASS
    clk_core, all branches spread of late arrivals 34.9 ps
    clk_core, all branches skew, release target  78.4 ps                    <= 75 ps     FAIL

The late arrivals of the two engines' branches spread by 29.6 and 31.1 ps alone. The regional
gates arrive at 35.3 to 35.7 ps, and the worst of the 158 leaf gates' enables has +38.9 ps.

Hold repair and its estimate
----------------------------

The stitch by branch took the hold buffers far below release 3.0's, above all on scan inputs
(``checks/hold_buffers.py`` on both final DEFs):

==================================  ===========  =====
hold buffers                        release 3.0  trial
==================================  ===========  =====
all                                 4,093        1,606
driving a scan input                2,282        367
on scan links                       2,967        423
from a port to a scan input         78           66
scan links with a hold buffer       2,266        352
==================================  ===========  =====

``lp2-hold-estimate`` compared the FF hold that repair sees before routing (placement estimate,
4_2_repair) with the extracted hold of the final layout, on the 10,980 register links whose launch
and capture clocks the balance stage left alone. Over all links the estimate is optimistic by 27.4
ps at the 99th percentile, mostly on long nets into SRAM write data that keep more than 35 ps of
extracted hold. Repair leaves only the links near its margin at the margin, and there::

    links near the repair margin of 20 ps
    estimate      links    mean  median     p90     p99     max     min     >5    >10    >20
    < 25 ps        1430     0.4     0.5     1.1     2.0     4.6    -8.4      0      0      0
    < 30 ps        2512     0.6     0.6     1.5     3.2     7.0   -17.7      4      0      0
    margin for 10 ps of extracted hold: 10 + 7.0 = 17.0 ps (worst optimism within 10 ps)

So 17 ps of repair margin gives 10 ps of extracted FF hold on links that the stage leaves alone.
The worst FF hold of the trial, +9.6 ps, is on a scan link whose capture leaf the stage delayed.
The flow repairs hold on global routes with the same margin, so the figure holds for the two
repairs together, not for the repair after the tree alone.

Timing and power
----------------

==========================================  ==============================  ==============================
figure (sign-off, SS unless named)          release 3.0 (runs 024, 025)     trial
==========================================  ==============================  ==============================
setup, func                                 +21.5 ps                        +16.1 ps (TT +256.1, FF +315.1)
hold, func, SS / FF                         +41.3 / +15.0 ps                +37.1 / +9.6 ps
shift setup                                 +523.8 ps                       +553.1 ps
standard-cell power, workload               12.96 mW                        12.745 mW
clock / sequential / combinational          2.77 / 4.47 / 5.72 mW           2.614 / 4.478 / 5.653 mW
leakage (in the groups)                     0.17 mW                         0.178 mW
standard-cell power, idle                   1.066 mW                        1.063 mW
cell_area_um2                               6,565.75 um2                    6,353.4 um2
==========================================  ==============================  ==============================

The worst FF hold is from ``u_engine1.g_slot[2].word[26]`` to the scan input of
``u_engine1.g_slot[2].word[55]``.

Targets
-------

- Hold buffers (1,606 and 367), cell area, workload and idle power are met by the stitch alone.
  Fewer buffers on the scan links give back about 200 um2 and 0.2 mW.
- clk_core skew misses by 3.4 ps. It is in reach: the derivation in the specification (Layout of
  release 3.1) needs a spread of late arrivals of about 29 ps, against 34.9 here, and the stage
  judges leaf means with steps of 19 ps and more, so leaves with early or late sinks stay outside.
  A stage that judges each leaf's earliest and latest sink with finer steps is the fix.
- FF hold misses +10 ps by 0.4 ps, on a link whose capture clock the stage moved after the
  timing rounds of the tree. Timing rounds that repair FF hold to 10 ps after the stage fix it.
- The estimate supports a repair margin of 17 ps before routing, 3 ps below release 3.0's.
