====================
Shiraz-AWG interface
====================

``shiraz_awg`` has four functional interfaces. Commands arrive on a 64-bit valid and ready stream
in the clk_cmd domain. Registers, interpolator coefficients and shape memory are reached through an
AXI4-Lite port on clk_axi. Samples leave on the DAC bus on clk_core, and ``timebase_sync`` loads the
timebase. Cycles, the timebase and the rules by which a command becomes a segment are defined in the
specification. Additions of release 1.1 are marked (new in 1.1), and those of release 1.2 (new in 1.2).
The 1.2 GHz grade of release 2.0, the low-power layout of release 3.0 and the long-shape derivative
of release 4.0 are given in sections of their own at the end.

Ports
=====

Budgets are the external input and output delays of the constraints in ``func``, counted from the
mean clock arrival at the port registers. The inputs are driven by ``BUFx4_ASAP7_75t_R``. The DAC
outputs drive 4 fF and the other outputs 10 fF. In ``shift`` every input and output has 20% of the
10 ns test period (2 ns) as its budget. Outputs marked registered come straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 17 43

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 1.000 ns
   * - ``clk_axi``
     - in
     - 1
     -
     -
     - register port clock, 2.000 ns, synchronous 2:1 with clk_core
   * - ``clk_cmd``
     - in
     - 1
     -
     -
     - command clock, 1.333 ns, asynchronous to both
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - 0.7 ns to its synchronizer
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - asynchronous
     - 0.7 ns to its synchronizer
     - AXI port reset, active low
   * - ``rst_cmd_n``
     - in
     - 1
     - asynchronous
     - 0.7 ns to its synchronizer
     - command stream reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - clk_cmd
     - input 600 ps
     - a command is offered
   * - ``cmd_data``
     - in
     - 64
     - clk_cmd
     - input 600 ps
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - clk_cmd
     - output 600 ps
     - the queue takes a command, registered
   * - ``axi_awvalid``
     - in
     - 1
     - clk_axi
     - input 800 ps
     - write address valid
   * - ``axi_awaddr``
     - in
     - 16
     - clk_axi
     - input 800 ps
     - write byte address
   * - ``axi_awready``
     - out
     - 1
     - clk_axi
     - output 800 ps
     - write address taken, registered; in releases 3.2 and 4.1 gated low in reset (Resets)
   * - ``axi_wvalid``
     - in
     - 1
     - clk_axi
     - input 800 ps
     - write data valid
   * - ``axi_wdata``
     - in
     - 32
     - clk_axi
     - input 800 ps
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - clk_axi
     - input 800 ps
     - byte strobes, 4'hF for a valid write
   * - ``axi_wready``
     - out
     - 1
     - clk_axi
     - output 800 ps
     - write data taken, registered; in releases 3.2 and 4.1 gated low in reset (Resets)
   * - ``axi_bvalid``
     - out
     - 1
     - clk_axi
     - output 800 ps
     - write response valid, registered; in releases 3.2 and 4.1 gated low in reset (Resets)
   * - ``axi_bresp``
     - out
     - 2
     - clk_axi
     - output 800 ps
     - write response, OKAY or SLVERR, registered
   * - ``axi_bready``
     - in
     - 1
     - clk_axi
     - input 800 ps
     - write response taken
   * - ``axi_arvalid``
     - in
     - 1
     - clk_axi
     - input 800 ps
     - read address valid
   * - ``axi_araddr``
     - in
     - 16
     - clk_axi
     - input 800 ps
     - read byte address
   * - ``axi_arready``
     - out
     - 1
     - clk_axi
     - output 800 ps
     - read address taken, registered; in releases 3.2 and 4.1 gated low in reset (Resets)
   * - ``axi_rvalid``
     - out
     - 1
     - clk_axi
     - output 800 ps
     - read data valid, registered; in releases 3.2 and 4.1 gated low in reset (Resets)
   * - ``axi_rdata``
     - out
     - 32
     - clk_axi
     - output 800 ps
     - read data, registered
   * - ``axi_rresp``
     - out
     - 2
     - clk_axi
     - output 800 ps
     - read response, OKAY or SLVERR, registered
   * - ``axi_rready``
     - in
     - 1
     - clk_axi
     - input 800 ps
     - read data taken
   * - ``dac_data``
     - out
     - 32
     - clk_core
     - output 400 ps
     - ``[15:0]`` lane 0 (the earlier sample), ``[31:16]`` lane 1, registered
   * - ``dac_valid``
     - out
     - 1
     - clk_core
     - output 400 ps
     - samples valid, registered
   * - ``timebase_sync``
     - in
     - 1
     - clk_core
     - input 500 ps
     - timebase load, registered at the port, active high, or active low with
       ``CTRL.sync_active_low`` (new in 1.2)
   * - ``scan_en``
     - in
     - 1
     - test
     - shift only
     - shift enable and test enable of the clock gates, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 20
     - chain clock
     - a fifth of the chain's clock period
     - chain inputs, chain i on bit i (chain 0 clk_cmd, chain 1 clk_axi, chains 2 to 19 clk_core)
   * - ``scan_out``
     - out
     - 20
     - chain clock
     - a fifth of the chain's clock period
     - chain outputs, chain i on bit i

