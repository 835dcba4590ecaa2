============================
Shiraz-AWG integration notes
============================

Block
=====

``shiraz_awg`` is one pulse generator channel, hardened once as a flat ASAP7 block and placed 64
times on the chip. Each copy takes its own three clocks and three resets, its own command stream
and AXI4-Lite port, and drives its own DAC serializer, which abuts the east edge of the block. The
copies are identical and share no logic, so the views below serve all 64. The function and the
registers are given in the specification and the interface reference.

The die is 181.1 x 129.3 um (1.4:1). Signals use M2 to M7 inside the block, and M8 and M9 carry its
power mesh, so chip signals must not cross the block on M8 or M9.

Views
=====

The views are built by ``make handoff`` from the final database of the block.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - content
   * - layout
     - ``shiraz_awg.gds``
     - the final layout with the kit's cell layouts merged in. The three SRAM masters
       (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_64x64``) stay empty cells, because
       the kit has no layout for them.
   * - abstract
     - ``shiraz_awg.lef``
     - outline, pins, routing obstructions and the supply pins on M9
   * - timing model
     - ``shiraz_awg_slow.lib``, ``shiraz_awg_fast.lib``
     - one model per corner (SS 0.63 V 100 C, and FF), extracted with the final parasitics. The
       input driving cells of the constraints are left out, so that the chip's own drivers count.
   * - netlist
     - ``shiraz_awg.v``
     - flat gate-level netlist without tap and fill cells
   * - parasitics
     - ``shiraz_awg_slow.spef``, ``shiraz_awg_fast.spef``
     - extracted from the final layout. ASAP7 has one set of extraction rules, so both files hold
       the same parasitics and the corners differ in their cells only.
   * - constraints
     - ``shiraz_awg_func.sdc``, ``shiraz_awg_shift.sdc``
     - one file per mode, with the constraint files that they source in ``constraints/`` beside
       them

The constraints count port delays from the mean clock arrival at the block's port registers. They
measure that arrival with a procedure of the sign-off installation, found through ``SIGNOFF_HOME``
or the ``signoff`` command on the path, so they must be read where that installation is present.

Clocks
======

=========  =========  ==========================================================================
clock      period     source and relation at the block's pins
=========  =========  ==========================================================================
clk_core   1.000 ns   the chip's DAC clock generator, half the DAC rate
clk_axi    2.000 ns   divided from clk_core, each rising edge on a rising edge of clk_core
clk_cmd    1.333 ns   the control processor, asynchronous to both
=========  =========  ==========================================================================

All three clock pins are within 2 um of the middle of the south edge, and the root of each tree
is at its pin. clk_axi and clk_core must arrive edge aligned at the pins. The paths between them
(the request and acknowledge of the register port) are timed as ordinary synchronous paths with
both clocks defined at the ports with no offset, and the block balances its own two trees against
each other. Any offset between the two clocks at the pins is therefore not covered by the block's
timing and comes straight off the slack of those paths. Either phase of clk_core can carry the
clk_axi edges. clk_cmd meets the other two only in the command queue, through synchronizers.

The port budgets below count from the mean clock arrival at the block's port registers, not from
the clock pins. The chip must therefore clock the logic on the far side of each interface at the
block's insertion delay, which is given by the timing model and by the project's clock report. The
block's target is an insertion delay of at most 350 ps. The signed-off layout has a mean arrival
at its registers of 266 ps in clk_core at the slow corner, and 252 to 280 ps over all sinks.

In ``shift`` all three clock pins carry the 100 MHz test clock.

Resets
======

``rst_core_n``, ``rst_axi_n`` and ``rst_cmd_n`` are active low and belong to clk_core, clk_axi
and clk_cmd. Each is asserted asynchronously and released through a synchronizer inside the block,
so the chip can drive them from any domain, but every low pulse is a reset and the inputs must be
free of glitches. The path from each reset pin to its synchronizers is bounded to 0.7 ns inside the
block. Each reset must be held for at least four cycles of its own clock with that clock running,
because assertion also passes through the synchronizer and the block's registers reset
synchronously.

