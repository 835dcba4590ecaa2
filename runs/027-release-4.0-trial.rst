======================================
Run 027: trial of the long derivative
======================================

The trial synthesized the derivative's RTL (commit 9bba224), sized its outline from that netlist
and placed it with its own floorplan, pin and placement scripts, on commit 1814834::

    make long-place long-trial

Placed timing was taken at SS with the scan flip-flops stitched, every clock gate in, the 5%
derates, the 10% margin of the typical-only SRAM views and the setup uncertainty, with ideal
clocks, since no tree is built yet. The first placements of this trial ran on the shape store
alone (commit b0779a4, the engines still on 64 of the 128 read bits), and the bank orientation
was decided there. The figures below are from the whole RTL except where that is said.

Synthesis and cells
-------------------

Synthesis kept every register of the RTL. The netlist has 39,249 cells (6,252 um2), 1.5% of them
SLVT, 14.7% LVT and 83.8% RVT, against the plan's estimate of about 37,000 and release 3.0's
34,309. Most of the growth is registers, 9,423 against 7,344:

===============  ==============  ===============  ==================================
unit             registers 3.0   registers 4.0    what grew
===============  ==============  ===============  ==================================
u_engine0, 1     1,130 each      1,654 each       prefetch slots of 128 bits
u_shape_store    482             1,446            channel and read data registers
u_regs           263             327              96-bit staging
u_interp0, 1     980 each        980 each
u_coef_store     1,280           1,280
===============  ==============  ===============  ==================================

The cell ceiling of the specification is 74,000.

Outline
-------

The floorplan script sizes the core so that the cells and macros fill 54% of it at the start and
the die is 1.4 to 1, with a margin of eight rows (2.16 um) on each side::

    floorplan: cells 6252 um2, macros 11831 um2, core 217.566 x 154.170 um (33542.2 um2),
      die 221.886 x 158.490 um (35166.7 um2, 1.4000 to 1), starting utilization 53.9%

The die is 221.886 x 158.490 um (35,166.7 um2), 2.9 um wider and 2.3 um taller than the plan's
estimate, because the netlist has 2,200 more cells than estimated. The bank block is 217.352 um
wide. Each channel carries 533 signals (149 bank inputs and the read registers' 384 pins), which
need 16.6 um of vertical tracks on M3, M5 and M7 at half their pitch, and the rows of a channel
must be 14 um wide for their taps, so each channel is 18.36 um and takes its share of the core
width that is left, 20.898 um.

Placed timing by class
----------------------

``make long-trial`` gives the worst setup path of each class after placement. Nothing fails;
clk_core's worst slack is +17.5 ps in the interpolators.

======================  =========  =============================================================
class                   slack ps   worst path
======================  =========  =============================================================
bank read               +333.4     ``u_bank0`` ``rd_out[32]`` to the register read data
bank address, enables   +166.6     ``u_engine0.grant_pointer[0]`` to ``u_bank4`` ``we_in``
bank write data         +280.9     ``u_regs.access_wdata[1]`` to ``u_bank7`` ``wd_in[97]``
channel to engine       +463.8     channel register of engine 0, channel 2, to its read data
bank arbiter            +208.4     register read select to the register read data
engines                 +91.7      ``u_timebase.timebase_loaded`` to ``u_engine1`` match
interpolators           +17.5      ``u_interp0`` window to a stage 2 product
gains                   +41.0      ``u_gain0`` stage 1 to stage 2 product
mixer and DAC           +232.2     ``u_gain0`` output to ``u_mix.dac_data[31]``
regs                    +116.7     ``u_regs`` access address to the acknowledge data
sequencer               +52.5      ``u_timebase.timebase_loaded`` to ``prefer_one``
regional enables        +113.4     ``u_engine0.play_remaining[1]`` to the datapath sleep flag
crossings               +530.8     queue read pointer to its synchronizer, against 700 ps
======================  =========  =============================================================

The read path (review finding L3) is met with room in both of its cycles. The macro's 240 ps with
the 10% margin and the wire from the ``rd_out`` pins to the channel register leave +333 ps, and
the long haul from the channel registers to the engines' read data leaves +464 ps, so the read
latency stays 3 and no register stage is added.

Insertion estimate
------------------

The clock pin of ``fakeram_256x128`` is at its north end. With the banks in R0 and MY (the first
placement, on the shape store alone) their clock pins stood at y 152.1 um, 170 to 250 um from the
clk_core pin by way of the banks' regional gate, and a first tree put them at 322 to 346 ps and the
latest registers of their branch at 370 ps, past the 350 ps target (review finding L1). The time
went on the wire north of the gate, about 104 ps after the pin, so a faster trunk alone would not
remove it. Flipped in y (R180 and MX), the clock, address and enable pins come south and the read
pins go north. The distance by Manhattan measure on the whole RTL:

==========  ======  ==================  ============
bank        orient  clock pin (um)      via gate um
==========  ======  ==================  ============
u_bank0     R180    19.0, 72.7          167.6
u_bank1     MX      39.9, 72.7          146.7
u_bank2     R180    73.3, 72.7          113.3
u_bank3     MX      94.2, 72.7          92.4
u_bank4     R180    127.7, 72.7         91.2
u_bank5     MX      148.6, 72.7         112.1
u_bank6     R180    182.0, 72.7         145.5
u_bank7     MX      202.9, 72.7         166.4
==========  ======  ==================  ============

The longest distance fell from 250 to 168 um, and the first tree's latest register sinks from 370
to 314 ps. The read bus grew by 47 um on the channel-to-engine class, which keeps +464 ps. The
banks stay flipped, and the tree of the first full pass adds SLVT trunk buffers (run 028).

Congestion
----------

Global routing with the routing stage's capacity adjustments, on the placed cells:

======  =======  ======  ======  ======  ======  ======
layer   M2       M3      M4      M5      M6      M7
======  =======  ======  ======  ======  ======  ======
usage   23.8%    26.0%   30.9%   10.8%   28.9%   12.4%
======  =======  ======  ======  ======  ======  ======

23 tracks of overflow remain on 18 edges, none short of tracks, and the tightest area is 119% of
what detailed routing can fill, at (59.3, 139.1) um in channel 1. The congestion picture
(runs/images/027_congestion.png, reduced from build/long/flow/3_4_congestion.png) shows the
middle channel, between banks 3 and 4, as the
busiest, where the read data of the far banks crosses to the register read selects. The routing
stage keeps a fifth of M6 free over the north half of banks 3 and 4 for this reason (run 028).