The port has no AXI protection inputs.

Command stream
==============

A command transfers at each rising edge of clk_cmd at which ``cmd_valid`` and ``cmd_ready`` are
both 1. The queue keeps commands in arrival order in a 64x64 register file and holds exactly 64
commands that the sequencer has not yet taken, the head included. ``cmd_ready`` is registered and
is 0 while 64 are held.

A command taken at a clk_cmd edge is written at the next clk_cmd edge, and its write pointer passes
a two-flop synchronizer into clk_core at the second or third clk_core edge after that.
``STATUS.queue_not_empty`` rises one cycle later, and the head is presented one cycle after that. A
free sequencer first examines the head 2 cycles after the flag rises while its region runs, and 3
cycles after it if the region is gated off. After a pop the next head is presented 3 cycles later
when more commands are queued, which is in time for the next examination. The lead of a command
counts from the cycle in which the sequencer examines it, so a command must be sent early enough to
reach the head with a lead of at least ``MIN_LEAD`` (10), behind whatever is queued before it.

=========  ==============  ==================================================================
bits       field           meaning
=========  ==============  ==================================================================
[63:32]    start           start cycle, compared with the timebase as a signed difference
[31]       lane            start lane, 0 for the first sample of the cycle, 1 for the second
[30:24]    descriptor      descriptor index, 0 to 127
[23:8]     gain            signed Q1.15
[7:4]      phase           start phase in sixteenths of a sample, selects coefficient set p
[3]        default gain    1 uses the descriptor's default gain in place of [23:8]
[2:0]      reserved        written as 0, ignored
=========  ==============  ==================================================================

Timebase
========

``timebase_sync`` is registered at the port. With ``CTRL.sync_active_low`` at 0 the line is active
high. With the bit at 1 (new in 1.2) the port register samples the inverse of the line, which is then
active low. If the line is sampled active at edge e, the timebase reads the value of
``TIMEBASE_LOAD`` in cycle e + 1 and counts on from there. The input is level sensitive. Each edge
at which it is sampled active loads again, and holding it active holds the timebase at the load
value. Each load drops the pending segments as described under Requests that meet.

=======================  ====  ============
``sync_active_low``      line  sampled as
=======================  ====  ============
0                        1     active
0                        0     inactive
1 (new in 1.2)           0     active
1 (new in 1.2)           1     inactive
=======================  ====  ============

The inversion lies ahead of the port register's reset, so a core reset clears the register in
either polarity and never loads the timebase. The load latency, the level sensitivity and the reset
value are the same in both polarities. With the bit at 0 every output is exactly as in release 1.1.

Polarity changes (new in 1.2)
-----------------------------

The port register samples the line at each edge with the polarity that ``CTRL`` holds in the cycle
before that edge. The core serves a ``CTRL`` write at an edge w as given under Transfers, so edge w
still samples the line with the old polarity, and edge w + 1 with the new one.

A write that changes the bit while the line idles therefore starts or ends a held load. If the idle
line is now sampled active, the timebase reads ``TIMEBASE_LOAD`` from cycle w + 2 on. If the write
ends a held load, the timebase reads ``TIMEBASE_LOAD`` for the last time in cycle w + 1 and reads
``TIMEBASE_LOAD`` + 1 in cycle w + 2. With the port idle, cycle w + 2 is the cycle in which
``axi_bvalid`` rises, 8 clk_core cycles after the clk_axi edge that raised ``axi_awvalid`` and
``axi_wvalid``. A write of 1 while an active-high line idles low thus loads the timebase in every
cycle until the line rises or a write of 0 ends the load, and on an active-low line idling high a
write of 0 does the same.

Bring-up (new in 1.2)
---------------------

The polarity is written after the power-up reset and before the ``timebase_sync`` pulse that aligns
the channels, and no command is sent before that pulse. Until the bit is set, an active-low line
idling at 1 holds the timebase at ``TIMEBASE_LOAD``, and each load of that hold drops whatever the
sequencer has taken. Software brings a channel up in this order.

#. The power-up reset, with ``rst_core_n`` and ``rst_axi_n`` asserted together (integration notes,
   Resets), clears ``CTRL``.
#. A read of ``CLIP_COUNT`` tells release 1.0, which answers SLVERR, from the later releases.
#. ``CTRL.sync_active_low`` is written as 1 and read back. Release 1.2 reads 1, and release 1.1
   reads 0, because the bit is reserved there.
#. On an active-high line the bit is written back to 0. The write of 1 started a held load on the
   line idling low, and the write of 0 ends it. On an active-low line the bit stays 1, which ends
   the load that the line idling at 1 has held since the reset.
#. ``TIMEBASE_LOAD`` is written, and the chip sends the aligning pulse. The pulse must be sampled
   at edge w + 1 or later, w being the edge of the last ``CTRL`` write, so it is sent no earlier
   than the cycle in which ``axi_bvalid`` of that write rises.
#. Commands follow the pulse.

After the fourth step the timebase counts on from ``TIMEBASE_LOAD`` + 1 until the pulse loads it.

DAC output
==========

