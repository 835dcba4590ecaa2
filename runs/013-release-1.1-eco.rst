============================
Run 013: the release 1.1 ECO
============================

Release 1.1 was made as an ECO on the routed database of release 1.0 (``make eco``): the patched
copy of the frozen sources was synthesized, the logic that differs was found and applied to the
1.0 database, proved, placed beside a locked start with the spare cells, routed, repaired in two
rounds, and written out with its hand-off views. The sign-off command was then run in full on
``shiraz_awg_eco1`` (``make signoff-run-eco``), once without and once with ``--record``, and the
project's checks ran on the ECO layout (``make signoff-checks-eco``). The figures below are from the
build of commit 8171e40, whose ECO the final run of release 1.1 builds again (run 014).

The start
---------

``make eco-start-check`` compared the start with the digests of one rebuild of release 1.0
(``runs/release-1.0-start.txt``) and the recorded tool versions before the patch::

    start: odb  build/flow/6_final.odb cc2daf82ee8381f5 recorded cc2daf82ee8381f5 PASS
    start: def  build/flow/6_final.def 77f344363532f624 recorded 77f344363532f624 PASS
    start: gds  build/flow/6_final.gds e672bd5e4e9a5417 recorded e672bd5e4e9a5417 PASS
    start: lef  build/flow/handoff/shiraz_awg.lef d28008a7aa3aab99 recorded d28008a7aa3aab99 PASS
    start: release 1.0: PASS

``make eco-start-check-fail`` moves one instance of the start DEF and stops the ECO::

    start: def  build/eco/damaged/6_final.def 13b1053a1b96a668 recorded 77f344363532f624 FAIL
    start: the layout is not release 1.0, so the ECO stops: FAIL

The GDS differs from build to build only in the dates of its headers, so its digest is taken with
them set to zero (``eco/gds_digest.py``).

The patch
---------

``eco/find_patch.py`` simulates both netlists from the same values on every register, input port
and macro output, with patterns aimed at rarely set nets, and cuts the cones of the changed
registers at nets equal in both. Where a changed register still reads its old D net in most
cases, it is driven by a mux on that net, and each such mux is proved by a small solver in the
finder. The first version, which only cut the cones, needed 539 new cells and removed 412; the
mux on the old D net brought that to 188 and 26. From the patch report::

    find_patch: 39 changed endpoints, 20 new registers, 124 cut nets, 188 cells added, 26 cells removed

The changed endpoints are the 20 new registers (``u_mix.clip[1:0]``, ``u_regs.offset_binary``,
``u_regs.clip_count[15:0]``, ``u_regs.status_sticky[4]``), ``u_mix.dac_data[15]`` and ``[31]``,
``u_regs.acknowledge_error`` and ``u_regs.acknowledge_rdata[15:0]``. No output port, macro input
or clock gate enable changed, and no register vanished. The patched database was proved equal to
the synthesized netlist of the patched RTL before placement, register by register with ``scan_en``
held at 0 (``tools/eco_equivalence.sh``), and a patch with two pins of one gate swapped failed the
proof.

Placement, spares, routing and repair
-------------------------------------

The placement stage held every start cell LOCKED and dont_touch, legalized the new cells (largest
move 10.8 um) and put in 462 spare cells in 42 clusters (84 ``INVx2``, 42 each of ``NAND2x1``,
``NOR2x1``, ``XOR2x1``, ``AO22x1``, ``AOI22x1``, ``OAI22x1``, ``TIEHIx1``, ``TIELOx1`` and
``SDFHx1``). The 62 new flip-flops (20 of the patch, 42 spares) joined the nearest leaf of the
free-running clk_core branch and the nearest clk_core chain; the longest chain now holds 401
flops. ``runs/images/013_spares.png`` shows the clusters and the new cells. The route stage
routed again the 604 nets whose pins had changed, and the router reported no violation.

The first complete build missed setup by 86 ps at SS, and the repair rounds stopped there. Three
causes were read off the paths and mended in the scripts:

- The patch stage put the clip flag registers at the mean of all their pins, which pulled them to
  the register file in the west, so the mixer's late sum net crossed the die twice. A new
  register now stands by its D input alone, so both clip flags are beside the mixer (the mixer's
  registers cluster at x = 177 um).
- A start net on a late path that takes new loads cannot be helped by sizing its dont_touch
  driver, and repair did not buffer it: the mixer's sum net went from 3 fF to 25 fF. The repair
  round now puts a buffer in front of the new loads of such a net (37 buffers in two rounds).
- Setup repair moves cells along late paths, and it moved a start gate by five sites, which the
  round's own check caught. Start cells are now LOCKED through the whole round and setup repair
  moves no cell.

A sign-off run on an earlier build also failed the electrical check: the spare flip-flops had
taken SE from the scan_en buffer nearest to them, whose net spans half the die (SE slew 454 ps
against 320). A new flip-flop now takes SE from the leaf of the flop it follows on its chain. In
the same run the gate-level bench failed from two random starts after it had passed, because the
op dispatcher read past the last op once the run had ended. The bench patch now stops the
dispatcher at the end of the run.

With these, the repair took two rounds and left no violation in the flow's own timing::

    eco repair: round 1 finds 100 setup, hold, slew and capacitance violations
    eco repair: 23 new loads of start cells on late paths put behind a buffer
    eco repair: round 1 leaves 21 violations
    eco repair: round 2 finds 21 setup, hold, slew and capacitance violations
    eco repair: 14 new loads of start cells on late paths put behind a buffer
    eco repair: round 2 leaves 0 violations

The frozen check and the ECO's goals
------------------------------------

