# Balance stage of release 4.1: release 3.2's (release 3.1's stage with 20 ps of macro hold debt, the
# early sinks and the window placed for the free-running leaves first), with at most one leaf
# climbing onto a net in a round.
#
# Release 4.0's stage did not converge on release 4.1's layout (111.9 ps of clk_core skew, run 036).
# Release 3.2's stage as it stands left one bank channel gate 40 ps late: judged one by one, all ten
# of its leaves climbed off its trunk onto the gate's output, which the gate could not drive
# (run 037).
set climbs_per_net 1
source lp3/flow/clock_eco.tcl