The DAC port register samples ``CTRL.enable`` and ``CTRL.offset_binary`` (new in 1.1) straight from
the register file, so the port follows both bits one cycle later, and a CTRL write that changes both
changes the output in one cycle. In every cycle after one in which the enable is 1 and the core is
out of reset, ``dac_valid`` is 1 and ``dac_data`` carries the mixer sum of lane 1 in ``[31:16]`` and
of lane 0 in ``[15:0]``, with zero samples where no segment plays. Otherwise ``dac_valid`` is 0 and
both lanes carry zero amplitude. The first sample of a segment with start S and lane l is on lane l
in the cycle in which the timebase reads S + 10.

``CTRL.offset_binary`` selects the format of both lanes. The port register inverts bit 15 of each
lane after it has selected zero for reset and disable, so in offset binary zero amplitude reads
0x8000 on each lane in every cycle, whether the samples are valid or not and during a core reset.
``dac_data`` is then 0x8000_8000 while ``dac_valid`` is 0. With the bit at 0, ``dac_data`` and
``dac_valid`` are exactly as in release 1.0.

=================  ==========================  ==============  ========  ========
``offset_binary``  format                      zero amplitude  -32768    +32767
=================  ==========================  ==============  ========  ========
0                  two's complement            0x0000          0x8000    0x7FFF
1                  offset binary (new in 1.1)  0x8000          0x0000    0xFFFF
=================  ==========================  ==============  ========  ========

A lane clips when the mixer's sum of the two engines lies outside the 16-bit range and saturates. A
clipped sample that ``dac_data`` carries in cycle n, or would carry with the output enabled, is
counted in ``CLIP_COUNT`` (new in 1.1) and shown in ``STATUS.clipped`` from cycle n + 1, one
clk_core cycle after the sample.

Register port
=============

Transfers
---------

The port serves one transfer at a time. A write waits until ``axi_awvalid`` and ``axi_wvalid`` are
both 1, then raises ``axi_awready`` and ``axi_wready`` together for one cycle. ``axi_bvalid`` rises
with ``axi_bresp`` once the core has performed the write and stays until ``axi_bready``. A read
raises ``axi_arready`` for one cycle, and ``axi_rvalid`` rises with ``axi_rdata`` and ``axi_rresp``
once the core has served it, held until ``axi_rready``.

The core serves every register access at the clk_core edge w, one clk_axi cycle before the edge at
which the response rises. A write, a counter clear or a sticky-bit clear takes effect from cycle w,
and a read returns the value of cycle w - 1.

The latency is counted in clk_axi cycles from the cycle in which the master raises VALID (the later
of ``axi_awvalid`` and ``axi_wvalid`` for a write) to the first cycle with ``axi_bvalid`` or
``axi_rvalid`` at 1, with the port idle. The port is idle from the cycle after the handshake of the
previous response, and it takes no transfer before then. A shape access takes longer while engine
reads keep its bank busy, and a descriptor access can take one cycle more when a sequencer read
takes the table first. The port has no timeout.

=====================================================================================  ========
access                                                                                 cycles
=====================================================================================  ========
register read or write, coefficient read, low-half write, any access answered SLVERR   4
descriptor read, high-half descriptor write                                            5
coefficient write, datapath region running                                             5
coefficient write, datapath region gated off                                           6
shape read or high-half shape write, bank region running                               6
shape read or high-half shape write, bank region gated off                             7
=====================================================================================  ========

The rows for a running region apply to an access made while a segment is pending or playing on
either engine for the whole access. At other times either row can apply, because a region also
stays open for some cycles after a segment or an earlier access.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 55 12 33

   * - access
     - response
     - effect
   * - read of a mapped address, or write of one with ``axi_wstrb`` = 4'hF
     - OKAY
     - as given for the register
   * - any address outside the map, including one with bits [1:0] not 0 and ``COEF`` with
       t >= ``TAPS``
     - SLVERR
     - none, read data 0
   * - write with ``axi_wstrb`` other than 4'hF
     - SLVERR
     - none, staging registers included
   * - write to ``ID``, ``TIMEBASE``, ``PARAMS`` or the read-only bits of ``STATUS``
     - OKAY
     - ignored
   * - write to ``LATE_COUNT``, ``COLLISION_COUNT``, ``BAD_COUNT`` or ``CLIP_COUNT`` (new in
       1.1)
     - OKAY
     - the counter is cleared, whatever the data
   * - transfer whose response is not yet raised at the first clk_axi edge after the core domain
       enters reset
     - SLVERR
     - ends at that edge with read data 0, even if the core had already performed the write. A
       response already raised stays until it is taken.

Address map
-----------

