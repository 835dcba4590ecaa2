=============================================
Run 022: trial of the low-power layout (3.0)
=============================================

The trial measured where the standard-cell power of release 1.2 goes and bounded each lever of
release 3.0. It rests only on the 1.2 layout and the 1.2 RTL, so no figure in it depends on the
3.0 RTL, which was written at the same time. It read the sign-off's power runs of the 1.2 layout at the
workload and in idle (``signoff run signoff/shiraz_awg_eco2.toml --only power``, the second with
``-D power_run=idle``), summed their instance power by unit and group, and counted the registers
of the 1.2 RTL under the locked bench. The scripts are in ``lp/trial`` and run with
``make trial TRIAL_WORKLOAD=<folder> TRIAL_IDLE=<folder>`` on the two sign-off output folders.

Power by group and unit
-----------------------

A cell is in the clock group when it lies on a clock net between a clock port and the clock pins
(tree buffers and inverters, the regional gates), in the sequential group when it is a flip-flop,
and in the combinational group otherwise. Macros are left out. These groups equal the sign-off's
own to the microwatt, and the sums equal ``power_mw - macro_power_mw - pad_power_mw``, which the
script checks within 1% (``make trial-units-fail`` holds a report 5% higher, and fails)::

    standard cells 18.4724 mW, report 18.4724 mW (power - macro - pad), +0.00 %: PASS
    standard cells 1.6961 mW, report 1.6961 mW (power - macro - pad), +0.00 %: PASS

.. list-table::
   :header-rows: 1

   * - group (mW, SS)
     - workload
     - idle
   * - clock
     - 4.091
     - 0.608
   * - sequential
     - 8.091
     - 0.731
   * - combinational
     - 6.291
     - 0.357
   * - standard cells
     - 18.472
     - 1.696
   * - of which leakage
     - 0.273
     - 0.412

Only registers and macros keep their unit in the layout's instance names. Every other logic cell
takes the unit of most of the registers and macros that it reaches through logic, as the unit
check does, so 10.41 of the 18.47 mW are placed by reach. The clock tree, the regional gates and
the spare cells have rows of their own, and ``other`` holds the cells that reach no register.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - clock
     - sequential
     - combinational
     - workload
     - idle
   * - clock tree
     - 4.077
     -
     -
     - 4.077
     - 0.606
   * - u_interp0 / u_interp1
     -
     - 1.335 / 1.370
     - 2.096 / 2.121
     - 3.431 / 3.491
     - 0.125 / 0.110
   * - u_engine0 / u_engine1
     -
     - 1.097 / 1.125
     - 0.364 / 0.327
     - 1.461 / 1.451
     - 0.030 / 0.022
   * - u_coef_store
     -
     - 1.231
     - 0.009
     - 1.240
     - 0.013
   * - u_shape_store
     -
     - 0.534
     - 0.273
     - 0.807
     - 0.005
   * - u_gain0 / u_gain1
     -
     - 0.235 / 0.233
     - 0.372 / 0.400
     - 0.606 / 0.633
     - 0.018 / 0.021
   * - u_sequencer
     -
     - 0.203
     - 0.087
     - 0.290
     - 0.012
   * - u_regs
     -
     - 0.253
     - 0.019
     - 0.272
     - 0.272
   * - u_cmd_queue
     -
     - 0.172
     - 0.056
     - 0.228
     - 0.167
   * - u_desc_table
     -
     - 0.111
     - 0.018
     - 0.129
     - 0.107
   * - u_mix
     -
     - 0.054
     - 0.073
     - 0.127
     - 0.038
   * - u_axi_port, u_timebase, u_clock_enables, resets
     -
     - 0.099
     - 0.031
     - 0.130
     - 0.106
   * - spare cells, regional gates, other
     - 0.014
     - 0.040
     - 0.047
     - 0.101
     - 0.044

In idle the interpolators draw nothing but leakage (0.235 mW), and the
free-running units (``u_regs``, ``u_cmd_queue``, ``u_desc_table``, ``u_axi_port``) with the clock
tree make up most of the rest.

