# Balance stage of release 4.1: release 3.2's (release 3.1's stage with 20 ps of macro hold debt, the
# early sinks and the window placed for the free-running leaves first), with at most one leaf
# climbing onto a net in a round, only onto a net that passes within 10 um of the leaf, and with
# the tree buffers above the latest registers sized up at the start of each round.
#
# Release 4.0's stage did not converge on release 4.1's layout (111.9 ps of clk_core skew, run 036).
# Release 3.2's stage as it stands left one bank channel gate 40 ps late: judged one by one, all ten
# of its leaves climbed off its trunk onto the gate's output, which the gate could not drive
# (run 037).
set climbs_per_net 1
#
# With one climb a round, two leaves of that gate still climbed onto its output, one of them from
# 38 um away, and the gate then reached its trunk buffers 29 ps later, so that its other 120
# registers came 20 to 27 ps later than before the stage. Three leaves of the banks' own tree
# climbed onto a net from 7 to 14 um away and made the five tree buffers beside them 7 ps later.
# A climb adds its wire to every other load of the net, which the leaf's own gain does not count.
# With the reach the clock report gave 85.8 ps (run 038).
set climb_reach 10.0
#
# The latest registers were then those of the banks' own tree, below a BUFx6f whose eight loads
# spread over 47 by 45 um, and level-3 BUFx4 buffers that took 36 to 38 ps to reach one leaf
# buffer 12 to 16 um away. No leaf move reaches them: their leaf buffers are SLVT already, and the
# climbs are too far.
set tree_sizing 1
source lp3/flow/clock_eco.tcl