Addresses are byte addresses and the registers are 32 bits wide. Bits that the table does not list
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 19 17 15 14 35

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x5341_5700 + ``TAPS``
     - [31:8] 0x534157, [7:0] ``TAPS``
   * - 0x0004
     - ``CTRL``
     - RW
     - 0, bits 1 and 2 see Resets
     - [0] enable of the DAC output, [1] ``offset_binary``, 1 for offset binary on ``dac_data``
       (new in 1.1), [2] ``sync_active_low``, 1 for an active-low ``timebase_sync`` (new in 1.2)
   * - 0x0008
     - ``STATUS``
     - RW1C [4:0], RO above
     - 0
     - see the field table below
   * - 0x000C
     - ``LATE_COUNT``
     - RO, write clears
     - 0
     - [15:0] commands dropped as late
   * - 0x0010
     - ``COLLISION_COUNT``
     - RO, write clears
     - 0
     - [15:0] commands dropped as collisions
   * - 0x0014
     - ``BAD_COUNT``
     - RO, write clears
     - 0
     - [15:0] commands dropped for a bad descriptor
   * - 0x0018
     - ``TIMEBASE_LOAD``
     - RW
     - 0
     - [31:0] value loaded by ``timebase_sync``
   * - 0x001C
     - ``TIMEBASE``
     - RO
     - 0
     - [31:0] timebase
   * - 0x0020
     - ``PARAMS``
     - RO
     - 0x100A_0A00 + ``TAPS``
     - [7:0] ``TAPS``, [15:8] ``MATCH_LATENCY``, [23:16] ``MIN_LEAD``, [31:24] ``LOOKAHEAD``
   * - 0x0024
     - ``CLIP_COUNT``
     - RO, write clears
     - 0
     - [15:0] lane samples clipped by the mixer (new in 1.1)
   * - 0x1000 + 8i
     - ``DESC[i]`` low
     - RW
     - none
     - bits [31:0] of descriptor i, i = 0 to 127
   * - 0x1004 + 8i
     - ``DESC[i]`` high
     - RW
     - none
     - bits [63:32] of descriptor i
   * - 0x2000 + 4(8p + t)
     - ``COEF[p][t]``
     - RW
     - none
     - [15:0] coefficient t of phase p, p = 0 to 15, t < ``TAPS``
   * - 0x8000 + 8w
     - ``SHAPE[w]`` low
     - RW
     - none
     - bits [31:0] of shape word w, w = 0 to 2047
   * - 0x8004 + 8w
     - ``SHAPE[w]`` high
     - RW
     - none
     - bits [63:32] of shape word w

With ``TAPS`` = 5, ``ID`` reads 0x5341_5705 and ``PARAMS`` 0x100A_0A05. Both read the same in
releases 1.0, 1.1 and 1.2, and the ports are the same in all three. Software tells 1.1 from 1.0 by
reading ``CLIP_COUNT`` (new in 1.1), which release 1.0 answers with SLVERR. It tells 1.2 from 1.1
by writing ``CTRL.sync_active_low`` as 1 and reading it back (new in 1.2), which release 1.1 reads
as 0. Both probes belong to the bring-up order given under Timebase.

Software changes ``CTRL`` by read-modify-write, so that the reserved bits are written as the 0 they
read and ``offset_binary`` (new in 1.1) and ``sync_active_low`` (new in 1.2) keep their values. A
driver of release 1.0 that writes 1 to bit 1 selects offset binary. A driver of release 1.1 that
writes 1 to bit 2 selects an active-low line, which holds the timebase while an active-high line
idles low.

====  ==================  ======  ============================================================
bit   STATUS field        access  meaning
====  ==================  ======  ============================================================
0     late                RW1C    sticky, a command was dropped as late
1     collision           RW1C    sticky, a command was dropped as a collision
2     bad_descriptor      RW1C    sticky, a command was dropped for a bad descriptor
3     underrun            RW1C    sticky, a slot gave a zero sample because its word was missing
4     clipped             RW1C    sticky, the mixer clipped a sample on either lane (new in 1.1)
8     engine0_active      RO      engine 0 holds a context, or a bank read, a start match or a
                                  slot is in its own stages up to its lane stream register
9     engine1_active      RO      engine 1 holds a context, or a bank read, a start match or a
                                  slot is in its own stages up to its lane stream register
10    queue_not_empty     RO      the command queue holds at least one command
====  ==================  ======  ============================================================

Writing 1 to a sticky bit clears it, and writing 0 leaves it. Each counter adds all drops of its
kind, including several in one cycle after a timebase load, and saturates at 65535. A drop shows in
its counter and sticky bit from the second cycle after the one in which it is decided. A late
command is decided in the cycle that examines it. A bad command, a collision and a held command that
a load drops are decided in the cycle in which the command's descriptor returns, and the pending
contexts that a load drops in the first cycle of the new time, cycle e + 1 for a load sampled at
edge e.

The engine bits leave out the interpolator, gain and mixer stages, so an engine's bit can read 0 up
to 7 cycles before the segment's last slot reaches the DAC port.

``CLIP_COUNT`` (new in 1.1) adds one for each lane that the mixer's saturation clips, so 0, 1 or 2
a cycle, whether or not the DAC output is enabled. It saturates at 65535 like the other counters.
Saturation in the interpolator and in the gain stage is not counted. The cycle in which a clip
shows is given under DAC output.

Descriptors
-----------

=========  ==============  ================================================================
bits       field           meaning
=========  ==============  ================================================================
[12:0]     address         first sample address
[26:13]    length          1 to 8192 samples, 0 or more than 8192 is a bad descriptor
[31:27]    reserved        stored and read back, ignored by the sequencer
[47:32]    default gain    signed Q1.15
[63:48]    reserved        stored and read back, ignored by the sequencer
=========  ==============  ================================================================