Register census
---------------

The 1.2 RTL was read by Yosys (``read_slang``, then ``proc``, ``flatten``, ``memory``, ``opt``
and ``opt_dff``), which leaves each register with its load condition as an enable. The clock,
enable, reset and output of each register were named, counters added for every edge of its own
clock, and the rewritten RTL run under the locked bench in Verilator, in the workload and the idle
test, counting in the bench's window (2658 to 4658 ns in both). Both runs end in ``BENCH PASS``.
The census holds 7,328 register bits against 7,185 flip-flops in the layout, and 5,437 bits were
matched to a layout flip-flop by name. A register behind a closed regional gate sees no edge and
is counted as not clocked. The load condition of a register with a synchronous reset includes the
reset.

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - gateable
     - load false (workload)
     - value change (workload)
     - not clocked (idle)
     - load false (idle)
   * - u_coef_store
     - 1280
     - 1280
     - 1.000
     - 0.000
     - 1.000
     -
   * - u_engine0 / u_engine1
     - 1129
     - 940
     - 0.900 / 0.894
     - 0.043 / 0.046
     - 1.000
     -
   * - u_interp0 / u_interp1
     - 974
     - 0
     -
     - 0.263 / 0.265
     - 1.000
     -
   * - u_shape_store
     - 480
     - 448
     - 0.732
     - 0.131
     - 1.000
     -
   * - u_regs
     - 263
     - 144
     - 1.000
     - 0.000
     - 0.000
     - 1.000
   * - u_cmd_queue
     - 200
     - 128
     - 0.375
     - 0.064
     - 0.000
     - 0.500
   * - u_gain0 / u_gain1
     - 198
     - 0
     -
     - 0.408 / 0.416
     - 1.000
     -
   * - u_sequencer
     - 189
     - 62
     - 0.751
     - 0.084
     - 1.000
     -
   * - u_desc_table
     - 132
     - 128
     - 0.875
     - 0.028
     - 0.000
     - 1.000
   * - u_axi_port
     - 95
     - 80
     - 1.000
     - 0.000
     - 0.000
     - 1.000

A register is gateable when it has a load condition and its group (one RTL name in one clock
region, with the same count of closed edges) holds at least 8 bits, which gives 166 leaf gates,
80 of them for the coefficient words. The request capture and acknowledge registers of ``u_regs``
are left out. Counters with an extracted enable are still counted, so lever 1 is an upper bound.

Clock pin energy
----------------

A still ``SDFHx1_ASAP7_75t_R`` (neither D nor QN moving in the window) draws 0.959 uW of internal
power at 1 GHz in the sign-off, that is 0.96 fJ a cycle. This is the kit's SS Liberty at about
20 ps of clock slew: the CLK tables of the state with QN low add to 0.20 + 0.28 fJ on VDD and
0.28 + 0.20 fJ on VSS, and the state with QN high to 0.72 fJ. Each register's share of the leaf
buffer and net is the internal and switching power of the tree cell that drives its clock net,
divided by the number of clock pins on that net (0.4 uW for a median pin). A leaf gate is charged
with the internal power of an open regional gate and one leaf share, 1.7 uW whenever its branch
is clocked.

Bounds by lever
---------------

.. list-table::
   :header-rows: 1

   * - lever
     - workload (mW)
     - idle (mW)
     - basis
   * - 1, leaf gates
     - 4.890
     - 0.149
     - clock pin and leaf share x share with load false, less 166 gates (0.276 / 0.020)
   * - of which free-running outside ``u_regs``
     - 0.223
     - 0.082
     - ``u_desc_table`` 128 bits, ``u_cmd_queue`` 64 bits
   * - spare flip-flops tied off
     - 0.041
     - 0.041
     - 42 spare flip-flops on the free-running branch
   * - 2, new load conditions
     - 0.538
     - 0
     - coefficient stage 320 bits (word change 0.177), carried gain 256 (0.185), lane phase and gain 80 (0.122)
   * - 3, shorter busy nets
     - 0.139 (at most 0.907)
     - 0
     - wire part of nets of 50 um or more among the busy nets
   * - 4, trees for power (estimate)
     - 0.15 to 0.22
     - 0.03 to 0.05
     - 20 to 30% of the upper tree (0.739 / 0.169 mW)
   * - 5, threshold recovery
     - 0.111 (at most 0.182)
     - 0.166 (at most 0.287)
     - SLVT to LVT (every LVT and SLVT cell to RVT)
   * - needed
     - 1.87
     - 0.17
     - 18.47 to 16.6 mW, 1.70 to 1.53 mW