The block needs no order between the three resets. The AXI port takes no transfer until both
``rst_axi_n`` and ``rst_core_n`` are released, and ``cmd_ready`` stays low until both
``rst_cmd_n`` and ``rst_core_n`` are released. At power-up all three are asserted together with the
clocks running and released in any order. The memories and the coefficients have no defined
content after power-up and keep their content through any reset, so software loads them over the
register port after release.

A reset of one domain alone has these effects at the chip level. ``rst_core_n`` stops every
segment, clears the command queue and answers a transfer in progress on the register port with
SLVERR, even if the core had already performed a write. ``rst_axi_n`` abandons an outstanding
transfer with no response, so the interconnect must not wait for one across that reset.
``rst_cmd_n`` discards the commands in the queue, including any taken in the two clk_cmd cycles
before ``cmd_ready`` falls. The exact port timing is given in the interface reference.

After a scan shift the flip-flops hold scan data and the synchronizer stages arbitrary values, so
every domain must be reset before functional use.

Ports
=====

The block was closed against these budgets and loads. Inputs are driven by ``BUFx4_ASAP7_75t_R``,
and the minimum external delay is 0 on every port. Every port meets one buffer inside the block
and nothing else. Each output comes from a flip-flop through that buffer, except ``scan_out``,
which passes its AND with ``scan_en`` first.

==========  =========================================  ======  ============  ============================  =====
interface   ports                                      edge    clock         budget (func)                 load
==========  =========================================  ======  ============  ============================  =====
DAC         ``dac_data[31:0]``, ``dac_valid``          east    clk_core      output 400 ps                 4 fF
command     ``cmd_valid``, ``cmd_data[63:0]``,         west    clk_cmd       input and output 600 ps       10 fF
            ``cmd_ready``
register    ``axi_*`` (AXI4-Lite, 16-bit address,      west    clk_axi       input and output 800 ps       10 fF
            32-bit data)
timebase    ``timebase_sync``                          south   clk_core      input 500 ps
resets      ``rst_core_n``, ``rst_axi_n``,             south   asynchronous  0.7 ns to the synchronizers
            ``rst_cmd_n``
scan        ``scan_in[19:0]``, ``scan_out[19:0]``      south   chain clock   a fifth of the chain period   10 fF
test        ``scan_en``                                south   static
==========  =========================================  ======  ============  ============================  =====

The command pins lie in the north part of the west edge, beside the command queue, and the AXI
pins below them. In ``shift`` every input and output has a budget of 2 ns against the 10 ns test
clock. ``scan_en`` is held static in each mode (0 in ``func``, 1 in ``shift``), so it has no
budget, and it must settle before the first edge of either mode.

Scan
====

The block has 20 scan chains, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains do
not mix clocks. In shift mode ``scan_en`` is 1, the three clock pins carry the 100 MHz test clock,
and ``scan_en`` also holds the five regional clock gates open. Only ``func`` and ``shift`` are
constrained.

=========  ========  ===========================================
chain      clock     flip-flops
=========  ========  ===========================================
0          clk_cmd   80
1          clk_axi   95
2 to 19    clk_core  about 384 each, split west to east by position
=========  ========  ===========================================

Each ``scan_out`` is the AND of its chain's last flip-flop and ``scan_en``, so it reads 0 whenever
``scan_en`` is 0. The synchronizer stages are off the chains. The kit's scan flip-flop has only an inverted output,
which feeds the next scan input, so every stage inverts. A bit shifted through a chain of odd
length arrives inverted at ``scan_out``, and the pattern generator must take the inversion of each
stage into account. The scan step writes the order and length of every chain into its report
(``scan_chains.txt``).

Power
=====

The block's supply pins are the VDD and VSS straps of its M9 mesh (1.6 um wide, pitch 10.8 um),
and the block has no supply pins on any other layer. The chip grid connects to these straps.

The static IR drop target of the block is 3% of the supply on each rail at the slow corner
(18.9 mV at 0.63 V), measured from its M9 pins. This 3% is the block's own whole budget. At the
chip level the drops of the levels add, so the chip grid must deliver the supply to the M9 pins of
every copy within its own share and leave the block the whole 3%. The block's analysis takes 4 mW
for each shape bank at full read rate and 2 mW each for the descriptor table and the command
queue, 36 mW for the macros of one copy (57 mA). For 64 copies at full read rate that is 2.3 W of
macro power alone, before the standard cells (18.3 mW a copy at the sustained workload, 1.6 mW
idle, at the slow corner).