Coefficients
------------

``COEF[p][t]`` holds coefficient t of phase p as signed Q2.14. Bits [31:16] read 0 and are ignored
on write. The coefficients have no reset. All coefficients of a phase must be written before a
segment uses that phase.

Shape memory
------------

Shape word w holds samples 4w to 4w + 3 and lies in bank w[2:0], row w[10:3].

==============  ===========  ==================
bits of word w  sample       AXI half
==============  ===========  ==================
[15:0]          4w           low, [15:0]
[31:16]         4w + 1       low, [31:16]
[47:32]         4w + 2       high, [15:0]
[63:48]         4w + 3       high, [31:16]
==============  ===========  ==================

64-bit words
------------

The macros have no write mask, so a descriptor or shape word is written as two 32-bit halves. A
write to the low half stores the data in the staging register of its window and changes no memory.
There is one staging register for the descriptor window and one for the shape window. A write to the
high half writes {data, staging register} into the addressed word in one macro cycle. Reads return
the current memory half. A reader between the two writes (AXI, the sequencer or an engine) sees
the old word. The high-half write commits to the word it addresses, whatever word the last
low-half write named, so software writes the low half first. A core reset clears both staging
registers to 0, and an AXI reset leaves them.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - engine read and register access on one bank
     - The engine read is served. The register access takes the first cycle in which its bank has
       no engine read, and its response waits for it. No sample moves in time. Which samples of a
       playing segment see a write to its words is not defined. Software changes only words outside
       the playing and pending segments.
   * - both engines on one bank in one cycle
     - The engine that lost the last such conflict wins, and engine 0 wins the first one after
       reset. A request waits at most one cycle and the prefetch buffer absorbs it, so no sample
       moves.
   * - sequencer read and register access of one descriptor
     - The sequencer read is served and the register access goes in the next free cycle of the
       table, so the sequencer sees the old word. A segment keeps the descriptor word read when its
       command was taken, and later writes do not change it.
   * - coefficient writes during a segment
     - A write takes effect at some slot of a segment that uses its phase, and which slot is free.
       Software changes only phases that no playing or pending segment uses.
   * - register access into a gated region
     - A shape window access or a coefficient write wakes its region and is performed once the
       region is ready. Only the response time changes.
   * - read and write on AXI in one cycle
     - The port decides at each clk_axi edge from what it samples there. If it is idle and samples
       a write (address and data) and a read, it takes the write first and the read after the
       write response. A read sampled while the write is still incomplete, with only its address or
       only its data present, is taken first.
   * - two 32-bit halves of a 64-bit word
     - As given under 64-bit words. A sequencer read between the halves of a descriptor write sees
       the old descriptor.
   * - full queue
     - ``cmd_ready`` is 0 and the sender holds the command. No command is lost or reordered.
   * - two commands with one start
     - The first goes to the engine whose last booked slot is earlier (engine 0 on a tie). The second
       is taken 4 cycles later and goes to the other engine if that engine is free. Both start in the
       same cycle and the mixer adds them with saturation. The second is late if the first was taken
       at a lead below 14.
   * - a third segment for two engines
     - A segment that finds neither engine free is dropped and counted as a collision, unless it is
       late or bad. Segments already booked are not disturbed.
   * - late and bad commands
     - A command examined with a lead below 10, including a start in the past or 2^31 or more
       cycles ahead, is dropped as late. A descriptor length of 0 or more than 8192 drops the
       command as bad. Each dropped command is counted once, in the order late, bad, collision, and
       sets its sticky bit. A dropped command still occupies the sequencer for 4 cycles, so a run of
       late commands drains at one every 4 cycles.
   * - commands out of start order
     - A command behind one with a later start waits at the head until that one is taken, and is
       then examined like any other. It may be late by then.
   * - ``timebase_sync`` during segments
     - Segments whose start the timebase read before the load cycle play to their end. All pending
       contexts of both engines are dropped and counted late. A command held by the sequencer is
       dropped and counted late if its descriptor is good and an engine was free for it, and is
       otherwise counted bad or as a collision. Up to nine commands are counted late in one cycle.
       A pending segment whose start equals the loaded value is dropped, not started. Each engine
       is free again after the remaining slots of its playing segment, and commands in the queue
       are examined against the new time.
   * - ``TIMEBASE_LOAD`` write and a load in one cycle
     - A load sampled active at edge e uses the value of a write that the core serves at edge e or
       earlier (Transfers), and a later write is used from the next load on.
   * - ``CTRL`` write that changes ``sync_active_low`` and a ``timebase_sync`` edge in one cycle
       (new in 1.2)
     - The edge at which the core performs the write samples the line with the old polarity, and
       every later edge with the new one (Timebase). A pulse in the cycle that this edge begins is
       judged by the new polarity, and one in the cycle before by the old. For a write that ends a
       held load, a pulse in the cycle that the edge begins, or later, loads as an aligning pulse
       does, a pulse in the cycle before ends the load one cycle early, and an earlier pulse only
       breaks the load for one cycle. Software writes the bit before the aligning pulse, as the
       bring-up order gives.
   * - ``CTRL.enable`` cleared during a segment
     - From the next cycle ``dac_valid`` is 0 and ``dac_data`` carries zero amplitude in its format
       (new in 1.1). Segments keep playing and commands are still taken, counted and dropped as
       usual. When the enable is set again the port shows whatever is playing, which can be the
       middle of a segment.
   * - sticky status bit cleared and a new event in one cycle, ``clipped`` and a clip included
       (new in 1.1)
     - The event wins and the bit stays 1.
   * - counter write and a drop in one cycle, or ``CLIP_COUNT`` written and a clip counted in one
       cycle (new in 1.1)
     - The write clears the counter first, so it ends at the number of drops or clips counted in
       that cycle.
   * - ``TIMEBASE`` read
     - The read returns the timebase of cycle w - 1, as every register read does (Transfers), and
       that cycle lies between the address handshake and the response.