At the workload the bounds are far above what is needed. The coefficient store alone (1.744 mW,
never written in the workload) and the engines' registers with a load condition (prefetch slots,
pending contexts and the rest, 2.34 mW) cover the 1.87 mW, so the workload target does not hang
on lever 2, 3 or 4.

In idle lever 1 is short. Its bound is 0.149 mW against 0.17 mW: ``u_regs`` gives 0.069,
``u_desc_table`` 0.054, ``u_cmd_queue`` 0.027 and ``u_axi_port`` 0.019, less 0.020 for the gates.
The free-running registers outside ``u_regs`` that review P1 asked for give 0.082 mW (plus 0.019
in ``u_axi_port``), not 0.13. Tying off the spare flip-flops' clock pins brings lever 1 to
0.19 mW, only 0.02 mW above the target, and that is an upper bound. Levers 2 and 3 give nothing in
idle. Leakage is small at the workload (0.27 mW, 1.5%) but not in idle: 0.41 mW, 24% of the idle
power, 0.20 mW of it in SLVT cells and 0.235 mW in the interpolators, which idle behind their gate.
The idle target is therefore reached only with threshold recovery (lever 5, up to 0.17 mW by
SLVT to LVT alone) added to lever 1, so the plan must make lever 5 an idle lever with its own
figure, and should judge the idle power after recovery, not after gating alone. The mixer and
timebase registers (0.038 and 0.042 mW idle, no load condition) are a further candidate.

Lever 3 and the coefficient stage
---------------------------------

Standard-cell nets that toggle at least once in four cycles switch 3.20 mW at the workload, 0.91 mW
of it in their wires, mostly in short local nets (4 um on average). Nets of 50 um or more carry
0.139 mW of wire power. By the plan's kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - nets
     - switching (mW)
     - wire part (mW)
     - wire part, 50 um or more
     - mean length (um)
   * - interpolator outputs into the gains
     - 165
     - 0.093
     - 0.066
     - 0.043
     - 30.9
   * - sample windows
     - 416
     - 0.207
     - 0.075
     - 0.002
     - 12.0
   * - alignment mux outputs
     - 135
     - 0.020
     - 0.009
     - 0.000
     - 5.7
   * - coefficient stage into the multipliers
     - 6
     - 0.005
     - 0.002
     - 0.000
     - 20.1

The coefficient stage changes once a segment (0.056 bit changes a cycle), so its 85 um to the
multipliers costs almost no power. A floorplan change is worth at most the interpolator outputs'
0.04 mW.

Change of plan
--------------

The idle bound of lever 1 falls short, so the levers were changed before the layout. Threshold
recovery (lever 5) is an idle lever with a figure of its own: after timing repair the layout swaps
SLVT and LVT cells towards RVT where slack allows, and the idle power is judged on that layout.
The spare flip-flops get their clock pins tied off, as planned. The floorplan stays that of the
drop-in of release 2.0, because lever 3 is worth at most 0.04 mW and the unit places then need no
new judgement. Levers 1 and 2 are as planned, with the free-running registers outside ``u_regs``
gated.

Not run
-------

The trial built no layout. The leaf-gate bound assumes that a gated register's share
of its leaf buffer goes with it, which overstates it, and counts counters and small groups that
the plan may leave ungated. Lever 4 is an estimate from the tree's split between leaf and upper
levels, not a trial tree. The 1,891 census bits without a layout match take a scan flip-flop's
clock power and no leaf share. Glitches are not counted, as in the sign-off.