SRAM views
==========

The kit has a typical Liberty view only for the three SRAM macros, and no layout. The block uses
that one view at both corners, with the macros' own delays derated by 10% either way, and takes
the macro power figures above as given. Timing through the macros, the balance of the macro clock pins
and every power and IR drop figure that includes the macros rest on these views, so they are
estimates. The chip's GDS merge must supply the macro layouts for the empty cells named above.

Status
======

The block is signed off: the sign-off command passed on the routed layout in both modes at the slow
and fast corners, with power, static IR drop, DRC, LVS, the gate-level simulations and the
equivalence of the final netlist, and the project's own checks passed too. The RTL is frozen, and
the views of ``make handoff`` describe that layout. Its die is 181.062 x 129.33 um.

Hand-off constraints
====================

``shiraz_awg_func.sdc`` and ``shiraz_awg_shift.sdc`` each hold one mode in a single file that
reads on the hand-off views alone. Every value is resolved, and object lists name the
netlist's ports, pins and cells. A file contains, in this order:

- the three clocks with their uncertainties, propagated because the trees are built
- on-chip variation with 5% early and late derates on cells and nets, and 10% on the cell
  delays of the SRAM macros
- the ``BUFx4_ASAP7_75t_R`` driver on every input and the output loads (4 fF on the DAC
  pins, 10 fF elsewhere)
- the case analysis on ``scan_en``
- the port delays as numbers
- the crossing and reset exceptions, each with its written reason as a comment

The port budgets count from the clock arrival at the register nearest the mean arrival of the
clock on the final layout. An input delay is the budget plus that arrival, and an output delay
is the budget less the arrival, because the outside register is clocked at it. The early
arrival goes into ``-min`` and the late one into ``-max``. These numbers differ between the
corners, so each file holds both sets, and the reading session must set the Tcl variable
``timing_corner`` to ``slow`` or ``fast`` before ``read_sdc``. Without it the file stops with
an error. The mean arrivals, measured on the hand-off views of the run 005 layout (commit
883cead), are:

=========  ========  ========
clock      slow      fast
=========  ========  ========
clk_core   249.7 ps  147.9 ps
clk_axi    261.0 ps  158.2 ps
clk_cmd    266.2 ps  155.7 ps
=========  ========  ========

Recovery and removal checks are not part of an SDC. A session that should see the reset paths
must turn them on (``sta_recovery_removal_checks_enabled`` in OpenSTA).

The files were checked by timing the hand-off views without the sign-off command, in ``sta``
with the hand-off netlist, the kit's Liberty of the corner (cells and the three macros), the
hand-off SPEF and the written SDC, one mode and corner a session (``make
check-handoff-timing`` on commit f030b75, against the sign-off report of run 005). The worst slacks of the sign-off report were met within 2 ps except
where noted, and no constraint matched nothing.

=====  ======  ===============  ==================  ===============  ==================
mode   corner  setup sign-off   setup stand-alone   hold sign-off    hold stand-alone
=====  ======  ===============  ==================  ===============  ==================
func   SS      41.5 ps          41.5 ps             41.3 ps          41.3 ps
func   FF      356.9 ps         356.9 ps            16.8 ps          16.8 ps
shift  SS      551.8 ps         551.8 ps            41.3 ps          51.7 ps (note)
shift  FF      630.7 ps         630.7 ps            16.8 ps          18.4 ps (note)
=====  ======  ===============  ==================  ===============  ==================

In ``shift`` OpenSTA passes no rising edge through an ICG whose SE input is held at 1, so the
registers behind the five regional clock gates (8,705 endpoints) and the 132 endpoints fed only
from them are untimed in a plain session. The sign-off times them, and the worst hold endpoint
of both shift corners lies among them, so the stand-alone hold figure in shift covers the
ungated registers only. Every other endpoint was constrained in both modes.