Resets
======

Each reset input is asserted asynchronously and must be held for at least four cycles of its clock.
No port accepts a transfer while the logic behind it is in reset. A reset reaches its domain at the
second edge of its clock after the input falls and releases it at the fourth or fifth edge after
the input rises. A transfer may be offered in any cycle, including the first cycle after a reset
input rises. It is taken when the ready rises and is performed once. Releases 3.2 and 4.1 meet the
entry rules below. Releases 1.0 to 4.0 and 3.1 do not: their ``cmd_ready`` falls only at the third
clk_cmd edge after the fall, their register port can take a transfer at the third clk_core edge
after ``rst_core_n`` falls, and their ``axi_bvalid`` and ``axi_rvalid`` can rise at the first two
clk_axi edges after ``rst_axi_n`` falls (Shiraz-AWG releases).

``cmd_ready`` falls at the second clk_cmd edge after ``rst_cmd_n`` or ``rst_core_n`` falls, the
edge at which the queue's write side enters reset. A command taken at the first two edges is
cleared with the rest of the queue, and none is taken after them until the release. After the
later of the two inputs rises, the write side leaves reset, the read side leaves reset and
reports it one clk_core edge later, and the report crosses into clk_cmd in two or three clk_cmd
edges. ``cmd_ready`` rises at the clk_cmd edge after that, at most 12 ns after the rise. It cannot
rise before the third clk_cmd edge after the fifth clk_core edge that follows the rise.

The AXI port takes no transfer at a clk_axi edge after the core domain has entered reset, nor from
the fall of ``rst_axi_n``, until both domains are out of reset. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are 0 from the fall of ``rst_axi_n``, and from the clk_core edge at which the core
enters reset, which can lie between two clk_axi edges. A transfer can still be taken at the clk_axi
edge at which the core enters reset, and it then ends with SLVERR (Responses). ``axi_bvalid`` and
``axi_rvalid`` are 0 from the fall of ``rst_axi_n`` until its release, and a transfer outstanding at
the fall is abandoned with no response. These five outputs follow the fall without a clock,
through the clear of the AXI reset synchronizer, and are 0 within 0.7 ns of the fall at the pin at
SS (integration notes, Resets). A ready can rise at the first clk_axi edge after both
domains are out of reset, which after ``rst_axi_n`` alone is the fifth or sixth clk_axi edge after
it rises.

A core reset sets ``dac_valid`` to 0 and ``dac_data`` to zero amplitude in its format (new in 1.1)
at the third clk_core edge after ``rst_core_n`` falls.

``CTRL.offset_binary`` (new in 1.1) and ``CTRL.sync_active_low`` (new in 1.2) are cleared only at a
clk_core edge at which the core and the AXI port are both in reset, as they are in the power-up reset
(integration notes, Resets). A reset of one domain keeps them, so a core reset never switches the
DAC from offset binary to two's complement, and never turns an active-low line idling at 1 into a
held load. From power-up until the first CTRL write the port shows two's complement zero and
``timebase_sync`` is active high. A CTRL write lands only while the core is out of reset, as every
register write does. The port register of ``timebase_sync`` is cleared in a core reset, and the
first edge after the release samples the line with the kept polarity.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - asserted alone
     - cleared
     - kept
     - ports
   * - ``rst_core_n``
     - timebase to 0, registers to their reset values, sequencer and engines (all segments
       stop), the queue on both sides
     - descriptor table, shape banks, coefficients, ``CTRL.offset_binary`` (new in 1.1),
       ``CTRL.sync_active_low`` (new in 1.2)
     - ``dac_valid`` 0 and ``dac_data`` zero amplitude in the kept format, ``timebase_sync``
       ignored, ``cmd_ready`` 0. An AXI transfer in progress completes with SLVERR and read data
       0, and no new one is taken.
   * - ``rst_axi_n``
     - the AXI channel registers
     - everything in the core, segments play on
     - ready and valid outputs 0 from the fall of the input. An outstanding transfer is abandoned
       with no response. A write
       that the core had already started may or may not land, and nothing is performed twice.
   * - ``rst_cmd_n``
     - the whole queue on both sides, its commands discarded without being counted
     - segments taken, a command held by the sequencer, registers
     - ``cmd_ready`` 0 until both queue sides are out of reset. ``STATUS.queue_not_empty`` reads 0.