The bounds were set from the patch report and the spare plan before the sign-off run (the
derivation is in ``signoff/shiraz_awg_eco1.toml``)::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 62 changes

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells added
     - at most 1,022
     - 866: 188 patch, 462 spares, 37 buffers in front of new loads, 179 repair buffers
   * - cells removed
     - at most 26
     - 26
   * - nets rerouted
     - at most 2,696
     - 1,087

The filler cells are removed for the new cells and placed again. The placement check does not
count filler cells (a trial with one filler cell moved showed no change), so they have no entry
under ``except``.

Worst paths through the new logic
---------------------------------

From an OpenROAD session on the final database with the hand-off parasitics (not the sign-off's
own figures, which differ by up to 1 ps), the worst setup slack at SS and hold slack at FF of
each group of changed endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS (ps)
     - hold FF (ps)
     - worst setup path
   * - ``u_regs.acknowledge_rdata``
     - +11.6
     - +45.7
     - ``u_regs.access_address[8]`` to ``acknowledge_rdata[11]``
   * - ``u_mix.dac_data``
     - +51.4
     - +23.5
     - ``u_gain0.out_valid[0]`` to ``dac_data[0]``
   * - ``u_mix.clip``
     - +60.2
     - +73.7
     - ``u_gain1.out_valid[0]`` to ``clip[0]``
   * - ``u_regs.clip_count``
     - +83.3
     - +59.6
     - ``u_regs.access_address[4]`` to ``clip_count[9]``
   * - ``u_regs.acknowledge_error``
     - +277.0
     - +61.5
     - ``u_regs.access_address[14]`` to ``acknowledge_error``
   * - ``u_regs.offset_binary``
     - +408.4
     - +64.8
     - ``u_regs.access_address[4]`` to ``offset_binary``

The clip flags reach the counters in the west with 304.1 ps to spare at SS, through 15 gates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 011)
     - release 1.1 (this run)
   * - setup slack, func, SS / FF (ps)
     - +41.5 / +356.9
     - +12.6 / +356.6
   * - hold slack, func, SS / FF (ps)
     - +41.3 / +16.8
     - +33.4 / +16.2
   * - setup slack, shift, SS / FF (ps)
     - +551.8 / +630.7
     - +551.8 / +630.7
   * - cells synthesized, placed
     - 39,359, 45,078
     - 38,775, 45,918
   * - registers
     - 7,123
     - 7,143, and 42 spare flip-flops
   * - utilization (final)
     - 59.3%
     - 59.7%
   * - wire length (um)
     - 366,158
     - 372,110
   * - power at the workload (mW)
     - 54.41
     - 54.55
   * - static IR drop, worst rail
     - 0.89% (5.58 mV)
     - 0.89% (5.59 mV)
   * - idle share, whole / standard-cell workload power
     - 2.90% / 8.61%
     - 3.11% / 9.18% (1.70 mW idle, the 62 new flip-flops on the free-running clock)
   * - clock insertion, every sink
     - 254 to 283 ps
     - 255 to 288 ps
   * - skew clk_core / clk_axi / clk_cmd (ps)
     - 58.7 / 33.5 / 35.9
     - 67.3 / 33.5 / 35.7
   * - SLVT share
     - 6.08% (2,741 of 45,078)
     - 6.20% (2,845 of 45,918)
   * - exceptions, timed endpoints
     - 14, 30,074
     - 15, 30,079
   * - untimed shift endpoints in a plain session
     - 8,837
     - 0
   * - mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The synthesized cell count is that of the patched RTL's own synthesis, which the sign-off's
equivalence check compares with the ECO netlist; the layout keeps release 1.0's cells but the 26
removed ones. The worst setup path of release 1.1 runs through the new read-back mux of the
register file; the worst hold path starts at a spare flip-flop, whose clock comes late from a
distant free-running leaf.

The sign-off
------------

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        11 of 11 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for shiraz_awg_eco1: run once with --record, and commit it

Every other check passed. The run with ``--record`` wrote the rows of ``shiraz_awg_eco1`` into
``runs/signoff.csv``, and the rows of ``shiraz_awg`` stayed as they were. The project's checks on
the ECO layout all passed: floorplan and scan targets, the four-state reset run on the RTL and the
netlist, the shift through all 20 chains, the SLVT share, the unit map, the clock report, the
views, and the hand-off timing with no untimed endpoint allowed::

    func SS    worst setup sign-off  12.6 ps  stand-alone  12.6 ps
               worst hold  sign-off  33.4 ps  stand-alone  33.4 ps
    shift SS   worst hold  sign-off  33.4 ps  stand-alone  33.4 ps
    shift FF   worst hold  sign-off  16.2 ps  stand-alone  16.2 ps
      untimed behind the 0 clock gates held open by scan_en: 0 clocked behind a gate, 0 launched only from behind one

Open
----

- The abstract LEF of release 1.1 does not equal release 1.0's by its digest, as the plan asked.
  The abstract carries the routed wires of the block as obstructions on M2 to M7 and the implant
  layers, and the ECO's routing takes 2,442 of those shapes away and adds 2,961.
  ``make eco-check-lef`` finds the size, every pin and its shapes equal line for line (263 pins),
  and counts the obstructions that moved by layer. A release 1.1 abstract that equals release 1.0's would have to leave out
  new wires, and it was not written.
- The spare flip-flops in the south band and the bank channels are up to 68 um from their leaf
  and take their clock up to about 50 ps after their chain neighbours. Before hold repair the
  worst hold endpoints were their scan inputs, and the repair added 85 hold buffers.
- The clock leaves of the DAC port registers also drive the new clip flags and the spare
  flip-flops at the east edge, and the DAC outputs' clock-to-output arcs grew by 16.4 to 20.7 ps
  at SS (451.8 ps at most, against 570).
- The flow's own timing of the final database read +1.5 ps of setup at SS where the sign-off read
  +12.6 ps, so the repair rounds stopped with little in hand.