After a scan shift each domain must be reset before functional use, and ``rst_core_n`` and
``rst_axi_n`` must be asserted together, as at power-up. The shift leaves scan data in
``CTRL.offset_binary`` (releases 1.1 and 1.2) and ``CTRL.sync_active_low`` (new in 1.2), and only
the two resets together clear them.

The 1.2 GHz grade
=================

Release 2.0 runs the function of release 1.2 with clk_core at 1.2 GHz. Its RTL is the RTL of
release 1.2 (specification, The 1.2 GHz grade), so its ports, register map, fields, responses and
the outcomes of requests that meet are those given above for release 1.2. For software and chip
integration the grade changes the following.

- Clocks: clk_core runs at 0.8333 ns and clk_axi at 1.6666 ns, still synchronous 2:1 and edge
  aligned at the pins. The block is timed and simulated with clk_cmd at 1.111 ns (900 MHz). The
  chip's 1.333 ns is covered in timing, but its ratio of 1.6 to clk_core is not simulated
  (specification, The 1.2 GHz grade).
- Cycles: every port and every register behaves as in release 1.2, cycle for cycle, counted in the
  cycles of its own clock. The first sample of a segment reaches the DAC port in the cycle in which
  the timebase reads S + 10, every AXI response takes the clk_axi cycles of the table under
  Transfers, and every register reads, resets and answers as in release 1.2. Times that follow
  from cycles shrink with the periods. The match latency, for example, is 8.33 ns.
- Software probe: ``ID`` and ``PARAMS`` read 0x5341_5705 and 0x100A_0A05, as in release 1.2, so
  software cannot tell release 2.0 from release 1.2 by its registers.
- Port budgets: the budgets of release 1.2 are kept in ns, so they take a larger share of the
  shorter periods, as the table below gives.

==================================  =========  ====================  ================
ports                               clock      budget (ns)           share of period
==================================  =========  ====================  ================
``dac_data``, ``dac_valid``         clk_core   output 0.4            48%
``timebase_sync``                   clk_core   input 0.5             60%
``cmd_valid``, ``cmd_data``         clk_cmd    input 0.6             54%
``cmd_ready``                       clk_cmd    output 0.6            54%
AXI inputs                          clk_axi    input 0.8             48%
AXI outputs                         clk_axi    output 0.8            48%
``scan_in``, ``scan_out``           chain      0.1667 to 0.3333      20%
==================================  =========  ====================  ================

The budgets count from the mean clock arrival at the port registers, with the drivers and loads of
release 1.2. A scan port takes a fifth of its chain's period in ``func``, which is 0.1667 ns on
clk_core, 0.3333 ns on clk_axi and 0.2222 ns on clk_cmd. With the chip's clk_cmd of 1.333 ns the
command budget is 45% of its period. The reset inputs keep their bound of 0.7 ns to their
synchronizers, and ``shift`` is as in release 1.2. The bench of release 1.2 passes on the grade's
RTL at the grade's clocks (run 018).

The low-power layout
====================

Release 3.0 runs the function of release 1.2 at the clocks of release 1.2. Its RTL puts leaf
clock gates in front of registers that hold their value, and gives the coefficient stage, the
carried gain and the lane phase and gain a load condition of their own (specification, The
low-power layout). No port, register, field, reset value or response changes, and every port and
register behaves as in release 1.2, cycle for cycle. The outcomes of requests that meet on one
address or resource are those given above for release 1.2.

- Clocks and budgets: clk_core 1.0 ns, clk_axi 2.0 ns and clk_cmd 1.333 ns, with the port budgets of
  the tables above.
- Software probe: ``ID`` and ``PARAMS`` read 0x5341_5705 and 0x100A_0A05, as in release 1.2, so
  software cannot tell release 3.0 from release 1.2 by its registers.
- Test: every leaf gate takes ``scan_en`` as its test enable, so ``shift`` clocks every flip-flop
  of the chains, whose count, lengths and order by clock are those of release 1.2. The reset after a
  shift is as in release 1.2.
- Coefficient writes: a write lands in its word at the clk_core edge at which release 1.2 took
  it, and an interpolator lane that holds that word's phase uses the new value from the same cycle
  as in release 1.2.

The bench of release 1.2 passes on the RTL of release 3.0 and on its netlists (runs 023 and 024).

The long-shape derivative
=========================

Release 4.0 (``shiraz_awg_long``) runs the function of release 3.0 with twice the shape memory,
16,384 samples (specification, The long-shape derivative). Its ports have the names and widths of
release 1.2 and the clocks and budgets given under Ports. The command stream, the timebase, the DAC
output, the resets and every register outside the shape window behave as in release 3.0, cycle for
cycle. The descriptor's address and length, the shape window and the new register ``SHAPE_SIZE``
differ, as the tables below give.

Descriptors of the derivative
-----------------------------

=========  ==============  ==================================================================
bits       field           meaning
=========  ==============  ==================================================================
[13:0]     address         first sample address
[28:14]    length          1 to 16,384 samples, 0 or more than 16,384 is a bad descriptor
[31:29]    reserved        stored and read back, ignored by the sequencer
[47:32]    default gain    signed Q1.15
[63:48]    reserved        stored and read back, ignored by the sequencer
=========  ==============  ==================================================================

A bad descriptor drops its command as bad, as in release 1.2. The descriptor window and its two
halves are unchanged.

Registers of the derivative
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 19 17 15 14 35

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0028
     - ``SHAPE_SIZE``
     - RO
     - 0x0000_4000
     - [31:0] number of shape samples, 16384
   * - 0x8000 + 16w + 4k
     - ``SHAPE[w]`` part k
     - RW
     - none
     - bits [32k + 31:32k] of shape word w, w = 0 to 2047, k = 0 to 3

The shape window decodes address bit 15 alone and covers 0x8000 to 0xFFFC, where release 3.0 maps
0x8000 to 0xBFFC. A write to ``SHAPE_SIZE`` is answered OKAY and ignored, as a write to ``ID`` or
``PARAMS`` is. ``ID`` and ``PARAMS`` read 0x5341_5705 and 0x100A_0A05, as in release 3.0. Every
other register is that of release 1.2.

Software tells the two kinds apart by reading ``SHAPE_SIZE``. The derivative answers OKAY with
16384, and releases 1.0 to 3.0 answer SLVERR with read data 0, because 0x0028 lies outside their
map. A driver reads it before it loads shapes, since the two windows differ. The halves of word w
that a release 3.0 driver writes at 0x8000 + 8w land in parts of word w / 2 (rounded down) of the
derivative, and the high half of an odd word w commits word (w - 1) / 2.

Shape words of the derivative
-----------------------------

Shape word w holds samples 8w to 8w + 7 and lies in bank w[2:0], row w[10:3]. Each part holds two
samples, the earlier in [15:0].

==============  ================  =======  ==============
bits of word w  samples           part     address
==============  ================  =======  ==============
[31:0]          8w, 8w + 1        0        0x8000 + 16w
[63:32]         8w + 2, 8w + 3    1        0x8004 + 16w
[95:64]         8w + 4, 8w + 5    2        0x8008 + 16w
[127:96]        8w + 6, 8w + 7    3        0x800C + 16w
==============  ================  =======  ==============

The macros have no write mask, so a word is written as four parts. A write of part 0, 1 or 2
stores the data in the shape staging register (96 bits, part k in [32k + 31:32k]) and changes no
memory. A write of part 3 writes {data, staging register} into the word that it addresses in one
macro cycle, whatever word the earlier part writes named, so software writes part 3 last. A reader
between the parts (AXI or an engine) sees the old word. A read of any part returns that part of
the current memory word, never the staging register.

A core reset clears the staging register to 0, and an AXI reset leaves it. A transfer offered in
the first cycle after ``rst_core_n`` or ``rst_axi_n`` rises is taken when the ready rises and is
performed once, as under Resets. A part written then goes into the staging register as it stands
after that reset, and a read returns the memory word, which no reset changes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - reset
     - staging register
     - word and what software does
   * - core reset between the parts, or during the write of part 0, 1 or 2
     - cleared to 0
     - The word is unchanged. A part 3 written next would commit zeros in bits [95:0], so software
       writes all four parts again.
   * - core reset during the write of part 3
     - cleared to 0
     - The write completes with SLVERR, and the word holds either the old or the new data.
       Software writes all four parts again.
   * - AXI reset between the parts, with no write outstanding
     - kept
     - The word is unchanged, and software goes on with the next part.
   * - AXI reset during the write of a part
     - kept, with or without that part
     - The write is abandoned with no response and may or may not have landed, part 3 included.
       Software writes all four parts again.

Access latencies of the derivative
----------------------------------

The latencies are counted as under Transfers, and a shape access takes longer while engine reads
keep its bank busy.

=====================================================================================  ========
access                                                                                 cycles
=====================================================================================  ========
``SHAPE_SIZE`` read, shape write of part 0, 1 or 2                                     4
shape read or write of part 3, bank region running                                     6
shape read or write of part 3, bank region gated off                                   7
=====================================================================================  ========

Every other access takes the cycles of release 1.2.

Requests that meet in the derivative
------------------------------------

The rows below replace those of release 1.2 with the same requests, and every other row stands.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - four parts of a shape word
     - As given under Shape words of the derivative. A reader between the parts (AXI or an engine)
       sees the old word, and part 3 commits to the word that it addresses.
   * - engine read and register access on one bank
     - As in release 1.2 for a shape read or a write of part 3. A write of part 0, 1 or 2 reaches
       no bank and never waits for an engine read.
   * - register access into a gated region
     - A shape read, a write of part 3 or a coefficient write wakes its region and is performed
       once the region is ready. A write of part 0, 1 or 2 wakes no region.
   * - two 32-bit halves of a 64-bit word
     - Descriptors only, as in release 1.2. A sequencer read between the halves sees the old
       descriptor.
   * - late and bad commands
     - As in release 1.2, except that a descriptor length of 0 or more than 16,384 drops the
       command as bad.
